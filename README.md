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

![Routed mau_top, 636 x 212 um: the issue section and replay SRAMs in the west, four stages, the egress in the east](doc/images/mau_top.png)

*The routed base revision, drawn by `flow/picture.tcl` (`make top-layout`) without the supply nets. The release 1.0.1 run (record 014) drew both tops byte for byte as committed from release 1.0's layouts, and `make pictures` in that folder drew the stage pixel for pixel the same.*

## Status

Release 1.0.1 is commit bc9812a (tag `v1.0.1`). Both levels are routed to GDS and signed off: `signoff run
--release` gives **SIGNOFF PASS** for `mau_stage`, for the top's base revision (`mau_top-base`) and for its
strip revision (`mau_top-strip`, which cedes the north tenth and has a configuration of its own with a frozen
table against the base revision and its own die goal), in both modes, and every project check passes on both
revisions. The static drop is judged against the feed that the chip gives: the top at its power bumps and the
stage where the top's straps join it (integration notes, section Supply feed). The RTL is frozen. The stage is
signed off with its own testbench at its pins (record 013), and the top with the top's testbench. The release
run (record 014) was one `make SIGNOFF_FLAGS=--release` on a clean clone of bc9812a with an empty `build/`: it
built both levels and both revisions, signed each off with `--release` and ran every project check, and exited
0 after 86 minutes. Release 1.0 (commit 4d88e1e, record 012) took two steps and a check run by hand, since
`make signoff` then checked the feed of the strip revision, which it does not build; its record now says so.
Commits after bc9812a change only documents.
The table gives the run and commit of each figure. The verdict lines and check outputs are in
[runs/signoff-excerpts.rst](runs/signoff-excerpts.rst), and the run table is in
[runs/README.rst](runs/README.rst). The routed stage is drawn in [doc/images/mau_stage.png](doc/images/mau_stage.png)
and the strip revision in [doc/images/mau_top_strip.png](doc/images/mau_top_strip.png) (`make pictures` for the
stage's, which also needs ImageMagick).

There is no `signoff/pending` file: nothing is open in sign-off.

## Targets and results

Sign-off's figures are at SS for setup and FF for hold, in both modes; the rest come from the project's checks
(`make checks`, `make layout-stage`, `make top-clock`). Runs are named by their record in `runs/`.

| Target | Limit | `mau_stage` | `mau_top`, base | `mau_top`, strip | Run | Commit |
|---|---|---|---|---|---|---|
| Clock, `core_clk` | 943 ps at SS | setup +28.4 ps | +87.9 ps | +84.7 ps | 014 | bc9812a |
| Hold | met at FF | +9.2 ps | +9.5 ps | +5.8 ps | 014 | bc9812a |
| Flat timing, both netlists, both modes | met at SS and FF | | setup +21.8 ps, hold +9.2 ps | setup +21.7 ps, hold +5.8 ps | checks of 014 | bc9812a |
| Sustained throughput | 2.0 vectors a cycle | | 2.00 | 2.00 | workload run of 014 | bc9812a |
| Latency, ingress to egress | at most 48 cycles | | 42 cycles | 42 cycles | workload run of 014 | bc9812a |
| Issue decision | one cycle | | met, +224.9 ps | met, +182.0 ps | checks of 014 | bc9812a |
| Partition utilization | 56% | 55.89% | | | checks of 014 | bc9812a |
| Channel between stages | at most 10 um | | 8.04 um | 8.04 um | checks of 014 | bc9812a |
| SLVT share | at most 35% | 7.82% | 1.61% | 3.87% | checks of 014 | bc9812a |
| Static drop at the chip's feed | stage 1%, top 2% | 0.36% | 1.60% | 1.61% | 014 | bc9812a |
| Static drop, levels added | at most 3% a rail | | 1.93% | 1.94% | checks of 014 | bc9812a |
| Clock skew (project's script) | at most 45 ps | 18.9 ps | 30.3 ps | 39.9 ps | layouts of 014 | bc9812a |
| Die area | goals 19,150, 135,050 and 121,540 um2 | 19,142.4 um2 | 135,043.2 um2 | 121,470.2 um2 | 014 | bc9812a |
| Outline | plan 620 x 205 um; strip at most nine tenths high | 112.536 x 170.100 um | 636.336 x 212.220 um | 636.336 x 190.890 um | 014 | bc9812a |
| Strip pins and partitions | as the base revision's | | | pass: 1,106 pins, 4 stage places, 11 layout inputs | checks of 014 | bc9812a |
| Strip logic and pin order | frozen against the base revision | | | 0 changes | 014 | bc9812a |
| Cells, synthesized | 24,000 a stage, about 14,000 top | 31,584 (over) | 26,568 (over) | 26,568 (over) | 014 | bc9812a |
| Cells placed, without fill, decap and taps | reported | 38,113 | 41,334 | 40,651 | 014 | bc9812a |
| Cells, four stages and the top | about 110,000 placed | | 152,635 logic, 4 x 38,113 + 41,334 = 193,786 placed (over) | 152,635 logic, 4 x 38,113 + 40,651 = 193,103 placed (over) | 014; 010 | bc9812a |
| Power, workload's steady window | reported | 75.4 mW (stage's own workload) | 356.2 mW | 357.5 mW | 014 | bc9812a |
| Line and branch coverage | at least 90% | 100% / 100% | 99.27% / 99.29% | 99.27% / 99.29% | 014 | bc9812a |
| Mutants caught | sign-off's bar | 30 of 30, control 19 of 20 (stage's own testbench) | 30 of 30, control 18 of 20 | as base | 014; 013; 006 | bc9812a |
| Scan chains flushed | every chain | 4 | 16 core and 1 ring | 16 core and 1 ring | checks of 014 | bc9812a |
| Hand-off timing in plain OpenSTA | equal to sign-off's | | equal, func SS setup +87.9 ps, FF hold +9.5 ps | equal, func SS setup +84.7 ps, FF hold +5.8 ps | handoff-timing of 014 | bc9812a |

