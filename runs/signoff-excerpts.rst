Sign-off excerpts
=================

The verdict lines of the release runs of each level and revision of release 1.2 (record 023), as the sign-off
command printed them, with its notes left out and the build folder's path shortened to ``build/``. All three ran
as parts of one ``make SIGNOFF_FLAGS=--release`` on a clean clone of commit cbd6569 (tag ``v1.2``). A release run
compares its figures with ``runs/signoff.csv``. The lines were cut from that run's make log.

mau_stage
---------

::

    signoff 1.6d: mau_stage (block, asap7); logs in build/signoff/mau_stage
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  bench        15 of 15 items passed, 39 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  macros       15 of 15 items passed, 86 s
    PASS  crossings    2 of 2 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  electrical   13 of 13 items passed, 184 s
    PASS  corners      11 of 11 items passed, 185 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 208 s
    PASS  rtl          7 of 7 items passed, 349 s
    PASS  routing      6 of 6 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 388 s
    PASS  power        3 of 3 items passed, 413 s
    PASS  drc          3 of 3 items passed, 429 s
    PASS  ir           2 of 2 items passed, 512 s
    PASS  exceptions   3 of 3 items passed, 536 s
    PASS  constrained  19 of 19 items passed, 536 s
    PASS  clocks       10 of 10 items passed, 536 s
    PASS  sdc          20 of 20 items passed, 537 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_steady_start_ns=408 bench_steady_end_ns=1446 bench_cycles=1691 synth_cells=26436 die_area_um2=18775 core_area_um2=18174 cell_area_um2=5316.9 wire_length_um=3.4515e+05 power_mw=75.603 period_ns=0.943 setup_slack_ns=0.027104 hold_slack_ns=0.009897 timed_endpoints=26560 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

mau_top-base
------------

::

    signoff 1.6d: mau_top-base (block, asap7); logs in build/signoff/mau_top-base
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  crossings    8 of 8 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  electrical   13 of 13 items passed, 127 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  corners      11 of 11 items passed, 128 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  macros       11 of 11 items passed, 166 s
    PASS  gatesim      24 of 24 items passed, 426 s
    PASS  power        4 of 4 items passed, 487 s
    PASS  mutants      2 of 2 items passed, 495 s
    PASS  rtl          7 of 7 items passed, 537 s
    PASS  constrained  19 of 19 items passed, 674 s
    PASS  exceptions   3 of 3 items passed, 674 s
    PASS  clocks       16 of 16 items passed, 674 s
    PASS  sdc          21 of 21 items passed, 676 s
    PASS  routing      6 of 6 items passed, 689 s
    PASS  lvs          7 of 7 items passed, 705 s
    PASS  ir           2 of 2 items passed, 779 s
    PASS  drc          3 of 3 items passed, 1552 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14077 bench_steady_end_ns=15209 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23215 synth_cells=22747 die_area_um2=1.3135e+05 core_area_um2=1.2954e+05 cell_area_um2=6097.6 wire_length_um=4.8429e+05 power_mw=356.18 period_ns=0.943 setup_slack_ns=0.060191 hold_slack_ns=0.01036 timed_endpoints=45354 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

mau_top-strip
-------------

