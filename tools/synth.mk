# SYNTHESIS
# gatesyn, one run a level: the stage alone, and the top with the stage as a black box. Each run is redone
# when the content of its inputs changes, through a stamp file that is rewritten only when their hash does.

GATESYN ?= gatesyn
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

# ACTION_UNITS empty keeps the RTL's own value, against which sign-off compares the netlist.
ACTION_UNITS ?=

STAGE_SYNTH := build/mau_stage/synth
TOP_SYNTH := build/mau_top/synth
STAGE_SYNTH_INPUTS := $(STAGE_RTL) $(wildcard syn/*.v) constraints/mau_stage.sdc constraints/mau_stage.func.sdc \
  tools/synth_setup.tcl tools/synth_stage.tcl
TOP_SYNTH_INPUTS := $(TOP_RTL) $(wildcard syn/*.v) constraints/mau_top.sdc constraints/mau_top.func.sdc \
  tools/synth_setup.tcl tools/synth_top.tcl

$(STAGE_SYNTH)/inputs.sha: FORCE
	$(call content_stamp,$(STAGE_SYNTH_INPUTS),$(GATESYN_VERSION) ACTION_UNITS=$(ACTION_UNITS))

$(TOP_SYNTH)/inputs.sha: FORCE
	$(call content_stamp,$(TOP_SYNTH_INPUTS),$(GATESYN_VERSION))

$(STAGE_SYNTH)/mau_stage.v: $(STAGE_SYNTH)/inputs.sha
	rm -rf $(STAGE_SYNTH)/stages
	$(GATESYN) tools/synth_stage.tcl $(STAGE_SYNTH) $(or $(ACTION_UNITS),-) $(STAGE_RTL) \
	  > $(STAGE_SYNTH)/synth.log 2>&1 || { tail -20 $(STAGE_SYNTH)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-6]' $(STAGE_SYNTH)/synth.log | cut -c1-300
	cp constraints/mau_stage.sdc $(STAGE_SYNTH)/mau_stage.sdc

$(TOP_SYNTH)/mau_top.v: $(TOP_SYNTH)/inputs.sha
	rm -rf $(TOP_SYNTH)/stages
	$(GATESYN) tools/synth_top.tcl $(TOP_SYNTH) $(TOP_RTL) \
	  > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-6]' $(TOP_SYNTH)/synth.log | cut -c1-300
	cp constraints/mau_top.sdc $(TOP_SYNTH)/mau_top.sdc

# LINT
# The chip rules on the RTL of both levels, with the macro models trusted as they stand.
LINT_MODELS := $(foreach model,$(wildcard model/macros/*.v),--ours $(model))

rtl-lint-tool:
	$(GATESYN) lint --rules chip --portable --top mau_top $(LINT_MODELS) $(TOP_RTL)

.PHONY: rtl-lint-tool
