# Kalisz-MAU

Kalisz-MAU is the match-action pipeline of an 800G SmartNIC, built in ASAP7 for 1.06 GHz (943 ps) at SS. It
takes up to two 256-bit header vectors a cycle from the parser, hashes each vector's flow key to a 12-bit flow
index, holds back a vector whose flow still has an older vector in flight (a scoreboard with replay queues),
and issues the rest into four identical match-action stages, each with a flow cache, action units and a
stateful unit. A 16-bit register ring on its own clock carries configuration and table commands. The stage is
hardened once and placed four times. The top holds the issue section, the egress, the command unit and the
ring node, with four replay SRAMs. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the chip's view of the block is in
[doc/integration.rst](doc/integration.rst).

![Routed mau_top, 628 x 209 um: the issue section and replay SRAMs in the west, four stages, the egress in the east](doc/images/mau_top.png)

*The routed base revision of release 1.2, drawn by `flow/picture.tcl` (`make top-layout`) in release 1.2's release run (record 023, commit cbd6569), the strip revision's likewise. The stage's picture is `make pictures` on the routed stage of the record runs, whose DEF the release run gave byte for byte. Release 1.2.1's ECO layouts, which differ in 25 and 26 routed nets, are not pictured.*

## Status

Release 1.2.1 is commit cbb9016 (tag `v1.2.1`), the first late fix: release 1.2 with design review R28, the
reset crossing between the ring and core domains, made in metal only on release 1.2's routed top of both
revisions. Its release run, one `make SIGNOFF_FLAGS=--release` on a clean clone of cbb9016 with an empty
`build/` and an empty HOME, rebuilt release 1.2's stage and both revisions byte for byte (final DEFs equal to
release 1.2's release run, GDS equal layer by layer), made the ECO of both revisions, gave **SIGNOFF PASS** for
`mau_stage`, `mau_top-base`, `mau_top-strip`, `mau_top-base-eco` and `mau_top-strip-eco`, passed every project
check on all four top revisions, made the hand-off views of all four with the ECO's change list, and ended with
exit 0 after 137 minutes (record 026).

