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

*The routed top of run 004 L, drawn by `flow/picture.tcl` (`make top-layout`), without the supply nets.*

## Status

Both levels are routed to GDS and signed off: `signoff run` gives **SIGNOFF PASS** for `mau_stage` and for both
revisions of `mau_top` (`base`, and `strip`, which cedes the north tenth), in both modes, and every project
check passes on both revisions. The RTL is frozen. The table gives the run and commit of each figure. The later
changes to the layout scripts, for the strip revision, leave the base layouts as they were: the top's routed
database, built again, is the same file. The strip revision's figures are in run record 008, and its picture
is [doc/images/mau_top_strip.png](doc/images/mau_top_strip.png). The routed stage of run 003 D, with its two
macro columns, is drawn in [doc/images/mau_stage.png](doc/images/mau_stage.png) by `make pictures`, which also
needs ImageMagick. The verdict lines and check outputs are in
[runs/signoff-excerpts.rst](runs/signoff-excerpts.rst), and the run table is in
[runs/README.rst](runs/README.rst).

## Work after these figures

The layouts have since been built again with a power grid for the chip's bumps, and the static drop is now
judged against that feed (integration notes, section Supply feed; run record 011). The strip revision has a
configuration of its own with a frozen table against the base revision and its own die goal, a pin and
partition check (`make check-revisions`), and hand-off views of both revisions come from `make handoff`. The
release run from a clean checkout (run record 012) signs off these layouts, and its figures replace the table
below.

## Targets and results

Sign-off's figures are at SS for setup and FF for hold, in both modes; the rest come from the project's checks
(`make checks`, `make layout-stage`, `make top-clock`). Runs are named by their record in `runs/`.

| Target | Limit | `mau_stage` | `mau_top` | Run | Commit |
|---|---|---|---|---|---|
| Clock, `core_clk` | 943 ps at SS | setup +34.7 ps | setup +103.2 ps | 003 D, 004 L | 0a8fe0d, 0d60065 |
| Hold | met at FF | +9.1 ps | +6.4 ps | 003 D, 004 L | 0a8fe0d, 0d60065 |
| Flat timing, both netlists, both modes | met at SS and FF | setup +34.0 ps, hold +6.2 ps (worst of all four) | | checks on 003 D and 004 L | 0963393 |
| Sustained throughput | 2.0 vectors a cycle | | 2.00 | workload run of 004 L's sign-off | 0d60065 |
| Latency, ingress to egress | at most 48 cycles | | 42 cycles | workload run of 004 L's sign-off | 0d60065 |
| Issue decision | one cycle | | met, +175.3 ps | checks on 004 L | 0963393 |
| Partition utilization | 56% | 56.43% | | checks on 003 D | 0963393 |
| Channel between stages | at most 10 um | | 8.04 um | checks on 004 L | 0963393 |
| SLVT share | at most 35% | 4.42% | 1.39% | checks on 003 D and 004 L | 0963393 |
| Static drop, stage and top added | at most 3% a rail | 0.81% | 1.92% (sum 2.72%) | 003 D, 004 L | 0a8fe0d, 0d60065 |
| Clock skew (project's script) | at most 45 ps | 17.6 ps | 27.9 ps | 003 D, 004 L | 0a8fe0d, f8f73f8 |
| Cells, synthesized | 24,000 a stage, about 14,000 top | 31,584 (over) | 26,568 (over) | sign-off of 003 D, 004 L | 0a8fe0d, 0d60065 |
| Cells placed, without fill, decap and taps | reported | 38,626 | 40,358 | sign-off of 003 D, 004 L; 010 | 0a8fe0d, 0d60065 |
| Cells, four stages and the top | about 110,000 placed | | 152,635 logic (over), 4 x 38,626 + 40,358 = 194,862 placed (over) | sign-off of 004 L; 010 | 0d60065 |
| Power, workload's steady window | reported | 75.6 mW | 356.7 mW (SRAMs at 4 mW) | 003 D, 004 L | 0a8fe0d, 0d60065 |
| Line and branch coverage | at least 90% | 100% / 100% | 99.27% / 99.29% | sign-off of 003 D, 004 L | 0a8fe0d, 0d60065 |
| Mutants caught | sign-off's bar | 30 of 30, control 18 of 20 | 30 of 30, control 18 of 20 | sign-off of 003 D, 004 L; 006 | 0a8fe0d, 0d60065 |
| Scan chains flushed | every chain | 4 | 16 core and 1 ring | checks on 003 D and 004 L | 0963393 |
| Outline | plan 620 x 205 um | 112.536 x 170.100 um | 636.336 x 212.220 um | 004 L | 0d60065 |
| Strip revision: setup, hold, outline | as above | | +74.3 ps, +6.9 ps, 636.336 x 190.890 um | 008 B | 47ae152 |

The stage's layout was made at 0a8fe0d and the top's base layout at 0d60065; the commits after them change no
input of either. The checks ran at 0963393 on those layouts.

## Closed and open

Closed: the specification, interface and review table; the Murphi models and the reference model; the RTL at
full size; the testbench with twelve runs; constraints for both modes at both levels; synthesis, floorplan,
scan, clock trees, routing and GDS of both levels; hand-off views from the Makefile; whole sign-off of both
levels, and of both revisions of the top, with SIGNOFF PASS; the project checks; coverage and mutants in CI; RTL
freeze.

Open, and known weaknesses:

* **Sizes over the plan.** A stage synthesizes to 31,584 cells at six action units (the least allowed) against
  24,000, and the top to 26,568 against about 14,000. Nothing was added or cut to reach the figures; the cell
  area is close to the estimate, because the average cell is small (run record 001).
* **Reset sequence.** Clearing the crossing flags when both domains are in reset races with the
  synchronizers. The RTL relies on two rules for the chip's reset sequence (specification, section Resets;
  design review R28), which the ring model checks; no RTL check enforces them.
