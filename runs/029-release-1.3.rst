Release 1.3
===========

Release 1.3 is commit d49594e: release 1.2's function with the reset crossing fix of design review R28 in the
RTL (record 027) and the core clock trees of the specification's section Clock plan (record 028). It is a new
base-layer release and replaces release 1.2 as the base for tapeout. The metal-only ECO flow of release 1.2.1
has left the main line; commit cbb9016 still builds it (``runs/releases.rst``).

Release run
-----------

A clean clone of d49594e in a folder beside the project's lock, with ``build/`` a link to an empty folder and
``HOME`` an empty folder, ran one command::

    make SIGNOFF_FLAGS=--release

It synthesized both levels, laid out the stage and both revisions, signed each off with ``signoff run
--release``, ran the project checks of each revision and made the hand-off views of both revisions with their
plain timing. Nothing was run by hand in between.

.. code-block:: text

   SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults
   REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11
   layout inputs as in the base revision, die 627.696 x 188.190 um (base 209.250 um high)
   SPARES PASS
   MAKE EXIT 0 after 4179 s

Every sign-off item passed, the lock and the record comparison with ``runs/signoff.csv`` among them, and every
project check passed on both revisions: flat timing, utilization (56.05%), channels (8.04 um), threshold shares,
drop (2.049% and 2.054% a rail), issue timing, the workload's figures, both scan flushes, the four-state checks,
the supply feed, the RTL proof against the frozen RTL with its two failing cases, the clock check and the spare
cells. Both revisions' plain timing on their hand-off views equals sign-off's in every mode at both corners,
and the 18 plain constraint files read back. The final DEFs of the stage and both revisions are byte for byte
those of record 028's ``--record`` runs (``cmp``). ``signoff-excerpts.rst`` holds the run's verdict lines.

Against the asks of release 1.3
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ask
     - Release 1.3
     - Status
   * - R28 fix in ``rtl/``, proved against release 1.2.1's patched RTL and the frozen RTL
     - ``rtl-r28-proof`` and the unit proofs pass; crossing bench in CI (record 027)
     - met
   * - Clock plan in the specification; layouts within 10% of the least insertion
     - top 356.7 / 333.4 ps at SS against about 250 ps; stage 163.7 ps against 148 ps
     - missed, 11 to 43% over (``clock_levels``)
   * - Stage pins balanced with the top's registers
     - base +0.2 to +17.2 ps at SS, -7.1 to +3.5 ps at FF; strip +2.2 to +9.4 and -6.5 to -4.4 ps
     - the base revision's first two stages stay 15 to 17 ps late at SS
   * - Top hold buffers at most 10%, and under release 1.1.1's 16.4% and 15.3%
     - 15.2% (5,156) and 12.8% (4,269)
     - under release 1.1.1's; the 10% missed (``cell_census``)
   * - Stage hold buffers at most 5%, one inverter after a flop for four flops
     - 3.0%; one for 5.0
     - met
   * - Clock tree power, each level, falls
     - stage 3.831 to 4.290 mW, base 5.037 to 5.004 mW, strip 4.589 to 4.583 mW
     - missed at the stage
   * - Top setup, worst path; hold cell at ``egr_ready``
     - +109.3 and +58.9 ps, ``egr_ready[0]`` into the egress pending and occupancy registers; the port's own
       buffer is no longer a hold cell, three hold cells remain on the path
     - the strip revision stays under release 1.0 less 10 ps (``worst_paths``)
   * - Flat setup at least +20 ps, flat hold at least +10.3 and +7.2 ps
     - setup +35.5 and +35.5 ps; hold +3.7 and +3.9 ps (ingress ports into the skid and stage registers)
     - setup met; hold missed after three attempts (``flat_timing``, record 028)
   * - Every other target of release 1.2
     - as listed in the README
     - met

Release 1.2.1 was not built again; its commit is unchanged since record 026.

Not checked
-----------

* CI ran on a clean checkout of commit d49594e with ``HOME`` unset and passed in 470 s. Later commits change
  documents, and ``.ci/run``, which now also names git and tar and fetches the whole history of a shallow
  checkout, since the crossing bench takes the frozen RTL from the freeze commit.
* ``flow/mau_stage/config_clock.tcl`` repeats the climb of ``state_bank_clock.tcl``, and
  ``scripts/clock_levels.tcl`` repeats the view loading of ``scripts/clock_tree.tcl``. They were left as the
  release ran them.
* The figures of the layouts before repair (hold census) come from the layout's own reports and were not
  compared with sign-off.
