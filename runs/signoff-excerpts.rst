Sign-off excerpts
=================

The verdict lines of the release runs of each level and revision (record 012), as the sign-off command printed
them, with its notes left out. Each was ``signoff run --release`` on commit 4d88e1e's layouts: the stage's as
part of ``make SIGNOFF_FLAGS=--release``, the base revision's on its own, and the strip revision's as part of
``make SIGNOFF_FLAGS=--release signoff-strip``. A release run compares its figures with ``runs/signoff.csv``.

mau_stage
---------

::

    signoff 1.6d: mau_stage (block, asap7); logs in build/signoff/mau_stage
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  bench        15 of 15 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  macros       15 of 15 items passed, 91 s
    PASS  crossings    2 of 2 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 159 s
    PASS  electrical   13 of 13 items passed, 163 s
    PASS  slack        36 of 36 items passed, 165 s
    PASS  corners      11 of 11 items passed, 169 s
    PASS  lvs          7 of 7 items passed, 199 s
    PASS  routing      6 of 6 items passed, 253 s
    PASS  rtl          7 of 7 items passed, 302 s
    PASS  mutants      2 of 2 items passed, 328 s
    PASS  gatesim      24 of 24 items passed, 372 s
    PASS  drc          3 of 3 items passed, 416 s
    PASS  exceptions   3 of 3 items passed, 455 s
    PASS  constrained  19 of 19 items passed, 455 s
    PASS  clocks       10 of 10 items passed, 455 s
    PASS  sdc          20 of 20 items passed, 456 s
    PASS  power        3 of 3 items passed, 476 s
    PASS  ir           2 of 2 items passed, 578 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

mau_top-base
------------

::

    signoff 1.6d: mau_top-base (block, asap7); logs in build/signoff/mau_top-base
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 49 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  crossings    8 of 8 items passed, 121 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  parasitics   3 of 3 items passed, 163 s
    PASS  electrical   13 of 13 items passed, 164 s
    PASS  corners      11 of 11 items passed, 167 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  macros       11 of 11 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 503 s
    PASS  power        4 of 4 items passed, 613 s
    PASS  rtl          7 of 7 items passed, 729 s
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  routing      6 of 6 items passed, 917 s
    PASS  exceptions   3 of 3 items passed, 1036 s
    PASS  clocks       16 of 16 items passed, 1037 s
    PASS  constrained  19 of 19 items passed, 1037 s
    PASS  sdc          21 of 21 items passed, 1040 s
    PASS  lvs          7 of 7 items passed, 1087 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 2665 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

mau_top-strip
-------------

::

    signoff 1.6d: mau_top-strip (block, asap7); logs in build/signoff/mau_top-strip
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 77 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  structure    6 of 6 items passed, 100 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  crossings    8 of 8 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  macros       11 of 11 items passed, 342 s
    PASS  parasitics   3 of 3 items passed, 354 s
    PASS  electrical   13 of 13 items passed, 355 s
    PASS  corners      11 of 11 items passed, 359 s
    PASS  slack        36 of 36 items passed, 359 s
    PASS  frozen       2 of 2 items passed, 374 s
    PASS  gatesim      24 of 24 items passed, 845 s
    PASS  power        4 of 4 items passed, 916 s
    PASS  rtl          7 of 7 items passed, 1009 s
    PASS  routing      6 of 6 items passed, 1017 s
    PASS  lvs          7 of 7 items passed, 1260 s
    PASS  exceptions   3 of 3 items passed, 1378 s
    PASS  clocks       16 of 16 items passed, 1379 s
    PASS  constrained  19 of 19 items passed, 1379 s
    PASS  sdc          21 of 21 items passed, 1381 s
    PASS  mutants      2 of 2 items passed, 1397 s
    PASS  ir           2 of 2 items passed, 1398 s
    PASS  drc          3 of 3 items passed, 2351 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults

Project checks
--------------

The project checks on the base revision (``make checks TOP_VARIANT=base``)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 55.89% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 7.82% of 38113 cells (at most 35%)
    VT SHARE PASS SLVT 1.61% of 41334 cells (at most 35%)
    IR SUM PASS worst rail 1.977% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 224.9 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2983 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top.feed.toml as built
    FEED signoff/mau_top_strip.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built

The project checks on the strip revision (``make checks TOP_VARIANT=strip``)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 55.89% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 7.82% of 38113 cells (at most 35%)
    VT SHARE PASS SLVT 3.87% of 40651 cells (at most 35%)
    IR SUM PASS worst rail 1.984% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 182.0 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2983 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top.feed.toml as built
    FEED signoff/mau_top_strip.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built
    REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11 layout inputs as in the base revision, die 636.336 x 190.890 um (base 212.220 um high)
