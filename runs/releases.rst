Releases
========

A release is named by its commit on the main line. From release 1.0.1 on, each release was built by one
``make SIGNOFF_FLAGS=--release`` on a clean clone checked out at that commit, with ``build/`` and ``HOME`` empty.
Such a clone builds the release again: release 1.2's layouts came out byte for byte the same a second time
(record 026). The release records give each run, its verdict lines and what was not checked.

.. list-table::
   :header-rows: 1
   :widths: 8 14 60 18

   * - Release
     - Commit
     - Change
     - Records
   * - 1.0
     - 4d88e1e
     - First release: the stage and both revisions of the top signed off, partly in steps run by hand after
       make stopped
     - 012
   * - 1.0.1
     - bc9812a
     - Release 1.0's layouts built in one run, with the supply feed checked for each revision and the stage
       signed off with its own testbench
     - 013, 014
   * - 1.1
     - 91d3f99
     - Most inverters after flops and many hold buffers removed at their causes (registers that hold their
       complement), with the stage refitted to 56% and the top around it. Its run ended on the strip revision's
       tree, 47.2 ps wide against 45 ps.
     - 015, 016, 017
   * - 1.1.1
     - f632f86
     - Three steps behind the clock trees changed on release 1.1's RTL and outline, which brought the strip
       revision's tree to 28.0 ps and the stage's setup slack back to +26.1 ps
     - 018, 019, 020
   * - 1.2
     - cbd6569
     - Spare cells in the base layers of both levels, the base for tapeout
     - 022, 023
   * - 1.2.1
     - cbb9016
     - The reset crossing fix of design review R28 in metal only on release 1.2's top, both revisions, each with
       a sign-off configuration of its own
     - 021, 024, 025, 026
   * - 1.3
     - d49594e
     - Release 1.2's function with the R28 fix in the RTL, new core clock trees with the core clock pin in the
       middle of the north edge, and the metal-only ECO flow taken off the main line; a new base for tapeout
     - 027, 028, 029

Release 1.3
-----------

Release 1.3 is a new base-layer spin, so the R28 fix that release 1.2.1 applied as a patch to a copy of the RTL
is now in ``rtl/`` itself (record 027). What changes against release 1.2.1:

* The core clock trees of both levels are new (specification, section Clock plan). The core clock pin moves
  from x = 123.7 um to the middle of the north edge, over the channel between the second and third stages.
* The metal-only ECO flow leaves the main line. Commit cbb9016 still builds it, with ``eco/`` (``r28.patch``,
  ``r28_edits.tcl``, ``r28_layout.tcl``, ``eco.mk``), ``tools/eco.mk``, ``tools/eco_synth.mk``, the equivalence
  checker's ECO pairing files in ``tools/``, ``signoff/mau_top_eco.toml``, ``signoff/mau_top_strip_eco.toml``,
  ``scripts/gds_layers.py`` and the targets ``signoff-eco``, ``handoff-eco`` and ``check-eco-masks``.
* ``make`` runs ``signoff``, ``signoff-strip`` and ``handoff-release`` (``handoff`` and ``handoff-timing`` of
  both revisions). The targets ``eco-rtl``, ``eco-synth``, ``equivalence-eco-*``, ``check-eco-masks*``,
  ``signoff-eco``, ``handoff-eco`` and ``sim-eco`` are gone.
* ``make ci`` adds the reset crossing bench on ``rtl/`` (``sim-crossing``) and on the frozen RTL
  (``sim-crossing-frozen``), which must fail. ``make rtl-r28-proof`` holds ``rtl/`` to release 1.2.1's RTL
  with its R28 patch applied.
* ``make model`` runs ``ring_crossing``, the design's crossing, which must pass, and ``ring_crossing_frozen``,
  which must fail.
