Sign-off excerpts
=================

The verdict lines and check summaries of release 1.2.1's release run (record 026): one ``make
SIGNOFF_FLAGS=--release`` on a clean clone of commit cbb9016, with ``build/`` and HOME empty folders. It signed off
the stage, both revisions of the top (release 1.2's layouts, rebuilt) and both ECO revisions, each with ``signoff
run --release``, which compares its figures with ``runs/signoff.csv``; each sign-off run's notes are left out.
Among the project checks, the two NOT-EQUIVALENT verdicts are the RTL proof's two cases that must fail (record
018): make fails if either passes.

This file is written by ``scripts/signoff_excerpts.py`` from that run's make log.

mau_stage
---------

::

    signoff 1.6d: mau_stage (block, asap7); logs in build/signoff/mau_stage
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  grid         7 of 7 items passed, 27 s
    PASS  bench        15 of 15 items passed, 28 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 38 s
    PASS  macros       15 of 15 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 59 s
    PASS  crossings    2 of 2 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 124 s
    PASS  electrical   13 of 13 items passed, 125 s
    PASS  slack        36 of 36 items passed, 127 s
    PASS  corners      11 of 11 items passed, 129 s
    PASS  lvs          7 of 7 items passed, 153 s
    PASS  gatesim      24 of 24 items passed, 213 s
    PASS  routing      6 of 6 items passed, 268 s
    PASS  rtl          7 of 7 items passed, 272 s
    PASS  drc          3 of 3 items passed, 309 s
    PASS  power        3 of 3 items passed, 347 s
    PASS  exceptions   3 of 3 items passed, 395 s
    PASS  clocks       10 of 10 items passed, 395 s
    PASS  constrained  19 of 19 items passed, 395 s
    PASS  sdc          20 of 20 items passed, 396 s
    PASS  ir           2 of 2 items passed, 437 s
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
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  crossings    8 of 8 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  electrical   13 of 13 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 130 s
    PASS  corners      11 of 11 items passed, 131 s
    PASS  slack        36 of 36 items passed, 132 s
    PASS  macros       11 of 11 items passed, 146 s
    PASS  gatesim      24 of 24 items passed, 355 s
    PASS  mutants      2 of 2 items passed, 389 s
    PASS  power        4 of 4 items passed, 418 s
    PASS  rtl          7 of 7 items passed, 458 s
    PASS  clocks       16 of 16 items passed, 530 s
    PASS  constrained  19 of 19 items passed, 530 s
    PASS  exceptions   3 of 3 items passed, 530 s
    PASS  sdc          21 of 21 items passed, 531 s
    PASS  routing      6 of 6 items passed, 552 s
    PASS  lvs          7 of 7 items passed, 595 s
    PASS  ir           2 of 2 items passed, 629 s
    PASS  drc          3 of 3 items passed, 1235 s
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
    PASS  bench        16 of 16 items passed, 33 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  crossings    8 of 8 items passed, 132 s
    PASS  macros       11 of 11 items passed, 145 s
    PASS  parasitics   3 of 3 items passed, 169 s
    PASS  electrical   13 of 13 items passed, 170 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  corners      11 of 11 items passed, 174 s
    PASS  frozen       2 of 2 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 572 s
    PASS  mutants      2 of 2 items passed, 618 s
    PASS  power        4 of 4 items passed, 646 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  rtl          7 of 7 items passed, 672 s
    PASS  lvs          7 of 7 items passed, 833 s
    PASS  exceptions   3 of 3 items passed, 834 s
    PASS  constrained  19 of 19 items passed, 834 s
    PASS  clocks       16 of 16 items passed, 834 s
    PASS  sdc          21 of 21 items passed, 836 s
    PASS  ir           2 of 2 items passed, 921 s
    PASS  drc          3 of 3 items passed, 1702 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14077 bench_steady_end_ns=15209 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23215 synth_cells=22747 die_area_um2=1.1813e+05 core_area_um2=1.1637e+05 cell_area_um2=5961.4 wire_length_um=5.3382e+05 power_mw=356.9 period_ns=0.943 setup_slack_ns=0.046159 hold_slack_ns=0.00936 timed_endpoints=45354 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults

mau_top-base-eco
----------------

