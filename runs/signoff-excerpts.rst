Sign-off excerpts
=================

The verdict lines of the last whole sign-off run of each level and revision, as the sign-off command printed
them, with its notes left out. The stage's run (``signoff run signoff/mau_stage.toml --record``) read run D of
record 003, built again from the same files with equal figures, and the top's (``signoff run
signoff/mau_top.toml -D variant=base --record``) read layout L of record 004. The figures they wrote stand in
``runs/signoff.csv``.

mau_stage
---------

::

    signoff 1.6d: mau_stage (block, asap7); logs in build/signoff/mau_stage
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  bench        15 of 15 items passed, 60 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  macros       15 of 15 items passed, 94 s
    PASS  crossings    2 of 2 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  parasitics   3 of 3 items passed, 250 s
    PASS  electrical   13 of 13 items passed, 251 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  corners      11 of 11 items passed, 260 s
    PASS  lvs          7 of 7 items passed, 285 s
    PASS  routing      6 of 6 items passed, 525 s
    PASS  mutants      2 of 2 items passed, 607 s
    PASS  gatesim      24 of 24 items passed, 611 s
    PASS  drc          3 of 3 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 712 s
    PASS  power        3 of 3 items passed, 718 s
    PASS  exceptions   3 of 3 items passed, 764 s
    PASS  constrained  19 of 19 items passed, 764 s
    PASS  clocks       10 of 10 items passed, 764 s
    PASS  sdc          20 of 20 items passed, 765 s
    PASS  ir           2 of 2 items passed, 787 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mau_stage: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

mau_top, revision base
----------------------

::

    signoff 1.6d: mau_top-base (block, asap7); logs in build/signoff/mau_top-base
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  crossings    8 of 8 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  parasitics   3 of 3 items passed, 173 s
    PASS  electrical   13 of 13 items passed, 173 s
    PASS  macros       11 of 11 items passed, 174 s
    PASS  corners      11 of 11 items passed, 177 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 485 s
    PASS  power        4 of 4 items passed, 599 s
    PASS  rtl          7 of 7 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 680 s
    PASS  routing      6 of 6 items passed, 709 s
    PASS  exceptions   3 of 3 items passed, 774 s
    PASS  clocks       16 of 16 items passed, 775 s
    PASS  constrained  19 of 19 items passed, 775 s
    PASS  sdc          21 of 21 items passed, 776 s
    PASS  lvs          7 of 7 items passed, 874 s
    PASS  ir           2 of 2 items passed, 909 s
    PASS  drc          3 of 3 items passed, 1789 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mau_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

mau_top, revision strip
-----------------------

Run B of record 008, read by ``signoff run signoff/mau_top.toml -D variant=strip --record``.

::

    signoff 1.6d: mau_top-strip (block, asap7); logs in build/signoff/mau_top-strip
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  crossings    8 of 8 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  macros       11 of 11 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 97 s
    PASS  electrical   13 of 13 items passed, 97 s
    PASS  slack        36 of 36 items passed, 102 s
    PASS  corners      11 of 11 items passed, 102 s
    PASS  gatesim      24 of 24 items passed, 290 s
    PASS  power        4 of 4 items passed, 366 s
    PASS  routing      6 of 6 items passed, 374 s
    PASS  rtl          7 of 7 items passed, 389 s
    PASS  exceptions   3 of 3 items passed, 426 s
    PASS  constrained  19 of 19 items passed, 426 s
    PASS  clocks       16 of 16 items passed, 426 s
    PASS  sdc          21 of 21 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 535 s
    PASS  ir           2 of 2 items passed, 598 s
    PASS  lvs          7 of 7 items passed, 612 s
    PASS  drc          3 of 3 items passed, 1282 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mau_top-strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Project checks
--------------

The summary lines of ``make checks`` on the same two layouts and their sign-off exports.