* ``make top-clock`` reads the routed DEF and SPEF alone, without the tree step's log. ``TOP_CLOCK_DEF``,
  ``TOP_CLOCK_SPEF`` and ``TOP_CLOCK_REPORTS`` point it at any revision, and the gates clocked early or late on
  purpose are named by their RTL instance.
* Flat timing prints the worst setup and hold path of each session (``FLAT PATH`` lines), with the launch and
  capture clock arrivals.
* The sign-off configurations of both revisions name the command unit's ring reset copy
  (``ring_reset_command``) among the reset copies into a synchronizer.
* The chip's two old rules on the reset sequence give way to two new ones: ``core_clk`` faster than four times
  ``ring_clk``, and both resets low together at power-up, with ``core_rst_n`` low for at least 25 ns after
  ``ring_rst_n`` falls (integration notes, section Rules for the chip).
* The stage repairs setup to a 30 ps margin, and its configuration's clock gates take their clock from further
  up the tree. The top's small leaves and stage pins take delay buffers only where both corners gain.

Release 1.2.1 was not built again for release 1.3; its commit cbb9016 is unchanged since its release run
(record 026).

Releases 1.0.1 to 1.2
---------------------

Cells are the routed layout's without fill, decap and taps; hold buffers and inverters after flops are counted
by ``scripts/cell_census.py`` on sign-off's final netlist, and power is sign-off's, in the workload's steady
window (the level's own cells in brackets, without the 4 mW that sign-off adds for each SRAM and, at the top,
without the stages). Release 1.0.1 has the layouts of release 1.0. Setup is at SS and hold at FF, both
sign-off's. Each row names the records that give its figures (Run) and the commit that they were built from
(Commit).

.. csv-table::
   :header: "Level", "Release", "Placed cells", "Hold buffers", "Inverters after flops", "Power", "Setup, hold", "Run", "Commit"
   :widths: 12 7 14 11 16 12 12 8 8

   "``mau_stage``", "1.0.1", "38,113", "3,208 (8.4%)", "5,975 for 6,018 flops", "75.4 mW (51.4)", "+28.4, +9.2 ps", "014, 015", "bc9812a"
   "``mau_stage``", "1.1", "32,770", "1,579 (4.8%)", "1,172 (one for 5.1 flops)", "75.7 mW (51.7)", "+16.2, +7.4 ps", "017", "91d3f99"
   "``mau_stage``", "1.1.1", "32,804", "1,550 (4.7%)", "1,159 (one for 5.2 flops)", "75.7 mW (51.7)", "+26.1, +9.0 ps", "019, 020", "f632f86"
   "``mau_stage``", "1.2", "33,208 (680 spares)", "1,200 (3.6%)", "1,211 (one for 5.0 flops)", "75.6 mW (51.6)", "+27.1, +9.9 ps", "023", "cbd6569"
   "``mau_top``, base", "1.0.1", "41,334", "9,031 (21.8%)", "6,168 for 9,427 flops", "356.2 mW (38.5)", "+87.9, +9.5 ps", "014, 015", "bc9812a"
   "``mau_top``, base", "1.1", "33,136", "5,059 (15.3%)", "2,142 (one for 4.4 flops)", "354.8 mW (36.0)", "+77.2, +3.0 ps", "017", "91d3f99"
   "``mau_top``, base", "1.1.1", "33,743", "5,548 (16.4%)", "2,142 (one for 4.4 flops)", "355.7 mW (36.8)", "+64.7, +10.5 ps", "019, 020", "f632f86"
   "``mau_top``, base", "1.2", "36,295 (731 spares)", "7,269 (20.0%)", "2,142 (one for 4.4 flops)", "356.2 mW (37.8)", "+60.2, +10.4 ps", "023", "cbd6569"
   "``mau_top``, strip", "1.0.1", "40,651", "7,401 (18.2%)", "6,168 for 9,427 flops", "357.5 mW (39.8)", "+84.7, +5.8 ps", "014, 015", "bc9812a"
   "``mau_top``, strip", "1.1", "34,504", "5,438 (15.8%)", "2,142 (one for 4.4 flops)", "357.6 mW (38.7)", "+81.3, +10.5 ps", "017", "91d3f99"
   "``mau_top``, strip", "1.1.1", "34,110", "5,221 (15.3%)", "2,142 (one for 4.4 flops)", "357.3 mW (38.4)", "+58.9, +9.3 ps", "019, 020", "f632f86"
   "``mau_top``, strip", "1.2", "34,759 (731 spares)", "4,971 (14.3%)", "2,142 (one for 4.4 flops)", "356.9 mW (38.5)", "+46.2, +9.4 ps", "023", "cbd6569"

