LEVEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME     = mau_stage
export DESIGN_NICKNAME = mau_stage
export PLATFORM        = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/mau_stage/synth/mau_stage.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/mau_stage.sdc

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

STAGE_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS += $(foreach macro,$(STAGE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(STAGE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# FLOORPLAN
# The core is as tall as one lane's macro column and as wide as the area needs at the target
# utilization, counted over cells (each plain flop as its scan twin), taps and macros.
export CORE_UTILIZATION  = 56
export CORE_MARGIN       = 1.08
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO  = 4.32 0
export PRE_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/macro_halos.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/pins.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62
export SKIP_REPORT_METRICS    = 1
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/report_placed.tcl
