Release 1.0.1
=============

Release 1.0.1 is commit bc9812a. It differs from release 1.0 in three ways: ``make signoff``
checks the supply feed of the base revision that it built and ``make signoff-strip`` that of the strip
revision, the layout rules no longer redo a layout when only its inputs' dates change, and the stage is signed
off with its own testbench (record 013) and the record rows of that run.

Run
---

A clean clone of bc9812a, with ``build/`` a link to an empty folder, ran one command::

    make SIGNOFF_FLAGS=--release

It synthesized both levels, laid out the stage and the base revision, signed off the stage and the base
revision with ``signoff run --release``, ran the project checks with ``TOP_VARIANT=base``, then laid out the
strip revision, signed it off with its own configuration and ran the checks with ``TOP_VARIANT=strip``. Nothing
was run by hand in between. Make ended with ``MAKE EXIT 0 after 5146 s`` (86 minutes, from 09:38 to 11:04 UTC
on 15 cores), and no ``build/signoff.failed`` or ``build/signoff-strip.failed`` was left.

.. code-block:: text

   SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FEED signoff/mau_top.feed.toml as built
   FEED signoff/mau_stage.feed.toml as built
   SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults
   FEED signoff/mau_top_strip.feed.toml as built
   FEED signoff/mau_stage.feed.toml as built
   REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11
   layout inputs as in the base revision, die 636.336 x 190.890 um (base 212.220 um high)

Every record comparison passed within 2% of ``runs/signoff.csv``. The full verdict lines and check outputs are
in ``signoff-excerpts.rst``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``mau_stage``
     - ``mau_top-base``
     - ``mau_top-strip``
   * - Setup at SS, hold at FF
     - +28.4 ps, +9.2 ps
     - +87.9 ps, +9.5 ps
     - +84.7 ps, +5.8 ps
   * - Static drop at the chip's feed, VDD / VSS
     - 0.33 / 0.36% (0.37 / 0.41%)
     - 1.60 / 1.51%
     - 1.61 / 1.51%
   * - Levels added, worse rail (``check-ir``)
     -
     - 1.93% (1.98%)
     - 1.94% (1.98%)
   * - Power, workload window
     - 75.4 mW (75.6)
     - 356.2 mW (356.8)
     - 357.5 mW (358.1)
   * - Placed cells, cell area
     - 38,113, 5,521.1 um2
     - 41,334, 6,366.5 um2
     - 40,651, 6,349.8 um2
   * - Die area (goal)
     - 19,142.4 um2 (19,150)
     - 135,043.2 um2 (135,050)
     - 121,470.2 um2 (121,540)
   * - Mutants, all and control draw
     - 30 of 30, 19 of 20 (18 of 20)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Line and branch coverage
     - 100% / 100%
     - 99.27% / 99.29%
     - 99.27% / 99.29%
   * - Flat timing, setup at SS, hold at FF
     -
     - +21.8 ps, +9.2 ps
     - +21.7 ps, +5.8 ps
   * - Issue decision, worst slack
     -
     - +224.9 ps
     - +182.0 ps
   * - Clock skew (project's script, SS)
     - 18.9 ps
     - 30.3 ps
     - 39.9 ps

A figure in parentheses is release 1.0's (record 012) where it moved. Only what the stage's own testbench
changes moved. The stage's power now comes from that bench's workload (both lanes busy for 1,038 ns, against
the top's window of 1,132 ns), and the drop follows the power's new spread over the stage. The tops count each
stage copy with the stage's run, so their power fell by 0.6 mW, and the drop sum by 0.05 points. The stage's
control draw now catches mutant 107. Timing, sizes, areas and the other checks' figures equal release 1.0's.

Hand-off
--------

``make handoff handoff-timing worst-paths`` ran next, in the same folder and on the same commit, with a clean
working tree (each manifest names bc9812a for its 34 files). The input, GDS, pin and manifest checks passed for
both revisions, and the tops timed in plain OpenSTA on their hand-off views equalled sign-off's slack in every
mode and corner, for example:

.. code-block:: text

   base HANDOFF TIMING func  slow setup WNS    87.887 ps on 22722 endpoints, sign-off 87.887 ps, difference +0.000 ps
   base HANDOFF TIMING func  fast hold  WNS     9.481 ps on 22432 endpoints, sign-off 9.481 ps, difference -0.000 ps
   strip HANDOFF TIMING func  slow setup WNS    84.682 ps on 22722 endpoints, sign-off 84.682 ps, difference +0.000 ps
   strip HANDOFF TIMING func  fast hold  WNS     5.783 ps on 22432 endpoints, sign-off 5.783 ps, difference -0.000 ps

The worst paths are those of record 012, with the same slack.

Not checked
-----------

- Sign-off's DRC ran on a sample of windows at each level, as in every run.
- ``make model`` (the Murphi models) was not run for this release. The RTL and models are unchanged since RTL
  freeze.
- The hand-off views are not part of ``make``. ``make handoff handoff-timing worst-paths`` ran after the
  release run, in the same folder (above).
