SHELL := bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
# For example --release for the release run, or --record after a change that moves the figures.
SIGNOFF_FLAGS ?=
PYTHON ?= python3

empty :=
space := $(empty) $(empty)
comma := ,

# SOURCES
json_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
STAGE_RTL := $(call json_list,designs/mau_stage.json,files)
TOP_RTL := $(call json_list,design.json,files)
ifeq ($(and $(STAGE_RTL),$(TOP_RTL)),)
$(error design.json or designs/mau_stage.json lists no RTL files)
endif

# CONTENT STAMPS
# $(call content_stamp,FILES,TEXT) rewrites the target only when the hash of the files and the text changes, so
# a step that depends on it is redone when its inputs' content changes, not their dates.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

include tools/synth.mk
include $(wildcard tools/eqcheck.mk tools/equivalence.mk)
include tools/layout.mk
-include tools/layout_top.mk
-include tools/sim.mk
-include model/model.mk

# The layout's rules name the netlists by their full paths.
$(CURDIR)/$(STAGE_SYNTH)/mau_stage.v: $(STAGE_SYNTH)/mau_stage.v ;
$(CURDIR)/$(TOP_SYNTH)/mau_top.v: $(TOP_SYNTH)/mau_top.v ;

# ALL
# Both levels with the top's base revision, then the strip revision of the top on the same stage, then the
# hand-off views of both revisions.
all: signoff signoff-strip handoff-release

