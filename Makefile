SHELL := bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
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
include tools/equivalence.mk
include tools/layout.mk
-include tools/sim.mk
-include model/model.mk

# The layout's rules name the netlists by their full paths.
$(CURDIR)/$(STAGE_SYNTH)/mau_stage.v: $(STAGE_SYNTH)/mau_stage.v ;
$(CURDIR)/$(TOP_SYNTH)/mau_top.v: $(TOP_SYNTH)/mau_top.v ;

# ALL
all: signoff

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
# Both synthesized netlists and the placed stage proved against the RTL, threshold shares of both levels, and the
# placed stage held to its utilization and floorplan.
check: synth equivalence-synth equivalence-placed floorplan-check
	$(PYTHON) scripts/vt_share.py $(STAGE_PLACED_DEF)
	$(PYTHON) scripts/vt_share.py $(TOP_SYNTH)/mau_top.v
	PLACED_DEF=$(STAGE_PLACED_DEF) openroad -exit -no_splash scripts/utilization.tcl

floorplan-check: $(STAGE_PLACED_DEF)
	CHECK_LEVEL=mau_stage CHECK_DEF=$(STAGE_PLACED_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > $(STAGE_PLACED)/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR)' $(STAGE_PLACED)/check_floorplan.log; \
	  exit $$status

# SIGN-OFF
# Every level from its layout, the stage first since the top takes its views, then the project's own checks.
# Each runs whatever the others give, and the target fails if any of them does.
signoff: layout
	status=0; \
	$(SIGNOFF) run signoff/mau_stage.toml || status=1; \
	$(SIGNOFF) run signoff/mau_top.toml -D variant=base || status=1; \
	$(SIGNOFF) run signoff/mau_top.toml -D variant=strip || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The function of both levels, the stage through global placement with its netlist proved against the RTL, the
# constraints of both levels, and the placed stage held to its floorplan.
ci: ci-function-stage ci-function-top equivalence-placed ci-early floorplan-check

ci-function-stage:
	$(SIGNOFF) run signoff/mau_stage.toml --only lock,design,bench,mutants --out build/signoff/ci/mau_stage.function

ci-function-top:
	$(SIGNOFF) run signoff/mau_top.toml --only lock,design,bench,mutants --out build/signoff/ci/mau_top.function

ci-early: $(STAGE_PLACED_DEF) $(TOP_SYNTH)/mau_top.v layout-stage-abstract
	$(SIGNOFF) run signoff/mau_stage.toml --early $(STAGE_PLACED_DEF) --out build/signoff/ci/mau_stage.early
	$(SIGNOFF) run signoff/mau_top.toml --early $(TOP_SYNTH)/mau_top.v --out build/signoff/ci/mau_top.early

.PHONY: all lint synth sim model early check floorplan-check signoff ci ci-function-stage ci-function-top ci-early FORCE
