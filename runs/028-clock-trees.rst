Core clock trees of release 1.3
===============================

Release 1.2 clocked the top's registers 461 ps after the clock port at SS and 288 ps at FF, because the top's
tree was balanced against the stages' own insertion of 193 ps and was itself about twelve buffers deep. With
the 5% derates on that depth and no common path for a port, the top needed 7,269 hold buffers in the base
revision (20.0% of its cells). This record gives the measurement of release 1.2's trees, the trials of
release 1.3's trees, the steps behind the trees that came of them, and the ``--record`` runs of the release
layouts. The specification's section Clock plan gives the least insertion that the layouts are held to.

Release 1.2, measured
---------------------

Release 1.2's layouts were built again from commit fe329ff (the same start DEFs as record 026, byte for byte in
the clock check's figures) and measured with ``make clock-levels`` (``scripts/clock_levels.tcl``, new) and the
project's clock check:

.. code-block:: text

   core_clk at slow: 6684 flops, insertion 430.2 to 474.9 ps, mean 461.0 ps, skew 44.7 ps (limit 45)
   flops: 8216 sinks, 7944 behind a clock gate; mean arrival at the gate 340.3 ps, gate 23.3 ps, gate to sink 100.0 ps
   block pin u_stage3/core_clk arrives 164.8 ps at FF, through 8 BUFx12f (clkbuf_0 ... clkbuf_leaf_2)

The top's tree was one binary tree over all of the clock's sinks across the die, rooted in the middle of them
and 190 um east of the clock port, with eight levels before the first gate. The stage pins were reached
through the same levels and held back to the top registers' arrival less the stage's 192.9 ps. The stage's own
tree was five LVT levels: root, one or two distribution buffers, the gate and two levels behind it.

Trials
------

Each trial is one layout or one clock tree step from the same netlists; figures are the project's clock check
on the routed layout (mean insertion at SS and FF) unless marked *CTS*, the estimate after the tree step.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Stage
     - Top, base
     - Outcome
   * - Stage: SLVT tree buffers and clock gates
     - 163.2 / 104.9 ps, 944 hold buffers (2.9%)
     -
     - kept
   * - Stage: and sink clusters of 40 within 60 um
     - 164.1 / 105.0 ps
     -
     - no gain
   * - Top: SLVT buffers, sized for M5 wires, port at x = 123.7 um
     -
     - 389.8 / 276.4 ps, 7,597 hold buffers (20.9%)
     - port moved
   * - Top: and the port in the middle of the north edge (release 1.2's RTL)
     -
     - 334.5 / 235.8 ps, 8,085 hold buffers (21.8%)
     - kept
   * - Top: stage pins off the tree (*CTS*)
     -
     - mean 320 ps at FF, deeper than with them
     - the top's own sinks set the depth
   * - Top: hand-laid trunk, trees on its taps and every gated net (*CTS*)
     -
     - registers 421 ps apart
     - the builder does not balance trees given by net
   * - Top: the same trunk without a net list (*CTS*)
     -
     - mean 331 ps at FF
     - the builder moved the root and delayed it by two buffers
   * - Top: the trunk held in place (*CTS*)
     -
     - 250 ps of skew, 358 ps of clock slew
     - step failed
   * - Top: trees behind the gates first, then on the taps (*CTS*)
     -
     - taps 13 to 22 ps wide inside, 311 ps apart
     - needs a balance across taps
   * - Top: and the taps balanced by delay buffers (*CTS*)
     -
     - gates at 294 ps against the builder's 284 ps
     - no gain; detailed placement failed
   * - Top with the R28 RTL: first release layout
     -
     - 339.3 ps at SS, skew 45.1 ps
     - clock check failed
   * - Small leaves judged at both corners
     -
     - 339.8 / 238.1 ps, skew 25.3 ps, 6,155 hold buffers (17.6%)
     - kept
   * - Stage pins delayed where both corners gain
     -
     - 337.9 / 236.5 ps, 5,453 hold buffers (15.9%)
     - kept

The hand-laid trunk ran from a root at the port along the north band to a branch buffer in each outer channel
and a repeater at each end, with a tap for each group of the top's own sinks. With its gates no earlier than
the builder's own, four hops of wire across the west region cost what the builder's levels do, and the largest
gates' trees (four levels behind a gate that clocks up to 2,000 registers over 200 um) are the same in both.
It is not used.

Faults met on the way
---------------------

* The first release layout failed the project's clock check, 45.1 ps at SS. The step behind the top's tree
  had delayed a leaf of six egress registers (``u_egress.token_result``) by a buffer that brought them from
  13 ps before the mean to 10 ps after it at FF, but to 30 ps after it at SS, where the buffer is slower. A
  buffer now stays only where it brings the leaf nearer the mean at both corners (commit 0d2d01f).
* The builder balances the stage pins at SS, where a stage's SLVT tree takes 1.55 times its FF delay against
  1.43 for the top's longer-wired tree. The third stage's pin came 9 ps early at SS and 18 ps at FF. Behind the
  tree, each stage pin now tries each size of a few SLVT buffers and keeps the one that leaves it nearest the
  mean at the worse corner, where both corners gain (commit 347f666). A ``BUFx4`` alone took 27 ps at SS
  against 16 ps at FF and was never kept.
* Flat timing of the first release layout gave +0.3 ps of setup at SS, from a profile register of the first
  stage's configuration into the action results (``u_config.g_profile[3].g_unit[3].value_n[12]`` to
  ``u_lane1.step7_data[188]``), launched at 369.0 ps and captured at 305.6 ps. The configuration's gates sat two
  tree buffers below the step gates. They now take their clock one buffer up at a time, as the state banks do,
  while the paths out of and into their registers gain and the registers stay within 24 ps before the flops'
  mean (``flow/mau_stage/config_clock.tcl``, commit 6bd90b1). 23 of the gates moved, each gaining 15 to 25 ps.
