Release 1.1.1
=============

Release 1.1.1 is commit f632f86. It keeps the RTL, constraints and outline of release 1.1 and
changes three steps behind the clock trees (record 019): a lone register is delayed only where that brings it
nearer the mean, the top's ingress gates climb the tree by timed steps, and the stage's register files are
clocked one tree buffer earlier with its setup repaired to an 8 ps margin. ``make checks`` also runs the proof of
the RTL against the frozen RTL (record 018). ``runs/signoff.csv`` holds the rows of whole ``--record`` runs of the
same layouts (record 019).

Run
---

A clean clone of f632f86, with ``build/`` a link to an empty folder and ``HOME`` an empty folder, ran one
command::

    make SIGNOFF_FLAGS=--release

It synthesized both levels, laid out the stage and the base revision, signed off the stage and the base
revision with ``signoff run --release``, ran the project checks with ``TOP_VARIANT=base``, then laid out the
strip revision, signed it off with its own configuration and ran the checks with ``TOP_VARIANT=strip``. Nothing
was run by hand in between. Make ended with ``MAKE EXIT 0 after 4710 s`` (79 minutes, from 20:10 to 21:29 UTC on 15 cores, beside a
CI run of the same commit and two runs of other work at four threads each). Every sign-off run passed, and every
project check passed on both revisions, the clock check and the proof of the RTL against the frozen RTL among
them.

.. code-block:: text

   SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FEED signoff/mau_top.feed.toml as built
   FEED signoff/mau_stage.feed.toml as built
   SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults
   FEED signoff/mau_top_strip.feed.toml as built
   FEED signoff/mau_stage.feed.toml as built
   REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11
   layout inputs as in the base revision, die 624.240 x 187.110 um (base 208.170 um high)
   MAKE EXIT 0 after 4710 s

Every record comparison passed within 2% of ``runs/signoff.csv`` (record items 17, 20 and 20 of as many), and
the three final DEFs are byte for byte those of the record runs (``cmp``). The full verdict lines and check outputs are in ``signoff-excerpts.rst``.

Figures
-------

The figures equal those of the record runs in record 019, which gives them against release 1.1 with the causes.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``mau_stage``
     - ``mau_top-base``
     - ``mau_top-strip``
   * - Setup at SS, hold at FF
     - +26.1 ps, +9.0 ps
     - +64.7 ps, +10.5 ps
     - +58.9 ps, +9.3 ps
   * - Clock skew, moved registers aside (project's script), SS
     - 18.7 ps
     - 42.3 ps
     - 28.0 ps
   * - Flat timing, worst of both modes (setup at SS, hold at FF)
     -
     - +19.1 ps, +0.5 ps
     - +19.6 ps, +9.0 ps
   * - Placed cells, hold buffers, inverters after flops
     - 32,804, 1,550, 1,159
     - 33,743, 5,548, 2,142
     - 34,110, 5,221, 2,142
   * - Power, workload window
     - 75.7 mW
     - 355.7 mW
     - 357.3 mW

Against release 1.1, the figures that moved: the stage's setup slack (+16.2 to +26.1 ps) and hold (+7.4 to
+9.0 ps), hold buffers (1,579 to 1,550) and inverters after flops (1,172 to 1,159); the base revision's tree
(37.0 to 42.3 ps), setup (+77.2 to +64.7 ps), hold (+3.0 to +10.5 ps), flat hold (+7.2 to +0.5 ps), cells
(33,136 to 33,743) and hold buffers (5,059 to 5,548); the strip revision's tree (47.2 to 28.0 ps), setup (+81.3
to +58.9 ps), hold (+10.5 to +9.3 ps), flat setup (+3.5 to +19.6 ps), cells (34,504 to 34,110) and hold buffers
(5,438 to 5,221). Power moved by less than 1 mW at every level.

Make on the later commit
------------------------

The commits after f632f86 changed make rules (the ECO patch's copy of the RTL, the spare-cell check behind its
switch, the reset crossing bench and the ring model's new cases) and the layout scripts (the spare-cell step,
off). One ``make SIGNOFF_FLAGS=--release`` on a clean clone of e7196c5, with ``build/`` a link to an empty folder
and an empty HOME, gave SIGNOFF PASS for ``mau_stage`` (29), ``mau_top-base`` (30) and ``mau_top-strip`` (31),
passed every project check on both revisions and ended with ``MAKE EXIT 0 after 3505 s``. Its three final DEFs
are byte for byte the release run's. The commit after it adds only ``signoff/pending`` and documents; no whole
sign-off run has read that file, and ``signoff run --only lock`` passes with it.

Not run
-------

Releases 1.0, 1.0.1 and 1.1 (commits 4d88e1e, bc9812a and 91d3f99) were not built again.

Hand-off
--------

``make handoff handoff-timing`` ran in the release folder after the release run, on the clean tree of f632f86,
with an empty HOME. Every view, pin file, GDS merge and manifest check passed, and the plain timing of each
revision's hand-off views equals sign-off's in every mode and corner (difference 0.000 ps)::

    base HANDOFF TIMING func  slow setup WNS    64.705 ps on 22730 endpoints, sign-off 64.705 ps, difference -0.000 ps
    base HANDOFF TIMING func  fast hold  WNS    10.458 ps on 22440 endpoints, sign-off 10.458 ps, difference +0.000 ps
    strip HANDOFF TIMING func  slow setup WNS    58.897 ps on 22730 endpoints, sign-off 58.897 ps, difference +0.000 ps
    strip HANDOFF TIMING func  fast hold  WNS     9.305 ps on 22440 endpoints, sign-off 9.305 ps, difference -0.000 ps

CI
--

``.ci/run`` passed with an empty HOME on a clean checkout of f632f86 in 513 s, beside the release run, and on
e7122af (the release with the work toward release 1.2 of records 021 and 022) in 421 s.
