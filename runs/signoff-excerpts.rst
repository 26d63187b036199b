Sign-off excerpts
=================

The verdict lines and check summaries of record 030's record run: one ``make SIGNOFF_FLAGS=--record`` on a clean
clone of commit 745e035, with ``build/`` an empty folder. It signed off the stage and both revisions of the top,
each with ``signoff run --record``, which writes its figures to ``runs/signoff.csv``; each sign-off run's notes are
left out. Among the project checks, the two NOT-EQUIVALENT verdicts are the RTL proof's two cases that must fail
(record 018): make fails if either passes.

This file is written by ``scripts/signoff_excerpts.py`` from that run's make log.

mau_stage
---------

::

    signoff 1.6d: mau_stage (block, asap7); logs in build/signoff/mau_stage
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  bench        15 of 15 items passed, 67 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  macros       15 of 15 items passed, 124 s
    PASS  crossings    2 of 2 items passed, 150 s
    PASS  mutants      2 of 2 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  parasitics   3 of 3 items passed, 272 s
    PASS  electrical   13 of 13 items passed, 273 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  corners      11 of 11 items passed, 287 s
    PASS  lvs          7 of 7 items passed, 334 s
    PASS  gatesim      24 of 24 items passed, 453 s
    PASS  routing      6 of 6 items passed, 485 s
    PASS  rtl          7 of 7 items passed, 518 s
    PASS  drc          3 of 3 items passed, 624 s
    PASS  power        3 of 3 items passed, 634 s
    PASS  exceptions   3 of 3 items passed, 795 s
    PASS  clocks       10 of 10 items passed, 796 s
    PASS  constrained  19 of 19 items passed, 796 s
    PASS  sdc          20 of 20 items passed, 798 s
    PASS  ir           2 of 2 items passed, 915 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=408 bench_steady_end_ns=1446 bench_cycles=1691 synth_cells=26798 die_area_um2=18775 core_area_um2=18174 cell_area_um2=5379.4 wire_length_um=3.431e+05 power_mw=76.116 period_ns=0.943 setup_slack_ns=0.054435 hold_slack_ns=0.012235 timed_endpoints=26560 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mau_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

mau_top-base
------------

::

    signoff 1.6d: mau_top-base (block, asap7); logs in build/signoff/mau_top-base
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 86 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  structure    6 of 6 items passed, 98 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  crossings    8 of 8 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 288 s
    PASS  corners      11 of 11 items passed, 296 s
    PASS  slack        36 of 36 items passed, 297 s
    PASS  macros       11 of 11 items passed, 332 s
    PASS  gatesim      24 of 24 items passed, 849 s
    PASS  mutants      2 of 2 items passed, 873 s
    PASS  rtl          7 of 7 items passed, 952 s
    PASS  power        4 of 4 items passed, 966 s
    PASS  routing      6 of 6 items passed, 1097 s
    PASS  exceptions   3 of 3 items passed, 1224 s
    PASS  clocks       16 of 16 items passed, 1225 s
    PASS  constrained  19 of 19 items passed, 1225 s
    PASS  sdc          21 of 21 items passed, 1229 s
    PASS  lvs          7 of 7 items passed, 1333 s
    PASS  ir           2 of 2 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 2555 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=14798 bench_steady_end_ns=15929 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23979 synth_cells=22765 die_area_um2=1.3135e+05 core_area_um2=1.2954e+05 cell_area_um2=5920.8 wire_length_um=4.7751e+05 power_mw=357.88 period_ns=0.943 setup_slack_ns=0.11174 hold_slack_ns=0.004802 timed_endpoints=45354 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

mau_top-strip
-------------

