# ============================================================================
# config.mk
# ORFS settings for the bf_top level
# ============================================================================

PROJECT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS  := $(PROJECT_ROOT)/flow
FLOORPLAN_DIR ?= $(PROJECT_ROOT)/build/flow/bf_top
LANE_VIEWS    ?= $(PROJECT_ROOT)/build/bf_lane/results/asap7/bf_lane/base

export PLATFORM        = asap7
export DESIGN_NAME     = bf_top
export DESIGN_NICKNAME = bf_top

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

MEMORIES    = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_256x256
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# Without the lane's views, only synthesis can run, with bf_lane read from its RTL
# as a black box. Continuous integration uses this to check the top's constraints.
ifneq ($(wildcard $(LANE_VIEWS)/bf_lane_slow.lib),)
LANE_LEF       = $(LANE_VIEWS)/bf_lane.lef
LANE_SLOW_LIB  = $(LANE_VIEWS)/bf_lane_slow.lib
LANE_FAST_LIB  = $(LANE_VIEWS)/bf_lane_fast.lib
LANE_GDS      ?= $(LANE_VIEWS)/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
else
LANE_RTL       = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SYNTH_BLACKBOXES = bf_lane
endif

export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) $(LANE_LEF)
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(LANE_SLOW_LIB)

# The memories have a typical view only, so the same file serves both corners.
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_FAST_LIB)
export CORNERS         = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The lanes and memories are black boxes, taken from their Liberty views where they exist.
export VERILOG_FILES         = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                               $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) $(LANE_RTL)
export SYNTH_HDL_FRONTEND    = slang
export SDC_FILE             ?= $(PROJECT_ROOT)/constraints/bf_top.func.sdc
export BF_SDC                = $(SDC_FILE)
export BF_SHIFT_SDC          = $(PROJECT_ROOT)/constraints/bf_top.shift.sdc

export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL         = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL   = $(FLOORPLAN_DIR)/macros.tcl
export PDN_TCL               = $(FLOORPLAN_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 2.16
export POST_TAPCELL_TCL      = $(FLOW_SCRIPTS)/post_tapcell.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
# No slew or capacitance margin: a 20% slew margin (run top-route-14) added 1,184
# buffers in placement and 1,240 at global routing, most of them in the channel
# between the accumulator columns, and global routing no longer converged there.
# The 452 pins over 320 ps at SS in run top-route-13 are select nets of the lag
# unit's read multiplexers, which run 100 um along that channel
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# The routed top missed shift hold by up to 61 ps on hops that the estimates had closed
export HOLD_SLACK_MARGIN     = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT tree buffers: the register tree's insertion delay sets the flat insertion delay
# against the specification's 595 ps, and the lanes' trunk (core_trunk.tcl) takes the
# same threshold voltage, so that both sides track each other across corners. Clusters
# of 20 sinks within 40 um held the leaf nets short over the accumulator columns.
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_CLUSTER_SIZE      = 20
export CTS_CLUSTER_DIAMETER  = 40
export SKIP_CTS_REPAIR_TIMING = 1
# The lanes' clock pins come off the tree before it is built and hang on the
# corridor trunk after it (top_post_cts.tcl)
export PRE_CTS_TCL           = $(FLOW_SCRIPTS)/top_pre_cts.tcl
# The registers hang on an H-tree of equal arms with taps over regions of at most
# 45 um (register_tree.tcl); clock gates three levels above the taps; taps matched
# with BUFx2 steps of about 12 ps at SS
export REGISTER_TREE_TAP_SIZE    = 45
export REGISTER_TREE_GATE_LEVELS = 3
export REGISTER_TREE_DELAY_CELL  = BUFx2_ASAP7_75t_SL
export REGISTER_TREE_TAP_STEP    = 12
# Output link flops on an early tap beside the east pins
export EARLY_CLOCK_SINKS     = u_link_out.tx_fclk* u_link_out.tx_data*
export EARLY_CLOCK_BUFFER    = BUFx8_ASAP7_75t_L
# The AXI registers exchange data with core registers every other core cycle
export MATCHED_CLOCKS        = axi_clk core_clk
export POST_CTS_TCL          = $(FLOW_SCRIPTS)/top_post_cts.tcl
# Shift hold repair leaves the output link pins alone, because its delay cells would
# lengthen the forwarded clock's insertion in the functional mode
export SHIFT_HOLD_KEEP_PORTS = tx_data[*] tx_fclk

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# Clock nets from M5 up, the layer of the trees' wire estimate
export MIN_CLOCK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/top_pre_global_route.tcl
# The last few violations can hold detailed routing for dozens of iterations of
# several minutes each; what is left is listed and repaired by ECO
export DETAILED_ROUTE_END_ITERATION = 12

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/pre_final.tcl
export GDS_ALLOW_EMPTY       = fake.*
export SKIP_REPORT_METRICS   = 1