The fix is an RTL patch that make applies to a copy of the RTL (`eco/r28.patch`, record 021), and the ECO is a
scripted stage on release 1.2's routed databases (`eco/r28_edits.tcl`, `eco/r28_layout.tcl`, `make
signoff-eco`, record 024) that rewires 7 spare cells in each revision and adds, moves, resizes or removes no cell.
Each ECO revision has a sign-off configuration of its own with a `[frozen]` table against release 1.2's routed
layout (`base_layers`, `pins`, `pin_order`, `outline`), with `rtl` against the patched RTL and `equiv` against
its fresh synthesis. The equivalence checker proves the fresh synthesis against the patched RTL and each routed
ECO netlist against the fresh synthesis, and the mask comparison finds only M2 to M7 and V1 to V6 changed
(records 025, 026). The block then no longer needs the chip's two reset-sequence rules, but it needs a core clock
faster than four times the ring clock and both resets low together at power-up (specification, section Resets).

Release 1.2 is commit cbd6569 (tag `v1.2`), the base for tapeout: both levels carry spare cells in their base
layers (specification, section Spare cells), about 2% of each level's placed cells in clusters, with every
logic cell within 30 um of a full cluster. Its release run on a clean clone of cbd6569 gave SIGNOFF PASS for the
stage and both revisions and exit 0 after 77 minutes (record 023); the spare cell check, which that run left out
by a fault in the Makefile's order (fixed in 05d98a9), passed by hand there and passed inside `make checks` in
release 1.2.1's run, which rebuilt release 1.2's layouts byte for byte from its own commit. After it, a
clean clone at tag `v1.2` ran `make SIGNOFF_FLAGS=--release` again: SIGNOFF PASS at all three, exit 0 after 49
minutes, the same DEFs byte for byte (record 026). Release 1.1.1 is commit f632f86 (tag `v1.1.1`, records 019 and 020);
releases 1.0 (4d88e1e), 1.0.1 (bc9812a) and 1.1 (91d3f99) keep their commits and tags.

The targets table below gives release 1.2.1's figures from its release run. With the spares, the base
revision's tree is 44.7 ps wide at the slow corner (limit 45 ps), its hold buffers rose to 7,269 (20.0% of its
cells, release 1.1.1: 16.4%), and the strip revision's setup slack fell to +46.2 ps (record 023 gives the
causes); the ECO moved setup by -0.7 and -0.5 ps and hold not at all.

Nothing is open in sign-off. `signoff/pending` lists the project's own targets that release 1.2 misses, with
their figures: the top's hold buffers against 5% of its cells, and the top's setup slack against release 1.0's
less 10 ps. The verdict lines and check outputs are in [runs/signoff-excerpts.rst](runs/signoff-excerpts.rst),
and the run table is in [runs/README.rst](runs/README.rst).

## Releases 1.0.1 to 1.2

Cells are the routed layout's without fill, decap and taps; hold buffers and inverters after flops are counted
by `scripts/cell_census.py` on sign-off's final netlist, and power is sign-off's, in the workload's steady
window (the level's own cells in brackets, without the 4 mW that sign-off adds for each SRAM and, at the top,
without the stages). Release 1.0.1 has the layouts of release 1.0. Setup is at SS and hold at FF, both
sign-off's.

| Level | Release | Placed cells | Hold buffers | Inverters after flops | Power | Setup, hold | Run | Commit |
|---|---|---|---|---|---|---|---|---|
| `mau_stage` | 1.0.1 | 38,113 | 3,208 (8.4%) | 5,975 for 6,018 flops | 75.4 mW (51.4) | +28.4, +9.2 ps | 014, 015 | bc9812a |
| `mau_stage` | 1.1 | 32,770 | 1,579 (4.8%) | 1,172 (one for 5.1 flops) | 75.7 mW (51.7) | +16.2, +7.4 ps | 017 | 91d3f99 |
| `mau_stage` | 1.1.1 | 32,804 | 1,550 (4.7%) | 1,159 (one for 5.2 flops) | 75.7 mW (51.7) | +26.1, +9.0 ps | 019, 020 | f632f86 |
| `mau_stage` | 1.2 | 33,208 (680 spares) | 1,200 (3.6%) | 1,211 (one for 5.0 flops) | 75.6 mW (51.6) | +27.1, +9.9 ps | 023 | cbd6569 |
| `mau_top`, base | 1.0.1 | 41,334 | 9,031 (21.8%) | 6,168 for 9,427 flops | 356.2 mW (38.5) | +87.9, +9.5 ps | 014, 015 | bc9812a |
| `mau_top`, base | 1.1 | 33,136 | 5,059 (15.3%) | 2,142 (one for 4.4 flops) | 354.8 mW (36.0) | +77.2, +3.0 ps | 017 | 91d3f99 |
| `mau_top`, base | 1.1.1 | 33,743 | 5,548 (16.4%) | 2,142 (one for 4.4 flops) | 355.7 mW (36.8) | +64.7, +10.5 ps | 019, 020 | f632f86 |
| `mau_top`, base | 1.2 | 36,295 (731 spares) | 7,269 (20.0%) | 2,142 (one for 4.4 flops) | 356.2 mW (37.8) | +60.2, +10.4 ps | 023 | cbd6569 |
| `mau_top`, strip | 1.0.1 | 40,651 | 7,401 (18.2%) | 6,168 for 9,427 flops | 357.5 mW (39.8) | +84.7, +5.8 ps | 014, 015 | bc9812a |
| `mau_top`, strip | 1.1 | 34,504 | 5,438 (15.8%) | 2,142 (one for 4.4 flops) | 357.6 mW (38.7) | +81.3, +10.5 ps | 017 | 91d3f99 |
| `mau_top`, strip | 1.1.1 | 34,110 | 5,221 (15.3%) | 2,142 (one for 4.4 flops) | 357.3 mW (38.4) | +58.9, +9.3 ps | 019, 020 | f632f86 |
| `mau_top`, strip | 1.2 | 34,759 (731 spares) | 4,971 (14.3%) | 2,142 (one for 4.4 flops) | 356.9 mW (38.5) | +46.2, +9.4 ps | 023 | cbd6569 |

The four stages and the top place 4 x 32,804 + 33,743 = 164,959 cells in release 1.1.1's base revision. The
stage meets both of its targets (hold buffers at most 5% of its cells, at most one inverter after a flop for every
four flops), and its setup slack is back above release 1.0's less 10 ps. The top meets the inverter target and
misses the hold target: see below. Against release 1.1, the base revision's tree grew 5.3 ps wider but stays
inside the limit, its hold buffers rose by 489 and its setup slack fell by 12.5 ps; the strip revision's hold
buffers fell by 217 and its setup slack by 22.4 ps. Record 019 gives the causes.

## Releases 1.2 and 1.2.1

Release 1.2.1 is release 1.2 with the ECO, so its stage is release 1.2's and only the top's figures differ. Masks
are those that `make check-eco-masks` finds changed against release 1.2's GDS; cells are the placed cells with the
spares, and power is sign-off's in the workload's window. Release 1.2.1's figures are those of its release run
(record 026), which equal its `--record` runs' (record 025).

| Revision | Release | Masks changed | Spare cells used | Placed cells | Setup, hold | Power | Run | Commit |
|---|---|---|---|---|---|---|---|---|
| `mau_top`, base | 1.2 | all (the base for tapeout) | 0 of 731 | 36,295 | +60.2, +10.4 ps | 356.2 mW | 023 | cbd6569 |
| `mau_top`, base | 1.2.1 | 12: M2 to M7, V1 to V6 | 7 (1 flop, 6 gates) | 36,295 | +59.5, +10.4 ps | 356.1 mW | 024, 025, 026 | cbb9016 |
| `mau_top`, strip | 1.2 | all (the base for tapeout) | 0 of 731 | 34,759 | +46.2, +9.4 ps | 356.9 mW | 023 | cbd6569 |
| `mau_top`, strip | 1.2.1 | 12: M2 to M7, V1 to V6 | 7 (1 flop, 6 gates) | 34,759 | +45.6, +9.4 ps | 356.7 mW | 024, 025, 026 | cbb9016 |

## Targets and results

Sign-off's figures are at SS for setup and FF for hold, in both modes; the rest come from the project's checks
(`make checks`, `make checks-eco-layout`, `make layout-stage`, `make top-clock`). Runs are named by their record
in `runs/`. The figures are release 1.2.1's, from its release run (record 026, commit cbb9016, tag `v1.2.1`): the
stage is release 1.2's, and the top's columns are the ECO revisions, which are release 1.2's revisions with the
ECO in metal. Where a figure was measured on release 1.2's revisions only, the row says so; those layouts are the
start of the ECO, rebuilt in the same run byte for byte as release 1.2's.

| Target | Limit | `mau_stage` | `mau_top`, base | `mau_top`, strip | Run | Commit |
|---|---|---|---|---|---|---|
| Clock, `core_clk` | 943 ps at SS | setup +27.1 ps | +59.5 ps | +45.6 ps | 026 | cbb9016 |
| Hold | met at FF | +9.9 ps | +10.4 ps | +9.4 ps | 026 | cbb9016 |
| Flat timing, both netlists, both modes | met at SS and FF | | setup +13.0 ps, hold +10.3 ps | setup +13.0 ps, hold +6.8 ps | checks of 026 | cbb9016 |
| Sustained throughput | 2.0 vectors a cycle | | 2.00 | 2.00 | workload runs of 026 | cbb9016 |
| Latency, ingress to egress | at most 48 cycles | | 42 cycles | 42 cycles | workload runs of 026 | cbb9016 |
| Issue decision | one cycle | | met, +137.6 ps | met, +142.7 ps | checks of 026 | cbb9016 |
| Partition utilization | 56% | 55.85% | | | checks of 026 | cbb9016 |
| Channel between stages | at most 10 um | | 8.04 um | 8.04 um | checks of 026 | cbb9016 |
| SLVT share | at most 35% | 7.54% | 0.73% | 2.83% | checks of 026 | cbb9016 |
| Static drop at the chip's feed | stage 1%, top 2% | 0.42% | 1.61% | 1.62% | 026 | cbb9016 |
| Static drop, levels added | at most 3% a rail | | 2.036% | 2.041% | checks of 026 | cbb9016 |
| Clock skew (project's script), registers moved on purpose aside, worst corner | at most 45 ps | 23.0 ps | 44.7 ps (release 1.2's revision) | 34.7 ps (release 1.2's revision) | layouts of 026 | cbb9016 |
| Registers clocked early or late on purpose (project's script), group means at SS | within 47 ps of the mean | | -22.2 to +21.1 ps (release 1.2's revision) | -25.5 to +27.2 ps (release 1.2's revision) | layouts of 026 | cbb9016 |
| Port skew (sign-off's) | 5% of the period, 47.15 ps | 9.6 ps | 34.0 ps | 28.7 ps | 026 | cbb9016 |
| Die area | locked goals 19,150 and 135,050 um2; release goals 18,780, 131,350 and 118,130 um2 | 18,775.0 um2 | 131,345.4 um2 | 118,126.1 um2 | 026 | cbb9016 |
| Outline | plan 620 x 205 um; strip at most nine tenths high | 110.376 x 170.100 um | 627.696 x 209.250 um | 627.696 x 188.190 um | 026 | cbb9016 |
| Strip pins and partitions | as the base revision's | | | pass: 1,106 pins, 4 stage places, 11 layout inputs | checks of 026 | cbb9016 |
| Strip logic and pin order | frozen against the base revision | | | 0 changes (release 1.2's strip revision) | 026 | cbb9016 |
| ECO: base layers, pins, pin order, outline | frozen against release 1.2's routed revision | | 0 changes | 0 changes | 026 | cbb9016 |
| ECO: masks changed | metal and via layers only | | 12: M2 to M7, V1 to V6 | 12: M2 to M7, V1 to V6 | 026 | cbb9016 |
| Spare cells | about 2% a level, a full cluster within 30 um of every logic cell | 680, 2.05%, 16.1 um | 731, 2.01%, 29.2 um; 7 used by the ECO | 731, 2.10%, 26.4 um; 7 used by the ECO | checks of 026 | cbb9016 |
| Hold buffers | at most 5% of placed cells | 3.6% | 20.0% (open) | 14.3% (open) | census of 023 (the ECO adds no cell) | cbd6569 |
| Inverters after flops | at most one for four flops | one for 5.0 | one for 4.4 | one for 4.4 | census of 023 (the ECO adds no cell) | cbd6569 |
| Cells, synthesized | 24,000 a stage, about 14,000 top | 26,436 (over) | 22,765 (over, the ECO's netlist) | 22,765 (over) | 026 | cbb9016 |
| Cells, four stages and the top | about 110,000 placed | | 169,127 placed, 3,451 of them spares (over) | 167,591 placed, 3,451 of them spares (over) | 026 | cbb9016 |
| Power, workload's steady window | reported | 75.6 mW (stage's own workload) | 356.1 mW | 356.7 mW | 026 | cbb9016 |
| Line and branch coverage | at least 90% | 100% / 100% | 99.26% / 98.90% (patched RTL) | 99.26% / 98.90% | 026 | cbb9016 |
| Mutants caught | sign-off's bar | 30 of 30, control 19 of 20 (stage's own testbench) | 30 of 30, control 20 of 20 | as base | 026 | cbb9016 |
| Scan chains flushed | every chain | 4 | 16 core and 1 ring | 16 core and 1 ring | checks of 026 | cbb9016 |
| Hand-off timing in plain OpenSTA | equal to sign-off's | | equal, func SS setup +59.5 ps, FF hold +10.4 ps | equal, func SS setup +45.6 ps, FF hold +9.4 ps | handoff-timing of 026 | cbb9016 |
| RTL against the frozen RTL | proved equal | proved, one job | proved by its changed units (`rtl/`; the ECO's patched copy differs by R28 only) | as base | checks of 026 | cbb9016 |

## Closed and open

Closed: the specification, interface and review table; the Murphi models and the reference model; the RTL at
full size; the top's testbench and the stage's own, with twelve runs each; constraints for both modes at both
levels; synthesis, floorplan, scan, power grid for the chip's bumps, clock trees, routing and GDS of both
levels; hand-off views of both revisions with plain constraints (`make handoff`); the strip revision's pin and
partition check; whole sign-off of the stage and both revisions of the top with SIGNOFF PASS; every project
check on both revisions, the clock trees within 45 ps included; coverage and mutants in CI; the stage at 56%,
under its hold and inverter targets and above release 1.0's setup slack less 10 ps; the top under its inverter
target; the RTL after the freeze proved equal to the frozen RTL at both levels; spare cells at both levels
(release 1.2); the R28 fix in metal only on both revisions, signed off with `[frozen]` against release 1.2 and
built with every check and hand-off view from a clean clone in one run (release 1.2.1).

Open, and known weaknesses:

* **Hold buffers at the top.** Release 1.2's base revision holds 7,269 hold buffers, 20.0% of its cells, and
  the strip revision 4,971 (14.3%), against a target of 5% (the ECO adds none), after seven layouts that tried
  the causes that record 015 found (record 016, runs A to G) and the tree changes of record 019. The base
  revision's figure also misses release 1.1.1's 16.4%: with the spares its first two stages' clock pins arrive
  about 9 ps after the top's flops' mean (record 023), and no layout tried to restore that balance. What limits
  it: the top's tree is about 300 ps deep at the fast corner, since it is balanced against the stages' own
  insertion delay, so the 5% derates open some 30 ps between any two registers whose branches part near the
  root, and the port budgets count from the mean clock arrival with no credit for a common path. The ingress registers can move only 25 ps early inside
  sign-off's port skew, the front end's pipeline copies then carry the difference to the next register, and the
  SRAM write paths take twice the derate; in release 1.1.1's base revision the paths into the replay SRAMs
  alone take 1,343. The repair on the global routes puts in about as many buffers as the repair behind the tree.
  A shallower top tree, or stages with less insertion delay, is the next step.
* **Setup below release 1.0 less 10 ps at the top.** Release 1.2.1's setup slack is +59.5 ps at the base
  revision against +87.9 ps in release 1.0, and +45.6 ps at the strip revision against +84.7 ps (release 1.2:
  +60.2 and +46.2 ps). The worst paths run from `egr_ready` into the egress counters, a port path whose budget
  counts from the mean clock arrival, behind a hold cell at the port (records 019 and 023; in release 1.2.1's
  sign-off reports too, `egr_ready[0]` into `u_egress.occupancy[2]` at both revisions). Both meet the clock.
  The stage's setup slack (+27.1 ps) is above release 1.0's less 10 ps.
* **Flat hold.** Flat timing of both netlists leaves +10.3 ps of hold at FF at the base ECO revision and +6.8 ps
  at the strip ECO revision (release 1.2's strip revision: +7.2 ps), against sign-off's +10.4 and +9.4 ps at the
  top alone. The strip ECO revision's worst flat hold path runs from the port `ing_data1[234]` into its skid
  register, one of the ingress registers that the layout clocks early on purpose (flat report of record 026).
* **Power.** The block's power hardly moved from release 1.0.1: the SRAMs are 42% of a stage's own power and 32%
  of the top's in release 1.1.1, and the inverters and hold buffers that release 1.1 took out were 9% and 11%. The stage's own figure rose by 0.3 mW, because
  its lane outputs now carry the next stage's input load in sign-off.
* **Sizes over the plan.** A stage synthesizes to 26,436 cells at six action units (the least allowed) against
  24,000, and the top to 22,747 against about 14,000. The layouts place 4 x 32,804 + 33,743 = 164,959 cells
  (base revision) against the requirements' about 110,000. Nothing was added or cut.
* **RTL after the freeze.** Release 1.1 changed where registers hold their value (their complement in place of
  it) and gave the ring node's slot registers clock gates of their own; both testbenches, coverage and mutants
  ran again in sign-off, and equivalence is proved from the new RTL to the netlists (record 016). The new RTL
  is proved equal to the frozen RTL register by register (`make polarity-proof`, record 018): the stage in one
  job, the top by its four changed units and a check that the rest of its RTL is unchanged, since no job on
  the whole top paired its registers within its budget.
* **Reset sequence.** Release 1.2 and earlier rely on two rules for the chip's reset sequence (design review
  R28), which no check inside the block enforces. Release 1.2.1 drops them: the ring model of the fix finds no
  error without them and the frozen RTL's model fails without them, the new testbench of the excluded reset
  orders passes on the patched copy and fails on the frozen RTL (record 021), and the locked top testbench
  passes on the patched copy with up to 4.6% more cycles. The fix needs a core clock faster than four times
  the ring clock and both ports low together at power-up, which the model assumes and no check enforces. The
  spare flop that holds `ring_reset_command` keeps its spare name and its place in the ring chain, and holds the
  complement; the removed `outstanding_stale` register stays in the layout, feeding only itself and the chain.
* **Spare cells.** Release 1.2 carries them (record 023). The top's base tree is 44.7 ps wide at SS, 0.3 ps
  inside the project's limit, after the step that delays small leaves; the base revision's hold buffers rose
  to 20.0% of its cells, with the first two stages' clock pins 9 ps after the top's flops' mean, and no layout
  tried to restore that balance. Sign-off's logic items raise no finding at the spares, so no configuration
  carries an `[[allow]]` entry for them: an entry that matches no finding fails sign-off.
* **ECO revisions' project clock check.** `make top-clock` reads the tree step's log, which an ECO revision
  does not have, so the project's skew figures are release 1.2's revisions'. The ECO rewired no clock net, but the
  router may move clock wires beside the nets it routes again; sign-off's clock items passed on both ECO
  revisions (16 of 16, record 026), and the project's own measurement of their trees was not made.
* **Responses on a saturated ring.** A response waits for three idle cycles of `ring_in`, so passing traffic
  without such gaps holds it back indefinitely (design review R25).
* **Supply feed.** The drop figures hold for the feed that the integration notes require: power bumps at 50 um
  in a VDD and VSS checkerboard over the whole block. A chip with a coarser array must bring the supply to
  those points itself. Sign-off takes a hardened block's current at the middle of each of its pin shapes, and
  the top's M7 pairs over the stages straddle those middles (run record 011).
* **SRAM views.** The SRAMs have typical timing views only, so every path through them is an estimate. For the
  drop each SRAM counts with its Liberty power and another 4 mW: the locked limit adds the specification's
  4 mW to what Liberty gives, which is stricter than the specification's assumption of 4 mW in all.
* **Not judged by the kit.** ASAP7 has no antenna rules, no metal fill rules and no LVS deck: sign-off's
  antenna check is not applicable, the rows hold filler and decap cells only, and LVS traces the GDS's metal
  to the cells' pins without extracting devices. Sign-off's DRC runs on a sample of windows, so a fault that
  few windows hold can pass unseen.
* **Stage mutant 105.** The stage's own testbench (run record 013) catches the lane token register without its
  reset, but lane 0's state read for a token that the stage passes still survives: it shows only in a token
  slot whose two lanes carry different payloads, which the interface excludes and gives no result for.
* **Stage testbench.** It checks an empty lane's data only for holding under freeze, never freezes a reset's
  first cycle and was not run in the four-state simulator. An earlier version of its driver lost configuration
  writes in some simulator builds, for a cause not found (run record 013).

## RTL freeze

The RTL was frozen at the tree of `rtl/` in commit f53d1cf (record in [runs/005-rtl-freeze.rst](runs/005-rtl-freeze.rst)).
A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.
Release 1.1 changed it once, for the inverters after flops that run record 010 counted: registers hold their
complement where their readers then take the flop's inverted output, and the ring node's slot registers got
clock gates of their own (commits `Stage RTL` and `Top RTL`, run record 016). `make polarity-proof`, one of the
project checks, proves that RTL equal to the frozen one (record 018). Release 1.1.1 left the RTL as it was.

## Building and testing

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs each level's testbench (the stage's own and the top's), coverage and mutants through the sign-off
command, the four-state reset simulation of the RTL, the stage through global placement with its flow check,
equivalence of that netlist with the RTL, the early sign-off of both levels and the floorplan check of the
placed stage. It took 6 minutes (386 s) on a clean checkout of commit cbb9016 with an empty HOME folder, beside
release 1.2.1's release run, and 4 minutes (263 s) on commit 0304e3f with HOME unset.

| Command | What it does |
|---|---|
| `make sim` | The twelve runs of the top's testbench |
| `make sim-stage` | The twelve runs of the stage's testbench |
| `make model` | The Murphi models of the issue pipeline and of the ring (outside CI, about 3 minutes) |
| `make synth` | Both levels, with cells by unit and threshold |
| `make polarity-proof` | The RTL proved equal to the RTL frozen at commit f53d1cf, with its two failing cases (about 2 minutes) |
| `make layout-stage` | The stage to GDS with its checks, clock measurement and views |
| `make top-layout top-views top-clock` | The top to GDS with the stages' GDS merged, its views and clock measurement (`TOP_VARIANT=strip` for the strip revision) |
| `make signoff` | Both levels from the RTL to GDS, sign-off of the stage and of the top's base revision, then `make checks` |
| `make signoff-strip` | The strip revision of the top on the stage that `make signoff` left, its own sign-off configuration and the checks, with `make check-revisions` |
| `make` | `make signoff`, then `make signoff-strip`, then `make signoff-eco`, then `make handoff-release`; `SIGNOFF_FLAGS=--release` makes each sign-off run a release run |
| `make checks` | The project's own checks on the signed-off layouts, with `check-feed` (the committed feed points against the layout of the revision that `TOP_VARIANT` names) and `polarity-proof` |
| `make handoff` | Each revision's hand-off views with plain constraints by mode and corner and a manifest, under `build/handoff` |
| `make handoff-timing` | The top of each revision timed in plain OpenSTA on its hand-off views |
| `make eco-rtl eco-synth` | The ECO's patched RTL copy and its design description under `build/eco`, and the top synthesized from that copy |
| `make equivalence-eco-synth` | The ECO's netlist proved equal to the patched RTL |
| `make equivalence-eco-layout` | Each ECO revision's routed netlist proved equal to the ECO's netlist (`-base` or `-strip` for one) |
| `make check-eco-masks` | Each ECO revision's GDS against its start, layer by layer: only M1 to M9 and V1 to V9 may change (`-base` or `-strip` for one) |
| `make check-eco-masks-cases` | The mask check on a copy of the base revision streamed out again (must pass), with a moved inverter (must fail) and with an unnamed layer (must stop) |
| `make signoff-eco` | The ECO of both revisions on the routed revisions that `make` left: the ECO's netlist and proofs, its layout, its own sign-off configuration and the mask check (`signoff-base-eco` or `signoff-strip-eco` for one) |
| `make handoff-eco` | The hand-off of each ECO revision, as `make handoff`, with the ECO's change list |
| `make handoff-release` | The ECO revisions' views and chain files, `make handoff handoff-eco`, and `make handoff-timing` on all four revisions |
| `make worst-paths` | The worst setup and hold paths of each signed-off level |
| `make pictures` | The routed stage's picture in `doc/images` |

`make` needs these tools on the machine:

* `signoff`, the sign-off command, which judges every level. Only its `SIGNOFF PASS` counts as signed off.
* The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with
  their versions and which step each runs.
* OpenROAD and the ORFS flow scripts (`FLOW_HOME`, default `/opt/orfs/flow`), with the ASAP7 platform.
* KLayout, which writes the stage's GDS for the top's merge, and ImageMagick for `make pictures`.
* Verilator, Python 3, and Rumur for `make model`.

`build/` holds every result and is not committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/` | The self-checking top-level testbench |
| `model/` | The transaction-level reference model, the Murphi models and the SRAM simulation models |
| `constraints/` | The SDC of each level, shared and by mode |
| `flow/` | Floorplan, pins, power grid, scan, clock tree and repair scripts of each level |
| `scripts/` | The project's own checks, each with a failing case in `tests/cases`, and `signoff_excerpts.py`, which writes `runs/signoff-excerpts.rst` from a release run's make log |
| `signoff/` | Sign-off configurations and the locked limits |
| `runs/` | The run table and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes and the design review |
| `eco/` | Changes after the freeze made as ECOs: RTL patches that make applies to a copy |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