::

    signoff 1.6d: mau_top-strip (block, asap7); logs in build/signoff/mau_top-strip
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 64 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    6 of 6 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  macros       11 of 11 items passed, 192 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  crossings    8 of 8 items passed, 213 s
    PASS  electrical   13 of 13 items passed, 213 s
    PASS  slack        36 of 36 items passed, 233 s
    PASS  corners      11 of 11 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  frozen       2 of 2 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 666 s
    PASS  gatesim      24 of 24 items passed, 675 s
    PASS  routing      6 of 6 items passed, 717 s
    PASS  power        4 of 4 items passed, 740 s
    PASS  rtl          7 of 7 items passed, 786 s
    PASS  exceptions   3 of 3 items passed, 833 s
    PASS  clocks       16 of 16 items passed, 833 s
    PASS  constrained  19 of 19 items passed, 834 s
    PASS  sdc          21 of 21 items passed, 836 s
    PASS  lvs          7 of 7 items passed, 1000 s
    PASS  ir           2 of 2 items passed, 1071 s
    PASS  drc          3 of 3 items passed, 1895 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=14798 bench_steady_end_ns=15929 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23979 synth_cells=22765 die_area_um2=1.1813e+05 core_area_um2=1.1637e+05 cell_area_um2=6043.1 wire_length_um=5.3802e+05 power_mw=359.25 period_ns=0.943 setup_slack_ns=0.10901 hold_slack_ns=0.010264 timed_endpoints=45354 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-strip: 30 passed; not applicable: antenna, rebuilt, faults, record

Project checks, ECO and hand-off
--------------------------------

The project checks on the base revision (make checks TOP_VARIANT=base)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 56.19% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 11.48% of 33906 cells (at most 35%)
    VT SHARE PASS SLVT 3.15% of 33937 cells (at most 35%)
    IR SUM PASS worst rail 2.047% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 202.1 ps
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
    mau_stage: 680 spare cells in 40 clusters, 2.01% of 33906 placed cells
    mau_stage: largest distance to a full cluster 16.1 um, from u_lane1.u_key_crossbar._4605_ to spare_07 (33074 logic cells, 40 full clusters)
    mau_top-base: 731 spare cells in 43 clusters, 2.15% of 33937 placed cells
    mau_top-base: largest distance to a full cluster 29.2 um, from hold10011 to spare_15 (32998 logic cells, 43 full clusters)
    SPARES PASS

The project checks on the strip revision (make checks TOP_VARIANT=strip)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 56.19% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 11.48% of 33906 cells (at most 35%)
    VT SHARE PASS SLVT 2.90% of 35611 cells (at most 35%)
    IR SUM PASS worst rail 2.052% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 152.6 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2985 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top_strip.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built
    REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11 layout inputs as in the base revision, die 627.696 x 188.190 um (base 209.250 um high)
    mau_stage: 680 spare cells in 40 clusters, 2.01% of 33906 placed cells
    mau_stage: largest distance to a full cluster 16.1 um, from u_lane1.u_key_crossbar._4605_ to spare_07 (33074 logic cells, 40 full clusters)
    mau_top-strip: 731 spare cells in 43 clusters, 2.05% of 35611 placed cells
    mau_top-strip: largest distance to a full cluster 26.6 um, from input290 to spare_15 (34672 logic cells, 43 full clusters)
    SPARES PASS

