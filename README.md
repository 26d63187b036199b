# Kalisz-MAU

Kalisz-MAU is the match-action pipeline of an 800G SmartNIC, built in ASAP7 for 1.06 GHz (943 ps) at SS. It
takes two 256-bit header vectors a cycle, holds back a vector whose flow still has one in flight (a scoreboard
with replay queues), and issues the rest into four identical match-action stages, a partition that is hardened
once and placed four times. A 16-bit register ring on its own clock carries configuration and table commands.

![Routed mau_top, 628 x 209 um: the issue section and replay SRAMs in the west, four stages, the egress in the east](doc/images/mau_top.png)

*The routed base revision of commit 745e035, drawn in its record run (record 030).*

## Status

The main line builds the stage to the specification's port budgets, 500 ps outside the lane ports and 300 ps
outside `freeze` and `core_rst_n` (record 030). Its record run on commit 745e035 gave SIGNOFF PASS at the stage
and both revisions, every project check passed and make ended with exit 0, with the targets below that
`signoff/pending` lists still missed. A plain make on a clean clone of bee83ac, after the last rule change,
passed the same way (exit 0) with the same layouts byte for byte. No release
has been made of it: release 1.3 (commit d49594e, record 029) is the last release, signed off to the earlier
stage budgets of 465 and 350 ps. Release 1.2.1's metal-only ECO of R28 (`eco/`, its sign-off
configurations and the ECO files in `tools/`) stays in the tree outside the build and CI, and runs only at
commit cbb9016. Every release is listed in [runs/releases.rst](runs/releases.rst).

## Targets and results

The figures come from the `--record` run of commit 745e035 (record 030): sign-off's for timing, power and
area, the project's checks and `scripts/cell_census.py` for the rest. The table gives the run and commit of
each figure.

| Target | Limit | `mau_stage` | `mau_top`, base | `mau_top`, strip | Run | Commit |
|---|---|---|---|---|---|---|
| Clock, `core_clk` | 943 ps at SS | setup +54.4 ps | +111.7 ps | +109.0 ps | 030 | 745e035 |
| Hold | met at FF | +12.2 ps | +4.8 ps | +10.3 ps | 030 | 745e035 |
| Stage port budgets | 500 ps outside the lane ports and `release_out`, 300 ps outside `freeze` and `core_rst_n` | met: lane inputs +108.6 ps, lane outputs +101.6 ps, `release_out` +204.0 ps, control +138.0 ps at SS; hold +13.9 ps at FF | | | `make stage-port-slack` on 030 | 745e035 |
| Flat timing, both netlists, both modes | met at SS and FF | | setup +54.3 ps, hold +4.2 ps | setup +54.3 ps, hold +10.3 ps | checks of 030 | 745e035 |
| Core clock insertion, mean at SS / FF | specification's least within 10% (about 250 ps top, 148 ps stage at SS) | 165.4 / 106.5 ps (open) | 336.6 / 230.1 ps (open) | 319.4 / 223.8 ps (open) | 030 | 745e035 |
| Sustained throughput | 2.0 vectors a cycle | | 2.00 | 2.00 | 030 | 745e035 |
| Latency, ingress to egress | at most 48 cycles | | 42 cycles | 42 cycles | 030 | 745e035 |
| Issue decision | one cycle | | met, +202.1 ps | met, +152.6 ps | checks of 030 | 745e035 |
| Partition utilization | 56% | 56.19% | | | checks of 030 | 745e035 |
| Channel between stages | at most 10 um | | 8.04 um | 8.04 um | checks of 030 | 745e035 |
| SLVT share | at most 35% | 11.48% | 3.15% | 2.90% | checks of 030 | 745e035 |
| Static drop, levels added | at most 3% a rail | | 2.047% | 2.052% | checks of 030 | 745e035 |
| Clock skew (project's script), registers moved on purpose aside, worst corner | at most 45 ps | 35.5 ps | 32.6 ps | 30.2 ps | 030 | 745e035 |
| Stage clock pins from the top registers' mean, SS | balanced | | -1.2 to +12.9 ps | +3.9 to +9.2 ps | 030 | 745e035 |
| Outline | plan 620 x 205 um; strip at most nine tenths high | 110.376 x 170.100 um | 627.696 x 209.250 um | 627.696 x 188.190 um | 030 | 745e035 |
| Strip pins and partitions | as the base revision's | | | pass: 1,106 pins, 4 stage places, 11 layout inputs | checks of 030 | 745e035 |
| Spare cells | about 2% a level, a full cluster within 30 um of every logic cell | 680, 2.01%, 16.1 um | 731, 2.15%, 29.2 um | 731, 2.05%, 26.6 um | checks of 030 | 745e035 |
| Hold buffers | at most 5% of placed cells (10% asked of release 1.3) | 3.4% | 15.0% (open) | 16.7% (open) | census of 030 | 745e035 |
| Inverters after flops | at most one for four flops | one for 5.0 | one for 4.4 | one for 4.4 | census of 030 | 745e035 |
| Clock tree power, workload window | falls against release 1.2 | 4.251 mW (3.831, open) | 5.329 mW (5.037, open) | 4.727 mW (4.589, open) | census of 030 | 745e035 |
| Power, workload's steady window | reported | 76.1 mW (stage's own workload) | 357.9 mW | 359.3 mW | 030 | 745e035 |
| Cells, synthesized | 24,000 a stage, about 14,000 top | 26,798 (over) | 22,765 (over) | 22,765 (over) | 030 | 745e035 |
| RTL against the frozen RTL | proved equal | proved | units that R28 did not change proved; the changed ones equal release 1.2.1's patched RTL | as base | 027 | 9a533ee |