The four stages and the top place 4 x 32,804 + 33,743 = 164,959 cells in release 1.1.1's base revision. The
stage meets both of its targets (hold buffers at most 5% of its cells, at most one inverter after a flop for every
four flops), and its setup slack is back above release 1.0's less 10 ps. The top meets the inverter target and
misses the hold target (``signoff/pending``, key ``cell_census``). Against release 1.1, the base revision's tree
grew 5.3 ps wider but stays inside the limit, its hold buffers rose by 489 and its setup slack fell by 12.5 ps;
the strip revision's hold buffers fell by 217 and its setup slack by 22.4 ps. Record 019 gives the causes.

With the spares of release 1.2, the base revision's tree is 44.7 ps wide at the slow corner (limit 45 ps), its
hold buffers rose to 7,269 (20.0% of its cells, release 1.1.1: 16.4%), and the strip revision's setup slack fell
to +46.2 ps (record 023 gives the causes).

Releases 1.2 and 1.2.1
----------------------

Release 1.2.1 is release 1.2 with the ECO, so its stage is release 1.2's and only the top's figures differ. Masks
are those that the mask comparison of release 1.2.1 (``make check-eco-masks`` at commit cbb9016) finds changed
against release 1.2's GDS; cells are the placed cells with the spares, and power is sign-off's in the workload's
window. Release 1.2's figures come from its release run (record 023, commit cbd6569). Release 1.2.1's are those
of its release run (record 026, commit cbb9016), which equal its ``--record`` runs' (record 025).

.. csv-table::
   :header: "Revision", "Release", "Masks changed", "Spare cells used", "Placed cells", "Setup, hold", "Power", "Run", "Commit"
   :widths: 14 7 20 14 10 13 9 8 8

   "``mau_top``, base", "1.2", "all (the base for tapeout)", "0 of 731", "36,295", "+60.2, +10.4 ps", "356.2 mW", "023", "cbd6569"
   "``mau_top``, base", "1.2.1", "12: M2 to M7, V1 to V6", "7 (1 flop, 6 gates)", "36,295", "+59.5, +10.4 ps", "356.1 mW", "024, 025, 026", "cbb9016"
   "``mau_top``, strip", "1.2", "all (the base for tapeout)", "0 of 731", "34,759", "+46.2, +9.4 ps", "356.9 mW", "023", "cbd6569"
   "``mau_top``, strip", "1.2.1", "12: M2 to M7, V1 to V6", "7 (1 flop, 6 gates)", "34,759", "+45.6, +9.4 ps", "356.7 mW", "024, 025, 026", "cbb9016"

The ECO moved setup by -0.7 ps (base) and -0.5 ps (strip) against release 1.2, from sign-off's unrounded
figures, and hold not at all. Each ECO revision passed its own ``[frozen]`` table against release 1.2's routed
layout (base layers, pins, pin order, outline) with 0 changes.

``make ci`` took 386 s on a clean checkout of cbb9016 with an empty HOME, beside release 1.2.1's release run,
and 263 s on commit 0304e3f with HOME unset.

Pictures
--------