Each revision's top in plain OpenSTA on its hand-off views (make handoff-timing)::

    base HANDOFF TIMING shift slow setup WNS   642.834 ps on 22806 endpoints, sign-off 642.834 ps, difference +0.000 ps
    base HANDOFF TIMING shift slow hold  WNS    23.478 ps on 22518 endpoints, sign-off 23.478 ps, difference +0.000 ps
    base HANDOFF TIMING PASS shift slow
    base HANDOFF TIMING shift fast setup WNS   800.902 ps on 22806 endpoints, sign-off 800.902 ps, difference -0.000 ps
    base HANDOFF TIMING shift fast hold  WNS     4.802 ps on 22518 endpoints, sign-off 4.802 ps, difference -0.000 ps
    base HANDOFF TIMING PASS shift fast
    base HANDOFF TIMING func  fast setup WNS   300.678 ps on 22816 endpoints, sign-off 300.678 ps, difference +0.000 ps
    base HANDOFF TIMING func  fast hold  WNS     4.802 ps on 22526 endpoints, sign-off 4.802 ps, difference -0.000 ps
    base HANDOFF TIMING PASS func fast
    base HANDOFF TIMING func  slow setup WNS   111.742 ps on 22816 endpoints, sign-off 111.742 ps, difference -0.000 ps
    base HANDOFF TIMING func  slow hold  WNS    23.478 ps on 22526 endpoints, sign-off 23.478 ps, difference +0.000 ps
    base HANDOFF TIMING PASS func slow
    strip HANDOFF TIMING func  slow setup WNS   109.010 ps on 22816 endpoints, sign-off 109.010 ps, difference +0.000 ps
    strip HANDOFF TIMING func  slow hold  WNS    28.906 ps on 22526 endpoints, sign-off 28.906 ps, difference -0.000 ps
    strip HANDOFF TIMING PASS func slow
    strip HANDOFF TIMING func  fast setup WNS   293.950 ps on 22816 endpoints, sign-off 293.950 ps, difference -0.000 ps
    strip HANDOFF TIMING func  fast hold  WNS    10.264 ps on 22526 endpoints, sign-off 10.264 ps, difference +0.000 ps
    strip HANDOFF TIMING PASS func fast
    strip HANDOFF TIMING shift slow setup WNS   653.243 ps on 22806 endpoints, sign-off 653.243 ps, difference -0.000 ps
    strip HANDOFF TIMING shift slow hold  WNS    28.906 ps on 22518 endpoints, sign-off 28.906 ps, difference -0.000 ps
    strip HANDOFF TIMING PASS shift slow
    strip HANDOFF TIMING shift fast setup WNS   808.404 ps on 22806 endpoints, sign-off 808.404 ps, difference +0.000 ps
    strip HANDOFF TIMING shift fast hold  WNS    10.264 ps on 22518 endpoints, sign-off 10.264 ps, difference +0.000 ps
    strip HANDOFF TIMING PASS shift fast

Plain constraints written and read back by the hand-off, by mode and corner: 18 PASS.

Clock trees
-----------

The project's clock check of the stage and of each top revision, in the run's order::

    core_clk at slow: 6098 flops, insertion 152.2 to 187.7 ps, mean 165.4 ps, skew 35.5 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6098 flops, insertion 97.6 to 120.4 ps, mean 106.5 ps, skew 22.8 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6098 flops, insertion 116.1 to 142.6 ps, mean 126.7 ps, skew 26.5 ps (limit 45)
    CLOCK PASS typical
    core_clk at slow: 6684 flops, insertion 312.8 to 345.4 ps, mean 336.6 ps, skew 32.6 ps (limit 45)
    ring_clk at slow: 1297 flops, insertion 194.8 to 208.0 ps, mean 204.0 ps, skew 13.1 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6684 flops, insertion 215.7 to 235.1 ps, mean 230.1 ps, skew 19.4 ps (limit 45)
    ring_clk at fast: 1297 flops, insertion 131.4 to 139.3 ps, mean 135.0 ps, skew 7.8 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6684 flops, insertion 248.8 to 273.2 ps, mean 266.6 ps, skew 24.4 ps (limit 45)
    ring_clk at typical: 1297 flops, insertion 154.1 to 162.4 ps, mean 158.8 ps, skew 8.3 ps (limit 45)
    CLOCK PASS typical
    core_clk at slow: 6684 flops, insertion 300.7 to 330.9 ps, mean 319.4 ps, skew 30.2 ps (limit 45)
    ring_clk at slow: 1297 flops, insertion 173.2 to 193.0 ps, mean 188.7 ps, skew 19.8 ps (limit 45)
    CLOCK PASS slow
    core_clk at fast: 6684 flops, insertion 211.9 to 236.9 ps, mean 223.8 ps, skew 25.0 ps (limit 45)
    ring_clk at fast: 1297 flops, insertion 121.8 to 130.2 ps, mean 126.1 ps, skew 8.4 ps (limit 45)
    CLOCK PASS fast
    core_clk at typical: 6684 flops, insertion 244.1 to 268.3 ps, mean 256.2 ps, skew 24.2 ps (limit 45)
    ring_clk at typical: 1297 flops, insertion 139.5 to 151.2 ps, mean 147.7 ps, skew 11.7 ps (limit 45)
    CLOCK PASS typical

End of the run::

    MAKE EXIT 0 after 8678 s