::

    signoff 1.6d: mau_top-base-eco (block, asap7); logs in build/signoff/mau_top-base-eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 35 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   13 of 13 items passed, 123 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  crossings    8 of 8 items passed, 131 s
    PASS  corners      11 of 11 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  frozen       4 of 4 items passed, 167 s
    PASS  macros       11 of 11 items passed, 188 s
    PASS  gatesim      24 of 24 items passed, 392 s
    PASS  mutants      2 of 2 items passed, 416 s
    PASS  power        4 of 4 items passed, 447 s
    PASS  exceptions   3 of 3 items passed, 488 s
    PASS  clocks       16 of 16 items passed, 488 s
    PASS  constrained  19 of 19 items passed, 488 s
    PASS  sdc          21 of 21 items passed, 493 s
    PASS  rtl          7 of 7 items passed, 496 s
    PASS  routing      6 of 6 items passed, 528 s
    PASS  lvs          7 of 7 items passed, 631 s
    PASS  ir           2 of 2 items passed, 648 s
    PASS  drc          3 of 3 items passed, 1229 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14798 bench_steady_end_ns=15929 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23979 synth_cells=22765 die_area_um2=1.3135e+05 core_area_um2=1.2954e+05 cell_area_um2=6097.6 wire_length_um=4.8447e+05 power_mw=356.05 period_ns=0.943 setup_slack_ns=0.059487 hold_slack_ns=0.01036 timed_endpoints=45356 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-base-eco: 31 passed; not applicable: antenna, rebuilt, faults

mau_top-strip-eco
-----------------

::

    signoff 1.6d: mau_top-strip-eco (block, asap7); logs in build/signoff/mau_top-strip-eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 33 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 109 s
    PASS  electrical   13 of 13 items passed, 111 s
    PASS  crossings    8 of 8 items passed, 118 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  corners      11 of 11 items passed, 123 s
    PASS  macros       11 of 11 items passed, 131 s
    PASS  frozen       4 of 4 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  gatesim      24 of 24 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 396 s
    PASS  routing      6 of 6 items passed, 416 s
    PASS  power        4 of 4 items passed, 430 s
    PASS  exceptions   3 of 3 items passed, 469 s
    PASS  clocks       16 of 16 items passed, 469 s
    PASS  constrained  19 of 19 items passed, 469 s
    PASS  sdc          21 of 21 items passed, 470 s
    PASS  rtl          7 of 7 items passed, 473 s
    PASS  lvs          7 of 7 items passed, 579 s
    PASS  ir           2 of 2 items passed, 590 s
    PASS  drc          3 of 3 items passed, 1117 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_steady_start_ns=14798 bench_steady_end_ns=15929 bench_vectors_per_cycle=2 bench_latency_cycles=42 bench_cycles=23979 synth_cells=22765 die_area_um2=1.1813e+05 core_area_um2=1.1637e+05 cell_area_um2=5961.4 wire_length_um=5.3403e+05 power_mw=356.74 period_ns=0.943 setup_slack_ns=0.04562 hold_slack_ns=0.00936 timed_endpoints=45356 exceptions=12 excepted_endpoints=1156 max_delays_ns=0.943
    SIGNOFF PASS mau_top-strip-eco: 31 passed; not applicable: antenna, rebuilt, faults

Project checks, ECO and hand-off
--------------------------------

The project checks on the base revision (make checks TOP_VARIANT=base)::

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
    mau_stage: 680 spare cells in 40 clusters, 2.05% of 33208 placed cells
    mau_stage: largest distance to a full cluster 16.1 um, from u_lane0.step8_data_n[106]$_DFF_P_ to spare_27 (32376 logic cells, 40 full clusters)
    mau_top-base: 731 spare cells in 43 clusters, 2.01% of 36295 placed cells
    mau_top-base: largest distance to a full cluster 29.2 um, from u_issue.u_scoreboard._08804_ to spare_16 (35356 logic cells, 43 full clusters)
    SPARES PASS

The project checks on the strip revision (make checks TOP_VARIANT=strip)::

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
    mau_stage: 680 spare cells in 40 clusters, 2.05% of 33208 placed cells
    mau_stage: largest distance to a full cluster 16.1 um, from u_lane0.step8_data_n[106]$_DFF_P_ to spare_27 (32376 logic cells, 40 full clusters)
    mau_top-strip: 731 spare cells in 43 clusters, 2.10% of 34759 placed cells
    mau_top-strip: largest distance to a full cluster 26.4 um, from input543 to spare_10 (33820 logic cells, 43 full clusters)
    SPARES PASS

