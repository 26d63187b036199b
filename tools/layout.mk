# LAYOUT SETTINGS
LAYOUT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME      ?= /opt/orfs/flow
LAYPNR         ?= $(shell command -v laypnr)
OPENROAD       ?= $(shell command -v openroad)
LAYOUT_THREADS ?= 8
LAYOUT_CORNERS ?= slow fast typical
LAYOUT_BUILD   ?= $(LAYOUT_ROOT)/build
STAGE_VIEWS     = $(LAYOUT_BUILD)/mau_stage/views

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it. Synthesis
# maps no flop to DFFHQx4, which has no scan twin; SDFH stays usable so that repair can size the
# swapped scan flops.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# The top's floorplan revision: base, or strip, which cedes the north tenth of the outline.
TOP_VARIANT ?= base

stage_NAME    = mau_stage
stage_VARIANT = base
stage_NETLIST ?= $(LAYOUT_BUILD)/mau_stage/synth/mau_stage.v
stage_SDC     ?= $(LAYOUT_ROOT)/constraints/mau_stage.sdc
top_NAME      = mau_top
top_VARIANT   = $(TOP_VARIANT)
top_NETLIST   ?= $(LAYOUT_BUILD)/mau_top/synth/mau_top.v
top_SDC       ?= $(LAYOUT_ROOT)/constraints/mau_top.sdc $(LAYOUT_ROOT)/constraints/mau_top.layout.sdc

layout_work    = $(LAYOUT_BUILD)/$($(1)_NAME)/layout
layout_results = $(call layout_work,$(1))/results/asap7/$($(1)_NAME)/$($(1)_VARIANT)

# The new copy replaces the flow's input, and removes the loaded database, when it differs or when
# the first argument names a changed stamp of the level's scripts.
define replace_if_changed
if cmp -s $@.new $@ && [ -z "$(strip $(1))" ]; then rm -f $@.new && touch $@; \
else mv -f $@.new $@ && rm -f $(@D)/1_synth.odb; fi
endef

# One ORFS call for level $(1) and targets $(2). The netlist and its constraints are copied in by
# the rules below, and -o keeps ORFS from running its own synthesis on them.
layout_orfs = mkdir -p $(call layout_work,$(1)) && cd $(call layout_work,$(1)) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/$($(1)_NAME)/config.mk \
    WORK_HOME=$(call layout_work,$(1)) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) FLOW_VARIANT=$($(1)_VARIANT) CONSTRAINTS_SDC=$(call layout_results,$(1))/1_2_yosys.sdc \
    SYNTH_NETLIST_FILES=$($(1)_NETLIST) SDC_FILE=$(call layout_results,$(1))/1_2_yosys.sdc \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' STAGE_VIEWS=$(STAGE_VIEWS) $(LAYOUT_ARGS) \
    -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc \
    $(2)

# NETLISTS INTO THE FLOW
# A netlist or SDC whose content changed removes the loaded database, so every later step is redone.
# A newer date alone, as after a fresh checkout, leaves the copy and the database as they are. The
# stage is a hardened block at the top, so the parameter override on its instances goes: the
# netlist reader takes none on a cell.
define layout_inputs
$(call layout_results,$(1))/1_2_yosys.v: $($(1)_NETLIST) $(2)
	mkdir -p $$(@D)
	sed -E 's/^( *mau_stage) #\(.*\) /\1 /' $$< > $$@.new
	$$(call replace_if_changed,$$(filter $(2),$$?))

$(call layout_results,$(1))/1_2_yosys.sdc: $($(1)_SDC)
	mkdir -p $$(@D)
	cat $$^ > $$@.new
	$$(call replace_if_changed,)

layout-$(1)-inputs: $(call layout_results,$(1))/1_2_yosys.v $(call layout_results,$(1))/1_2_yosys.sdc
endef
$(eval $(call layout_inputs,stage,$(LAYOUT_BUILD)/mau_stage/layout/flow.sha))
$(eval $(call layout_inputs,top,$(LAYOUT_BUILD)/mau_top/layout/flow-$(TOP_VARIANT).sha))

