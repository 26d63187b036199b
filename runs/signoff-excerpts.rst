Sign-off excerpts
=================

The verdict lines of the release runs of each level and revision (record 020), as the sign-off command printed
them, with its notes left out and the build folder's path shortened to ``build/``. All three ran as parts of one
``make SIGNOFF_FLAGS=--release`` on a clean clone of commit f632f86. A release run compares its figures with
``runs/signoff.csv``. The lines were cut from that run's make log.

mau_stage
---------

::

    signoff 1.6d: mau_stage (block, asap7); logs in build/signoff/mau_stage
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  bench        15 of 15 items passed, 38 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  macros       15 of 15 items passed, 62 s
    PASS  crossings    2 of 2 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  parasitics   3 of 3 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 187 s
    PASS  electrical   13 of 13 items passed, 187 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  corners      11 of 11 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 210 s
    PASS  gatesim      24 of 24 items passed, 271 s
    PASS  rtl          7 of 7 items passed, 401 s
    PASS  power        3 of 3 items passed, 440 s
    PASS  routing      6 of 6 items passed, 482 s
    PASS  drc          3 of 3 items passed, 498 s
    PASS  ir           2 of 2 items passed, 575 s
    PASS  exceptions   3 of 3 items passed, 602 s
    PASS  clocks       10 of 10 items passed, 603 s
    PASS  constrained  19 of 19 items passed, 603 s
    PASS  sdc          20 of 20 items passed, 604 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_steady_start_ns=408 bench_steady_end_ns=1446 bench_cycles=1691 synth_cells=26436 die_area_um2=18628 core_area_um2=18029 cell_area_um2=5267.3 wire_length_um=3.4368e+05 power_mw=75.726 period_ns=0.943 setup_slack_ns=0.026143 hold_slack_ns=0.009021 timed_endpoints=26400 exceptions=2 excepted_endpoints=0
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
    PASS  size         2 of 2 items passed, 52 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  crossings    8 of 8 items passed, 143 s
    PASS  electrical   13 of 13 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 188 s
    PASS  corners      11 of 11 items passed, 192 s
    PASS  slack        36 of 36 items passed, 193 s
    PASS  macros       11 of 11 items passed, 251 s
    PASS  gatesim      24 of 24 items passed, 558 s
    PASS  power        4 of 4 items passed, 648 s
    PASS  mutants      2 of 2 items passed, 667 s
    PASS  rtl          7 of 7 items passed, 706 s
    PASS  routing      6 of 6 items passed, 767 s
    PASS  lvs          7 of 7 items passed, 907 s
    PASS  constrained  19 of 19 items passed, 909 s
    PASS  exceptions   3 of 3 items passed, 909 s
    PASS  clocks       16 of 16 items passed, 909 s
    PASS  sdc          21 of 21 items passed, 910 s
    PASS  ir           2 of 2 items passed, 971 s
    PASS  drc          3 of 3 items passed, 1822 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14077 bench_steady_end_ns=15209 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23215 synth_cells=22747 die_area_um2=1.2995e+05 core_area_um2=1.2815e+05 cell_area_um2=5871 wire_length_um=4.7536e+05 power_mw=355.7 period_ns=0.943 setup_slack_ns=0.064705 hold_slack_ns=0.010458 timed_endpoints=45182 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

mau_top-strip
-------------

::

    signoff 1.6d: mau_top-strip (block, asap7); logs in build/signoff/mau_top-strip
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 34 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 114 s
    PASS  electrical   13 of 13 items passed, 115 s
    PASS  slack        36 of 36 items passed, 126 s
    PASS  macros       11 of 11 items passed, 126 s
    PASS  crossings    8 of 8 items passed, 127 s
    PASS  corners      11 of 11 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  frozen       2 of 2 items passed, 148 s
    PASS  gatesim      24 of 24 items passed, 421 s
    PASS  mutants      2 of 2 items passed, 450 s
    PASS  power        4 of 4 items passed, 462 s
    PASS  routing      6 of 6 items passed, 468 s
    PASS  rtl          7 of 7 items passed, 507 s
    PASS  constrained  19 of 19 items passed, 523 s
    PASS  exceptions   3 of 3 items passed, 523 s
    PASS  clocks       16 of 16 items passed, 523 s
    PASS  sdc          21 of 21 items passed, 524 s
    PASS  lvs          7 of 7 items passed, 618 s
    PASS  ir           2 of 2 items passed, 643 s
    PASS  drc          3 of 3 items passed, 1268 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14077 bench_steady_end_ns=15209 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23215 synth_cells=22747 die_area_um2=1.168e+05 core_area_um2=1.1505e+05 cell_area_um2=5884.4 wire_length_um=5.3326e+05 power_mw=357.28 period_ns=0.943 setup_slack_ns=0.058897 hold_slack_ns=0.009305 timed_endpoints=45182 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults

Project checks
--------------