The ECO's netlist and its proof against the patched RTL (make eco-rtl equivalence-eco-synth)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming the golden powers
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming the golden powers

The ECO layout of the base revision (make eco-layout TOP_VARIANT=base)::

    ECO timing of the start
    worst slack max 64.6
    worst slack min 10.7
    ECO routing: 25 nets routed again, 0 violations left
    ECO timing of the change
    worst slack max 64.6
    worst slack min 10.7
    spare	spare_23_SDFHx1_0	SDFHx1_ASAP7_75t_R	spare_23	register, holds the complement	ring_reset_command
    spare	spare_39_NOR2x1_1	NOR2x1_ASAP7_75t_R	spare_39	next state, inverted	ring_reset_command
    spare	spare_24_AND2x2_0	AND2x2_ASAP7_75t_R	spare_24	capture term	u_command_unit.command_capture
    spare	spare_24_OAI21x1_0	OAI21x1_ASAP7_75t_R	spare_24	hold term, inverted	u_command_unit.command_acknowledge
    spare	spare_24_AOI21x1_0	AOI21x1_ASAP7_75t_R	spare_24	set term, inverted	u_command_unit.command_acknowledge
    spare	spare_24_NAND2x1_0	NAND2x1_ASAP7_75t_R	spare_24	next state	u_command_unit.command_acknowledge
    spare	spare_24_AO22x1_0	AO22x1_ASAP7_75t_R	spare_24	next state	u_ring_node.command_request

The base ECO's routed netlist against the ECO's netlist, and its masks against the start (make equivalence-eco-layout-base check-eco-masks-base)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0; cont
    pairs: exit 0
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at co
    cut: exit 0
    paired 9475, renamed [['ring_reset_command$_SDFF_PP1_', 'spare_23_SDFHx1_0']], turned ['ring_reset_command$_SDFF_PP1_'], unpaired [0, 0]
    GDS LAYERS PASS: 12 layers changed, all in the metal stack: 20/0 M2 drawing (135 polygons, 0 labels); 21/0 V1 drawing (61 polygons, 0 labels); 25/0 V2 drawing (214 polygons, 0 labels); 30/0 M3 drawing (148 polygons, 0 labels); 35/

The project checks on the base ECO revision (make checks-eco-layout)::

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

The ECO layout of the strip revision (make eco-layout TOP_VARIANT=strip)::

    ECO timing of the start
    worst slack max 49.4
    worst slack min 9.7
    ECO routing: 26 nets routed again, 0 violations left
    ECO timing of the change
    worst slack max 49.4
    worst slack min 9.7
    spare	spare_22_SDFHx1_0	SDFHx1_ASAP7_75t_R	spare_22	register, holds the complement	ring_reset_command
    spare	spare_41_NOR2x1_0	NOR2x1_ASAP7_75t_R	spare_41	next state, inverted	ring_reset_command
    spare	spare_36_AND2x2_0	AND2x2_ASAP7_75t_R	spare_36	capture term	u_command_unit.command_capture
    spare	spare_36_OAI21x1_0	OAI21x1_ASAP7_75t_R	spare_36	hold term, inverted	u_command_unit.command_acknowledge
    spare	spare_36_AOI21x1_0	AOI21x1_ASAP7_75t_R	spare_36	set term, inverted	u_command_unit.command_acknowledge
    spare	spare_36_NAND2x1_1	NAND2x1_ASAP7_75t_R	spare_36	next state	u_command_unit.command_acknowledge
    spare	spare_36_AO22x1_0	AO22x1_ASAP7_75t_R	spare_36	next state	u_ring_node.command_request

The strip ECO's routed netlist against the ECO's netlist, and its masks against the start (make equivalence-eco-layout-strip check-eco-masks-strip)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0; cont
    pairs: exit 0
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at co
    cut: exit 0
    paired 9475, renamed [['ring_reset_command$_SDFF_PP1_', 'spare_22_SDFHx1_0']], turned ['ring_reset_command$_SDFF_PP1_'], unpaired [0, 0]
    GDS LAYERS PASS: 12 layers changed, all in the metal stack: 20/0 M2 drawing (103 polygons, 0 labels); 21/0 V1 drawing (55 polygons, 0 labels); 25/0 V2 drawing (156 polygons, 0 labels); 30/0 M3 drawing (108 polygons, 0 labels); 35/