::

    signoff 1.6d: mau_top-strip (block, asap7); logs in build/signoff/mau_top-strip
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 41 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    6 of 6 items passed, 76 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  crossings    8 of 8 items passed, 145 s
    PASS  parasitics   3 of 3 items passed, 150 s
    PASS  electrical   13 of 13 items passed, 157 s
    PASS  slack        36 of 36 items passed, 163 s
    PASS  macros       11 of 11 items passed, 164 s
    PASS  corners      11 of 11 items passed, 165 s
    PASS  frozen       2 of 2 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 469 s
    PASS  gatesim      24 of 24 items passed, 484 s
    PASS  power        4 of 4 items passed, 540 s
    PASS  routing      6 of 6 items passed, 544 s
    PASS  rtl          7 of 7 items passed, 582 s
    PASS  clocks       16 of 16 items passed, 651 s
    PASS  constrained  19 of 19 items passed, 651 s
    PASS  exceptions   3 of 3 items passed, 651 s
    PASS  sdc          21 of 21 items passed, 653 s
    PASS  lvs          7 of 7 items passed, 686 s
    PASS  ir           2 of 2 items passed, 727 s
    PASS  drc          3 of 3 items passed, 1399 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14077 bench_steady_end_ns=15209 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23215 synth_cells=22747 die_area_um2=1.1813e+05 core_area_um2=1.1637e+05 cell_area_um2=5961.4 wire_length_um=5.3382e+05 power_mw=356.9 period_ns=0.943 setup_slack_ns=0.046159 hold_slack_ns=0.00936 timed_endpoints=45354 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults

Project checks
--------------

The project checks on the base revision, as ``make signoff`` ran them (``make checks TOP_VARIANT=base``)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 55.85% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 7.54% of 33208 cells (at most 35%)
    VT SHARE PASS SLVT 0.73% of 36295 cells (at most 35%)
    IR SUM PASS worst rail 2.036% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 137.6 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2985 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built

The project checks on the strip revision, as ``make signoff-strip`` ran them (``make checks
TOP_VARIANT=strip``)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 55.85% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 7.54% of 33208 cells (at most 35%)
    VT SHARE PASS SLVT 2.83% of 34759 cells (at most 35%)
    IR SUM PASS worst rail 2.042% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 142.7 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2985 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top_strip.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built
    REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11 layout inputs as in the base revision, die 627.696 x 188.190 um (base 209.250 um high)

The spare cell check was left out of both runs of ``make checks``, since the switch that includes it stood below
the rule (fixed after the release, commit 05d98a9). It was run by hand on the release build's final DEFs
(``scripts/spare_cells.py``) and passed (record 023).

The proof of the RTL against the frozen RTL (``make polarity-proof``, record 018) passed in the
base revision's checks; its count of inverted register bits for each job matched the RTL's::

    3372 register bits inverted, 3372 expected
    0 register bits inverted, 0 expected
    1640 register bits inverted, 1640 expected
    512 register bits inverted, 512 expected
    128 register bits inverted, 128 expected
    228 register bits inverted, 228 expected

Clock trees
-----------

The project's clock check of the stage and each top revision (``make layout-stage``, ``make top-clock``), in the
order the release run made them::

    core_clk at slow: 6098 flops, insertion 179.2 to 202.2 ps, mean 192.9 ps, skew 23.0 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6098 flops, insertion 105.0 to 123.2 ps, mean 114.3 ps, skew 18.2 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6098 flops, insertion 133.3 to 150.9 ps, mean 142.3 ps, skew 17.6 ps (limit 45)
    CLOCK PASS typical
    core_clk at slow: 6684 flops, insertion 430.2 to 474.9 ps, mean 461.0 ps, skew 44.7 ps (limit 45)
    ring_clk at slow: 1297 flops, insertion 220.7 to 235.9 ps, mean 229.5 ps, skew 15.2 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6684 flops, insertion 271.7 to 299.9 ps, mean 287.9 ps, skew 28.2 ps (limit 45)
    ring_clk at fast: 1297 flops, insertion 133.8 to 143.8 ps, mean 138.4 ps, skew 9.9 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6684 flops, insertion 329.9 to 362.5 ps, mean 350.1 ps, skew 32.5 ps (limit 45)
    ring_clk at typical: 1297 flops, insertion 165.7 to 177.1 ps, mean 171.3 ps, skew 11.3 ps (limit 45)
    CLOCK PASS typical
    core_clk at slow: 6684 flops, insertion 425.3 to 460.0 ps, mean 442.9 ps, skew 34.7 ps (limit 45)
    ring_clk at slow: 1297 flops, insertion 186.5 to 211.7 ps, mean 199.7 ps, skew 25.2 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6684 flops, insertion 265.8 to 286.7 ps, mean 275.2 ps, skew 20.9 ps (limit 45)
    ring_clk at fast: 1297 flops, insertion 114.3 to 129.9 ps, mean 121.0 ps, skew 15.5 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6684 flops, insertion 323.3 to 349.2 ps, mean 335.5 ps, skew 25.9 ps (limit 45)
    ring_clk at typical: 1297 flops, insertion 140.3 to 159.3 ps, mean 149.1 ps, skew 19.0 ps (limit 45)
    CLOCK PASS typical

