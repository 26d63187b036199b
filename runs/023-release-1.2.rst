Release 1.2: spare cells in the base layers
===========================================

Release 1.2 is the base for tapeout. It keeps the RTL, constraints and outline rules of release 1.1.1 and turns on
the spare cells of the specification (section Spare cells, trial layouts in record 022) at both levels, so that a
late fix costs metal masks only. This record gives the two attempts at the top's clock tree with spares, the
``--record`` runs of the release layouts (commit e33fb53), and what the spares cost.

Clock tree with spares
----------------------

The trial layouts of record 022 left the spare flops sinks of the tree, and the base revision's tree spread
45.3 ps at SS, 0.3 ps over the project's limit. Its mean insertion had risen by about 20 ps against release
1.1.1 (461.2 against 439.5 ps), which we took for the builder running branches out to clusters where no other
flop stands.

The first attempt took the top's spare flops off the clock net before the tree was built and joined each to
the nearest free-running leaf of its clock behind it (commit 818236b). The base tree came out 40.3 ps wide at SS
with a mean of 405.6 ps, and the stage and both revisions passed sign-off's slack and electrical items. The whole
sign-off of the base revision then failed its clock slew limit on eight spare flops:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 778 s
           fail slew/func/TT: 69.352 ps (at most 60), spare_00_SDFHx1_0/CLK; 8 of 9513 pins over

The top's free-running leaves that clock registers are few. Ten spare flops of the west region had joined one
leaf whose driver stood up to 116.5 um away, with the nearest register of that leaf 78.9 um away. A second
version that took a gated leaf where no free-running one had a register within 20 um still left the north
band's clusters 78 to 122 um from the nearest register of any leaf (``clknet_leaf_3`` of the command unit's
gate), since no top register stands in the north band over the stages. We dropped the idea: such a flop would
need a buffer of its own in the tree, which is what the builder gives it as a sink.

A test with the spare flops' clock pins tied to their cluster's tie-low net, on a copy of the base layout's
DEF, failed sign-off's ``constrained`` item (44 scan inputs behind the unclocked flops left unconstrained) and
its ``equiv`` item (44 spare registers with undecided next states), so the spares stay clocked and in the chains.

The fix that stands (commit e33fb53) keeps the spare flops sinks of the tree and widens the step behind the top's
tree that delayed a register alone on a leaf. In the trial tree, the two earliest leaves held three and five
registers, spare flops among them, in the north band over the third stage (429.5 to 432.6 ps against a mean
of 461.2 ps at SS). The step now takes every leaf of at most six registers (``SMALL_LEAF_REGISTERS``) and
delays it by a buffer where that brings it nearer the mean at FF, as before for a lone register. At FF after the
tree it delayed one leaf (four registers at the command unit's cluster, 303.8 to 319.0 ps against a mean of
317.4 ps) and kept 29, so the gain is small, and the routed base tree is 44.7 ps wide at SS, 0.3 ps inside the
limit.

.. code-block:: text

   core_clk at slow: 6684 flops, insertion 430.2 to 474.9 ps, mean 461.0 ps, skew 44.7 ps (limit 45)
   core_clk at slow: 6684 flops, insertion 425.3 to 460.0 ps, mean 442.9 ps, skew 34.7 ps (limit 45)   strip

Allow entries
-------------

An allow entry for the spares' outputs was tried on the stage
(``what = "constant_output"``, ``names = ["spare_*"]``), which sign-off refused:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 30 s
           fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

The spares raise no finding (their outputs are open and their inputs tied), so no configuration carries such an
entry.

Record runs
-----------

``make TOP_VARIANT=base layout-stage top-layout top-def-6_final top-views top-clock`` and the same for the strip
revision laid out the release at commit e33fb53, and ``signoff run --record`` judged the layouts at commit 95c0571
(documents and ECO files only after e33fb53). The stage's run and a first run of each revision started together,
and both revisions then failed sign-off's ``levels`` item alone, since the stage's run had emptied its folder
when they began: ``fail mau_stage: no run of its own has judged this GDS``. Without the stage's run the top's
power lacked the stages' (53.8 against 356.2 mW for the base revision). Both revisions were run again once the
stage's run had passed, with ``-j 6``, and those runs wrote the figures in ``signoff.csv``:

.. code-block:: text

   SIGNOFF PASS mau_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mau_top-strip: 30 passed; not applicable: antenna, rebuilt, faults, record

Spares
------

``make check-spare-cells`` on the release layouts:

.. code-block:: text

   mau_stage: 680 spare cells in 40 clusters, 2.05% of 33208 placed cells
   mau_stage: largest distance to a full cluster 16.1 um, from u_lane0.step8_data_n[106]$_DFF_P_ to spare_27
   mau_top-base: 731 spare cells in 43 clusters, 2.01% of 36295 placed cells
   mau_top-base: largest distance to a full cluster 29.2 um, from u_issue.u_scoreboard._08804_ to spare_16
   mau_top-strip: 731 spare cells in 43 clusters, 2.10% of 34759 placed cells
   mau_top-strip: largest distance to a full cluster 26.4 um, from input543 to spare_10
   SPARES PASS

