# Kalisz-MAU

Kalisz-MAU is the match-action pipeline of an 800G SmartNIC, built in ASAP7 for 1.06 GHz (943 ps) at SS. It
takes two 256-bit header vectors a cycle, holds back a vector whose flow still has one in flight (a scoreboard
with replay queues), and issues the rest into four identical match-action stages, a partition that is hardened
once and placed four times. A 16-bit register ring on its own clock carries configuration and table commands.

![Routed mau_top, 628 x 209 um: the issue section and replay SRAMs in the west, four stages, the egress in the east](doc/images/mau_top.png)

*Release 1.3's routed base revision, drawn in its record run (record 028, commit cbd2d39).*

## Status

Release 1.3 (commit d49594e) takes the R28 reset fix into the RTL (record 027) and rebuilds the core clock's
trees (record 028, specification section Clock plan). It is signed off: its release run gave SIGNOFF PASS at
the stage and both revisions, every project check passed and make ended with exit 0 (record 029), with the
targets below that `signoff/pending` lists still missed. Release 1.2.1 (commit
cbb9016) is the last release before it, and still builds from its own commit with the metal-only ECO flow,
which has left the main line. Every release is listed in [runs/releases.rst](runs/releases.rst).

## Targets and results

The figures are release 1.3's, from the `--record` runs of its layouts (record 028, commit cbd2d39, whose
layouts commit d49594e builds unchanged): sign-off's for timing, power and area, the project's checks for the
rest. The table gives the run and commit of each figure.

| Target | Limit | `mau_stage` | `mau_top`, base | `mau_top`, strip | Run | Commit |
|---|---|---|---|---|---|---|
| Clock, `core_clk` | 943 ps at SS | setup +44.5 ps | +109.3 ps | +58.9 ps | 028 | cbd2d39 |
| Hold | met at FF | +10.0 ps | +9.8 ps | +10.7 ps | 028 | cbd2d39 |
| Flat timing, both netlists, both modes | met at SS and FF | | setup +35.5 ps, hold +3.7 ps | setup +35.5 ps, hold +3.9 ps | checks of 028 | cbd2d39 |
| Core clock insertion, mean at SS / FF | specification's least within 10% (about 250 ps top, 148 ps stage at SS) | 163.7 / 104.9 ps | 356.7 / 247.4 ps (open) | 333.4 / 231.5 ps (open) | 028 | cbd2d39 |
| Sustained throughput | 2.0 vectors a cycle | | 2.00 | 2.00 | 028 | cbd2d39 |
| Latency, ingress to egress | at most 48 cycles | | 42 cycles | 42 cycles | 028 | cbd2d39 |
| Issue decision | one cycle | | met, +175.6 ps | met, +176.3 ps | checks of 028 | cbd2d39 |
| Partition utilization | 56% | 56.05% | | | checks of 028 | cbd2d39 |
| Channel between stages | at most 10 um | | 8.04 um | 8.04 um | checks of 028 | cbd2d39 |
| SLVT share | at most 35% | 8.91% | 3.08% | 3.56% | checks of 028 | cbd2d39 |
| Static drop, levels added | at most 3% a rail | | 2.049% | 2.054% | checks of 028 | cbd2d39 |
| Clock skew (project's script), registers moved on purpose aside, worst corner | at most 45 ps | 29.9 ps | 39.2 ps | 34.9 ps | 028 | cbd2d39 |
| Stage clock pins from the top registers' mean, SS | balanced | | +0.2 to +17.2 ps (open) | +2.2 to +9.4 ps | 028 | cbd2d39 |
| Outline | plan 620 x 205 um; strip at most nine tenths high | 110.376 x 170.100 um | 627.696 x 209.250 um | 627.696 x 188.190 um | 028 | cbd2d39 |
| Strip pins and partitions | as the base revision's | | | pass: 1,106 pins, 4 stage places, 11 layout inputs | checks of 028 | cbd2d39 |
| Spare cells | about 2% a level, a full cluster within 30 um of every logic cell | 680, 2.02%, 16.1 um | 731, 2.15%, 29.2 um | 731, 2.18%, 26.4 um | checks of 028 | cbd2d39 |
| Hold buffers | at most 5% of placed cells (10% asked of release 1.3) | 3.0% | 15.2% (open) | 12.8% (open) | census of 028 | cbd2d39 |
| Inverters after flops | at most one for four flops | one for 5.0 | one for 4.4 | one for 4.4 | census of 028 | cbd2d39 |
| Clock tree power, workload window | falls against release 1.2 | 4.290 mW (3.831, open) | 5.004 mW (5.037) | 4.583 mW (4.589) | census of 028 | cbd2d39 |
| Power, workload's steady window | reported | 76.2 mW (stage's own workload) | 357.7 mW | 358.7 mW | 028 | cbd2d39 |
| Cells, synthesized | 24,000 a stage, about 14,000 top | 26,436 (over) | 22,765 (over) | 22,765 (over) | 028 | cbd2d39 |
| RTL against the frozen RTL | proved equal | proved | units that R28 did not change proved; the changed ones equal release 1.2.1's patched RTL | as base | 027 | 9a533ee |

