# Kalisz-MAU

Kalisz-MAU is the match-action pipeline of an 800G SmartNIC, built in ASAP7 for 1.06 GHz (943 ps) at SS. It
takes two 256-bit header vectors a cycle, holds back a vector whose flow still has one in flight (a scoreboard
with replay queues), and issues the rest into four identical match-action stages, a partition that is hardened
once and placed four times. A 16-bit register ring on its own clock carries configuration and table commands.

![Routed mau_top, 628 x 209 um: the issue section and replay SRAMs in the west, four stages, the egress in the east](doc/images/mau_top.png)

*Release 1.2's routed base revision, drawn in release 1.2's release run (record 023, commit cbd6569).*

## Status

Release 1.2.1 (commit cbb9016) is the last signed-off release: SIGNOFF PASS at every level and every project
check passed in its release run (record 026). Release 1.3, with the R28 reset fix in the RTL and new core
clock trees, is in progress and not yet signed off (record 027). Every release is listed in
[runs/releases.rst](runs/releases.rst).

## Targets and results

The figures are release 1.2.1's (record 026, commit cbb9016): release 1.2's stage, and in the top's columns
release 1.2's revisions with the R28 fix in metal. Runs are named by their record. Figures of run 026 itself
are sign-off's (setup at SS, hold at FF, both modes), and the rest come from the project's checks.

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

Closed: the specification, models, RTL, testbenches and the flow of both levels and revisions to GDS and
hand-off, with sign-off and every project check passed. `signoff/pending` lists the project's own targets that
the release misses. Open, and known weaknesses (release 1.2.1's full list is in `runs/releases.rst`):

* **Top hold buffers** (`cell_census`): 20.0% and 14.3% against 5%, set by the deep top tree (records 015 to 023).
* **Top setup under release 1.0's less 10 ps** (`worst_paths`), on `egr_ready` into the egress (record 023).
* **Flat hold** at the strip revision: +6.8 ps at FF, from `ing_data1[234]` into its skid register (record 026).
* **Power** hardly moved from release 1.0.1. The SRAMs take 42% of a stage's own power (release 1.1.1).
* **Sizes** are over the plan even at six action units, the least allowed. Nothing was added or cut (record 016).
* **The top's RTL proof** goes unit by unit, since no job on the whole top paired its registers (record 018).
* **Rules for the chip.** Nothing in the block checks the clock ratio or the power-up reset (record 027).
* **Spare cells** leave the base revision's tree 0.3 ps inside the project's 45 ps at SS (record 023).
* **Responses on a saturated ring** wait for three idle cycles of `ring_in` (design review R25).
* **Supply feed.** The drop figures hold only for the bump array of the integration notes (record 011).
* **Estimates and the kit.** SRAM paths rest on typical-only views, and ASAP7 has no antenna, fill or LVS rules.
* **Stage testbench.** Mutant 105 survives in a slot the interface excludes, and no freeze in a reset's first
  cycle is tried (record 013).

## Building and testing

CI runs `make ci` from `.ci/run` on a clean checkout: each level's testbench, coverage and mutants in sign-off,
the four-state reset simulation, the reset crossing bench on the RTL and on the frozen RTL, the stage through
global placement with its flow check and proof, the early sign-off of both levels and the placed stage's
floorplan check. It has not been timed since the crossing bench joined it. `build/` holds every result, is not
committed, and should link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The checks that CI runs |
| `make` | `make signoff` (both levels to GDS, sign-off of the stage and the base revision, `make checks`), `make signoff-strip` and `make handoff-release`. `SIGNOFF_FLAGS=--release` makes each sign-off run a release run |
| `make sim` | The twelve runs of the top's testbench (`make sim-stage` for the stage's) |
| `make model` | The Murphi models, outside CI: `issue_pipeline` and `ring_crossing` pass, `ring_crossing_frozen` must fail (about 2 minutes) |
| `make checks` | The project's own checks on the signed-off layouts of the revision that `TOP_VARIANT` names |
| `make handoff` | Each revision's hand-off views with plain constraints and a manifest, under `build/handoff` (`handoff-timing` times them in plain OpenSTA) |
| `make top-clock` | The top's skew and insertion delay from a routed DEF and SPEF (`TOP_CLOCK_DEF`, `TOP_CLOCK_SPEF`, `TOP_CLOCK_REPORTS`) |
| `make check-flat-timing` | Both netlists timed flat in both modes at SS and FF, with the worst setup and hold path (`FLAT PATH`) |
| `make sim-crossing` | The reset crossing bench on `rtl/` (`sim-crossing-frozen` on the frozen RTL, which must fail) |
| `make rtl-r28-proof` | `rtl/` against release 1.2.1's RTL with its R28 patch, file by file, with an edit that must fail |

The Makefile names the other targets (`synth`, `layout-stage`, `top-layout`, `top-views`, `polarity-proof`,
`worst-paths`, `pictures`). `make` needs these tools:

* `signoff`, the sign-off command, which judges every level. Only its `SIGNOFF PASS` counts as signed off.
* The synthesis, layout, simulation and equivalence tools of [tools/README.rst](tools/README.rst), which gives
  their versions and the step that each runs.
* OpenROAD and the ORFS flow scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with the ASAP7 platform, KLayout
  for the stage's GDS in the top's merge, ImageMagick for `make pictures`, Verilator, Python 3, and Rumur.

## Documents and records

[doc/](doc/) holds the specification (`plan.rst`), the interface, the integration notes and the design review.
[runs/README.rst](runs/README.rst) holds the run table and a record of each run that decided something, and
[runs/signoff-excerpts.rst](runs/signoff-excerpts.rst) the last release run's verdict lines. The RTL (`rtl/`, one
module per file), `tb/`, `model/`, `constraints/`, `flow/` and `signoff/` have folders of their own. The
project's checks are in `scripts/`, each with a failing case in `tests/cases/`.