# ORFS follows the files of its steps, not the hooks and settings they read, so a changed
# script or setting of the stage redoes its layout from the netlist. The picture script changes no layout.
$(LAYOUT_BUILD)/mau_stage/layout/flow.sha: FORCE
	$(call content_stamp,$(filter-out %/picture.tcl,$(wildcard $(LAYOUT_ROOT)/flow/mau_stage/* $(LAYOUT_ROOT)/flow/*.tcl)),$(LAYOUT_DONT_USE))

# The top is redone likewise when its scripts, the stage's views or the chain order it follows change.
$(LAYOUT_BUILD)/mau_top/layout/flow-$(TOP_VARIANT).sha: FORCE
	$(call content_stamp,$(filter-out %/picture.tcl,$(wildcard $(LAYOUT_ROOT)/flow/mau_top/* $(LAYOUT_ROOT)/flow/*.tcl)) \
	  $(TOP_STAGE_VIEWS) $(TOP_SCAN_ORDER),$(LAYOUT_DONT_USE) $(TOP_VARIANT))

.PHONY: layout-stage-inputs layout-top-inputs layout-stage-abstract

# STAGE VIEWS FOR THE TOP
# The LEF, the pin file and a Liberty view for each corner, each view written in a session of
# its own so that no corner's clock-to-output leaks into another's. layout-stage-abstract
# writes them from the placed stage, for the early runs of the top, unless views newer than the
# placed stage exist. layout-stage-views writes them from the routed stage, with the netlist,
# parasitics, constraints, GDS and scan chains that the top is built and signed off with.
stage_views = rm -f $(STAGE_VIEWS)/mau_stage.lef; \
  for corner in $(LAYOUT_CORNERS); do \
    $(call layout_orfs,stage,run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/abstract.tcl CORNERS=$$corner \
      RUN_LOG_NAME_STEM=abstract_$$corner VIEWS_DIR=$(STAGE_VIEWS) VIEW_SOURCE=$(1)) > /dev/null || exit 1; \
  done

layout-stage-abstract: layout-stage-inputs
	$(call layout_orfs,stage,place)
	if [ ! -f $(STAGE_VIEWS)/mau_stage.lef ] || \
	   [ $(call layout_results,stage)/3_place.odb -nt $(STAGE_VIEWS)/mau_stage.lef ]; then \
	  $(call stage_views,3_place); \
	fi

layout-stage-views: layout-stage-final
	$(call stage_views,6_final)
	cd $(call layout_results,stage) && \
	  cp 6_final.v $(STAGE_VIEWS)/mau_stage.v && \
	  cp 6_final.spef $(STAGE_VIEWS)/mau_stage.spef && \
	  cp 6_final.sdc $(STAGE_VIEWS)/mau_stage.sdc && \
	  klayout -zz -rd source=6_final.gds -rd target=$(STAGE_VIEWS)/mau_stage.gds -rd block=mau_stage \
	    -r $(LAYOUT_ROOT)/flow/gds_for_merge.py && \
	  cp scan_chains.tsv $(STAGE_VIEWS)/mau_stage_scan_chains.tsv

.PHONY: layout-stage-abstract layout-stage-views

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

# ROUTED STAGE
# The stage to GDS and its final DEF, its floorplan, scan chains and clock tree checked on the
# routed layout, its views for the top and a picture.
STAGE_RESULTS = $(call layout_results,stage)

layout-stage-final: layout-stage-inputs
	$(call layout_orfs,stage,finish)
	test -f $(STAGE_RESULTS)/6_final.def

layout-stage-check-final: layout-stage-final
	CHECK_LEVEL=mau_stage CHECK_DEF=$(STAGE_RESULTS)/6_final.def CHECK_CHAINS=$(STAGE_RESULTS)/scan_chains.tsv \
	  $(OPENROAD) -exit -no_init $(LAYOUT_ROOT)/scripts/check_floorplan.tcl \
	  > $(call layout_work,stage)/check_final.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR)' $(call layout_work,stage)/check_final.log; exit $$status

# Skew and insertion delay at each corner, on the extracted parasitics of the routed stage. The top's
# clock check runs the same measurement for the stage's insertion delay.
STAGE_CLOCK_DEF ?= $(STAGE_RESULTS)/6_final.def
STAGE_CLOCK_SPEF ?= $(STAGE_RESULTS)/6_final.spef
stage_clock = CLOCK_DEF=$(STAGE_CLOCK_DEF) CLOCK_SPEF=$(STAGE_CLOCK_SPEF) \
  CLOCK_SDC=constraints/mau_stage.func.sdc CLOCK_CORNER=$$corner \
  $(OPENROAD) -exit -no_init $(LAYOUT_ROOT)/scripts/clock_tree.tcl

layout-stage-clock: layout-stage-final
	status=0; for corner in slow fast typical; do \
	  $(stage_clock) > $(call layout_work,stage)/clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(CLOCK|core_clk|  macro)' $(call layout_work,stage)/clock_$$corner.log; \
	done; exit $$status

layout-stage-picture-routed: layout-stage-final
	$(call layout_orfs,stage,run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_routed \
	  OPENROAD_EXE=$(OPENROAD) OR_ARGS=-gui QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(STAGE_RESULTS)/6_final.def \
	  PICTURE_PNG=$(call layout_work,stage)/mau_stage_routed.png) > /dev/null

layout-stage: layout-stage-check layout-stage-picture layout-stage-views layout-stage-check-final \
  layout-stage-clock layout-stage-picture-routed

.PHONY: layout-stage layout-stage-final layout-stage-check-final layout-stage-clock layout-stage-picture-routed

# BOTH LEVELS
# The stage to its routed views, and the top through placement, with their checks and pictures.
layout: layout-stage layout-top-check layout-top-picture

.PHONY: layout

# ANY ORFS TARGET
# For example layout-stage-place, or layout-top-do-3_3_place_gp, which redoes one step from the
# database that the step before it saved. ORFS does not follow the hooks, so a changed hook needs
# the do- target of its step.
layout-stage-%: layout-stage-inputs
	$(call layout_orfs,stage,$*)

layout-top-%: layout-top-inputs layout-stage-abstract
	$(call layout_orfs,top,$*)