The pictures in ``doc/images`` are release 1.3's. ``mau_top.png`` and ``mau_top_strip.png`` show the routed
base and strip revisions, drawn by ``flow/picture.tcl`` (``make top-layout``) in the layouts of record 028
(commit cbd2d39), and ``mau_stage.png`` is ``make pictures`` on the routed stage of the same runs.

RTL after the freeze
--------------------

The RTL was frozen at the tree of ``rtl/`` in commit f53d1cf (record 005). A later RTL change needs a reason
from a report, a review finding or a failing test, named in its commit. Release 1.1 changed it once, for the
inverters after flops that run record 010 counted: registers hold their complement where their readers then
take the flop's inverted output, and the ring node's slot registers got clock gates of their own (commits
``Stage RTL`` and ``Top RTL``, record 016). ``make polarity-proof``, one of the project checks, proves that RTL
equal to the frozen one (record 018). Releases 1.1.1, 1.2 and 1.2.1 left ``rtl/`` as it was. Release 1.3 puts
the R28 fix into ``rtl/`` (commit 9a533ee, reason design review R28), and ``make rtl-r28-proof`` holds it to
release 1.2.1's patched copy (record 027).

Open at release 1.2.1
---------------------

Nothing was open in sign-off. ``signoff/pending`` listed the project's own targets that release 1.2 missed: the
top's hold buffers against 5% of its cells, and the top's setup slack against release 1.0's less 10 ps. These
were the open items and known weaknesses at release 1.2.1.

* **Hold buffers at the top.** Release 1.2's base revision holds 7,269 hold buffers, 20.0% of its cells, and
  the strip revision 4,971 (14.3%), against a target of 5% (the ECO adds none), after seven layouts that tried
  the causes that record 015 found (record 016, runs A to G) and the tree changes of record 019. The base
  revision's figure also misses release 1.1.1's 16.4%: with the spares its first two stages' clock pins arrive
  about 9 ps after the top's flops' mean (record 023), and no layout tried to restore that balance. What limits
  it: the top's tree is about 300 ps deep at the fast corner, since it is balanced against the stages' own
  insertion delay, so the 5% derates open some 30 ps between any two registers whose branches part near the
  root, and the port budgets count from the mean clock arrival with no credit for a common path. The ingress
  registers can move only 25 ps early inside sign-off's port skew, the front end's pipeline copies then carry
  the difference to the next register, and the SRAM write paths take twice the derate. In release 1.1.1's base
  revision the paths into the replay SRAMs alone take 1,343. The repair on the global routes puts in about as
  many buffers as the repair behind the tree. A shallower top tree, or stages with less insertion delay, is the
  next step.
