# LAYOUT SETTINGS
LAYOUT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME      ?= /opt/orfs/flow
LAYPNR         ?= $(shell command -v laypnr)
OPENROAD       ?= $(shell command -v openroad)
LAYOUT_THREADS ?= 4
LAYOUT_CORNERS ?= slow fast typical
LAYOUT_BUILD   ?= $(LAYOUT_ROOT)/build
STAGE_VIEWS     = $(LAYOUT_BUILD)/mau_stage/views

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it. Synthesis
# maps no flop to DFFHQx4, which has no scan twin; SDFH stays usable so that repair can size the
# swapped scan flops.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

stage_NAME    = mau_stage
stage_NETLIST ?= $(LAYOUT_BUILD)/mau_stage/synth/mau_stage.v
stage_SDC     ?= $(LAYOUT_ROOT)/constraints/mau_stage.sdc
top_NAME      = mau_top
top_NETLIST   ?= $(LAYOUT_BUILD)/mau_top/synth/mau_top.v
top_SDC       ?= $(LAYOUT_ROOT)/constraints/mau_top.sdc

layout_work    = $(LAYOUT_BUILD)/$($(1)_NAME)/layout
layout_results = $(call layout_work,$(1))/results/asap7/$($(1)_NAME)/base

# One ORFS call for level $(1) and targets $(2). The netlist and its constraints are copied in by
# the rules below, and -o keeps ORFS from running its own synthesis on them.
layout_orfs = mkdir -p $(call layout_work,$(1)) && cd $(call layout_work,$(1)) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/$($(1)_NAME)/config.mk \
    WORK_HOME=$(call layout_work,$(1)) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) \
    SYNTH_NETLIST_FILES=$($(1)_NETLIST) SDC_FILE=$($(1)_SDC) \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' STAGE_VIEWS=$(STAGE_VIEWS) $(LAYOUT_ARGS) \
    -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc \
    $(2)

# NETLISTS INTO THE FLOW
# A new netlist or SDC removes the loaded database, so every later step is redone. The stage is a
# hardened block at the top, so the parameter override on its instances goes: the netlist reader
# takes none on a cell.
define layout_inputs
$(call layout_results,$(1))/1_2_yosys.v: $($(1)_NETLIST)
	mkdir -p $$(@D)
	sed -E 's/^( *mau_stage) #\(.*\) /\1 /' $$< > $$@
	rm -f $$(@D)/1_synth.odb

$(call layout_results,$(1))/1_2_yosys.sdc: $($(1)_SDC)
	mkdir -p $$(@D)
	cp $$< $$@
	rm -f $$(@D)/1_synth.odb

layout-$(1)-inputs: $(call layout_results,$(1))/1_2_yosys.v $(call layout_results,$(1))/1_2_yosys.sdc
endef
$(eval $(call layout_inputs,stage))
$(eval $(call layout_inputs,top))

.PHONY: layout-stage-inputs layout-top-inputs layout-stage-abstract

# STAGE VIEWS FOR THE TOP
# The placed stage's LEF, and a Liberty view for each corner, each written in a session of its
# own so that no corner's clock-to-output leaks into another's view. They are written again
# whenever the placed stage is newer.
layout-stage-abstract: layout-stage-inputs
	$(call layout_orfs,stage,place)
	if [ ! -f $(STAGE_VIEWS)/mau_stage.lef ] || \
	   [ $(call layout_results,stage)/3_place.odb -nt $(STAGE_VIEWS)/mau_stage.lef ]; then \
	  rm -f $(STAGE_VIEWS)/mau_stage.lef; \
	  for corner in $(LAYOUT_CORNERS); do \
	    $(call layout_orfs,stage,run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/abstract.tcl CORNERS=$$corner \
	      RUN_LOG_NAME_STEM=abstract_$$corner VIEWS_DIR=$(STAGE_VIEWS)) > /dev/null || exit 1; \
	  done; \
	fi

# PLACED DEF, CHECK AND PICTURE
# openroad reads no database of laypnr's, so both the floorplan check and the picture take the
# placed level as DEF.
define layout_views
layout-$(1)-placed-def: layout-$(1)-inputs $(2)
	$$(call layout_orfs,$(1),place)
	cd $$(call layout_results,$(1)) && ODB_FILE=3_place.odb DEF_FILE=3_place.def \
	  $$(LAYPNR) -exit -no_init $$(FLOW_HOME)/scripts/write_def.tcl > /dev/null

layout-$(1)-check: layout-$(1)-placed-def
	CHECK_LEVEL=$$($(1)_NAME) CHECK_DEF=$$(call layout_results,$(1))/3_place.def \
	  STAGE_VIEWS=$$(STAGE_VIEWS) $$(OPENROAD) -exit -no_init $$(LAYOUT_ROOT)/scripts/check_floorplan.tcl

layout-$(1)-picture: layout-$(1)-placed-def
	$$(call layout_orfs,$(1),run RUN_SCRIPT=$$(LAYOUT_ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	  OPENROAD_EXE=$$(OPENROAD) OR_ARGS=-gui QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$$(call layout_results,$(1))/3_place.def \
	  PICTURE_PNG=$$(call layout_work,$(1))/$$($(1)_NAME)_placed.png) > /dev/null

.PHONY: layout-$(1)-placed-def layout-$(1)-check layout-$(1)-picture
endef
$(eval $(call layout_views,stage,))
$(eval $(call layout_views,top,layout-stage-abstract))

# BOTH LEVELS
# Both levels through placement, with their floorplan checks and pictures.
layout: layout-stage-check layout-top-check layout-stage-picture layout-top-picture

.PHONY: layout

# ANY ORFS TARGET
# For example layout-stage-place, or layout-top-do-3_3_place_gp, which redoes one step from the
# database that the step before it saved. ORFS does not follow the hooks, so a changed hook needs
# the do- target of its step.
layout-stage-%: layout-stage-inputs
	$(call layout_orfs,stage,$*)

layout-top-%: layout-top-inputs layout-stage-abstract
	$(call layout_orfs,top,$*)
