=================================
Kalisz-MAU integration notes
=================================

Kalisz-MAU is delivered as one hardened block, ``mau_top``, with its four ``mau_stage`` partitions and its
four replay SRAMs inside. The chip places it with its south edge towards the MAC and its west edge towards the
parser, and joins the receive and transmit instances on the register ring. These notes give what the chip
needs to place, connect, time and test the block. The ports, registers and frame formats are in the interface
specification, and the reasons for each figure are in the specification.

Hand-off
========

Both revisions of the top are handed off, ``base`` and ``strip``, each with the stage. ``make handoff`` gathers
them from the routed layouts and sign-off's exports into ``build/handoff/base`` and ``build/handoff/strip``.
It needs the layouts and the sign-off runs of the stage and of both revisions (``make``), and it stops when a
file that sign-off read has changed since, so the netlists and parasitics always belong to the layout. Each
folder holds these files, the stage's named alike:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``mau_top.gds``
     - The whole block with the stages' layouts merged, checked against the stage's own GDS at every stage
       instance of the routed DEF
   * - ``mau_stage.gds``
     - The routed stage
   * - ``mau_top.lef``, ``mau_stage.lef``
     - Abstracts with their pins and obstructions. The top's M9 supply straps are its supply pins.
   * - ``mau_top_slow.lib``, ``mau_top_typical.lib``, ``mau_top_fast.lib``
     - Timing models at SS, TT and FF, and the same for the stage
   * - ``mau_top.v``, ``mau_stage.v``
     - The routed netlists without filler, tap and decap cells. The top holds ``mau_stage`` as a cell.
   * - ``mau_top_slow.spef``, ``mau_top_typical.spef``, ``mau_top_fast.spef``
     - The parasitics that sign-off extracted from the routed layout for each corner, and the same for the stage.
       The kit has one set of extraction rules, so the three files of a level are equal.
   * - ``mau_top.func.slow.sdc`` and the other five of the top, the same six of the stage
     - The constraints of each mode (``func``, ``shift``) at each corner (``slow``, ``typical``, ``fast``), written
       out plain
   * - ``mau_top_pins.tsv``, ``mau_stage_pins.tsv``
     - Every signal pin's direction, edge, layer and centre, in um from the level's origin, taken from the
       routed DEF
   * - ``mau_top_scan_chains.tsv``, ``mau_stage_scan_chains.tsv``
     - The order of every chain and the polarity at each scan input. The top's file follows each core chain
       through its stage.
   * - ``manifest.tsv``
     - The size and sha256 of every file, and the commit that gathered them

A flat run needs ``mau_top.v`` and ``mau_stage.v``, and the stage's SPEF read once for each copy with
``-path u_stageN``.

The LEF and Liberty views are the flow's own, which ``make layout-stage`` writes to ``build/mau_stage/views``
and ``make top-views`` to ``build/mau_top/views`` (``views-strip`` for the strip revision). Each Liberty view
is written in a session that has only its own corner loaded, from the constraints without
their ``set_driving_cell`` lines. With several corners loaded, the fast view took the slow clock-to-output,
and a driving cell on the clock port would be counted into every arc. The views carry the clock tree's
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins.

Constraints
-----------

The project's mode files set each port budget against the mean clock arrival of the routed tree, through a
procedure of the sign-off command that the chip does not have. ``make handoff`` therefore sources each mode file
in a session on the routed netlist and sign-off's parasitics, and writes out every constraint as the timer
holds it. A budget then names the clock pin of the register nearest the mean arrival (``-reference_pin``).
That register differs between corners, so each corner has its own file. A second session reads the written
file in place of the mode file and must give the same worst setup and hold slack on the same number of
endpoints, and every file says which layout and commit it came from.

The files set propagated clocks and on-chip variation. The timing session must also turn on recovery and
removal checks and clock-gating checks (``sta_recovery_removal_checks_enabled`` and
``sta_gated_clock_checks_enabled`` in OpenSTA), as sign-off does. The kit's clock-gating cells carry a
falling-edge arc whose condition disables the default arc while ``ENA`` or ``SE`` is high, so a gate that
``shift`` holds open would pass no clock. The project's timing sessions read the kit's sequential Liberty
without that condition, and the chip's session must do the same to time ``shift``.