* The stage's configuration step alone took flat setup only to +1.8 ps: flat timing reads the configuration's
  paths 25 to 28 ps worse than the stage alone does (+29.1 ps alone on the same path), which no record has
  explained. Letting the gates climb to 40 ps before the mean spread the stage's tree 57.7 ps at SS, over the
  project's 45 ps. The stage's setup repair margin went from 8 to 30 ps instead, which gave +27.8 ps of flat
  setup for 648 more cells (2%) and 56.05% utilization, 0.2 points over release 1.2 (commit 941a897).
* The base revision's hold buffers came to 17.2% in the layout with the configuration step, over release
  1.1.1's 16.4%. The two largest classes before repair were the ingress ports into the skid registers and the
  replay queues' write data into their banks, some 950 ends 20 to 31 ps short. The banks hung on leaves five
  levels below the issue section's gate, 10 to 65 ps after the flops' mean at SS, while their write data's
  registers sit behind the queue's own gate high in the tree. Three steps were tried and none is used:

  - moving a bank's pin one tree buffer up gained 0.4 to 6 ps of hold at its inputs;
  - delay buffers in front of the queues' write gates were stopped by setup before repair (-139.6 ps);
  - a branch of the bank's own from its gate took the inputs from -31 to -55 ps to +11 to +25 ps of hold
    before repair in a trial of the tree step, but in the full layout its buffer, placed at the bank, hung a
    long wire on the issue section's gated net and spread the top's registers 100.3 ps at SS, and placed at
    the gate it came late and the step kept every bank on its leaf.

