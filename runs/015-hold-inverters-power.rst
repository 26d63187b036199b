Hold buffers, inverters after flops and power by kind
=====================================================

Release 1.0.1 places 38,113 cells in a stage and 41,334 in the top, against plans of 24,000 and 14,000. Record
010 named the two additions that come from the layout rather than the function: hold buffers, and the inverter
that follows nearly every flop. Before changing either we measured them on release 1.0.1 as built, by the path
each hold buffer serves, with the slack before repair and the clock arrivals behind it, and the power of each
kind of cell in the workload's steady window.

How it was measured
-------------------

* ``scripts/cell_census.py`` on the routed netlists of the clean-checkout build of commit bc9812a (record 014),
  with sign-off's instance power of the same run (stage window 408 to 1,446 ns, top 14,077 to 15,209 ns). Hold
  buffers are the repair's ``holdN`` instances. Each is traced forward through buffers to the first cell that
  is not one, and back to its source. An inverter counts as after a flop when its input is a flop's ``QN``,
  directly or through buffers.
* ``flow/hold_census.tcl`` in the repair behind the tree, added to release 1.0.1's flow for this run only and
  run through the clock tree step on the same netlists and stage views (the report changes no cell). It counts
  the ends under the hold margin at the fast corner before repair, by class, and prints the worst path of each
  large class with its clock arrivals.

The census sees only the repair behind the tree. The repair on the global routes added 1,250 more hold buffers
in the stage and 3,146 in the top, and the repair on the routed top 387.

Hold buffers by path
--------------------

=============================  =========  ===========  ============
Path                           Stage      Top, base    Top, strip
=============================  =========  ===========  ============
Port to register               1,436      6,426        4,598
Register to register           179        324          504
Scan links (QN to SI)          1,029      115          137
Into SRAMs                     538        897          710
Between top and stage pins     n/a        651          804
Other                          26         618          648
Total                          3,208      9,031        7,401
Share of placed cells          8.4%       21.8%        18.2%
=============================  =========  ===========  ============

All are BUFx2 (stage 2,260, top 6,587) and BUFx4. The largest classes are ``in_data0`` and ``in_data1`` into
``u_lane0/1.step1_data`` (750 and 686) in the stage, and ``ing_data0`` and ``ing_data1`` into the front end's
``skid_data`` and ``stage_data`` registers at the top (6,158 in all, some twelve for each ingress bit).

Before repair, fast corner
--------------------------

=========================================================  ====  =====  ===========  ============
Class (start -> end)                                       Ends  Worst  Launch (ps)  Capture (ps)
=========================================================  ====  =====  ===========  ============
Stage: ``in_data0`` -> ``u_lane0.step1_data/D``             256  -27.9  108.4        135.9
Stage: ``in_data1`` -> ``u_lane1.step1_data/D``             251  -23.3  108.4        135.7
Stage: ``u_lane0.step3_data`` -> flow cache ``wd_in``       104   -6.5  105.2        SRAM
Stage: ``u_lane0.step3_data`` -> ``step2_data/SI``           56    2.0  105.1        128.8
Top: ``ing_data0`` -> ``skid_data0/D``                      256  -48.9  288.0        334.4
Top: ``ing_data1`` -> ``skid_data1/D``                      256  -48.5  288.0        334.3
Top: ``ing_data0`` -> ``stage_data0/D``                     256  -34.1  288.0        334.9
Top: ``u_queue0.buffer_data`` -> bank 0 ``wd_in``           222  -12.6  287.5        SRAM
=========================================================  ====  =====  ===========  ============

For a port the launch time is the early clock arrival at the reference register that the port budgets count
from (``at_mean_arrival``); the capture time is the late arrival at the capturing register. The stage had 1,319
ends under its 10 ps margin before repair, the top 1,805.

Inverters after flops
---------------------

=================================  =========  =====  ========
Unit                               Inverters  Flops  Per flop
=================================  =========  =====  ========
Stage ``u_lane0``                  2,787      2,803  0.99
Stage ``u_lane1``                  2,777      2,803  0.99
Stage ``u_config``                 399        403    0.99
Stage, all                         5,975      6,018  0.99
Top ``u_issue.u_front_end``        2,077      2,176  0.95
Top ``u_issue.u_scoreboard``       1,096      1,264  0.87
Top ``u_ring_node``                871        1,278  0.68
Top ``u_egress``                   650        3,223  0.20
Top, all                           6,168      9,427  0.65
=================================  =========  =====  ========

Of the stage's inverters after flops, 2,267 in the synthesized netlist fed only flop data pins (pipeline copies
such as ``step2_data`` to ``step3_data``), 995 fed flops and logic, 518 drove the output ports and 2,149 fed only
logic.

Power by kind
-------------

===========================  =====================  =====================
Kind                         Stage (mW, share)      Top, base (mW, share)
===========================  =====================  =====================
Clock tree                   3.776  (7.3%)          4.300  (11.2%)
Flops                        12.037 (23.4%)         10.359 (26.9%)
Clock gates                  0.096  (0.2%)          0.030  (0.1%)
Logic                        6.278  (12.2%)         3.302  (8.6%)
Inverters after flops        3.307  (6.4%)          1.473  (3.8%)
Hold buffers                 1.378  (2.7%)          2.910  (7.6%)
SRAMs                        21.587 (42.0%)         11.927 (31.0%)
Other buffers                2.972  (5.8%)          4.161  (10.8%)
Level's own cells            51.431                 38.461
===========================  =====================  =====================

These are the instances' own figures. Sign-off's level totals add 4 mW for each SRAM for the drop (stage
75.43 mW) and, at the top, the four stages (356.19 mW).

Causes
------

* Top ingress. The ports' minimum input delay of zero counts from the mean clock arrival, and the front end's
  registers sit behind clock gates whose branches reach them at or after the mean. The top's tree is about 300 ps
  deep at the fast corner, since it is balanced against the stages' own insertion delay, so the 5% derates alone
  open some 30 ps between the reference's early arrival (288.0 ps) and the capture's late arrival (334.4 ps),
  with no credit for a common path. The input buffer gives 13 ps, which leaves each bit 35 to 50 ps short.
* Stage ports. The same budget on the stage's tree of 130 ps leaves 23 to 28 ps, against data that in the chip
  comes from a register and arrives much later than the budget assumes.
* Stage scan links. The chains were stitched by location, so 2,993 links joined flops under two clock nets, up
  to 22 ps apart.
* SRAM write data. The typical-only SRAM views take twice the derate, so the short paths from the write
  registers into ``wd_in`` miss by a few picoseconds.
* Inverters. The kit's flops give only ``QN``, and synthesis keeps every register's polarity for the
  equivalence chain, so it inverts behind each flop and seldom takes the inversion into the logic.

Not checked
-----------

* The census of the ends before repair covers the repair behind the tree only; the classes of the buffers that
  the later repairs added are known only from the netlist.
* The strip revision was not run through the census before repair.
