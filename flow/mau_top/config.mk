LEVEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME     = mau_top
export DESIGN_NICKNAME = mau_top
export PLATFORM        = asap7

# NETLIST AND CONSTRAINTS
# The stage is a black box in the netlist. Its placed abstract and timing views come from the
# stage's own run.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/mau_top/synth/mau_top.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/mau_top.sdc
STAGE_VIEWS ?= $(PROJECT_DIR)/build/mau_stage/views

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(STAGE_VIEWS)/mau_stage.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(STAGE_VIEWS)/mau_stage_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(STAGE_VIEWS)/mau_stage_fast.lib
export GDS_ALLOW_EMPTY  = fake.*

# FLOORPLAN
# The outline follows from the stage's size and these regions (um): see the floorplan hook.
export TOP_WEST_REGION   = 135
export TOP_EAST_REGION   = 25
export STAGE_CHANNEL     = 8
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
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export SKIP_REPORT_METRICS    = 1
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/report_placed.tcl
