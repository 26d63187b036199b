Area and power recovery
=======================

Record 015 measured release 1.0.1: 3,208 hold buffers in a stage and 9,031 in the top, an inverter after 99% of
the stage's flops and 65% of the top's. This record takes them out at their causes, judges each idea on a
layout, and ends with the settings of release 1.1. Targets: hold buffers at most 5% of each level's placed
cells, at most one inverter after a flop for every four flops, 56% utilization in each partition.

Inverters after flops
---------------------

Registers that readers take through an inverter now hold their complement (``step2_data_n`` and so on), so that
the readers take the flop's ``QN`` directly and the inversion moves in front of the flop, into the logic there
or onto another flop's ``QN``. In a chain of pipeline copies the registers alternate in polarity. Synthesis
still keeps each register's polarity as the RTL gives it, so the equivalence chain and sign-off's ``rtl`` check
need no new ``[[retimed]]`` entry. This is an RTL change after the freeze, and its reason is run record 010
(commits ``Stage RTL`` and ``Top RTL``). Two changes of the ring node go beyond polarity: its slot data words,
tag, operation and address registers get clock gates of their own in place of enable flops, whose hold
multiplexers each needed an inverter.

==============================  ================  ==============  ==============
Synthesized netlist             Release 1.0.1     First pass      Release 1.1
==============================  ================  ==============  ==============
Stage, inverters after flops    5,929 of 6,018    889             889
Stage, cells                    31,584            26,441          26,436
Top, inverters after flops      6,162 of 9,421    3,610           2,136
Top, cells                      26,568            24,534          22,747
==============================  ================  ==============  ==============

What was tried and left: the scoreboard's ``line_index`` in alternating polarity, also with the compares written
as XOR (no change, since each compare takes both polarities of every bit); ``held_data`` and ``buffer_data`` held
inverted (the inverter moved to the other side of a module port or folded back); ``match`` wholly inverted
(156 more inverters at ``line_real`` and ``line_ghost``). The 936 inverters of ``line_index`` stay.

Hold
----

The attempts on the top, in order, each a whole layout of the base revision. Counts are the hold buffers of the
routed netlist (``scripts/cell_census.py``); the top places 33,000 to 36,000 cells in these runs.

=====  ====================================================================  ==========  ==============
Run    Change                                                                Hold cells  Worst setup
=====  ====================================================================  ==========  ==============
1.0.1  as released                                                           9,031       +87.9 (sign-off)
A      ingress gates up the tree; HB1xp67 to HB4xp67 free everywhere         6,602       +57.4 (flow)
B      as A, the hold cells in hold repair only; first RTL pass              5,951       +82.6 (flow)
C      as B, the egress data gate one tree buffer later                      4,972       +96.4 (flow)
D      as C with the second RTL pass, hold cells also on the global routes   5,408       +87.2 (flow)
E      as C with the second RTL pass                                         5,678       +86.6 (flow)
F      as E, hold margin 7 ps                                                6,191       +93.2 (flow)
G      as E, the ingress gates at most 25 ps early, egress two buffers       6,222       +75.0 (flow)
=====  ====================================================================  ==========  ==============

* The ingress registers' gates take their clock from a buffer further up the tree (``flow/mau_top/early_capture.tcl``).
  A moved the skid and stage gates to the first buffer that was early enough, 22 ps. With every hold cell free,
  the port buffering took HB1xp67 for all 1,102 port buffers, and the repair on the global routes spent 3,395
  buffers on 246 ends, so the hold cells are freed for hold repair alone.
* B's registers that drive ``egr_data`` now hold their complement, and the output ports lost the inverter in front
  of their buffer, which had given them the few picoseconds of hold they needed: 2,035 buffers at the egress ports.
  C delays that gate by one buffer of the tree, which cut them to 782.
* E moved the skid registers 29.6 ps before the mean at the fast corner, some 47 ps at the slow corner, the limit
  of sign-off's port skew. G bounds the move at 25 ps, which leaves the base revision's gates where the tree put
  them (no buffer up the tree fits), and gives the egress gate two buffers.
* The repair on the global routes adds as many buffers as the one behind the tree. In the final base layout the
  census before repair found 1,691 ends under the margin, the repair behind the tree put in 2,245 buffers, the
  one on the global routes 2,297 and the one on the routed top 80 (strip revision 2,334, 2,490 and 515). The
  stage's repairs put in 581 and 996. Hold on the global routes is not in the census.

The stage:

=====  ====================================================================  ==========  ==============
Run    Change                                                                Hold cells  Worst setup
=====  ====================================================================  ==========  ==============
1.0.1  as released                                                           3,208       +28.4 (sign-off)
a      scan chains linked leaf by leaf behind the tree                       2,441       +17.4 (flow)
b      as a, first RTL pass, hold cells in hold repair, lane input budgets   1,718       +16.7 (flow)
c      as b, tree skew bound 15 ps                                           dropped     latency +30 ps
d      as b, hold cells also on the global routes                            1,804       +14.6 (flow)
e      as b, hold margin 7 ps                                                1,577       +14.7 (flow)
=====  ====================================================================  ==========  ==============

