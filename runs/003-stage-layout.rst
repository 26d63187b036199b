Stage from placement to sign-off
================================

The stage at six action units (31,584 synthesized cells) was taken through scan stitching, the clock tree,
repair after the tree, global and detailed routing, GDS and views (``make layout-stage``, 8 threads, about 3.5
minutes). Four runs decided something.

===  ==============  ==================  =====  =====  ======  ====================  ======  =====================
Run  Stage reached   Core (um)           WNS    TNS    Hold    Overflow              DRC     Area, utilization
===  ==============  ==================  =====  =====  ======  ====================  ======  =====================
A    detailed route  103.302 x 167.94    +12.1  0      +8.1    1 edge, free tracks   500     5,515 um2, 59.65%
B    detailed route  110.052 x 167.94    +11.2  0      +6.0    1 edge, free tracks   272     not measured
C    GDS, sign-off   110.376 x 167.94    +34.0  0      +5.6    1 edge, free tracks   0       5,575 um2, 56.18%
D    GDS, sign-off   110.376 x 167.94    +34.7  0      +9.1    2 edges, free tracks  0       5,620 um2, 56.43%
===  ==============  ==================  =====  =====  ======  ====================  ======  =====================

Slack is in ps. A and B are the flow's figures at global route, C and D sign-off's at SS (setup) and FF (hold).

Run A
-----
The floorplan gained a band of full-width rows above the macro columns, so the core that sign-off takes (the box
of the rows) equals the floorplan's. The first placement read 67% by sign-off's definition and 57% by ours; now
both read the same. Detailed routing left 500 spacing markers on M1 and M2 beside the register files::

    Metal Spacing M1 ... srcs: net:VDD inst:u_lane0.u_state_bank.u_macro

The macro widths (8.36 and 16.72 um) are no whole number of 0.054 um sites, so a row started 0.01 um from the
macro's M1 and M2 obstruction. Rows now stop one site short of every macro. Cell area grew by 1.13 from the netlist
to routing, and the width is now sized with that growth.

Run B
-----
272 markers remained on M4 and M5 at lane 1's register file pins (131 spacing, 77 shorts on M4). The mirrored west
column and the east column sat at different offsets to the M5 tracks. The core width is now rounded so that both
columns mirror each other on the tracks (6 more sites, 0.32 um).

Run C
-----
First clean layout: no router marker, sign-off's drc and lvs pass. Hold at FF was only +5.6 ps, on a scan link
between two gated branches (``u_lane1.valid[6]/QN -> u_lane1.step6_data[118]/SI``). Flat timing reads hold inside
a block 4 to 6 ps worse than the block alone, which would leave about 0.

Run D
-----
The hold margin of repair went from 6 to 10 ps: 580 more hold buffers, 0.25 points of utilization, setup moved by
0.5 ps. The whole sign-off passed 27 checks (lock, design, placement, size, structure, grid, bench, coverage,
crossings, equiv, macros, parasitics, electrical, corners, slack, lvs, routing, gatesim, rtl, drc, mutants, power,
ir, exceptions, constrained, clocks, sdc) and failed one::

    ERROR record  0 of 1 items passed
      error run: runs/signoff.csv has no row for mau_stage: run once with --record, and commit it

Sign-off read this layout twice, and only power and drop differ between the two runs. The first, above, ran
with the sign-off configuration of commit f0fbae5, which set no power window, so power was averaged over the
whole workload run (23,215 cycles, about 21.9 us). Commit 0a8fe0d limited power to the workload's steady
window, between the ``steady_start_ns`` and ``steady_end_ns`` that the run prints, and gave the stage the top's
twelve testbench runs. The stage was built again from the same files at that commit, and the second run
(``--record``) gave SIGNOFF PASS. The README, record 004 and ``signoff.csv`` take their figures from it.

=======================  ==================  ============  =========================  ========  =====
Sign-off run             Configuration       Recorded in   Power window               Power     Drop
=======================  ==================  ============  =========================  ========  =====
First, ``record`` fails  f0fbae5             72ac219       whole workload run         29.3 mW   0.38%
Second, SIGNOFF PASS     0a8fe0d             99143d8       14,077 to 15,209 ns        75.6 mW   0.81%
=======================  ==================  ============  =========================  ========  =====

The first run's logs were overwritten by the second, so its window is known from its configuration alone.

Figures of run D from the second run: sign-off's skew 18.6 ps (the project's clock script reads 17.6 ps at SS),
latency 188 ps, clock slew 32.6 ps (limit 60), port skew 11.1 ps, IR drop 0.81% (the stage's share is 1%),
power 75.6 mW, 38,626 placed cells with SLVT at 4.4%, outline 112.536 x 170.100 um, and line and branch
coverage of 100% and 100%. Not judged: metal fill (the platform has no fill rules, so only filler and decap
cells fill the rows), antennas (ASAP7 has no antenna rules), and paths through the SRAMs, whose views are
typical-only and carry a 10% derate, so those figures are estimates.