``make handoff-timing`` reads the top of each revision in plain OpenSTA from its hand-off folder and the kit's
Liberty alone, and reports each mode at the slow and fast corners beside sign-off's figure (run record 009).

Rules for the chip
------------------

The block relies on these rules of the chip, which no check inside the block enforces:

* Clock ratio (design review R28). ``core_clk`` must run at more than four times the frequency of
  ``ring_clk``, so that the core acts on a change of the reset crossing within one ring period.
* Power-up reset (design review R28). ``core_rst_n`` and ``ring_rst_n`` must be low together at power-up, and
  ``core_rst_n`` must stay low for at least four ring periods and four core periods after ``ring_rst_n`` falls
  (25 ns at the rated clocks), so that the core clears its crossing flags while it sees the ring reset. After
  power-up either reset may come alone, or both in any order and overlap (specification, section Resets).
* Ring gap (design review R25). The node sends a response only after three cycles of ``ring_in`` in a row
  that carry no word that the node forwards, the last of them idle: idle cycles, words of frames for this
  node and words of a passing frame past its 11th, where the idle cycle that ends a refused frame counts only
  as the last. The host must leave such a gap within the time it allows for an answer (interface
  specification, The node). Passing frames of up to 12 words with single idle gaps, or up to 11 words with
  two, with no frame for this node among them, hold a response back for as long as they last.
* Supply feed. The chip's grid must feed the block's straps as given in section Supply feed.

Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size or origin (um)
     - Orientation
   * - ``mau_top`` die
     - 627.696 x 209.250
     -
   * - ``mau_top`` core
     - (1.080, 1.080) to (626.616, 208.170)
     -
   * - ``mau_stage`` die
     - 110.376 x 170.100
     -
   * - ``u_stage0``
     - (136.080, 1.088)
     - N
   * - ``u_stage1``
     - (254.496, 1.088)
     - N
   * - ``u_stage2``
     - (372.864, 1.088)
     - N
   * - ``u_stage3``
     - (491.232, 1.088)
     - N

The stages end 171.188 um above the south edge and keep a 2.16 um halo above that, below 188.325 um, the
north tenth of the outline. The channels between stages are 8.04 um wide.

Release 1.1 refitted this outline. Its stages synthesize to fewer cells (registers that hold their
complement, run record 016) and need far fewer hold buffers, so the stage's floorplan, which sizes the stage
for 56% utilization from its netlist, made it 3.024 um narrower, and the top's outline followed: 12.096 um
narrower and, at a third of its width, 4.050 um lower. The stage keeps its height, its macro columns and its
pins' order and edges; the top keeps its regions, its channels, the stages' order and every pin's order and
edge. West and east pins keep their coordinates. North pins left of the first stage keep theirs, and each
stage's scan pins move west with the stage. Releases 1.0 and 1.0.1 had a stage of 112.536 x 170.100 um and a
top of 636.336 x 212.220 um (strip 636.336 x 190.890 um). Release 1.2 widened the stage by 0.864 um for its
spare cells, and the top followed; release 1.3 and the layouts of record 030 keep that outline.

Pins
====

The parser's ports (``ing_*``) sit on the west edge and the deparser's (``egr_*``) on the east edge, on M4,
with the two lanes' bits interleaved from the south edge up. The clocks, resets, ring ports and scan ports sit on the
north edge on M5. The south edge has no pins. ``mau_top_pins.tsv`` gives every position.

Strip revision
==============

The strip revision gives up the north tenth of the base outline. It keeps the netlist, the constraints, the
stage origins, the west and east pins' coordinates and the north pins' order, and moves the north pins down
with the edge. Its hand-off folder is ``build/handoff/strip``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size or origin (um)
     - Orientation
   * - ``mau_top`` die
     - 627.696 x 188.190
     -
   * - ``mau_top`` core
     - (1.080, 1.080) to (626.616, 187.110)
     -
   * - ``u_stage0`` to ``u_stage3``
     - as in the base revision
     - N