The project checks on the strip ECO revision (make checks-eco-layout)::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 55.85% (target 56%, within 1 points)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 7.54% of 33208 cells (at most 35%)
    VT SHARE PASS SLVT 2.83% of 34759 cells (at most 35%)
    IR SUM PASS worst rail 2.041% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 142.7 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2985 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    FEED signoff/mau_top_strip.feed.toml as built
    FEED signoff/mau_stage.feed.toml as built
    REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11 layout inputs as in the base revision, die 627.696 x 188.190 um (base 209.250 um high)

The hand-off of all four revisions (make handoff handoff-eco)::

    HANDOFF INPUTS PASS
    HANDOFF INPUTS PASS
    HANDOFF GDS PASS build/mau_top/layout/results/asap7/mau_top/base/6_final.gds holds mau_stage at its 4 instances
    HANDOFF PINS PASS 1106 pins in build/handoff/base/mau_top_pins.tsv
    HANDOFF PINS PASS 1046 pins in build/handoff/base/mau_stage_pins.tsv
    HANDOFF MANIFEST PASS
    HANDOFF INPUTS PASS
    HANDOFF GDS PASS build/mau_top/layout/results/asap7/mau_top/strip/6_final.gds holds mau_stage at its 4 instances
    HANDOFF PINS PASS 1106 pins in build/handoff/strip/mau_top_pins.tsv
    HANDOFF PINS PASS 1046 pins in build/handoff/strip/mau_stage_pins.tsv
    HANDOFF MANIFEST PASS
    HANDOFF INPUTS PASS
    HANDOFF GDS PASS build/mau_top/layout/results/asap7/mau_top/base_eco/6_final.gds holds mau_stage at its 4 instances
    HANDOFF PINS PASS 1106 pins in build/handoff/base_eco/mau_top_pins.tsv
    HANDOFF PINS PASS 1046 pins in build/handoff/base_eco/mau_stage_pins.tsv
    HANDOFF MANIFEST PASS
    HANDOFF INPUTS PASS
    HANDOFF GDS PASS build/mau_top/layout/results/asap7/mau_top/strip_eco/6_final.gds holds mau_stage at its 4 instances
    HANDOFF PINS PASS 1106 pins in build/handoff/strip_eco/mau_top_pins.tsv
    HANDOFF PINS PASS 1046 pins in build/handoff/strip_eco/mau_stage_pins.tsv
    HANDOFF MANIFEST PASS