## Closed and open

Closed: the specification, interface and review table; the Murphi models and the reference model; the RTL at
full size; the top's testbench and the stage's own, with twelve runs each; constraints for both modes at both levels; synthesis, floorplan,
scan, power grid for the chip's bumps, clock trees, routing and GDS of both levels; hand-off views of both
revisions with plain constraints (`make handoff`); the strip revision's pin and partition check; whole
sign-off of the stage and both revisions of the top with SIGNOFF PASS; the project checks; coverage and mutants
in CI; RTL freeze; release 1.0.1, made by one `make` from a clean checkout.

Open, and known weaknesses:

* **Sizes over the plan.** A stage synthesizes to 31,584 cells at six action units (the least allowed) against
  24,000, and the top to 26,568 against about 14,000. The layouts place 4 x 38,113 + 41,334 = 193,786 cells
  (base revision) against the requirements' about 110,000, of which about a quarter of the stage's are inverters beside the
  kit's QN-only flops and about a tenth hold buffers (run record 010). Nothing was added or cut.
* **Reset sequence.** Clearing the crossing flags when both domains are in reset races with the
  synchronizers. The RTL relies on two rules for the chip's reset sequence (specification, section Resets;
  design review R28), which the ring model checks; no RTL check enforces them.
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
  to the cells' pins without extracting devices. Sign-off's DRC runs on a sample of windows (282 of 1,408 at
  the top), so a fault that few windows hold can pass unseen. The grid's vias on the SRAM pins, which the
  earlier layouts had too in smaller numbers, were found so only once they were many (run record 011).
* **Stage mutant 105.** The stage's own testbench (run record 013) catches the lane token register without its
  reset, which the top's testbench could not, but lane 0's state read for a token that the stage passes still
  survives: it shows only in a token slot whose two lanes carry different payloads, which the interface
  excludes and gives no result for. The top's survivors 101 and 103 stand as argued in run record 006.
* **Stage testbench.** It checks an empty lane's data only for holding under freeze, never freezes a reset's
  first cycle and was not run in the four-state simulator. An earlier version of its driver lost configuration
  writes in some simulator builds, for a cause not found; the driver was rewritten and now fails a run on a
  write that enters too soon behind a vector (run record 013).

## RTL freeze

The RTL is frozen at the tree of `rtl/` in commit f53d1cf (record in [runs/005-rtl-freeze.rst](runs/005-rtl-freeze.rst)).
A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Building and testing

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs each level's testbench (the stage's own and the top's), coverage and mutants through the sign-off
command, the four-state reset simulation of the RTL, the stage through global placement with its flow check,
equivalence of that netlist with the RTL, the early sign-off of both levels and the floorplan check of the
placed stage. It took 12 minutes on a clean checkout of commit db8ea90 with an empty HOME, and 15 on commit
80d3f53 beside a whole sign-off run of the stage.

| Command | What it does |
|---|---|
| `make sim` | The twelve runs of the top's testbench |
| `make sim-stage` | The twelve runs of the stage's testbench |
| `make model` | The Murphi models of the issue pipeline and of the ring (outside CI, about 3 minutes) |
| `make synth` | Both levels, with cells by unit and threshold |
| `make layout-stage` | The stage to GDS with its checks, clock measurement and views |
| `make top-layout top-views top-clock` | The top to GDS with the stages' GDS merged, its views and clock measurement (`TOP_VARIANT=strip` for the strip revision) |
| `make signoff` | Both levels from the RTL to GDS, sign-off of the stage and of the top's base revision, then `make checks` |
| `make signoff-strip` | The strip revision of the top on the stage that `make signoff` left, its own sign-off configuration and the checks, with `make check-revisions` |
| `make` | `make signoff`, then `make signoff-strip`; `SIGNOFF_FLAGS=--release` makes each sign-off run a release run (release run, record 014) |
| `make checks` | The project's own checks on the signed-off layouts, with `check-feed` (the committed feed points against the layout of the revision that `TOP_VARIANT` names) |
| `make handoff` | Each revision's hand-off views with plain constraints by mode and corner and a manifest, under `build/handoff` |
| `make handoff-timing` | The top of each revision timed in plain OpenSTA on its hand-off views |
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
| `scripts/` | The project's own checks, each with a failing case in `tests/cases` |
| `signoff/` | Sign-off configurations and the locked limits |
| `runs/` | The run table and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes and the design review |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