* **Responses on a saturated ring.** A response waits for three idle cycles of `ring_in`, so passing traffic
  without such gaps holds it back indefinitely (design review R25).
* **SRAM views.** The SRAMs have typical timing views only, so every path through them is an estimate, and
  their power is the 4 mW each that the specification assumes.
* **Not judged by the kit.** ASAP7 has no antenna rules, no metal fill rules and no LVS deck: sign-off's
  antenna check is not applicable, the rows hold filler and decap cells only, and LVS traces the GDS's metal
  to the cells' pins without extracting devices.
* **Static drop.** The top's drop of 1.92% is close to its 2% share, and it was computed with every M9 strap
  as a source, since no bump map exists yet.
* **Stage mutants.** The stage is tested only through the top, so two stage mutants that need the lanes to
  carry different tokens survive its mutation run (run record 006).

## RTL freeze

The RTL is frozen at the tree of `rtl/` in commit f53d1cf (record in [runs/005-rtl-freeze.rst](runs/005-rtl-freeze.rst)).
A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Building and testing

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs the testbench, coverage and mutants at both levels through the sign-off command, the four-state reset
simulation of the RTL, the stage through global placement with its flow check, equivalence of that netlist with
the RTL, the early sign-off of both levels and the floorplan check of the placed stage. On a clean checkout
it took 10 minutes on an idle 15-core machine, and 16 beside a layout run.

| Command | What it does |
|---|---|
| `make sim` | The twelve testbench runs |
| `make model` | The Murphi models of the issue pipeline and of the ring (outside CI, about 3 minutes) |
| `make synth` | Both levels, with cells by unit and threshold |
| `make layout-stage` | The stage to GDS with its checks, clock measurement and views |
| `make top-layout top-views top-clock` | The top to GDS with the stages' GDS merged, its views and clock measurement (`TOP_VARIANT=strip` for the strip revision) |
| `make signoff` | Both levels from the RTL to GDS, sign-off of both, then `make checks` (49 minutes on a clean checkout of commit 53b5e13, with the same figures) |
| `make signoff-strip` | The strip revision of the top on the stage that `make signoff` left, its sign-off and checks |
| `make` | `make signoff`, then `make signoff-strip` |
| `make checks` | The project's own checks on the signed-off layouts |

`make` needs these tools on the machine:

* `signoff`, the sign-off command, which judges every level. Only its `SIGNOFF PASS` counts as signed off.
* The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with
  their versions and which step each runs.
* OpenROAD and the ORFS flow scripts (`FLOW_HOME`, default `/opt/orfs/flow`), with the ASAP7 platform.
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
