=================================
Kalisz-MAU integration notes
=================================

Kalisz-MAU is delivered as one hardened block, ``mau_top``, with its four ``mau_stage`` partitions and its
four replay SRAMs inside. The chip places it with its south edge towards the MAC and its west edge towards the
parser, and joins the receive and transmit instances on the register ring. These notes give what the chip
needs to place, connect, time and test the block. The ports, registers and frame formats are in the interface
specification, and the reasons for each figure are in the specification.

Views
=====

``make signoff`` builds both levels from the RTL to GDS, with their views, and runs sign-off on both. The top's
views alone come from ``make top-views`` once the top is routed, and the stage's from ``make layout-stage``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File, under ``build/mau_top/views``
     - Contents
   * - ``mau_top.gds``
     - The whole block, the stages' layouts merged
   * - ``mau_top.lef``
     - Abstract with its pins, obstructions on M1 to M9 and the M9 supply straps as pins
   * - ``mau_top_slow.lib``, ``mau_top_fast.lib``, ``mau_top_typical.lib``
     - Timing models at SS, FF and TT
   * - ``mau_top.v``
     - The routed netlist, with ``mau_stage`` as a cell
   * - ``mau_top.spef``
     - The top's extracted parasitics, at the slow corner's rules
   * - ``mau_top.sdc``
     - The constraints the layout was timed with
   * - ``mau_top_pins.tsv``
     - Every signal pin's layer and centre, in um from the block's origin

The stage's views stand beside them under ``build/mau_stage/views``, with the same names, and
``mau_stage_scan_chains.tsv``, the order and polarity of each stage chain. A flat run needs ``mau_top.v`` and
``mau_stage.v``, and the stage's SPEF read once for each copy with ``-path u_stageN``.

Each Liberty view is written in a session that has only its own corner loaded, from the constraints without
their ``set_driving_cell`` lines. With several corners loaded, the fast view took the slow clock-to-output,
and a driving cell on the clock port would be counted into every arc. The views carry the clock tree's
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins.

Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size or origin (um)
     - Orientation
   * - ``mau_top`` die
     - 636.336 x 212.220
     -
   * - ``mau_stage`` die
     - 112.536 x 170.100
     -
   * - ``u_stage0``
     - (136.080, 1.088)
     - N
   * - ``u_stage1``
     - (256.656, 1.088)
     - N
   * - ``u_stage2``
     - (377.184, 1.088)
     - N
   * - ``u_stage3``
     - (497.712, 1.088)
     - N

The stages end 171.188 um above the south edge and keep a 2.16 um halo above that, below 190.998 um, the
north tenth of the outline. The channels between stages are 8.04 um wide.

The strip revision (``make top-layout top-views TOP_VARIANT=strip``, views under ``build/mau_top/views-strip``)
is 636.336 x 190.890 um. It keeps the stage origins, the west and east pins' coordinates and the north pins'
order, with the north pins moved down to the new edge.

Pins
====

The parser's ports (``ing_*``) sit on the west edge and the deparser's (``egr_*``) on the east edge, on M4,
with the two lanes' bits interleaved from the south edge up. The clocks, resets, ring ports and scan ports sit on the
north edge on M5. The south edge has no pins. ``mau_top_pins.tsv`` gives every position.

Power
=====

VDD and VSS are the only supplies. The block's supply pins are its M9 straps, 1.6 um wide, which run north
to south with VDD and VSS alternating every 5.4 um, and the chip's grid joins them from above. Below them, M8 straps run east
to west over the stages' M6 pins with via stacks through M7. Sign-off fed the static drop analysis over every
M9 strap, since no bump map exists yet. Each SRAM counts as 4 mW.

Clocks and resets
=================

``core_clk`` (943 ps) and ``ring_clk`` (5 ns) are unrelated and enter on the north edge. In ``shift`` both run
at 10 ns. The top's tree is balanced against the stages' own insertion delay, so that registers on both sides
of a channel see the same edge. The insertion delays below come from the routed top (``make top-clock``).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, top registers
     - 415 to 443 ps
     - 311 to 334 ps
     - 252 to 274 ps
   * - ``core_clk``, stage registers (pin and inside)
     - 428 to 440 ps
     - 319 to 332 ps
     - 259 to 272 ps
   * - ``ring_clk``
     - 220 to 235 ps
     - 162 to 176 ps
     - 129 to 143 ps

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized inside. The chip's reset
sequence must keep the two rules of the specification's section Resets: a reset of both domains holds both
ports low together for at least 30 ns, and otherwise the edges of the two ports lie at least 20 ns apart.

Test
====

``test_mode`` high passes both resets straight through their synchronizers, and ``scan_en`` high shifts every
chain and opens every clock gate. There are sixteen core chains (``scan_in[15:0]`` to ``scan_out[15:0]``) of
about 2,017 flops each, chain ``4s + c`` passing stage ``s``'s chain ``c`` and then top registers, and one ring
chain of 1,281 flops from ``scan_ring_in`` to ``scan_ring_out``. No chain changes clock, so none has a lockup
latch. ``build/mau_top/scan_chains.tsv`` gives every chain's order and the polarity at each scan input, since
each scan flop inverts. Shift at 10 ns loads a core chain in about 20 us.

Limits of these views
=====================

* The SRAMs have typical timing views only, which the constraints derate by 10% in place of 5%, so paths through them
  are estimates.
* The kit has no antenna rules and no metal fill rules. The rows are filled with filler and decap cells only.
* The timing models leave out paths inside the stages against each other's registers. Flat timing across the
  hierarchy is the project's own check (``make check-flat-timing``).