The pins by group, from the routed DEF (``make handoff`` prints the same summary). West and east pins are
given by their centre's y, at x = 0.048 um on the west edge and x = 627.648 um on the east edge. North pins
are given by their centre's x, at y = 188.142 um, where the base revision has them at y = 209.202 um.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 8 40

   * - Ports
     - Edge
     - Layer
     - Pins
     - Centres (um)
   * - ``ing_data0``, ``ing_data1``, bits interleaved
     - west
     - M4
     - 512
     - y = 3.804 to 169.932
   * - ``ing_valid[1:0]``, then ``ing_ready[1:0]``
     - west
     - M4
     - 4
     - y = 86.748 to 86.892
   * - ``egr_data0``, ``egr_data1``, bits interleaved
     - east
     - M4
     - 512
     - y = 3.804 to 169.932
   * - ``egr_valid[1:0]``, then ``egr_ready[1:0]``
     - east
     - M4
     - 4
     - y = 86.748 to 86.892
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``
     - north
     - M5
     - 3
     - x = 6.828, 8.700, 10.140
   * - ``ring_in[15:0]``
     - north
     - M5
     - 16
     - x = 11.628 to 35.820
   * - ``ring_out_valid``
     - north
     - M5
     - 1
     - x = 37.260
   * - ``ring_out[15:0]``
     - north
     - M5
     - 16
     - x = 38.748 to 62.892
   * - ``scan_ring_in``, ``scan_ring_out``
     - north
     - M5
     - 2
     - x = 64.332, 65.820
   * - ``test_mode``, ``scan_en``, ``core_rst_n``
     - north
     - M5
     - 3
     - x = 80.748, 101.052, 121.356
   * - ``scan_in[3:0]``, then ``scan_out[3:0]``
     - north
     - M5
     - 8
     - x = 175.452 to 188.940, 193.596 to 207.084
   * - ``scan_in[7:4]``, then ``scan_out[7:4]``
     - north
     - M5
     - 8
     - x = 293.436 to 307.356, 312.012 to 325.500
   * - ``core_clk``
     - north
     - M5
     - 1
     - x = 368.868, in the middle of the channel between the second and third stages
   * - ``scan_in[11:8]``, then ``scan_out[11:8]``
     - north
     - M5
     - 8
     - x = 411.804 to 425.724, 430.380 to 443.868
   * - ``scan_in[15:12]``, then ``scan_out[15:12]``
     - north
     - M5
     - 8
     - x = 530.172 to 544.092, 548.748 to 562.236

Power
=====

VDD and VSS are the only supplies. The block's supply pins are its M9 straps, 1.6 um wide, which run north to
south with VDD and VSS alternating every 2.7 um, and the chip's bumps land on them. Below them, M8 straps run
east to west over the stages' M6 pins, and M7 straps join the two. Over each stage the M7 straps stand in VDD
and VSS pairs every 5.4 um, laid out from the stage's own origin, so that every copy is joined at the same
points of its pins. Each SRAM counts with its Liberty power and another 4 mW.

Supply feed
-----------

The block draws 356 mW in the workload's steady window (sign-off of the base revision, release 1.1.1, run
record 019), which is 0.51 A on each rail at 0.7 V over its 0.130 mm2, or 2.7 W/mm2 and 3.9 A/mm2. Of the 3% static drop per rail, the top
holds 2% and each stage 1%. The chip's own drop, in the package, the bumps and anything above the block's
M9, comes on top of these and is the chip's to budget.

The block's upper grid is the kit's M8 and M9, at about 0.4 ohm a square, with no thick redistribution metal
above it. With one net's straps 1.6 um wide every 5.4 um on both layers, the mesh is about 1.35 ohm a square
for each rail. A bump feeds a disc of the mesh, and the drop from its pad to the edge of that disc is about
J Rs / 2 (R^2 ln(R/a) - (R^2 - a^2) / 2), where J is the current density, Rs the mesh's sheet resistance, a the
pad's radius and R the radius of the disc that one bump of the rail serves. In a VDD and VSS checkerboard of
pitch p, each bump of a rail serves 2 p^2, so R = p (2/pi)^0.5.

