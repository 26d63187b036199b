Spare cells
===========

Release 1.2 is to carry spare cells in the base layers of both levels, so that a late fix costs metal masks
only. This record gives the trial layouts of the stage and both top revisions with the spare cell step of
commit 679966b (specification, section Spare cells), what the flow and sign-off said about them, and what is
open. The switch ``SPARE_CELLS`` stays off (0) in the committed layout settings, so the release layouts do not
change until a release turns it on.

Runs
----

The trial layouts ran in a build of their own (``LAYOUT_BUILD``) from the release netlists, on 4 threads:

.. code-block:: text

   make LAYOUT_BUILD=... LAYOUT_THREADS=4 TOP_LAYOUT_THREADS=4 SPARE_CELLS=1 layout-stage-views
   make LAYOUT_BUILD=... LAYOUT_THREADS=4 TOP_LAYOUT_THREADS=4 SPARE_CELLS=1 TOP_VARIANT=base top-layout
   make LAYOUT_BUILD=... LAYOUT_THREADS=4 TOP_LAYOUT_THREADS=4 SPARE_CELLS=1 TOP_VARIANT=strip top-layout

With ``SPARE_CELLS=0`` the stage (commit 9b59aa7) and then the base revision (commit ce99a38, with the scan
reorder's change below) were laid out again in a third build. Both gave release 1.1.1's layouts exactly
(outline, flow slack, and 1,550 and 5,548 hold buffers), so the committed settings leave the release layouts as
they are, and the release layouts stand for the layouts without spares below. The stage took 2 minutes and each top revision about 3.

The spares were counted by ``scripts/spare_cells.py`` on each final DEF, the utilization by
``scripts/utilization.tcl``, the clock trees by ``make layout-stage-clock`` and ``make top-clock``. Sign-off ran
with ``--only`` on the trial layouts (``-D layout=...``), the top through an uncommitted copy of its
configuration whose stage views and frozen start point at the trial build.

Spares
------

.. code-block:: text

   mau_stage: 680 spare cells in 40 clusters, 2.05% of 33208 placed cells
   mau_stage: largest distance to a full cluster 16.1 um, from u_lane0.step8_data_n[106]$_DFF_P_ to spare_27
   mau_top-base: 731 spare cells in 43 clusters, 2.03% of 36012 placed cells
   mau_top-base: largest distance to a full cluster 29.2 um, from u_issue.u_scoreboard._08804_ to spare_16
   mau_top-strip: 731 spare cells in 43 clusters, 2.10% of 34759 placed cells
   mau_top-strip: largest distance to a full cluster 26.4 um, from input543 to spare_10

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Stage
     - Top, each revision
     - Per cluster
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``SDFHx1``
     - 80 each
     - 86 each
     - 2 each
   * - ``BUFx2``, ``BUFx4``, ``AND2x2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x2``
     - 40 each
     - 43 each
     - 1 each
   * - ``TIEHIx1``, ``TIELOx1``
     - 40 each
     - 43 each
     - 1 each
   * - Clusters: grid, units
     - 35, 5
     - 35, 8
     -

Every cluster was still full on the final layouts, so no spare was sized, buffered or removed, the free flops
included. The stage's grid is 5 by 7 tiles of 21.6 x 24.0 um. The top's is 15 by 5 tiles of 41.7 x 41.4 um, of
which 35 hold rows: the west region, the east region and the north band (the channels between stages hold no
rows). Of the top's spare flops, 16 are on ``ring_clk``: the ring node's and the ring reset synchronizer's
clusters and four tiles along the north edge. The strip revision made the base revision's 43 clusters again from
its table, with the same names, tiles and clocks.

A first top layout put each cluster in the middle of the box of its tile's logic as placed, with 44 um tiles.
Its farthest logic cell (a repair buffer in the north-west) lay 34.9 um from a full cluster in the base
revision, and 38.5 um with the clusters at the mean place of the logic, because cells that repair and the tree
add later stand where no logic stood at placement, and clusters of tiles over a stage were pushed into the
east region. Clusters now stand in the middle of their tile's rows.

That layout also found that the top's scan reorder removed every buffer whose output drives nothing, spare
buffers included, and stopped on ``ODB-0362`` (dont_touch instance). The reorder now leaves dont_touch
buffers alone (commit 6c8903a).

Layout figures
--------------

Release figures (release 1.1.1, run record 019, and for the stage the ``SPARE_CELLS=0`` layout, which equals
it) are in brackets. Flow slack is the flow's own report at the end of the run (the stage's final report, the
top's route repair), sign-off's is ``--only slack,electrical``.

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
   * - Die area (um2)
     - 18,775 (18,628)
     - 131,345 (129,948)
     - 118,126 (116,802)
   * - Utilization, project script
     - 55.85% (56.02%)
     -
     -
   * - Cell area, sign-off (um2)
     - 5,316.9 (5,267.3)
     - 6,092.1 (5,871.0)
     - 5,961.4 (5,884.4)
   * - Placed cells
     - 33,208 (32,804)
     - 36,012 (33,743)
     - 34,759 (34,110)
   * - Hold buffers
     - 1,200 (1,550)
     - 6,966 (5,548)
     - 4,971 (5,221)
   * - Flow setup at SS, hold at FF
     - +23.7 ps, +10.4 ps (+18.6, +9.7)
     - +50.8 ps, +9.2 ps (+48.7, +11.1)
     - +42.0 ps, +9.6 ps (+45.0, +9.2)
   * - Sign-off setup at SS, hold at FF
     - +27.1 ps, +9.9 ps (+26.1, +9.0)
     - +62.1 ps, +9.9 ps (+64.7, +10.5)
     - +46.2 ps, +9.4 ps (+58.9, +9.3)
   * - Clock skew at SS, project's script
     - 23.0 ps (18.7)
     - **45.3 ps, over 45** (42.3)
     - 34.7 ps (28.0)

The spares take 81.6 um2 in the stage, which the floorplan counted, and the stage grew by 0.864 um in width.
Its utilization moved by 0.17 points, inside the half point allowed. The top's outline follows the stage's
width and a third of it in height, so both revisions grew by 3.456 um in width and 1.08 um in height.

Hold buffers moved by more than the spares explain: 350 fewer in the stage, 250 fewer in the strip revision and
1,418 more in the base revision, most of them (4,495 against 3,212) from the hold repair at global routing. The
hold census before repair counted fewer failing ends in the base revision (1,789 against 2,075), with no class
that starts or ends at a spare. The first top layout above had 5,475. We take these as the layout's spread, not
as a cost of the spares, but no layout was repeated to measure it.

The base revision's tree missed the project's limit by 0.3 ps at SS:

.. code-block:: text

   core_clk at slow: 6684 flops, insertion 429.5 to 474.7 ps, mean 461.2 ps, skew 45.3 ps (limit 45)
     earliest spare_29_SDFHx1_0/CLK
     latest   u_issue.issue_data0_n[23]$_DFF_P_/CLK

The earliest sink is a spare flop in the north band over the third stage, but without the 70 spare flops on
``core_clk`` the same tree spans 429.7 to 474.7 ps, 45.1 ps (latencies dumped with the script's
``CLOCK_LATENCIES``). The spares widen it by 0.2 ps, and the tree itself came out 2.8 ps wider than in
release 1.1.1.

Sign-off
--------

.. code-block:: text

   mau_stage      structure 6 of 6, placement 4 of 4, equiv 6 of 6, crossings 2 of 2, size 2 of 2, rtl 7 of 7,
                  slack 36 of 36, electrical 13 of 13: all PASS
   mau_top-base   structure 6 of 6, placement 4 of 4, equiv 6 of 6, crossings 8 of 8, size 2 of 2,
                  slack 36 of 36, electrical 13 of 13: all PASS
   mau_top-strip  structure 6 of 6, placement 4 of 4, frozen 2 of 2 (logic and pin order against the trial
                  base revision), slack 36 of 36, electrical 13 of 13: all PASS

Structure lists no constant output, unread input or undriven net at the spares, so no ``[[allow]]`` entry is
needed. An entry naming ``spare_*`` would fail sign-off while the switch is off, since a name that matches
nothing fails, so none was added. The proofs compare in functional mode with ``scan_en = 0``, where the spare
flops hold their tied ``D``, and the scan outputs are not compared.

The project's floorplan check of the routed stage passed (6,098 flops, all scan flops on four balanced chains
of 1,524 and 1,525), and of the routed base revision too (9,513 flops on 17 chains). On the strip revision it
fails only the north-tenth items, as it does on release 1.1.1's strip revision, since those hold the base
revision's outline. The scan flush passed on sign-off's final netlists of the stage (``make check-scan-stage``,
4 chains, 518 scan output bits) and of the base revision with the stage (``make check-scan-top``, 17 chains,
33,905 scan flops, 2,985 scan output bits). ``scripts/spare_cells.py`` failed on ``tests/cases/spare_cells_far.def``
(one full cluster and a row of logic cells up to 65 um from it), run with ``--share 0 100`` so that the
distance alone fails it:

.. code-block:: text

   MISS case cell u_logic7 lies 65.1 um from the nearest full cluster, over 30.0 um
   SPARES FAIL

Open
----

* The die goals in the sign-off configurations (18,630, 129,950 and 116,810 um2) are those of release 1.1's
  outlines, which the spares exceed by 145, 1,395 and 1,316 um2. The locked goals (19,150 and 135,050 um2) are
  met. The goals were not run, and they must move with the switch.
* The base revision's tree misses the project's 45 ps by 0.3 ps at SS.
* Not run on the trial layouts: the whole sign-off (routing, antennas, DRC, LVS, power, IR drop, clocks, gate
  simulation, record), the top's ``rtl``, flat timing, the strip revision's scan flush and the supply feed
  points, which follow the outline and must be written again (``make feed-points``) when the switch goes on.
* The spare flops' clocks come from the root of their domain's tree, ungated. A fix that needs a gated register
  moves the clock pin to a gate's output net, and a fix on the other clock of the north band has to use a
  cluster of that clock.
