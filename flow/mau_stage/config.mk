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
# The core is one lane's macro column plus a north band of full-width rows tall. Its width
# stays release 1.2's (STAGE_CORE_WIDTH), around which the top is laid out, and the floorplan
# hook reports the width that the target utilization alone would give. Rows stop a
# site short of every macro. The macros' widths are no whole number of sites, so a row that
# starts at the next site would leave its rails 0.01 um from the macros' M1 and M2 obstruction,
# under the spacing rule.
export CORE_UTILIZATION  = 56
export STAGE_CORE_WIDTH  = 108.216
export STAGE_CELL_GROWTH = 1.13
export STAGE_NORTH_BAND  = 6.0
export CORE_MARGIN       = 1.08
export MACRO_ROWS_HALO_X = 0.054
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO  = 4.32 0
export PRE_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/after_grid.tcl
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
export POST_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/report_placed.tcl

# SPARE CELLS
# On from release 1.2. The chain hook first places clusters of spares, one
# in each tile of about SPARE_PITCH um and SPARE_UNIT_CLUSTERS more beside each unit whose cells
# match a pattern of SPARE_UNITS (the lane control of each lane, the table sweep and each lane's
# state unit), and the floorplan sizes the core with them.
export SPARE_CELLS         ?= 1
export SPARE_CELL_SUFFIX    = _ASAP7_75t_R
export SPARE_CLUSTER        = INVx1:2 BUFx2:1 BUFx4:1 NAND2x1:2 NOR2x1:2 AND2x2:1 AOI21x1:1 OAI21x1:1 \
                              AO22x1:1 XOR2x2:1 SDFHx1:2
export SPARE_PITCH          = 24
export SPARE_UNITS          = ^u_lane0\.[^.]+$$ ^u_lane1\.[^.]+$$ ^u_sweep\. ^u_lane0\.u_state_unit\. \
                              ^u_lane1\.u_state_unit\.
export SPARE_UNIT_CLUSTERS  = 1
export SPARE_TABLE         ?=

# CLOCK TREE
# A tree of SLVT BUFx12f and BUFx16f with its skew bounded, so the builder does not trade skew for slack.
# Behind it the scan chains are linked again leaf by leaf, and timing is repaired once the
# constraints are read again: see the hooks. Hold keeps 7 ps in hand, since flat timing of the
# chip reads hold inside a block 4 to 6 ps worse and sign-off reads it about 1 ps under the flow.
# The 10 ps of release 1.0 padded some 140 more ends, each with a buffer of its own.
export PRE_CTS_TCL            = $(LEVEL_DIR)/clock_tree.tcl
export CTS_ARGS               = -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL" -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/after_tree.tcl
export HOLD_SLACK_MARGIN      = 7
# The register files' gates take their clock from further up the tree, up to this much before
# the flops' mean at the slow corner, inside the 30 ps that the clock check allows a macro.
export STATE_BANK_EARLY_PS    = 24
# The configuration's gates take their clock from further up the tree in the same way, for the paths
# from the profile registers into the action units (config_clock.tcl).
export CONFIG_GATE_PATTERN    = ^u_config\.
export CONFIG_EARLY_PS        = 24
# Repair stops at the margin, so the state unit's path ended 17 ps above it at sign-off however
# early the bank was clocked. Flat timing of the top reads the stage's paths from the configuration
# into the action results 25 to 28 ps worse than the stage alone does, and with a margin of 8 ps left
# them +1.8 ps in release 1.3's first layouts; a margin of 30 ps gave +27.8 ps flat for 2% more cells.
export SETUP_SLACK_MARGIN     = 30

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISH
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/report_final.tcl