::

    FLAT func   fast  setup WNS    268.2 ps  TNS        0.0 ps       0 failing of 71346 endpoints
    FLAT func   fast  hold  WNS      6.2 ps  TNS        0.0 ps       0 failing of 71056 endpoints
    FLAT TIMING PASS func fast
    FLAT func   slow  setup WNS     34.0 ps  TNS        0.0 ps       0 failing of 71346 endpoints
    FLAT func   slow  hold  WNS     23.2 ps  TNS        0.0 ps       0 failing of 71056 endpoints
    FLAT TIMING PASS func slow
    FLAT shift  fast  setup WNS    786.6 ps  TNS        0.0 ps       0 failing of 71336 endpoints
    FLAT shift  fast  hold  WNS      6.2 ps  TNS        0.0 ps       0 failing of 71048 endpoints
    FLAT TIMING PASS shift fast
    FLAT shift  slow  setup WNS    616.8 ps  TNS        0.0 ps       0 failing of 71336 endpoints
    FLAT shift  slow  hold  WNS     23.2 ps  TNS        0.0 ps       0 failing of 71048 endpoints
    FLAT TIMING PASS shift slow
    UTILIZATION PASS 56.43% (target 56%, within 1 points)
    channel u_stage0 to u_stage1: 8.040 um (ok)
    channel u_stage1 to u_stage2: 7.992 um (ok)
    channel u_stage2 to u_stage3: 7.992 um (ok)
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 4.42% of 38626 cells (at most 35%)
    VT SHARE PASS SLVT 1.39% of 40358 cells (at most 35%)
    rail       mau_stage     mau_top       sum
    VDD           0.804%      1.920%    2.724%
    VSS           0.810%      1.905%    2.715%
    IR SUM PASS worst rail 2.724% (at most 3% per rail)
    flow indices     24 registers to   28 end pins, worst slack  440.8 ps, u_issue.u_front_end.u_hash0.flow_index[8]$_DFF_P_/QN to u_issue.done[0]$_SDFF_PP0_/D
    match vectors   156 registers to    6 end pins, worst slack  401.2 ps, u_issue.u_scoreboard.match[124]$_DFF_P_/QN to u_issue.done[0]$_SDFF_PP0_/D
    line entries    156 registers to  545 end pins, worst slack  175.3 ps, u_issue.u_scoreboard.line_ghost[76]$_SDFF_PP0_/QN to u_issue.issue_data0[231]$_DFF_P_/D
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 175.3 ps
    workload from build/signoff/mau_top-base/bench/run.test=workload.log: 2 vectors a cycle, latency 42 cycles
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 4 chains, 518 scan output bits checked
    SCAN FLUSH PASS 17 chains, 2983 scan output bits checked
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
    X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words

The top's clock tree (``make top-clock``), at SS:

::

    core_clk at slow: 8150 flops, insertion 414.7 to 442.6 ps, mean 427.9 ps, skew 27.9 ps (limit 45)
      macro u_stage0/core_clk                                    440.4 ps,  +12.5 ps from the flops' mean (189.3 ps inside)
      macro u_stage1/core_clk                                    428.0 ps,   +0.1 ps from the flops' mean (189.3 ps inside)
      macro u_stage2/core_clk                                    432.6 ps,   +4.6 ps from the flops' mean (189.3 ps inside)
      macro u_stage3/core_clk                                    431.0 ps,   +3.1 ps from the flops' mean (189.3 ps inside)
    ring_clk at slow: 1281 flops, insertion 219.7 to 234.7 ps, mean 227.8 ps, skew 14.9 ps (limit 45)
    CLOCK PASS slow

The stage's (``make layout-stage``), at SS:

::

    core_clk at slow: 6018 flops, insertion 182.3 to 200.0 ps, mean 189.3 ps, skew 17.6 ps (limit 45)
    CLOCK PASS slow

The project checks on the strip revision (``make checks TOP_VARIANT=strip``), without the stage-only ones:

::

    FLAT TIMING PASS func fast
    FLAT TIMING PASS func slow
    FLAT TIMING PASS shift fast
    FLAT TIMING PASS shift slow
    CHANNELS PASS 4 stages in a row, widest channel 8.040 um (at most 10 um)
    VT SHARE PASS SLVT 3.67% of 39657 cells (at most 35%)
    IR SUM PASS worst rail 2.724% (at most 3% per rail)
    ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 255.3 ps
    BENCH FIGURES PASS throughput at least 2, latency at most 48 cycles
    SCAN FLUSH PASS 17 chains, 2966 scan output bits checked