# LINT
lint: rtl-lint-tool
	verilator --lint-only -Wall --top-module mau_top \
	  $(wildcard model/macros/*.v) $(TOP_RTL)

# SYNTHESIS
synth: $(STAGE_SYNTH)/report.txt $(TOP_SYNTH)/report.txt

# Cells by unit and by threshold; an SLVT share over the specification's fails here already.
define synth_report
{ $(PYTHON) scripts/cells_by_unit.py $< --depth 2 && $(PYTHON) scripts/vt_share.py $<; } > $@.new \
  || { cat $@.new; exit 1; }
mv $@.new $@
cat $@
endef

$(STAGE_SYNTH)/report.txt: $(STAGE_SYNTH)/mau_stage.v
	$(synth_report)

$(TOP_SYNTH)/report.txt: $(TOP_SYNTH)/mau_top.v
	$(synth_report)

# SIMULATION AND MODELS
# Their rules stand in tools/sim.mk and model/model.mk; without them the targets fail rather than pass empty.
ifeq ($(wildcard tools/sim.mk),)
sim:
	@echo "sim: tools/sim.mk is missing"; exit 1
endif
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# EARLY SIGN-OFF
# The stage's constraints and taps on its placed DEF, the top's constraints on its synthesized netlist and the
# placed stage's views.
early: $(STAGE_PLACED_DEF) $(TOP_SYNTH)/mau_top.v layout-stage-abstract
	$(SIGNOFF) run signoff/mau_stage.toml --early $(STAGE_PLACED_DEF) --out build/signoff/mau_stage.early
	$(SIGNOFF) run signoff/mau_top.toml --early $(TOP_SYNTH)/mau_top.v --out build/signoff/mau_top-base.early

# PROJECT CHECKS
# The specification's targets that sign-off does not measure, checked on the final layouts of both levels. Each
# script fails on a miss and on an input it cannot read, and checks runs them all before it fails. The inputs are
# sign-off's exports and the layout's results, and any of them can be given on the command line.
CHECKS_BUILD := build/checks
STAGE_SIGNOFF ?= build/signoff/mau_stage
TOP_SIGNOFF ?= build/signoff/mau_top-$(TOP_VARIANT)
STAGE_FINAL_NETLIST ?= $(STAGE_SIGNOFF)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
STAGE_FINAL_DEF ?= $(STAGE_SIGNOFF)/layout/final.def
TOP_FINAL_DEF ?= $(TOP_SIGNOFF)/layout/final.def
STAGE_PARASITICS ?= $(STAGE_SIGNOFF)/parasitics
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
STAGE_CHAIN_TABLE ?= $(call layout_results,stage)/scan_chains.tsv
TOP_CHAIN_TABLE ?= $(LAYOUT_BUILD)/mau_top/scan_chains$(TOP_SUFFIX).tsv
CHECK_STAGE_LEF ?= $(STAGE_VIEWS)/mau_stage.lef
CHECK_STAGE_LIB ?= $(STAGE_VIEWS)/mau_stage_slow.lib
WORKLOAD_LOG ?= $(TOP_SIGNOFF)/bench/run.test=workload.log

CHECK_CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v
CHECK_MACRO_MODELS := $(wildcard model/macros/*.v)
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBERTY := $(foreach flavour,LVT RVT SLVT,$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
  SEQ_$(flavour)_SS_nldm_220123.lib SIMPLE_$(flavour)_SS_nldm_211120.lib.gz))
KIT_CELL_LEFS := $(foreach flavour,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

include tools/checks.mk
include handoff.mk

.PHONY: handoff handoff-timing

# Spare cells are on from release 1.2. The switch is set here, above the rule that reads it.
SPARE_CELLS ?= 1
CHECKS_LAYOUT := check-flat-timing check-utilization check-channels check-vt-share check-ir check-issue-timing \
  check-bench-figures check-scan-stage check-scan-top check-reset-x-rtl check-reset-x-netlist check-feed polarity-proof \
  $(if $(filter strip,$(TOP_VARIANT)),check-revisions)

checks: $(CHECKS_LAYOUT) $(if $(filter 1,$(SPARE_CELLS)),check-spare-cells)

# Cell models for the netlist simulations, from the kit's Liberty.
$(CHECK_CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --output $@ $(addprefix --lef ,$(KIT_CELL_LEFS)) $(KIT_LIBERTY)

check-utilization:
	PLACED_DEF=$(STAGE_FINAL_DEF) openroad -exit -no_splash scripts/utilization.tcl 2>&1 | grep -E '^(cells|UTILIZATION)'; \
	  exit $${PIPESTATUS[0]}

check-channels:
	TOP_DEF=$(TOP_FINAL_DEF) STAGE_LEF=$(CHECK_STAGE_LEF) openroad -exit -no_splash scripts/channels.tcl 2>&1 \
	  | grep -E '^(channel|CHANNELS)'; exit $${PIPESTATUS[0]}

check-vt-share:
	status=0; \
	for netlist in $(STAGE_FINAL_NETLIST) $(TOP_FINAL_NETLIST); do \
	  echo "$$netlist"; $(PYTHON) scripts/vt_share.py $$netlist || status=1; \
	done; exit $$status

check-ir:
	$(PYTHON) scripts/ir_sum.py mau_stage=$(STAGE_SIGNOFF)/report.json mau_top=$(TOP_SIGNOFF)/report.json

check-bench-figures:
	$(PYTHON) scripts/bench_figures.py --log $(WORKLOAD_LOG) --report $(TOP_SIGNOFF)/report.json

# SPARE CELLS
# Spares by kind and level, their share of the placed cells, and the farthest logic cell from a full cluster, on
# the final layouts. The cluster is the one that the layout settings of both levels give (SPARE_CLUSTER), and
# checks runs this whenever the layouts are made with spares (SPARE_CELLS=1, the default from release 1.2,
# set above the checks).
SPARE_CLUSTER ?= INVx1:2 BUFx2:1 BUFx4:1 NAND2x1:2 NOR2x1:2 AND2x2:1 AOI21x1:1 OAI21x1:1 AO22x1:1 XOR2x2:1 SDFHx1:2
SPARE_DISTANCE_UM ?= 30

check-spare-cells:
	$(PYTHON) scripts/spare_cells.py --def mau_stage=$(STAGE_FINAL_DEF) --def mau_top-$(TOP_VARIANT)=$(TOP_FINAL_DEF) \
	  --cluster '$(SPARE_CLUSTER)' --max-distance $(SPARE_DISTANCE_UM)

# SUPPLY FEED
# Sign-off's feed points, written from the routed top of the revision that TOP_VARIANT names: the chip's power
# bumps over it (a VDD and VSS checkerboard at 50 um with 25 um pads, the first VDD bump 25 um from the die's
# corner), and the crossings of its M7 straps with the stage's M6 pins, the same on every copy and in both
# revisions. check-feed fails where a committed list differs from the one that the layout gives, and where
# the layout can't be read.
FEED_BUILD := build/feed/$(TOP_VARIANT)
FEED_BUMPS := --pitch 50 --pad 25 --origin 25 25
ROUTED_DEF ?= $(call layout_work,top)/results/asap7/mau_top/$(TOP_VARIANT)/6_final.def
FEED_TOP_FILE := signoff/mau_top$(if $(filter strip,$(TOP_VARIANT)),_strip).feed.toml
FEED_FILES := $(FEED_TOP_FILE) signoff/mau_stage.feed.toml

feed-points:
	mkdir -p $(FEED_BUILD)
	$(PYTHON) scripts/supply_feed.py top --top-def $(ROUTED_DEF) $(FEED_BUMPS) \
	  --output $(FEED_BUILD)/$(notdir $(FEED_TOP_FILE))
	$(PYTHON) scripts/supply_feed.py stage --top-def $(ROUTED_DEF) --stage-lef $(CHECK_STAGE_LEF) \
	  --instances u_stage0 u_stage1 u_stage2 u_stage3 --output $(FEED_BUILD)/mau_stage.feed.toml

check-feed: feed-points
	status=0; for file in $(FEED_FILES); do \
	  if cmp -s $$file $(FEED_BUILD)/$$(basename $$file); then echo "FEED $$file as built"; \
	  else echo "FEED $$file differs from the layout's, see $(FEED_BUILD)/$$(basename $$file)"; status=1; fi; \
	done; exit $$status

.PHONY: feed-points check-feed

# REVISIONS
# The strip revision's pins and stages against the base revision's, and the inputs that each revision's
# layout recorded against each other and against the files as they are now.
BASE_FINAL_DEF ?= build/signoff/mau_top-base/layout/final.def
STRIP_FINAL_DEF ?= build/signoff/mau_top-strip/layout/final.def
BASE_LAYOUT_MANIFEST ?= $(call layout_work,top)/results/asap7/mau_top/base/layout_inputs.sha256
STRIP_LAYOUT_MANIFEST ?= $(call layout_work,top)/results/asap7/mau_top/strip/layout_inputs.sha256
REVISION_INPUTS ?= $(TOP_LAYOUT_INPUTS)

check-revisions:
	$(PYTHON) scripts/check_revisions.py --base $(BASE_FINAL_DEF) --strip $(STRIP_FINAL_DEF) \
	  --base-manifest $(BASE_LAYOUT_MANIFEST) --strip-manifest $(STRIP_LAYOUT_MANIFEST) \
	  --root $(LAYOUT_ROOT) $(addprefix --input ,$(REVISION_INPUTS))

.PHONY: check-revisions

# FLOORPLAN OF THE PLACED STAGE
floorplan-check: $(STAGE_PLACED_DEF)
	CHECK_LEVEL=mau_stage CHECK_DEF=$(STAGE_PLACED_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > $(STAGE_PLACED)/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR)' $(STAGE_PLACED)/check_floorplan.log; \
	  exit $$status

# FLOW CHECK AFTER PLACEMENT
# The placed stage with the layout's own constraints and with the functional mode's, side by side: legal
# placement and macros, supply pins on the grid, every endpoint constrained and no name that matches nothing.
FLOW_CHECK_SDC := constraints/mau_stage.sdc constraints/mau_stage.func.sdc

check-flow: $(STAGE_PLACED_DEF)
	mkdir -p $(CHECKS_BUILD)/flow
	status=0; pids=; \
	for sdc in $(FLOW_CHECK_SDC); do \
	  PLACED_DEF=$(STAGE_PLACED_DEF) SDC_FILE=$$sdc REPORT_DIR=$(CHECKS_BUILD)/flow \
	    openroad -exit -no_splash -threads 2 scripts/flow_check.tcl \
	    > $(CHECKS_BUILD)/flow/$$(basename $$sdc .sdc).log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E '^(MISS|FLOW CHECK)' $(CHECKS_BUILD)/flow/*.log; \
	exit $$status

# PORT SLACK OF THE STAGE
# The routed stage's worst setup and hold slack on its lane, control and release ports against the
# specification's budgets, at SS and FF, one corner a session.
stage-port-slack:
	mkdir -p $(CHECKS_BUILD)/port_slack
	for corner in slow fast; do \
	  CORNER=$$corner RESULTS=$(call layout_results,stage) WORK_DIR=$(CHECKS_BUILD)/port_slack \
	    openroad -exit -no_splash -threads 1 scripts/port_slack.tcl > $(CHECKS_BUILD)/port_slack/$$corner.log 2>&1 \
	    || { tail -n 5 $(CHECKS_BUILD)/port_slack/$$corner.log; exit 1; }; \
	  grep '^PORT SLACK' $(CHECKS_BUILD)/port_slack/$$corner.log; \
	done

.PHONY: checks check-utilization check-channels check-vt-share check-ir check-bench-figures check-spare-cells check-flow

# SIGN-OFF
# Both levels to GDS with their hand-off views and clock measurements, the stage's sign-off first since the
# top takes its views, then the top's revision (TOP_VARIANT, base or strip), then the project's own checks.
# Each step runs whatever the steps before it left, and the target fails at its end if any of them failed.
# The steps are recipe lines of their own, so that make -n runs only the sub-makes and never a sign-off run,
# which would empty its folder.
signoff:
	@mkdir -p build && rm -f build/signoff.failed
	$(MAKE) --no-print-directory TOP_VARIANT=base layout-stage top-layout top-def-6_final top-views top-clock \
	  || touch build/signoff.failed
	$(SIGNOFF) run signoff/mau_stage.toml $(SIGNOFF_FLAGS) --out $(STAGE_SIGNOFF) || touch build/signoff.failed
	$(SIGNOFF) run signoff/mau_top.toml $(SIGNOFF_FLAGS) --out build/signoff/mau_top-base || touch build/signoff.failed
	$(MAKE) --no-print-directory -k TOP_VARIANT=base checks || touch build/signoff.failed
	@test ! -f build/signoff.failed

# The strip revision of the top, a late change with a configuration of its own, on the stage that signoff
# has built and signed off and with the base revision's chain order.
signoff-strip:
	@mkdir -p build && rm -f build/signoff-strip.failed
	$(MAKE) --no-print-directory TOP_VARIANT=strip top-layout top-def-6_final top-views top-clock \
	  || touch build/signoff-strip.failed
	$(SIGNOFF) run signoff/mau_top_strip.toml $(SIGNOFF_FLAGS) \
	  --out build/signoff/mau_top-strip || touch build/signoff-strip.failed
	$(MAKE) --no-print-directory -k TOP_VARIANT=strip checks || touch build/signoff-strip.failed
	@test ! -f build/signoff-strip.failed

# RELEASE HAND-OFF
# After both sign-off runs: the hand-off views of the two revisions, and the plain timing session of each against
# its sign-off run. Each step is a recipe line of its own, so that make -n runs only the sub-makes.
handoff-release:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-timing

.PHONY: handoff-release

# CONTINUOUS INTEGRATION
# The function of both levels and the top's RTL from unknown registers, the reset crossing bench on the RTL and
# on the frozen RTL, which must fail, the stage through global placement with its flow check and its netlist
# proved against the RTL, the constraints of both levels, and the placed stage held to its floorplan.
ci: ci-function-stage ci-function-top check-reset-x-rtl sim-crossing sim-crossing-frozen check-flow equivalence-placed \
  ci-early floorplan-check

ci-function-stage:
	$(SIGNOFF) run signoff/mau_stage.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci/mau_stage.function

ci-function-top:
	$(SIGNOFF) run signoff/mau_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci/mau_top.function

ci-early: $(STAGE_PLACED_DEF) $(TOP_SYNTH)/mau_top.v layout-stage-abstract
	$(SIGNOFF) run signoff/mau_stage.toml --early $(STAGE_PLACED_DEF) --out build/signoff/ci/mau_stage.early
	$(SIGNOFF) run signoff/mau_top.toml --early $(TOP_SYNTH)/mau_top.v --out build/signoff/ci/mau_top.early

.PHONY: all lint synth sim model early floorplan-check signoff signoff-strip ci ci-function-stage ci-function-top ci-early FORCE

# RECORDS
# The worst paths of each signed-off level, and the routed stage's picture for the documents. The picture hides
# the signal wiring too, which would cover the cells, and keeps 32 colours so that the file stays small.
worst-paths:
	$(PYTHON) scripts/worst_paths.py --signoff build/signoff mau_stage mau_top-base mau_top-strip

PICTURE_BUILD := build/pictures
STAGE_PICTURE_DEF ?= $(call layout_results,stage)/6_final.def
PICTURE_LEFS := $(addprefix $(KIT_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)

pictures:
	test -f $(STAGE_PICTURE_DEF)
	mkdir -p $(PICTURE_BUILD)
	printf '%s\n' 'gui::set_display_controls "Nets/*" visible false' 'source $(CURDIR)/flow/picture.tcl' \
	  > $(PICTURE_BUILD)/mau_stage.tcl
	rm -f $(PICTURE_BUILD)/mau_stage.png
	TECH_LEF=$(KIT_DIR)/lef/asap7_tech_1x_201209.lef SC_LEF=$(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  ADDITIONAL_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$(STAGE_PICTURE_DEF) PICTURE_PNG=$(PICTURE_BUILD)/mau_stage.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash $(PICTURE_BUILD)/mau_stage.tcl \
	  > $(PICTURE_BUILD)/mau_stage.log 2>&1; status=$$?; \
	  test $$status -eq 0 -a -s $(PICTURE_BUILD)/mau_stage.png || { tail -5 $(PICTURE_BUILD)/mau_stage.log; exit 1; }
	magick $(PICTURE_BUILD)/mau_stage.png -dither None -colors 32 PNG8:doc/images/mau_stage.png

# The core clock's tree level by level at the slow and the fast corner, for the specification's clock plan:
# the stage alone, then the top's revision with the stage's views. Each cell on the way to a stage pin and to
# the earliest, median and latest register, with its arrival, fanout and span.
CLOCK_LEVELS_BUILD := build/clock_levels

clock-levels:
	mkdir -p $(CLOCK_LEVELS_BUILD)
	for corner in slow fast; do \
	  CLOCK_DEF=$(call layout_results,stage)/6_final.def CLOCK_SPEF=$(call layout_results,stage)/6_final.spef \
	    CLOCK_SDC=constraints/mau_stage.func.sdc CLOCK_CORNER=$$corner \
	    $(OPENROAD) -exit -no_init scripts/clock_levels.tcl > $(CLOCK_LEVELS_BUILD)/mau_stage_$$corner.log 2>&1 \
	    || { grep LEVELS $(CLOCK_LEVELS_BUILD)/mau_stage_$$corner.log; exit 1; }; \
	  CLOCK_DEF=$(TOP_RESULTS)/6_final.def CLOCK_SPEF=$(TOP_RESULTS)/6_final.spef \
	    CLOCK_SDC=constraints/mau_top.func.sdc CLOCK_CORNER=$$corner \
	    EXTRA_LEFS=$(STAGE_VIEWS)/mau_stage.lef EXTRA_LIBS=$(STAGE_VIEWS)/mau_stage_$$corner.lib \
	    $(OPENROAD) -exit -no_init scripts/clock_levels.tcl \
	    > $(CLOCK_LEVELS_BUILD)/mau_top$(TOP_SUFFIX)_$$corner.log 2>&1 \
	    || { grep LEVELS $(CLOCK_LEVELS_BUILD)/mau_top$(TOP_SUFFIX)_$$corner.log; exit 1; }; \
	done
	grep -h -E '^(==|blocks|flops)' $(CLOCK_LEVELS_BUILD)/*.log

.PHONY: worst-paths pictures clock-levels