## Closed and open

Closed: the specification, models, RTL, testbenches and the flow of both levels and revisions to GDS and
hand-off, with sign-off and every project check passed in the record run of commit 745e035 (record 030), the
stage at the specification's port budgets. `signoff/pending` lists the project's own targets that the layouts
miss. Open, and known weaknesses:

* **Clock insertion** (`clock_levels`): 28 to 35% over the least at the top and 12% in the stage; the builder's
  binary levels in front of the gates remain, and a hand-laid trunk did not beat them (record 028).
* **Top hold buffers** (`cell_census`): 15.0% and 16.7%, over the 10% asked and the project's 5%. The strip
  revision's is also over release 1.1.1's 15.3%, from the front end's register-to-register paths (record 030).
* **Clock tree power** (`clock_levels`) rose against release 1.2 at every level: 4.251, 5.329 and 4.727 mW
  against 3.831, 5.037 and 4.589 mW (record 030).
* **Flat hold** (`flat_timing`): +4.2 ps at the base revision, from `ring_in` into the ring node's input
  register, under release 1.2's +10.3 ps. The strip revision's +10.3 ps meets its +7.2 ps.
* **The base revision's stage pins** come up to 12.9 ps after the top registers' mean at SS (record 030).
* **Flat timing** read the stage's configuration paths 25 to 28 ps worse than the stage alone at release 1.3
  (record 028); not explained, and not measured again.
* **Sizes** are over the plan even at six action units, the least allowed (record 016).
* **The top's RTL proof** goes unit by unit (record 018). **Rules for the chip**: nothing in the block checks
  the clock ratio or the power-up reset (record 027).
* **Responses behind passing frames** of up to 12 words with single idle gaps, or up to 11 with two, with no
  frame for this node among them, wait as long as that traffic lasts, since a response needs three cycles of
  `ring_in` in a row that carry no word the node forwards, the last of them idle (design review R25, record 032).
* **Supply feed.** The drop figures hold only for the bump array of the integration notes (record 011).
* **Estimates and the kit.** SRAM paths rest on typical-only views, and ASAP7 has no antenna, fill or LVS rules.
* **Stage testbench.** Mutant 105 survives in a slot the interface excludes (record 013).
* **Top testbench comment.** The locked testbench still says that a domain is in reset from two or three of its
  edges after the port changes; the specification's Resets section gives three or four.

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
| `make stage-port-slack` | The routed stage's worst setup and hold slack at each port group against the specification's budgets |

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
[runs/signoff-excerpts.rst](runs/signoff-excerpts.rst) the verdict lines of the last whole sign-off (record
030). The RTL (`rtl/`, one module per file), `tb/`, `model/`, `constraints/`, `flow/` and `signoff/` have
folders of their own. The project's checks are in `scripts/`, each with a failing case in `tests/cases/`.
`scripts/port_slack.tcl` reports slack and judges nothing.