Each revision's top in plain OpenSTA on its hand-off views (make handoff-timing)::

    base HANDOFF TIMING shift slow setup WNS   561.498 ps on 22806 endpoints, sign-off 561.498 ps, difference -0.000 ps
    base HANDOFF TIMING shift slow hold  WNS    28.886 ps on 22518 endpoints, sign-off 28.886 ps, difference +0.000 ps
    base HANDOFF TIMING PASS shift slow
    base HANDOFF TIMING shift fast setup WNS   762.450 ps on 22806 endpoints, sign-off 762.450 ps, difference +0.000 ps
    base HANDOFF TIMING shift fast hold  WNS    10.360 ps on 22518 endpoints, sign-off 10.360 ps, difference -0.000 ps
    base HANDOFF TIMING PASS shift fast
    base HANDOFF TIMING func  fast setup WNS   284.504 ps on 22816 endpoints, sign-off 284.504 ps, difference +0.000 ps
    base HANDOFF TIMING func  fast hold  WNS    10.360 ps on 22526 endpoints, sign-off 10.360 ps, difference -0.000 ps
    base HANDOFF TIMING PASS func fast
    base HANDOFF TIMING func  slow setup WNS    60.191 ps on 22816 endpoints, sign-off 60.191 ps, difference -0.000 ps
    base HANDOFF TIMING func  slow hold  WNS    28.886 ps on 22526 endpoints, sign-off 28.886 ps, difference +0.000 ps
    base HANDOFF TIMING PASS func slow
    strip HANDOFF TIMING func  fast setup WNS   277.946 ps on 22816 endpoints, sign-off 277.945 ps, difference +0.001 ps
    strip HANDOFF TIMING func  fast hold  WNS     9.360 ps on 22526 endpoints, sign-off 9.360 ps, difference -0.000 ps
    strip HANDOFF TIMING PASS func fast
    strip HANDOFF TIMING shift slow setup WNS   566.509 ps on 22806 endpoints, sign-off 566.509 ps, difference +0.000 ps
    strip HANDOFF TIMING shift slow hold  WNS    23.554 ps on 22518 endpoints, sign-off 23.554 ps, difference -0.000 ps
    strip HANDOFF TIMING PASS shift slow
    strip HANDOFF TIMING func  slow setup WNS    46.159 ps on 22816 endpoints, sign-off 46.159 ps, difference +0.000 ps
    strip HANDOFF TIMING func  slow hold  WNS    23.554 ps on 22526 endpoints, sign-off 23.554 ps, difference -0.000 ps
    strip HANDOFF TIMING PASS func slow
    strip HANDOFF TIMING shift fast setup WNS   772.062 ps on 22806 endpoints, sign-off 772.062 ps, difference +0.000 ps
    strip HANDOFF TIMING shift fast hold  WNS     9.360 ps on 22518 endpoints, sign-off 9.360 ps, difference -0.000 ps
    strip HANDOFF TIMING PASS shift fast
    base_eco HANDOFF TIMING shift slow setup WNS   664.594 ps on 22807 endpoints, sign-off 664.594 ps, difference -0.000 ps
    base_eco HANDOFF TIMING shift slow hold  WNS    28.886 ps on 22519 endpoints, sign-off 28.886 ps, difference +0.000 ps
    base_eco HANDOFF TIMING PASS shift slow
    base_eco HANDOFF TIMING func  slow setup WNS    59.487 ps on 22817 endpoints, sign-off 59.487 ps, difference -0.000 ps
    base_eco HANDOFF TIMING func  slow hold  WNS    28.886 ps on 22527 endpoints, sign-off 28.886 ps, difference +0.000 ps
    base_eco HANDOFF TIMING PASS func slow
    base_eco HANDOFF TIMING func  fast setup WNS   284.506 ps on 22817 endpoints, sign-off 284.506 ps, difference -0.000 ps
    base_eco HANDOFF TIMING func  fast hold  WNS    10.360 ps on 22527 endpoints, sign-off 10.360 ps, difference -0.000 ps
    base_eco HANDOFF TIMING PASS func fast
    base_eco HANDOFF TIMING shift fast setup WNS   813.303 ps on 22807 endpoints, sign-off 813.303 ps, difference +0.000 ps
    base_eco HANDOFF TIMING shift fast hold  WNS    10.360 ps on 22519 endpoints, sign-off 10.360 ps, difference -0.000 ps
    base_eco HANDOFF TIMING PASS shift fast
    strip_eco HANDOFF TIMING func  fast setup WNS   277.946 ps on 22817 endpoints, sign-off 277.945 ps, difference +0.001 ps
    strip_eco HANDOFF TIMING func  fast hold  WNS     9.360 ps on 22527 endpoints, sign-off 9.360 ps, difference -0.000 ps
    strip_eco HANDOFF TIMING PASS func fast
    strip_eco HANDOFF TIMING func  slow setup WNS    45.620 ps on 22817 endpoints, sign-off 45.620 ps, difference -0.000 ps
    strip_eco HANDOFF TIMING func  slow hold  WNS    23.554 ps on 22527 endpoints, sign-off 23.554 ps, difference -0.000 ps
    strip_eco HANDOFF TIMING PASS func slow
    strip_eco HANDOFF TIMING shift slow setup WNS   668.074 ps on 22807 endpoints, sign-off 668.074 ps, difference -0.000 ps
    strip_eco HANDOFF TIMING shift slow hold  WNS    23.554 ps on 22519 endpoints, sign-off 23.554 ps, difference -0.000 ps
    strip_eco HANDOFF TIMING PASS shift slow
    strip_eco HANDOFF TIMING shift fast setup WNS   811.911 ps on 22807 endpoints, sign-off 811.911 ps, difference +0.000 ps
    strip_eco HANDOFF TIMING shift fast hold  WNS     9.360 ps on 22519 endpoints, sign-off 9.360 ps, difference -0.000 ps
    strip_eco HANDOFF TIMING PASS shift fast

Plain constraints written and read back by the hand-off, by mode and corner: 30 PASS.

Clock trees
-----------

The project's clock check of the stage and of each top revision, in the run's order::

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

End of the run::

    MAKE EXIT 0 after 8201 s