ECO revisions
-------------

The ``--record`` runs of the ECO's configurations on the working build (record 024), ``mau_top-base-eco`` at
commit 95c0571 and ``mau_top-strip-eco`` at commit 145d04e, each with ``-j 4``. They are record runs, not release
runs: release 1.2.1's release run has not been made.

::

    signoff 1.6d: mau_top-base-eco (block, asap7); logs in build/signoff/mau_top-base-eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  crossings    8 of 8 items passed, 371 s
    PASS  parasitics   3 of 3 items passed, 409 s
    PASS  electrical   13 of 13 items passed, 410 s
    PASS  corners      11 of 11 items passed, 413 s
    PASS  slack        36 of 36 items passed, 413 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 462 s
    PASS  frozen       4 of 4 items passed, 477 s
    PASS  equiv        6 of 6 items passed, 561 s
    PASS  lvs          7 of 7 items passed, 646 s
    PASS  bench        16 of 16 items passed, 677 s
    PASS  constrained  19 of 19 items passed, 814 s
    PASS  clocks       16 of 16 items passed, 814 s
    PASS  exceptions   3 of 3 items passed, 814 s
    PASS  sdc          21 of 21 items passed, 817 s
    PASS  rtl          7 of 7 items passed, 829 s
    PASS  grid         7 of 7 items passed, 849 s
    PASS  power        4 of 4 items passed, 933 s
    PASS  coverage     3 of 3 items passed, 937 s
    PASS  macros       11 of 11 items passed, 951 s
    PASS  routing      6 of 6 items passed, 1116 s
    PASS  ir           2 of 2 items passed, 1243 s
    PASS  gatesim      24 of 24 items passed, 1280 s
    PASS  mutants      2 of 2 items passed, 2311 s
    PASS  drc          3 of 3 items passed, 3943 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mau_top-base-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

::

    signoff 1.6d: mau_top-strip-eco (block, asap7); logs in build/signoff/mau_top-strip-eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 23 s
    N/A   antenna      the kit has no antenna rules
    PASS  frozen       4 of 4 items passed, 159 s
    PASS  grid         7 of 7 items passed, 309 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  placement    4 of 4 items passed, 388 s
    PASS  crossings    8 of 8 items passed, 389 s
    PASS  parasitics   3 of 3 items passed, 487 s
    PASS  electrical   13 of 13 items passed, 487 s
    PASS  slack        36 of 36 items passed, 491 s
    PASS  corners      11 of 11 items passed, 493 s
    PASS  bench        16 of 16 items passed, 539 s
    PASS  coverage     3 of 3 items passed, 548 s
    PASS  power        4 of 4 items passed, 606 s
    PASS  rtl          7 of 7 items passed, 616 s
    PASS  lvs          7 of 7 items passed, 636 s
    PASS  macros       11 of 11 items passed, 812 s
    PASS  constrained  19 of 19 items passed, 1071 s
    PASS  exceptions   3 of 3 items passed, 1072 s
    PASS  clocks       16 of 16 items passed, 1072 s
    PASS  sdc          21 of 21 items passed, 1073 s
    PASS  routing      6 of 6 items passed, 1157 s
    PASS  ir           2 of 2 items passed, 1195 s
    PASS  gatesim      24 of 24 items passed, 1492 s
    PASS  mutants      2 of 2 items passed, 2729 s
    PASS  drc          3 of 3 items passed, 4289 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mau_top-strip-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
