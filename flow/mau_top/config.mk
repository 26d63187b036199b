LEVEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME     = mau_top
export DESIGN_NICKNAME = mau_top
export PLATFORM        = asap7

# NETLIST AND CONSTRAINTS
# The stage is a black box in the netlist. Its abstract, timing views and GDS come from the
# stage's own run.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/mau_top/synth/mau_top.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/mau_top.sdc
export STAGE_VIEWS ?= $(PROJECT_DIR)/build/mau_stage/views

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(STAGE_VIEWS)/mau_stage.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(STAGE_VIEWS)/mau_stage_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(STAGE_VIEWS)/mau_stage_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(STAGE_VIEWS)/mau_stage_typical.lib
export ADDITIONAL_GDS   = $(STAGE_VIEWS)/mau_stage.gds
export GDS_ALLOW_EMPTY ?= fake.*

# FLOORPLAN
# The outline follows from the stage's size and these regions (um): see the floorplan hook.
export TOP_WEST_REGION   = 135
export TOP_EAST_REGION   = 25
export STAGE_CHANNEL     = 8
export STAGE_NORTH_HALO  = 2.16
export CORE_MARGIN       = 1.08
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO  = 4.32 0
export PRE_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/regions.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/macro_halos.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL        = $(LEVEL_DIR)/scan_chains.tcl

# SCAN
# Where the top's flops stand in each core chain: before_stage or after_stage. Behind the stage,
# each core chain leaves the stage's scan_out pin for the top's own flops and ends at the top's
# scan_out port, so the netlist's direct tie from the stage pin to the port is cut and the
# sign-off netlist keeps the RTL's port drivers as scan-only logic (top layout record, run J).
export SCAN_TOP_RUN ?= after_stage
# A final chain table whose order the chains keep, for a revision that follows another; empty
# stitches by location.
export SCAN_ORDER_TABLE ?=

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

# SPARE CELLS
# On from release 1.2. The chain hook first places clusters of spares, one
# in each tile of about SPARE_PITCH um and SPARE_UNIT_CLUSTERS more beside each unit whose cells
# match a pattern of SPARE_UNITS (the ring node, the command unit and each reset synchronizer).
# The strip revision makes the base revision's clusters again, by name, so that both revisions
# keep one netlist and one scan order.
export SPARE_CELLS         ?= 1
export SPARE_CELL_SUFFIX    = _ASAP7_75t_R
export SPARE_CLUSTER        = INVx1:2 BUFx2:1 BUFx4:1 NAND2x1:2 NOR2x1:2 AND2x2:1 AOI21x1:1 OAI21x1:1 \
                              AO22x1:1 XOR2x2:1 SDFHx1:2
export SPARE_PITCH          = 42
export SPARE_UNITS          = ^u_ring_node\. ^u_command_unit\. ^u_core_reset_sync\. ^u_ring_reset_sync\.
export SPARE_UNIT_CLUSTERS  = 2
export SPARE_TABLE         ?= $(if $(filter strip,$(FLOW_VARIANT)),$(WORK_HOME)/results/asap7/mau_top/base/spare_cells.tsv)

# CLOCK TREE
# A tree of SLVT BUFx12f to BUFx24 with its skew bounded, from the clock pin in the middle of the
# north edge. The stages' clock pins carry their own insertion delay in their timing views, which
# the builder takes into the balance. Timing is repaired behind the tree once the constraints are
# read again.
export PRE_CTS_TCL            = $(LEVEL_DIR)/clock_tree.tcl
export CTS_ARGS               = -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/after_tree.tcl
# A leaf of at most this many registers gets a delay buffer where that brings it nearer the mean.
export SMALL_LEAF_REGISTERS   = 6
# Buffers that may delay a stage's clock pin towards the top registers' mean (after_tree.tcl).
export STAGE_DELAY_CELLS      = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# The front end's ingress registers take their clock up to EARLY_CAPTURE_PS before the mean
# arrival at the fast corner, and none of them more than EARLY_CAPTURE_SLOW_PS before it at the
# slow corner, where the tree spreads 1.6 to 1.8 times as wide. The egress data registers take
# it two tree buffers later (see the hook). Both stay inside the 47 ps that sign-off allows at
# port registers, the slow limit with 11 ps to spare, since routing took one group's lead from
# 39.5 ps after the tree to 45.0 ps.
export EARLY_CAPTURE_PS       = 25
export EARLY_CAPTURE_SLOW_PS  = 36
export LATE_LAUNCH_BUFFERS    = 2
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ROUTING
# Hold is repaired again on the extracted routes, with a smaller margin than after the tree. The 4 ps
# leave the ingress ports +1.2 to +2.5 ps at FF in flat timing of release 1.3's layouts; a margin of
# 12 ps gave +10.8 ps but 1,191 more hold buffers, 18.0% of the base revision's cells.
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route_repair.tcl
export ROUTED_HOLD_MARGIN    = 4

# FINISHING
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl
