Sign-off excerpts
=================

The verdict lines of the release runs of each level and revision (record 017), as the sign-off command printed
them, with its notes left out and the build folder's path shortened to ``build/``. All three ran as parts of one
``make SIGNOFF_FLAGS=--release`` on a clean clone of commit 91d3f99. A release run compares its figures with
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
    PASS  placement    4 of 4 items passed, 27 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  bench        15 of 15 items passed, 42 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  macros       15 of 15 items passed, 98 s
    PASS  crossings    2 of 2 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 136 s
    PASS  electrical   13 of 13 items passed, 229 s
    PASS  parasitics   3 of 3 items passed, 230 s
    PASS  slack        36 of 36 items passed, 232 s
    PASS  corners      11 of 11 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 258 s
    PASS  routing      6 of 6 items passed, 346 s
    PASS  gatesim      24 of 24 items passed, 423 s
    PASS  rtl          7 of 7 items passed, 483 s
    PASS  drc          3 of 3 items passed, 483 s
    PASS  power        3 of 3 items passed, 530 s
    PASS  ir           2 of 2 items passed, 667 s
    PASS  exceptions   3 of 3 items passed, 702 s
    PASS  clocks       10 of 10 items passed, 702 s
    PASS  constrained  19 of 19 items passed, 702 s
    PASS  sdc          20 of 20 items passed, 703 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_steady_start_ns=408 bench_steady_end_ns=1446 bench_cycles=1691 synth_cells=26436 die_area_um2=18628 core_area_um2=18029 cell_area_um2=5268.6 wire_length_um=3.4499e+05 power_mw=75.702 period_ns=0.943 setup_slack_ns=0.016188 hold_slack_ns=0.007424 timed_endpoints=26400 exceptions=2 excepted_endpoints=0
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
    PASS  bench        16 of 16 items passed, 52 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  crossings    8 of 8 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  parasitics   3 of 3 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 187 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  corners      11 of 11 items passed, 190 s
    PASS  macros       11 of 11 items passed, 247 s
    PASS  gatesim      24 of 24 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 729 s
    PASS  power        4 of 4 items passed, 754 s
    PASS  rtl          7 of 7 items passed, 765 s
    PASS  lvs          7 of 7 items passed, 983 s
    PASS  routing      6 of 6 items passed, 1056 s
    PASS  exceptions   3 of 3 items passed, 1235 s
    PASS  clocks       16 of 16 items passed, 1235 s
    PASS  constrained  19 of 19 items passed, 1235 s
    PASS  sdc          21 of 21 items passed, 1237 s
    PASS  ir           2 of 2 items passed, 1253 s
    PASS  drc          3 of 3 items passed, 1848 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14077 bench_steady_end_ns=15209 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23215 synth_cells=22747 die_area_um2=1.2995e+05 core_area_um2=1.2815e+05 cell_area_um2=5790.8 wire_length_um=4.7222e+05 power_mw=354.8 period_ns=0.943 setup_slack_ns=0.077212 hold_slack_ns=0.003005 timed_endpoints=45182 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

mau_top-strip
-------------

::

    signoff 1.6d: mau_top-strip (block, asap7); logs in build/signoff/mau_top-strip
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 38 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    6 of 6 items passed, 63 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   13 of 13 items passed, 134 s
    PASS  crossings    8 of 8 items passed, 136 s
    PASS  slack        36 of 36 items passed, 144 s
    PASS  macros       11 of 11 items passed, 146 s
    PASS  corners      11 of 11 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  frozen       2 of 2 items passed, 163 s
    PASS  gatesim      24 of 24 items passed, 440 s
    PASS  mutants      2 of 2 items passed, 453 s
    PASS  routing      6 of 6 items passed, 457 s
    PASS  power        4 of 4 items passed, 496 s
    PASS  rtl          7 of 7 items passed, 512 s
    PASS  exceptions   3 of 3 items passed, 537 s
    PASS  clocks       16 of 16 items passed, 540 s
    PASS  constrained  19 of 19 items passed, 540 s
    PASS  sdc          21 of 21 items passed, 541 s
    PASS  lvs          7 of 7 items passed, 665 s
    PASS  ir           2 of 2 items passed, 784 s
    PASS  drc          3 of 3 items passed, 1333 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14077 bench_steady_end_ns=15209 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23215 synth_cells=22747 die_area_um2=1.168e+05 core_area_um2=1.1505e+05 cell_area_um2=5957.9 wire_length_um=5.3703e+05 power_mw=357.55 period_ns=0.943 setup_slack_ns=0.081252 hold_slack_ns=0.010501 timed_endpoints=45182 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults

Project checks
--------------

The project checks on the base revision, as ``make signoff`` ran them (``make checks TOP_VARIANT=base``)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 56.03% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 5.21% of 32770 cells (at most 35%)
    VT SHARE PASS SLVT 1.08% of 33136 cells (at most 35%)
    IR SUM PASS worst rail 1.962% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 147.9 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2983 scan output bits checked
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
    UTILIZATION PASS 56.03% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 5.21% of 32770 cells (at most 35%)
    VT SHARE PASS SLVT 2.51% of 34504 cells (at most 35%)
    IR SUM PASS worst rail 1.968% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 182.8 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2983 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top_strip.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built
    REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11 layout inputs as in the base revision, die 624.240 x 187.110 um (base 208.170 um high)

Clock trees
-----------

The project's clock check of each top revision (``make top-clock``, run by ``make signoff`` and ``make signoff-
strip``), on the routed top with the stage's own insertion delay; the strip revision's tree misses the 45 ps
limit at the slow corner, which ended the release run with exit 2::

    core_clk at slow: 6614 flops, insertion 425.0 to 462.1 ps, mean 448.1 ps, skew 37.0 ps (limit 45)
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +25.8 ps from the flops' mean, spread 12.7 ps
      on purpose u_issue.u_front_end.u_skid_gate.u_icg          512 flops,  -21.2 ps from the flops' mean, spread 10.6 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -23.0 ps from the flops' mean, spread 14.6 ps
    ring_clk at slow: 1281 flops, insertion 221.2 to 251.1 ps, mean 225.6 ps, skew 29.9 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6614 flops, insertion 266.0 to 297.7 ps, mean 282.7 ps, skew 31.7 ps (limit 45)
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +19.7 ps from the flops' mean, spread 13.7 ps
      on purpose u_issue.u_front_end.u_skid_gate.u_icg          512 flops,  -12.4 ps from the flops' mean, spread 11.1 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -13.4 ps from the flops' mean, spread 10.4 ps
    ring_clk at fast: 1281 flops, insertion 132.4 to 152.4 ps, mean 136.4 ps, skew 20.1 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6614 flops, insertion 323.6 to 357.1 ps, mean 342.1 ps, skew 33.4 ps (limit 45)
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +21.9 ps from the flops' mean, spread 13.0 ps
      on purpose u_issue.u_front_end.u_skid_gate.u_icg          512 flops,  -15.7 ps from the flops' mean, spread 10.4 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -17.0 ps from the flops' mean, spread 11.9 ps
    ring_clk at typical: 1281 flops, insertion 164.6 to 188.4 ps, mean 168.6 ps, skew 23.8 ps (limit 45)
    CLOCK PASS typical

::

    core_clk at slow: 7126 flops, insertion 416.2 to 463.4 ps, mean 434.3 ps, skew 47.2 ps (limit 45)
    CLOCK FAIL core_clk skew 47.2 ps at slow, over 45 ps
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +22.8 ps from the flops' mean, spread 5.7 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -20.0 ps from the flops' mean, spread 8.0 ps
    ring_clk at slow: 1281 flops, insertion 204.3 to 218.2 ps, mean 209.2 ps, skew 13.9 ps (limit 45)
    CLOCK FAIL 1 limits missed at slow
    core_clk at fast: 7126 flops, insertion 258.7 to 286.7 ps, mean 269.3 ps, skew 28.0 ps (limit 45)
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +16.6 ps from the flops' mean, spread 5.1 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -14.1 ps from the flops' mean, spread 9.2 ps
    ring_clk at fast: 1281 flops, insertion 117.6 to 129.5 ps, mean 122.8 ps, skew 11.9 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 7126 flops, insertion 315.5 to 350.1 ps, mean 328.4 ps, skew 34.6 ps (limit 45)
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +18.9 ps from the flops' mean, spread 5.0 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -16.3 ps from the flops' mean, spread 8.7 ps
    ring_clk at typical: 1281 flops, insertion 148.5 to 161.0 ps, mean 153.7 ps, skew 12.5 ps (limit 45)
    CLOCK PASS typical