## Closed and open

Closed: the specification, models, RTL, testbenches and the flow of both levels and revisions to GDS and
hand-off, with sign-off and every project check passed in the release run (record 029), whose layouts are
the record runs' byte for byte. `signoff/pending` lists the
project's own targets that the release misses. Open, and known weaknesses:

* **Clock insertion** (`clock_levels`): 33 to 43% over the least at the top; the builder's binary levels in
  front of the gates remain, and a hand-laid trunk did not beat them (record 028).
* **Top hold buffers** (`cell_census`): 15.2% and 12.8%, under release 1.1.1's figures, over the 10% asked and
  the project's 5% (record 028).
* **Flat hold** (`flat_timing`): +3.7 and +3.9 ps at the ingress ports, under release 1.2's +10.3 and +7.2 ps.
* **Top setup at the strip revision** (`worst_paths`): +58.9 ps, under release 1.0's less 10 ps.
* **Stage clock tree power** rose 12% with its SLVT cells; the first two stages of the base revision come 15 to
  17 ps after the top registers' mean at SS (record 028).
* **Flat timing** reads the stage's configuration paths 25 to 28 ps worse than the stage alone; not explained.
* **Sizes** are over the plan even at six action units, the least allowed (record 016).
* **The top's RTL proof** goes unit by unit (record 018). **Rules for the chip**: nothing in the block checks
  the clock ratio or the power-up reset (record 027).
* **Responses behind passing frames** of up to 12 words with single idle gaps, or up to 11 with two, wait as
  long as that traffic lasts, since a response needs three idle cycles of `ring_in` (design review R25).
* **Supply feed.** The drop figures hold only for the bump array of the integration notes (record 011).
* **Estimates and the kit.** SRAM paths rest on typical-only views, and ASAP7 has no antenna, fill or LVS rules.
* **Stage testbench.** Mutant 105 survives in a slot the interface excludes (record 013).

## Building and testing

CI runs `make ci` from `.ci/run` on a clean checkout: each level's testbench, coverage and mutants in sign-off,
the four-state reset simulation, the reset crossing bench on the RTL and on the frozen RTL, the stage through
global placement with its flow check and proof, the early sign-off of both levels and the placed stage's
floorplan check, in about 8 minutes. `build/` holds every result, is not
committed, and should link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The checks that CI runs |
| `make` | `make signoff` (both levels to GDS, sign-off of the stage and the base revision, `make checks`), `make signoff-strip` and `make handoff-release`. `SIGNOFF_FLAGS=--release` makes each sign-off run a release run |
| `make sim` | The twelve runs of the top's testbench (`make sim-stage` for the stage's) |
| `make model` | The Murphi models, outside CI: `issue_pipeline` and `ring_crossing` pass, `ring_crossing_frozen` must fail (about 2 minutes) |
| `make checks` | The project's own checks on the signed-off layouts of the revision that `TOP_VARIANT` names |
| `make handoff` | Each revision's hand-off views with plain constraints and a manifest, under `build/handoff` (`handoff-timing` times them in plain OpenSTA) |
| `make clock-levels` | The core clock's tree level by level at SS and FF, for the specification's clock plan |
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
