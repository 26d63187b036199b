Sign-off excerpts
=================

The verdict lines and check summaries of release 1.3's release run (record 029): one ``make
SIGNOFF_FLAGS=--release`` on a clean clone of commit d49594e, with ``build/`` and HOME empty folders. It signed off
the stage and both revisions of the top, each with ``signoff run --release``, which compares its figures with
``runs/signoff.csv``; each sign-off run's notes are left out. Among the project checks, the two NOT-EQUIVALENT
verdicts are the RTL proof's two cases that must fail (record 018): make fails if either passes.

This file is written by ``scripts/signoff_excerpts.py`` from that run's make log.

mau_stage
---------

::

    signoff 1.6d: mau_stage (block, asap7); logs in build/signoff/mau_stage
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  bench        15 of 15 items passed, 32 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  macros       15 of 15 items passed, 63 s
    PASS  mutants      2 of 2 items passed, 74 s
    PASS  crossings    2 of 2 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  electrical   13 of 13 items passed, 128 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  corners      11 of 11 items passed, 134 s
    PASS  lvs          7 of 7 items passed, 160 s
    PASS  routing      6 of 6 items passed, 216 s
    PASS  gatesim      24 of 24 items passed, 228 s
    PASS  power        3 of 3 items passed, 283 s
    PASS  rtl          7 of 7 items passed, 298 s
    PASS  drc          3 of 3 items passed, 311 s
    PASS  ir           2 of 2 items passed, 395 s
    PASS  exceptions   3 of 3 items passed, 426 s
    PASS  clocks       10 of 10 items passed, 427 s
    PASS  constrained  19 of 19 items passed, 427 s
    PASS  sdc          20 of 20 items passed, 428 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_steady_start_ns=408 bench_steady_end_ns=1446 bench_cycles=1691 synth_cells=26436 die_area_um2=18775 core_area_um2=18174 cell_area_um2=5354.6 wire_length_um=3.4805e+05 power_mw=76.19 period_ns=0.943 setup_slack_ns=0.04446 hold_slack_ns=0.010046 timed_endpoints=26560 exceptions=2 excepted_endpoints=0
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
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  bench        16 of 16 items passed, 39 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  crossings    8 of 8 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  electrical   13 of 13 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 110 s
    PASS  corners      11 of 11 items passed, 114 s
    PASS  slack        36 of 36 items passed, 114 s
    PASS  macros       11 of 11 items passed, 213 s
    PASS  gatesim      24 of 24 items passed, 408 s
    PASS  rtl          7 of 7 items passed, 420 s
    PASS  power        4 of 4 items passed, 432 s
    PASS  routing      6 of 6 items passed, 443 s
    PASS  constrained  19 of 19 items passed, 478 s
    PASS  exceptions   3 of 3 items passed, 478 s
    PASS  clocks       16 of 16 items passed, 478 s
    PASS  sdc          21 of 21 items passed, 479 s
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  mutants      2 of 2 items passed, 519 s
    PASS  ir           2 of 2 items passed, 661 s
    PASS  drc          3 of 3 items passed, 1039 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14798 bench_steady_end_ns=15929 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23979 synth_cells=22765 die_area_um2=1.3135e+05 core_area_um2=1.2954e+05 cell_area_um2=5921.3 wire_length_um=4.7678e+05 power_mw=357.74 period_ns=0.943 setup_slack_ns=0.10933 hold_slack_ns=0.009778 timed_endpoints=45354 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

mau_top-strip
-------------

::

    signoff 1.6d: mau_top-strip (block, asap7); logs in build/signoff/mau_top-strip
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 33 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  electrical   13 of 13 items passed, 103 s
    PASS  crossings    8 of 8 items passed, 109 s
    PASS  slack        36 of 36 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  macros       11 of 11 items passed, 119 s
    PASS  corners      11 of 11 items passed, 120 s
    PASS  frozen       2 of 2 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  routing      6 of 6 items passed, 404 s
    PASS  power        4 of 4 items passed, 417 s
    PASS  exceptions   3 of 3 items passed, 429 s
    PASS  clocks       16 of 16 items passed, 429 s
    PASS  constrained  19 of 19 items passed, 429 s
    PASS  sdc          21 of 21 items passed, 431 s
    PASS  rtl          7 of 7 items passed, 433 s
    PASS  gatesim      24 of 24 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 503 s
    PASS  lvs          7 of 7 items passed, 521 s
    PASS  ir           2 of 2 items passed, 574 s
    PASS  drc          3 of 3 items passed, 957 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14798 bench_steady_end_ns=15929 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23979 synth_cells=22765 die_area_um2=1.1813e+05 core_area_um2=1.1637e+05 cell_area_um2=5834.1 wire_length_um=5.2954e+05 power_mw=358.74 period_ns=0.943 setup_slack_ns=0.058901 hold_slack_ns=0.01073 timed_endpoints=45354 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults

Project checks, ECO and hand-off
--------------------------------

The project checks on the base revision (make checks TOP_VARIANT=base)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 56.05% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 8.91% of 33728 cells (at most 35%)
    VT SHARE PASS SLVT 3.08% of 34010 cells (at most 35%)
    IR SUM PASS worst rail 2.049% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 175.6 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2985 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming coarse_cells: true (the golden's controls
    exit 0
    3372 register bits inverted, 3372 expected
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming coarse_cells: true (the golden's controls
    exit 0
    0 register bits inverted, 0 expected
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming coarse_cells: true (the golden's controls
    exit 0
    1640 register bits inverted, 1640 expected
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming coarse_cells: true (the golden's controls
    exit 0
    512 register bits inverted, 512 expected
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming coarse_cells: true (the golden's controls
    exit 0
    128 register bits inverted, 128 expected
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0; coar
    exit 0
    228 register bits inverted, 228 expected
    Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers no polarity was found under which the registers pair, and a trace differs whatever the designs power up in
    exit 1
    Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers no polarity was found under which the registers pair, and a trace differs from power-up: mode settled or r
    exit 1
    mau_stage: 680 spare cells in 40 clusters, 2.02% of 33728 placed cells
    mau_stage: largest distance to a full cluster 16.1 um, from u_lane0.step8_data_n[106]$_DFF_P_ to spare_27 (32896 logic cells, 40 full clusters)
    mau_top-base: 731 spare cells in 43 clusters, 2.15% of 34010 placed cells
    mau_top-base: largest distance to a full cluster 29.2 um, from input563 to spare_10 (33071 logic cells, 43 full clusters)
    SPARES PASS

The project checks on the strip revision (make checks TOP_VARIANT=strip)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 56.05% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 8.91% of 33728 cells (at most 35%)
    VT SHARE PASS SLVT 3.56% of 33471 cells (at most 35%)
    IR SUM PASS worst rail 2.054% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 176.3 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2985 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top_strip.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built
    REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11 layout inputs as in the base revision, die 627.696 x 188.190 um (base 209.250 um high)
    mau_stage: 680 spare cells in 40 clusters, 2.02% of 33728 placed cells
    mau_stage: largest distance to a full cluster 16.1 um, from u_lane0.step8_data_n[106]$_DFF_P_ to spare_27 (32896 logic cells, 40 full clusters)
    mau_top-strip: 731 spare cells in 43 clusters, 2.18% of 33471 placed cells
    mau_top-strip: largest distance to a full cluster 26.4 um, from input290 to spare_10 (32532 logic cells, 43 full clusters)
    SPARES PASS

Each revision's top in plain OpenSTA on its hand-off views (make handoff-timing)::

    base HANDOFF TIMING shift slow setup WNS   618.537 ps on 22806 endpoints, sign-off 618.537 ps, difference +0.000 ps
    base HANDOFF TIMING shift slow hold  WNS    32.864 ps on 22518 endpoints, sign-off 32.864 ps, difference +0.000 ps
    base HANDOFF TIMING PASS shift slow
    base HANDOFF TIMING func  slow setup WNS   109.331 ps on 22816 endpoints, sign-off 109.331 ps, difference -0.000 ps
    base HANDOFF TIMING func  slow hold  WNS    32.864 ps on 22526 endpoints, sign-off 32.864 ps, difference +0.000 ps
    base HANDOFF TIMING PASS func slow
    base HANDOFF TIMING func  fast setup WNS   297.034 ps on 22816 endpoints, sign-off 297.034 ps, difference -0.000 ps
    base HANDOFF TIMING func  fast hold  WNS     9.778 ps on 22526 endpoints, sign-off 9.778 ps, difference +0.000 ps
    base HANDOFF TIMING PASS func fast
    base HANDOFF TIMING shift fast setup WNS   785.507 ps on 22806 endpoints, sign-off 785.507 ps, difference +0.000 ps
    base HANDOFF TIMING shift fast hold  WNS     9.778 ps on 22518 endpoints, sign-off 9.778 ps, difference +0.000 ps
    base HANDOFF TIMING PASS shift fast
    strip HANDOFF TIMING shift slow setup WNS   624.372 ps on 22806 endpoints, sign-off 624.372 ps, difference +0.000 ps
    strip HANDOFF TIMING shift slow hold  WNS    24.110 ps on 22518 endpoints, sign-off 24.110 ps, difference +0.000 ps
    strip HANDOFF TIMING PASS shift slow
    strip HANDOFF TIMING func  fast setup WNS   275.790 ps on 22816 endpoints, sign-off 275.790 ps, difference -0.000 ps
    strip HANDOFF TIMING func  fast hold  WNS    10.730 ps on 22526 endpoints, sign-off 10.730 ps, difference -0.000 ps
    strip HANDOFF TIMING PASS func fast
    strip HANDOFF TIMING func  slow setup WNS    58.901 ps on 22816 endpoints, sign-off 58.901 ps, difference +0.000 ps
    strip HANDOFF TIMING func  slow hold  WNS    24.110 ps on 22526 endpoints, sign-off 24.110 ps, difference +0.000 ps
    strip HANDOFF TIMING PASS func slow
    strip HANDOFF TIMING shift fast setup WNS   793.715 ps on 22806 endpoints, sign-off 793.715 ps, difference -0.000 ps
    strip HANDOFF TIMING shift fast hold  WNS    10.730 ps on 22518 endpoints, sign-off 10.730 ps, difference -0.000 ps
    strip HANDOFF TIMING PASS shift fast

Plain constraints written and read back by the hand-off, by mode and corner: 18 PASS.

Clock trees
-----------

The project's clock check of the stage and of each top revision, in the run's order::

    core_clk at slow: 6098 flops, insertion 149.8 to 179.7 ps, mean 163.7 ps, skew 29.9 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6098 flops, insertion 96.0 to 116.9 ps, mean 104.9 ps, skew 20.9 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6098 flops, insertion 114.2 to 137.8 ps, mean 124.9 ps, skew 23.5 ps (limit 45)
    CLOCK PASS typical
    core_clk at slow: 6682 flops, insertion 338.0 to 377.1 ps, mean 356.7 ps, skew 39.2 ps (limit 45)
    ring_clk at slow: 1299 flops, insertion 229.3 to 247.3 ps, mean 243.1 ps, skew 18.0 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6682 flops, insertion 236.7 to 258.2 ps, mean 247.4 ps, skew 21.5 ps (limit 45)
    ring_clk at fast: 1299 flops, insertion 155.5 to 166.4 ps, mean 161.5 ps, skew 10.9 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6682 flops, insertion 272.5 to 298.8 ps, mean 284.7 ps, skew 26.3 ps (limit 45)
    ring_clk at typical: 1299 flops, insertion 180.8 to 193.3 ps, mean 189.4 ps, skew 12.6 ps (limit 45)
    CLOCK PASS typical
    core_clk at slow: 6682 flops, insertion 311.5 to 346.4 ps, mean 333.4 ps, skew 34.9 ps (limit 45)
    ring_clk at slow: 1299 flops, insertion 200.8 to 222.7 ps, mean 217.4 ps, skew 21.9 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6682 flops, insertion 215.1 to 240.9 ps, mean 231.5 ps, skew 25.8 ps (limit 45)
    ring_clk at fast: 1299 flops, insertion 140.5 to 150.6 ps, mean 147.5 ps, skew 10.1 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6682 flops, insertion 248.4 to 276.3 ps, mean 266.4 ps, skew 27.9 ps (limit 45)
    ring_clk at typical: 1299 flops, insertion 161.3 to 175.4 ps, mean 171.6 ps, skew 14.1 ps (limit 45)
    CLOCK PASS typical

End of the run::

    MAKE EXIT 0 after 4179 s

