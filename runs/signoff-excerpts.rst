Sign-off excerpts
=================

The verdict lines of the release runs of each level and revision (record 014), as the sign-off command printed
them, with its notes left out and the build folder's path shortened to ``build/``. All three ran as parts of one
``make SIGNOFF_FLAGS=--release`` on a clean clone of commit bc9812a. A release run compares its figures with
``runs/signoff.csv``.

mau_stage
---------

::

    signoff 1.6d: mau_stage (block, asap7); logs in build/signoff/mau_stage
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  bench        15 of 15 items passed, 45 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  macros       15 of 15 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 94 s
    PASS  crossings    2 of 2 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 187 s
    PASS  slack        36 of 36 items passed, 188 s
    PASS  corners      11 of 11 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 207 s
    PASS  gatesim      24 of 24 items passed, 319 s
    PASS  routing      6 of 6 items passed, 326 s
    PASS  rtl          7 of 7 items passed, 377 s
    PASS  drc          3 of 3 items passed, 422 s
    PASS  power        3 of 3 items passed, 445 s
    PASS  exceptions   3 of 3 items passed, 570 s
    PASS  constrained  19 of 19 items passed, 571 s
    PASS  clocks       10 of 10 items passed, 571 s
    PASS  sdc          20 of 20 items passed, 572 s
    PASS  ir           2 of 2 items passed, 582 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_steady_start_ns=408 bench_steady_end_ns=1446 bench_cycles=1691 synth_cells=31584 die_area_um2=19142 core_area_um2=18537 cell_area_um2=5521.1 wire_length_um=3.3263e+05 power_mw=75.431 period_ns=0.943 setup_slack_ns=0.028433 hold_slack_ns=0.009246 timed_endpoints=26400 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

mau_top-base
------------

::

    signoff 1.6d: mau_top-base (block, asap7); logs in build/signoff/mau_top-base
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  crossings    8 of 8 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  electrical   13 of 13 items passed, 196 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  corners      11 of 11 items passed, 201 s
    PASS  macros       11 of 11 items passed, 244 s
    PASS  gatesim      24 of 24 items passed, 485 s
    PASS  power        4 of 4 items passed, 575 s
    PASS  rtl          7 of 7 items passed, 633 s
    PASS  routing      6 of 6 items passed, 776 s
    PASS  mutants      2 of 2 items passed, 778 s
    PASS  clocks       16 of 16 items passed, 786 s
    PASS  constrained  19 of 19 items passed, 786 s
    PASS  exceptions   3 of 3 items passed, 786 s
    PASS  sdc          21 of 21 items passed, 788 s
    PASS  lvs          7 of 7 items passed, 837 s
    PASS  ir           2 of 2 items passed, 921 s
    PASS  drc          3 of 3 items passed, 1810 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14077 bench_steady_end_ns=15209 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23215 synth_cells=26568 die_area_um2=1.3504e+05 core_area_um2=1.3322e+05 cell_area_um2=6366.5 wire_length_um=4.854e+05 power_mw=356.19 period_ns=0.943 setup_slack_ns=0.087887 hold_slack_ns=0.009481 timed_endpoints=45166 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

mau_top-strip
-------------

::

    signoff 1.6d: mau_top-strip (block, asap7); logs in build/signoff/mau_top-strip
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 43 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  structure    6 of 6 items passed, 83 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  crossings    8 of 8 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  macros       11 of 11 items passed, 192 s
    PASS  electrical   13 of 13 items passed, 196 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  corners      11 of 11 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  frozen       2 of 2 items passed, 269 s
    PASS  gatesim      24 of 24 items passed, 533 s
    PASS  routing      6 of 6 items passed, 643 s
    PASS  power        4 of 4 items passed, 668 s
    PASS  rtl          7 of 7 items passed, 727 s
    PASS  exceptions   3 of 3 items passed, 751 s
    PASS  clocks       16 of 16 items passed, 751 s
    PASS  constrained  19 of 19 items passed, 751 s
    PASS  sdc          21 of 21 items passed, 753 s
    PASS  mutants      2 of 2 items passed, 820 s
    PASS  lvs          7 of 7 items passed, 909 s
    PASS  ir           2 of 2 items passed, 914 s
    PASS  drc          3 of 3 items passed, 1708 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14077 bench_steady_end_ns=15209 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23215 synth_cells=26568 die_area_um2=1.2147e+05 core_area_um2=1.1969e+05 cell_area_um2=6349.8 wire_length_um=5.5477e+05 power_mw=357.52 period_ns=0.943 setup_slack_ns=0.084682 hold_slack_ns=0.005783 timed_endpoints=45166 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults

Project checks
--------------

The project checks on the base revision, as ``make signoff`` ran them (``make checks TOP_VARIANT=base``)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 55.89% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 7.82% of 38113 cells (at most 35%)
    VT SHARE PASS SLVT 1.61% of 41334 cells (at most 35%)
    IR SUM PASS worst rail 1.931% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 224.9 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2983 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built

The project checks on the strip revision, as ``make signoff-strip`` ran them (``make checks TOP_VARIANT=strip``)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 55.89% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 7.82% of 38113 cells (at most 35%)
    VT SHARE PASS SLVT 3.87% of 40651 cells (at most 35%)
    IR SUM PASS worst rail 1.938% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 182.0 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2983 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top_strip.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built
    REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11 layout inputs as in the base revision, die 636.336 x 190.890 um (base 212.220 um high)
