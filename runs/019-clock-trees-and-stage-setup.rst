Clock trees and the stage's setup
=================================

Release 1.1 signed off every level, but its release run ended with exit 2 on the project's clock check of the
strip revision (47.2 ps at SS against 45 ps), and the stage's setup slack had fallen from +28.4 ps (release 1.0)
to +16.2 ps. This record gives the causes, the fixes in the layout scripts and the ``--record`` runs of the new
layouts. The RTL, the constraints and the outline are those of release 1.1.

Strip revision's tree
---------------------

We dumped every register's clock latency at SS from release 1.1's routed strip revision with the project's clock
script (``CLOCK_LATENCIES``). The moved groups aside, all registers lay between 416.2 and 450.7 ps except one:

.. code-block:: text

   u_egress.token_result[28]$_DFF_P_/CLK    463.42
   u_egress.token_result[25]$_DFF_P_/CLK    436.82   (next latest of its bus)

``u_egress.token_result[28]`` had been placed at (124.1, 21.1) um, at the south end of the west region, alone
on ``clknet_leaf_21``, five tree levels below the branch of its neighbours. The step behind the tree that delays
a register alone on a leaf (meant for the stages' reset registers, which such a leaf reaches early) had put a
BUFx2 in front of it without looking at its arrival, 29 ps after the mean. Without that buffer the tree spanned
34.5 ps. Record 017 pointed at the skid registers' gate, which no tree buffer fitted; those registers lay at 424
to 430 ps, inside the spread, and were not the cause.

Fix (``flow/mau_top/after_tree.tcl``): each lone register is timed at FF with and without the buffer and keeps
whichever lies nearer its clock's mean. In the new layouts no lone register gained from it (two in the base
revision and eight in the strip revision kept their leaf).

Ingress gates
-------------

The step that clocks the ingress registers early predicted each move by shifting the registers by the
difference between the gate's pin and the buffer above it. In the strip revision of release 1.1 it found no
buffer for the skid registers' gate, and with the new stage views it found none in the base revision either,
which left 512 ingress bits 28 to 42 ps short of hold at FF before repair (``hold_census.rpt``) and raised the
base revision's hold buffers from 5,059 to 6,305 in one trial layout. The step now moves a gate one buffer up at a
time and times each step. A first version that only held the registers to 25 ps before the mean walked the
strip revision's skid gate up to ``clknet_1_0_0_core_clk``: the gate's long wire on that net made its registers
20 ps later and the tree 76 ps wide at SS, which the clock check failed::

   CLOCK FAIL core_clk skew 76.4 ps at slow, over 45 ps
   CLOCK FAIL u_issue.u_front_end.u_skid_gate.u_icg: a register -92.7 ps from the flops' mean at slow, over 47.15 ps

A step is now kept only while the gate's registers come earlier, stay within 25 ps of the mean at FF, the
earliest of them within 36 ps at SS, and the mean of all registers moves by less than 4 ps. The SS bound came
from the next trial, in which routing took the skid group's earliest register from 39.5 ps before the mean after
the tree to 45.0 ps, 2 ps inside sign-off's port skew of 47.15 ps.

.. code-block:: text

   base  Early capture: u_issue.u_front_end.u_skid_gate.u_icg (512 registers) moved from clknet_leaf_7_core_clk to
         clknet_7_0__f_core_clk, registers 297.9 to 283.7 ps, mean 300.2 ps, earliest 33.9 ps before the mean at slow
   strip Early capture: u_issue.u_front_end.u_skid_gate.u_icg (512 registers) moved from clknet_leaf_4_core_clk to
         clknet_6_0__f_core_clk, registers 302.6 to 292.6 ps, mean 300.0 ps, earliest 18.2 ps before the mean at slow

Stage setup
-----------

Release 1.1's worst stage path ran from the state register file's read through the state unit's adder to
``write_increment``. The bank's clock gate took its clock from ``clknet_leaf_10_core_clk``, two tree buffers
below the capture register's gate (``g_step_gate[9]`` on ``clknet_leaf_0_core_clk``), so lane 0's read launched
at 208.9 ps and the capture clock arrived at 177.2 ps at SS, 31.7 ps apart.