The project checks on the base revision, as ``make signoff`` ran them (``make checks TOP_VARIANT=base``)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 56.02% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 7.73% of 32804 cells (at most 35%)
    VT SHARE PASS SLVT 1.40% of 33743 cells (at most 35%)
    IR SUM PASS worst rail 1.963% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 191.0 ps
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
    UTILIZATION PASS 56.02% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 7.73% of 32804 cells (at most 35%)
    VT SHARE PASS SLVT 1.98% of 34110 cells (at most 35%)
    IR SUM PASS worst rail 1.968% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 187.2 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2983 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top_strip.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built
    REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11 layout inputs as in the base revision, die 624.240 x 187.110 um (base 208.170 um high)

The proof of the RTL against the frozen RTL ran once, in the base revision's checks (``make polarity-proof``,
record 018), and passed; its count of inverted register bits for each job (stage, ring node's gate rewrite,
issue, egress, command unit, ring node) matched the RTL's::

    3372 register bits inverted, 3372 expected
    0 register bits inverted, 0 expected
    1640 register bits inverted, 1640 expected
    512 register bits inverted, 512 expected
    128 register bits inverted, 128 expected
    228 register bits inverted, 228 expected

Clock trees
-----------

The project's clock check of each top revision (``make top-clock``, run by ``make signoff`` and ``make signoff-
strip``), on the routed top with the stage's own insertion delay, the base revision first::

    core_clk at slow: 6614 flops, insertion 414.0 to 456.3 ps, mean 439.5 ps, skew 42.3 ps (limit 45)
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +21.8 ps from the flops' mean, spread 5.8 ps
      on purpose u_issue.u_front_end.u_skid_gate.u_icg          512 flops,  -23.1 ps from the flops' mean, spread 15.7 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -22.0 ps from the flops' mean, spread 9.6 ps
    ring_clk at slow: 1281 flops, insertion 214.9 to 229.5 ps, mean 222.4 ps, skew 14.6 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6614 flops, insertion 256.9 to 286.2 ps, mean 273.3 ps, skew 29.4 ps (limit 45)
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +14.1 ps from the flops' mean, spread 5.3 ps
      on purpose u_issue.u_front_end.u_skid_gate.u_icg          512 flops,  -14.1 ps from the flops' mean, spread 11.5 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -13.3 ps from the flops' mean, spread 6.6 ps
    ring_clk at fast: 1281 flops, insertion 129.5 to 141.6 ps, mean 134.0 ps, skew 12.1 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6614 flops, insertion 313.3 to 346.8 ps, mean 332.8 ps, skew 33.5 ps (limit 45)
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +16.9 ps from the flops' mean, spread 5.4 ps
      on purpose u_issue.u_front_end.u_skid_gate.u_icg          512 flops,  -17.6 ps from the flops' mean, spread 13.1 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -16.9 ps from the flops' mean, spread 6.6 ps
    ring_clk at typical: 1281 flops, insertion 160.7 to 171.8 ps, mean 165.9 ps, skew 11.0 ps (limit 45)
    CLOCK PASS typical

::

    core_clk at slow: 6614 flops, insertion 406.7 to 434.6 ps, mean 423.7 ps, skew 28.0 ps (limit 45)
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +24.5 ps from the flops' mean, spread 2.2 ps
      on purpose u_issue.u_front_end.u_skid_gate.u_icg          512 flops,  -18.2 ps from the flops' mean, spread 4.6 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -29.6 ps from the flops' mean, spread 9.3 ps
    ring_clk at slow: 1281 flops, insertion 208.6 to 223.9 ps, mean 215.9 ps, skew 15.3 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6614 flops, insertion 258.2 to 275.9 ps, mean 267.1 ps, skew 17.7 ps (limit 45)
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +13.8 ps from the flops' mean, spread 3.3 ps
      on purpose u_issue.u_front_end.u_skid_gate.u_icg          512 flops,   -8.3 ps from the flops' mean, spread 4.5 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -15.0 ps from the flops' mean, spread 6.9 ps
    ring_clk at fast: 1281 flops, insertion 124.7 to 135.0 ps, mean 129.8 ps, skew 10.3 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6614 flops, insertion 312.1 to 332.7 ps, mean 323.4 ps, skew 20.7 ps (limit 45)
      on purpose u_egress.u_output_gate.u_icg                   512 flops,  +17.5 ps from the flops' mean, spread 2.8 ps
      on purpose u_issue.u_front_end.u_skid_gate.u_icg          512 flops,  -12.0 ps from the flops' mean, spread 4.4 ps
      on purpose u_issue.u_front_end.u_stage_gate.u_icg         512 flops,  -20.2 ps from the flops' mean, spread 7.4 ps
    ring_clk at typical: 1281 flops, insertion 156.6 to 167.0 ps, mean 160.9 ps, skew 10.4 ps (limit 45)
    CLOCK PASS typical