* Flat hold was +1.2 to +2.5 ps at FF on the ingress ports into the skid registers, since the top's repair on
  the routed wires stops at its 4 ps margin. A margin of 12 ps gave +10.8 ps of flat hold but 1,191 more hold
  buffers (6,347, 18.0% of the base revision's cells). With it, hold margins of 4 and 0 ps behind the tree in
  place of 10 gave 20.0% and 18.8%, since the repair on the routed wires then added the rest. With the routed
  margin at 4 ps, a margin of 6 ps behind the tree saved 287 hold buffers in one layout (16.5% against 17.2%)
  and was not kept, since it saved too little to matter against the builder's variation between layouts. Raising the
  early capture's bounds to 35 ps at FF and 40 ps at SS changed nothing, because the step moves a gate a whole
  tree buffer at a time. The margin stays at 4 ps, release 1.1.1's hold-buffer figure being the harder bound.

Record runs
-----------

``make TOP_VARIANT=base layout-stage top-layout top-def-6_final top-views top-clock`` and then the same for the
strip revision laid out the release at commit cbd2d39 in a clone of the working tree, and ``signoff run
--record`` judged the stage (at commit 941a897, whose stage is cbd2d39's) and both revisions. The top's base
layout is byte for byte that of the trial with the stage's 30 ps margin. Every run passed, and the rows of
``runs/signoff.csv`` were written anew.

.. code-block:: text

   SIGNOFF PASS mau_stage: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau_top-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mau_top-strip: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The clone stood outside the project's folder, so sign-off found no lock to compare; the release run compares it.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure, release 1.2 in brackets
     - ``mau_stage``
     - ``mau_top-base``
     - ``mau_top-strip``
   * - Mean insertion at SS / FF (project's clock check)
     - 163.7 / 104.9 ps (192.9 / 114.3)
     - 356.7 / 247.4 ps (461.0 / 287.9)
     - 333.4 / 231.5 ps (442.9 / 275.2)
   * - Clock skew at SS / FF
     - 29.9 / 20.9 ps (23.0 / 18.2)
     - 39.2 / 21.5 ps (44.7 / 28.2)
     - 34.9 / 25.8 ps (34.7 / 20.9)
   * - Stage pins from the top registers' mean, SS / FF
     -
     - +0.2 to +17.2 / -7.1 to +3.5 ps (-6.0 to +9.6 / -8.8 to +3.3)
     - +2.2 to +9.4 / -6.5 to -4.4 ps
   * - Setup at SS, hold at FF (sign-off)
     - +44.5 ps, +10.0 ps (+27.1, +9.9)
     - +109.3 ps, +9.8 ps (+60.2, +10.4)
     - +58.9 ps, +10.7 ps (+46.2, +9.4)
   * - Flat timing, setup at SS, hold at FF
     -
     - +35.5 ps, +3.7 ps (+13.0, +10.3)
     - see record 029
   * - Hold buffers (share of placed cells)
     - 1,005, 3.0% (1,200, 3.6%)
     - 5,156, 15.2% (7,269, 20.0%)
     - 4,269, 12.8% (4,971, 14.3%)
   * - Clock tree power, workload window (census)
     - 4.290 mW, 232 cells (3.831 mW, 233)
     - 5.004 mW, 465 cells (5.037 mW, 642)
     - see record 029
   * - Power, workload window (sign-off)
     - 76.19 mW (75.60)
     - 357.74 mW (356.2)
     - 358.74 mW (356.9)
   * - Utilization with the spares
     - 56.05% (55.85%)
     -
     -

The stage's clock tree takes more power than release 1.2's, 4.290 against 3.831 mW, although it has one cell
fewer: its SLVT buffers and gates leak more and switch more input capacitance. The base revision's tree falls
by 0.7%. The base revision's first two stages come 15 to 17 ps after the top registers' mean at SS and 2 to
4 ps after it at FF, since the step behind the tree delays a stage's pin but never moves one up the tree.

Not checked
-----------

* Only the base revision's tree was measured level by level for release 1.3; the strip revision's figures are
  the clock check's.
* The flat timing discrepancy on the configuration's paths, 25 to 28 ps against the stage alone, was not
  explained; the stage's margin covers it.