Fix (``flow/mau_stage/state_bank_clock.tcl``, run behind the tree before repair): each gate in front of a
register file takes its clock one tree buffer up at a time, for as long as the worse of the bank's read paths and
the paths into it (write data, address and the gate's enable) gains and the bank stays within 24 ps before the
flops' mean at SS (the clock check allows a macro 30 ps). Both gates moved one buffer::

   State bank clock: u_lane0.u_gate_state.u_icg moved 1 buffers up, bank 202.4 to 183.1 ps, flops' mean 203.8 ps, slack 17.9 to 38.5 ps
   State bank clock: u_lane1.u_gate_state.u_icg moved 1 buffers up, bank 205.2 to 187.5 ps, flops' mean 203.8 ps, slack 17.2 to 32.9 ps

Alone, this gave only +17.3 ps at sign-off (``--only slack,electrical``): the read now launched 17 ps earlier,
but the flow repairs setup only down to its margin of 0 ps, so the path kept 18 ps more logic delay than in
release 1.1. With a setup margin of 8 ps in the stage's flow the same items gave +26.1 ps, hold +9.0 ps and
1,550 hold buffers (release 1.1: 1,579). The stage's tree is 18.7 ps wide at SS, with the banks 16.4 to 21.2 ps
before the flops' mean.

Trials
------

Each trial is one layout from the same netlists; figures are the project's clock check at SS and the hold
buffers that the flow inserted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layout
     - Clock skew at SS
     - Hold buffers
     - Outcome
   * - stage, bank gates moved
     - 19.4 ps
     - 1,537
     - sign-off setup +17.3 ps, hold +9.3 ps
   * - stage, and setup margin 8 ps
     - 18.7 ps
     - 1,550
     - sign-off setup +26.1 ps, hold +9.0 ps, kept
   * - base, lone registers timed, ingress gates as in 1.1
     - 43.3 ps
     - 6,305
     - skid gate not moved
   * - base, ingress gates by timed steps
     - 42.3 ps
     - 5,548
     - kept
   * - strip, ingress gates by timed steps without bounds
     - 76.4 ps
     - 4,278
     - clock check failed
   * - strip, bound of 40 ps at SS
     - 33.9 ps
     - 4,278
     - earliest skid register 45.0 ps before the mean, 2 ps inside sign-off
   * - strip, bound of 36 ps at SS
     - 28.0 ps
     - 5,222
     - kept

Faults met on the way
---------------------

* The first base layout with the new lone-register step stopped in the tree step (``invalid command name
  "NULL"``): the step looked the trial buffer up by its name, and the buffer insertion adds a number to the name
  it is given. It now takes the buffer as the driver of the register's new clock net.
* A trial of the stage's setup margin with ``LAYOUT_ARGS`` in a copied build redid nothing, since the layout is
  redone on a change of its scripts and settings files, not of make's command line; the margin was then set in
  the stage's settings.

Record runs
-----------

``make signoff SIGNOFF_FLAGS=--record`` (stage and base revision, 56 minutes) and then ``make signoff-strip
SIGNOFF_FLAGS=--record`` (29 minutes) ran in the working tree at commit f9b44d2 on 15 cores, with the layouts
laid out again from the committed scripts. The strip revision's project checks ran at commit 4412a39, which
only adds the proof of record 018 to them. Every sign-off run passed and every project check passed on both
revisions, and the rows of ``runs/signoff.csv`` were written anew.

.. code-block:: text

   SIGNOFF PASS mau_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mau_top-strip: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure, release 1.1 in brackets
     - ``mau_stage``
     - ``mau_top-base``
     - ``mau_top-strip``
   * - Setup at SS
     - +26.1 ps (+16.2)
     - +64.7 ps (+77.2)
     - +58.9 ps (+81.3)
   * - Hold at FF
     - +9.0 ps (+7.4)
     - +10.5 ps (+3.0)
     - +9.3 ps (+10.5)
   * - Clock skew, moved registers aside (project's script), SS
     - 18.7 ps (17.6)
     - 42.3 ps (37.0)
     - 28.0 ps (47.2)
   * - Port skew (sign-off's)
     - 9.4 ps
     - 34.2 ps
     - 34.4 ps
   * - Flat timing, setup at SS, hold at FF
     -
     - +19.1 ps, +0.5 ps (+20.0, +7.2)
     - +19.6 ps, +9.0 ps (+3.5, +7.7)
   * - Placed cells
     - 32,804 (32,770)
     - 33,743 (33,136)
     - 34,110 (34,504)
   * - Hold buffers
     - 1,550, 4.7% (1,579)
     - 5,548, 16.4% (5,059)
     - 5,221, 15.3% (5,438)
   * - Inverters after flops
     - 1,159 (1,172)
     - 2,142 (2,142)
     - 2,142 (2,142)
   * - Power, workload window
     - 75.7 mW (75.7)
     - 355.7 mW (354.8)
     - 357.3 mW (357.6)
   * - SLVT share
     - 7.73% (5.21%)
     - 1.40% (1.08%)
     - 1.98% (2.51%)
   * - Static drop at the feed; levels added
     - 0.40% (0.42%)
     - 1.60%; 1.96% (1.60%; 1.96%)
     - 1.60%; 1.97% (1.60%; 1.97%)

The stage's setup slack is now 7.7 ps above release 1.0's less 10 ps (18.4 ps). Its worst paths are still the
state unit's, from the bank's read to ``write_increment`` and to ``step9_data_n[255]`` (+26.1 to +33.0 ps), with
the reads launched at 189.0 and 194.1 ps and the captures at 176.7 and 183.6 ps at SS (12.3 and 10.5 ps apart).

The top's setup fell at both revisions. Both worst paths run from ``egr_ready`` into the egress occupancy counter
and pending flags, with the port's input buffer made a hold cell by hold repair (``input210``, HB3xp67, 91 ps at
SS in the strip revision), since those registers lie 12 to 19 ps before the mean and the port's minimum input
delay counts from the mean. Both revisions meet the clock by 59 ps or more; release 1.0's less 10 ps (77.9 and
74.7 ps) is missed at both. Flat timing of the base revision leaves +0.5 ps of hold on the ports into the skid
registers, which are clocked 14 ps before the mean at FF.

Not checked
-----------

* Only one setup margin (8 ps) was tried for the stage, and the bank move without the margin only once.
* The top's hold buffers are still three times the 5% target, and the base revision's rose by 489 against
  release 1.1, mostly on the replay queues' SRAM write data (``buffer_data -> wd_in``, worst -19 ps before repair
  against -7 ps), which none of these changes touched; the trees of the new layouts differ from release 1.1's
  throughout, since the stage's timing views changed.