By kind, the stage has 80 each of ``INVx1``, ``NAND2x1``, ``NOR2x1`` and ``SDFHx1`` and 40 each of ``BUFx2``,
``BUFx4``, ``AND2x2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x2``, ``TIEHIx1`` and ``TIELOx1``; each top
revision has 86 and 43 of the same kinds.

Cost
----

Against release 1.1.1 (records 019 and 020), from sign-off's figures and ``scripts/cell_census.py`` on
sign-off's final netlists:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``mau_stage``
     - ``mau_top-base``
     - ``mau_top-strip``
   * - Die (um)
     - 110.376 x 170.100 (109.512 x 170.100)
     - 627.696 x 209.250 (624.240 x 208.170)
     - 627.696 x 188.190 (624.240 x 187.110)
   * - Cell area, sign-off (um2)
     - 5,316.9 (5,267.3)
     - 6,097.6 (5,871.0)
     - 5,961.4 (5,884.4)
   * - Placed cells
     - 33,208 (32,804)
     - 36,295 (33,743)
     - 34,759 (34,110)
   * - Hold buffers
     - 1,200, 3.6% (1,550)
     - 7,269, 20.0% (5,548)
     - 4,971, 14.3% (5,221)
   * - Inverters after flops
     - 1,211 (1,159)
     - 2,142 (2,142)
     - 2,142 (2,142)
   * - Setup at SS, hold at FF
     - +27.1 ps, +9.9 ps (+26.1, +9.0)
     - +60.2 ps, +10.4 ps (+64.7, +10.5)
     - +46.2 ps, +9.4 ps (+58.9, +9.3)
   * - Clock skew at SS, project's script
     - 23.0 ps (18.7)
     - 44.7 ps (42.3)
     - 34.7 ps (28.0)
   * - Power, workload window
     - 75.6 mW (75.7)
     - 356.2 mW (355.7)
     - 356.9 mW (357.3)

The spares themselves take 81.6 um2 in the stage and 87.7 um2 at the top (2.04 um2 a cluster). 
utilization with them counted is 55.85% (``make check-utilization``), 0.17 points under release 1.1.1's and
inside the half point that allows the outline to stay, which the floorplan widened by 0.864 um to hold them.
The top's outline follows the stage's width. The die goals of the configurations moved to the new outlines
(18,780, 131,350 and 118,130 um2); the locked goals (19,150 and 135,050 um2) are met.

Their power is too small to read: a spare's inputs are tied and only its flops' clock pins toggle. The stage's
80 spare flops and the top's 86 take their share of the tree's power, which the census counts with the flops.

Two figures moved by more than the spares explain:

* The base revision's hold buffers rose from 5,548 to 7,269. Its tree is 20 ps deeper (mean 461.0 against
  439.5 ps at SS), and the stages' clock pins now arrive 9.6 and 9.1 ps after the top's flops' mean at the
  first two stages, against -0.2 and +1.2 ps in release 1.1.1, so the paths between the top and those stages
  need more hold delay. The strip revision's stages arrive within 3 ps of its mean and its hold buffers fell.
  No layout tried to restore the balance; the target of 5% was already missed (``signoff/pending``), and
  release 1.1.1's figure is missed too.
* The strip revision's setup slack fell from +58.9 to +46.2 ps and the base revision's from +64.7 to +60.2 ps.
  Both stay below release 1.0's slack less 10 ps, as in release 1.1.1 (``signoff/pending``).

Release run
-----------

A clean clone checked out at commit cbd6569, with ``build/`` a link to an empty folder and ``HOME`` an empty folder,
ran one command::

    make SIGNOFF_FLAGS=--release

It synthesized both levels, laid out the stage and both revisions, signed each off with ``signoff run --release``
and ran the project checks of each revision. Nothing was run by hand in between. A first attempt stopped after 12
minutes when the disk filled; old build folders were removed and the run was started again from an empty
``build/``. That run ended with ``MAKE EXIT 0 after 4623 s`` (77 minutes, beside the ECO's sign-off of the strip
revision on four threads):

.. code-block:: text

   SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults
   REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11
   layout inputs as in the base revision, die 627.696 x 188.190 um
   MAKE EXIT 0 after 4623 s

Every record comparison passed, and the final DEFs of the stage and both revisions are byte for byte those of the
record runs (``cmp``). Every project check that the run made passed on both revisions: flat timing (base setup
+13.0 ps at SS and hold +10.3 ps at FF, strip +13.0 and +7.2 ps), utilization 55.85%, channels 8.04 um, threshold
shares, drop (2.036% and 2.042% a rail), issue timing, the workload's figures, both scan flushes, the four-state
checks, the supply feed, the clock check and the RTL proof. The spare cell check was not among them: the switch that
adds it to ``make checks`` stood below the rule in the Makefile, so it was empty when the rule was read (fixed in
commit 05d98a9). It was run by hand on the release build's final DEFs with the release's own script and passed
(stage 16.1 um, base 29.2 um, strip 26.4 um from a full cluster). The lines are in ``signoff-excerpts.rst``.

``make handoff handoff-timing`` then ran in the release folder and ended with exit 0: the hand-off views of both
revisions with their plain constraints, and each revision's top timed in plain OpenSTA on them, equal to sign-off's
in every mode at both corners (difference 0.000 ps).