.. list-table::
   :header-rows: 1

   * - Bump pitch
     - Pad
     - Current a bump
     - Drop in the M8 and M9 mesh alone
   * - 130 um (area-array solder or copper pillar on an organic substrate)
     - 70 um
     - 130 mA
     - about 18 mV, 2.5%
   * - 90 um
     - 50 um
     - 62 mA
     - about 8 mV, 1.2%
   * - 50 um (micro-bumps)
     - 25 um
     - 19 mA
     - about 3 mV, 0.4%

The mesh alone would take the whole of the top's share at the common 130 um pitch, and the stages' current
still has to come down to M6. The block therefore requires of the chip:

- power bumps over the whole block at 50 um in both directions, VDD and VSS in a checkerboard;
- a pad of at least 25 um across on each, landing on the block's M9 straps, which run upright every 2.7 um,
  VDD and VSS in turn, so that each pad covers four or five straps of its net;
- the bump array aligned to the block, with a VDD bump 25 um east and 25 um north of the block's lower-left
  corner (the block is placed on the chip's bump grid);
- about 20 mA on each bump.

Flip-chip assemblies at this node offer such micro-bump arrays at 40 to 55 um pitch, most often on a silicon
interposer. A chip on a coarser array must bring the supply down to these points through a redistribution
metal of its own, which this kit does not have. The block has no signal bumps: its signals leave at its
edges.

Sign-off takes these bumps as the top's feed points: points 2 um apart along every M9 strap of the bump's net
under its pad, written by ``scripts/supply_feed.py`` into ``signoff/mau_top.feed.toml`` (and
``signoff/mau_top_strip.feed.toml`` for the strip revision, whose die is lower and holds the same bump rows).
The stage is fed only where the top joins it, at the via stacks where the top's M7 straps cross the stage's
M6 pins: every 5.4 um along each pin for each net, the same points on every copy, in
``signoff/mau_stage.feed.toml``. ``make check-feed`` fails when a committed list differs from the one that the
routed layouts give.

Clocks and resets
=================

``core_clk`` (943 ps) and ``ring_clk`` (5 ns) are unrelated and enter on the north edge. In ``shift`` both run
at 10 ns. The top's tree is balanced against the stages' own insertion delay, so that registers on both sides
of a channel see the same edge. The insertion delays below come from the routed tops of record 030's record
run (commit 745e035, ``make top-clock``), the base revision first and the strip revision after it. The top's
registers that the layout clocks early or late on purpose (the ingress skid and stage registers, the egress
output registers) are left out of the first row; their groups lie within 32 ps of the mean at SS.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, top registers
     - 313 to 345 ps, 301 to 331 ps
     - 249 to 273 ps, 244 to 268 ps
     - 216 to 235 ps, 212 to 237 ps
   * - ``core_clk``, stage registers (pin and inside)
     - 335 to 349 ps, 323 to 329 ps
     - 263 to 271 ps, 254 to 258 ps
     - 225 to 230 ps, 218 to 221 ps
   * - ``ring_clk``
     - 195 to 208 ps, 173 to 193 ps
     - 154 to 162 ps, 140 to 151 ps
     - 131 to 139 ps, 122 to 130 ps

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized inside. The chip's reset
sequence must keep the rules under Rules for the chip.

Test
====

``test_mode`` high passes both resets straight through their synchronizers, and ``scan_en`` high shifts every
chain and opens every clock gate. There are sixteen core chains (``scan_in[15:0]`` to ``scan_out[15:0]``) of
about 2,017 flops each, chain ``4s + c`` passing stage ``s``'s chain ``c`` and then top registers, and one ring
chain of 1,281 flops from ``scan_ring_in`` to ``scan_ring_out``. No chain changes clock, so none has a lockup
latch. ``mau_top_scan_chains.tsv`` gives every chain's order and the polarity at each scan input, since
each scan flop inverts. Shift at 10 ns loads a core chain in about 20 us.

Limits of these views
=====================

* The SRAMs have typical timing views only, which the constraints derate by 10% in place of 5%, so paths through them
  are estimates.
* The kit's SRAMs are abstracts without layout, so their cells in both GDS files are empty.
* The kit has no antenna rules and no metal fill rules. The rows are filled with filler and decap cells only.
* The timing models leave out paths inside the stages against each other's registers. Flat timing across the
  hierarchy is the project's own check (``make check-flat-timing``).