* Scan chains: the stage's chains are linked again behind the tree, leaf by leaf, as the top's have been since
  release 1.0 (``flow/mau_stage/after_tree.tcl``). Links between two clock nets fell from 2,993 to 285, and scan
  links' hold buffers from 1,029 to 86.
* Lane input budgets: flat timing of release 1.0.1 at the fast corner, in both modes and both revisions, found
  the earliest arrival at a stage's data inputs 36.8 ps after that stage's mean clock arrival, and 77.6 ps at
  ``in_valid`` and ``in_token`` (the worst at ``u_stage2``, from ``u_stage1``'s output registers). The stage's
  minimum input delays are now 25 ps and 60 ps, and its outputs carry minimum output delays of -15 ps and -50 ps,
  so that the stage's own sign-off holds the outputs that feed the next stage to most of that budget.
  ``scan_in`` comes from the top's ports and keeps 0. Flat timing at the fast corner checks the rest.
* Hold margin: the stage kept 10 ps in hand for flat timing's 4 to 6 ps and sign-off's 1 ps, so 7 ps does the
  same; at the top the same change added buffers (run F), and the top keeps 10 ps.

Utilization
-----------

The stage's floorplan sizes the core for 56% from the netlist's cell area and the growth to the routed stage
(1.13). With the smaller netlist it made the stage 109.512 x 170.100 um, 3.024 um narrower, and the routed stage
stands at 55.65%, inside half a point. The top follows: 624.240 x 208.170 um for the base revision and
624.240 x 187.110 um for the strip revision, with the channels at 8.04 um and the stages, pins and regions in
their order (integration notes, section Outline and placement). The die goals of each configuration follow the
new outlines, inside the locked ones, and the supply feed points were written again from the new layouts.

Two more faults showed on the way, each mended in the flow:

* Sign-off of the first base revision failed its electrical check: 12 stage pins (``out_data0[30]`` and
  ``[25]`` of three stages and the inputs they drive) reached 332 ps of slew against 318 ps. The output buffers
  of these two bits stood 150 um from their pins, and the next stage's input pin, whose input buffer also
  stands far inside, takes up to 13.3 fF. The stage's lane outputs now carry a load of 16 fF and a slew limit of
  150 ps in its constraints, so the stage's own repair and sign-off see what the top sees.
* The strip revision's route repair left three router markers (an end-of-line rule on M4) where a wire to the
  lower replay SRAM passed the upper one's pins in their halo. The repair now mends markers with the router,
  and where that fails reroutes every signal net near a marker; routing the two named nets again with other
  seeds only moved the marker.
* The project's clock check counted the registers moved on purpose into the tree's skew (61.4 ps at the slow
  corner). It now leaves out the gates that the clock tree step moved, by that step's log, and holds each such
  group to sign-off's port skew from the other flops' mean; with a 15 ps limit it failed on all three gates at
  every corner.

Outcome
-------

Whole ``--record`` sign-off runs of the final layouts (the rows of ``runs/signoff.csv``), all SIGNOFF PASS, and
every project check passed on both revisions. Release record 017 repeats them from a clean checkout.

=============================  =============  =============  =============
Figure                         ``mau_stage``  Top, base      Top, strip
=============================  =============  =============  =============
Placed cells                   32,770         33,136         34,504
Hold buffers                   1,579 (4.8%)   5,059 (15.3%)  5,438 (15.8%)
Inverters after flops          1,172          2,142          2,142
Setup at SS (1.0.1)            +16.2 (+28.4)  +77.2 (+87.9)  +81.3 (+84.7)
Hold at FF                     +7.4           +3.0           +10.5
Power (level's own cells)      75.7 (51.7)    354.8 (36.0)   357.6 (38.7)
Utilization                    56.03%
=============================  =============  =============  =============

* Two levels lost more than 10 ps of setup against release 1.0. The stage's worst path runs from the state
  register file (typical-only view with twice the derate) through the state unit's adder to ``write_increment``;
  its capture clock reaches the register 31.7 ps before the register file's, since the state bank's gate takes
  its clock two tree buffers further down than the capturing register's gate. The base revision's worst path is
  ``egr_ready`` into the egress occupancy counter, a port path of 380 ps budget; release 1.0's worst path, the
  ingress with its nine hold buffers, no longer binds.
* The stage's power did not fall. Its inverters after flops went from 3.31 to 0.39 mW and its hold buffers from
  1.38 to 0.63 mW, but its other buffers rose from 2.97 to 5.61 mW, 2.6 mW of it in the output buffers that now
  drive 16 fF, and its flops from 12.04 to 12.94 mW. The top's own cells fell from 38.5 to 36.0 mW.
* The top's hold target is missed at all three attempts of each kind; the limits are listed in the README.

Not checked
-----------

* The runs above are one layout each; a change of a few hundred hold buffers between similar runs (E against F)
  is within what an unrelated change moves.
* The equivalence of the new RTL with the old was shown by the testbenches only (both levels' twelve runs), not by
  a proof between the two RTL versions.