* **Setup below release 1.0 less 10 ps at the top.** Release 1.2.1's setup slack is +59.5 ps at the base
  revision against +87.9 ps in release 1.0, and +45.6 ps at the strip revision against +84.7 ps (release 1.2:
  +60.2 and +46.2 ps). The worst paths run from ``egr_ready`` into the egress counters, a port path whose budget
  counts from the mean clock arrival, behind a hold cell at the port (records 019 and 023, and in release
  1.2.1's sign-off reports ``egr_ready[0]`` into ``u_egress.occupancy[2]`` at both revisions). Both meet the
  clock. The stage's setup slack (+27.1 ps) is above release 1.0's less 10 ps.
* **Flat hold.** Flat timing of both netlists leaves +10.3 ps of hold at FF at the base ECO revision and +6.8 ps
  at the strip ECO revision (release 1.2's strip revision: +7.2 ps), against sign-off's +10.4 and +9.4 ps at the
  top alone. The strip ECO revision's worst flat hold path runs from the port ``ing_data1[234]`` into its skid
  register, one of the ingress registers that the layout clocks early on purpose (flat report of record 026).
* **Power.** The block's power hardly moved from release 1.0.1. The SRAMs are 42% of a stage's own power and
  32% of the top's in release 1.1.1, and the inverters and hold buffers that release 1.1 took out were 9% and
  11%. The stage's own figure rose by 0.3 mW, because its lane outputs now carry the next stage's input load in
  sign-off.
* **Sizes over the plan.** A stage synthesizes to 26,436 cells at six action units (the least allowed) against
  24,000, and the top to 22,747 against about 14,000. The layouts place 4 x 32,804 + 33,743 = 164,959 cells
  (base revision of release 1.1.1) against the requirements' about 110,000. Nothing was added or cut.
* **RTL after the freeze.** The RTL of release 1.1 is proved equal to the frozen RTL register by register
  (``make polarity-proof``, record 018): the stage in one job, the top by its four changed units and a check
  that the rest of its RTL is unchanged, since no job on the whole top paired its registers within its budget.
  Both testbenches, coverage and mutants ran again in sign-off, and equivalence is proved from the new RTL to
  the netlists (record 016).
* **Reset sequence.** Release 1.2 and earlier rely on two rules for the chip's reset sequence (design review
  R28), which no check inside the block enforces. Release 1.2.1 drops them: the ring model of the fix finds no
  error without them and the frozen RTL's model fails without them, the new testbench of the excluded reset
  orders passes on the patched copy and fails on the frozen RTL (record 021), and the locked top testbench
  passes on the patched copy with up to 4.6% more cycles. The fix needs a core clock faster than four times
  the ring clock and both ports low together at power-up, which the model assumes and no check enforces. The
  spare flop that holds ``ring_reset_command`` keeps its spare name and its place in the ring chain, and holds
  the complement. The removed ``outstanding_stale`` register stays in the layout, feeding only itself and the
  chain.
* **Spare cells.** Release 1.2 carries them (record 023). The top's base tree is 44.7 ps wide at SS, 0.3 ps
  inside the project's limit, after the step that delays small leaves. Sign-off's logic items raise no finding
  at the spares, so no configuration carries an ``[[allow]]`` entry for them, since an entry that matches no
  finding fails sign-off.
* **ECO revisions' project clock check.** ``make top-clock`` read the tree step's log, which an ECO revision
  does not have, so the project's skew figures are release 1.2's revisions'. The ECO rewired no clock net, but
  the router may move clock wires beside the nets it routes again. Sign-off's clock items passed on both ECO
  revisions (16 of 16, record 026), and the project's own measurement of their trees was not made.
* **Responses on a saturated ring.** A response waits for three idle cycles of ``ring_in``, so passing traffic
  without such gaps holds it back indefinitely (design review R25).
* **Supply feed.** The drop figures hold for the feed that the integration notes require: power bumps at 50 um
  in a VDD and VSS checkerboard over the whole block. A chip with a coarser array must bring the supply to
  those points itself. Sign-off takes a hardened block's current at the middle of each of its pin shapes, and
  the top's M7 pairs over the stages straddle those middles (run record 011).
* **SRAM views.** The SRAMs have typical timing views only, so every path through them is an estimate. For the
  drop each SRAM counts with its Liberty power and another 4 mW. The locked limit adds the specification's
  4 mW to what Liberty gives, which is stricter than the specification's assumption of 4 mW in all.
* **Not judged by the kit.** ASAP7 has no antenna rules, no metal fill rules and no LVS deck. Sign-off's
  antenna check is not applicable, the rows hold filler and decap cells only, and LVS traces the GDS's metal
  to the cells' pins without extracting devices. Sign-off's DRC runs on a sample of windows, so a fault that
  few windows hold can pass unseen.
* **Stage mutant 105.** The stage's own testbench (run record 013) catches the lane token register without its
  reset, but lane 0's state read for a token that the stage passes still survives. It shows only in a token
  slot whose two lanes carry different payloads, which the interface excludes and gives no result for.
* **Stage testbench.** It checks an empty lane's data only for holding under freeze, never freezes a reset's
  first cycle and was not run in the four-state simulator. An earlier version of its driver lost configuration
  writes in some simulator builds, for a cause not found (run record 013).
