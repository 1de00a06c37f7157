# ============================================================================
# config.mk
# ORFS settings for the bf_lane partition
# ============================================================================

PROJECT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS  := $(PROJECT_ROOT)/flow
FLOORPLAN_DIR ?= $(PROJECT_ROOT)/build/flow/bf_lane

export PLATFORM        = asap7
export DESIGN_NAME     = bf_lane
export DESIGN_NICKNAME = bf_lane

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES         = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                               $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SYNTH_HDL_FRONTEND    = slang
export SDC_FILE             ?= $(PROJECT_ROOT)/constraints/bf_lane.func.sdc
export BF_SDC                = $(SDC_FILE)
export BF_SHIFT_SDC          = $(PROJECT_ROOT)/constraints/bf_lane.shift.sdc

# Mapping at the slow corner, with three Vt flavours and plain adders for speed
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0

# The elastic buffer is inferred as a memory of up to 32 rows of 257 bits
export SYNTH_MEMORY_MAX_BITS = 16384

# Both corners in every OpenROAD step
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL         = $(FLOORPLAN_DIR)/pins.tcl
export PDN_TCL               = $(FLOORPLAN_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Close to the lane's mean density before the clock tree, so that the delay cells of
# the scan hops find room beside their flops. At 0.66 the buffer rows reached 93%
# after hold repair and global routing overflowed (run lane-grt-10).
export PLACE_DENSITY         = 0.52
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export HOLD_SLACK_MARGIN     = 15

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = $(FLOW_SCRIPTS)/pre_cts.tcl
# Capture flops on a buffer of their own, ahead of the balanced rx_fclk tree.
# The placer puts the two frame flops about 60 um from the eight data flops at
# the west edge, and the buffer sits at their centre. A BUFx4 there gave 50 ps
# at its output and 60.4 ps at the frame flops at TT (run lane-eco-18), over
# the 60 ps limit; BUFx12 has about a third of its output resistance.
export EARLY_CLOCK_SINKS     = u_capture.*
export EARLY_CLOCK_BUFFER    = BUFx12_ASAP7_75t_L
# The capture flops and their input buffers beside the link ports, and the scan
# clock multiplexer sized up beside rx_fclk (flow/pre_cts.tcl)
export EARLY_CLOCK_SINKS_AT_PORTS = 1
# The scan clock's leg to that multiplexer, repeated (flow/post_cts.tcl)
export EARLY_CLOCK_SCAN_PORT = scan_clk
export EARLY_CLOCK_REPEATER_SPACING = 45
export POST_CTS_TCL          = $(FLOW_SCRIPTS)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/pre_global_route.tcl
export ROUTING_LAYER_ADJUSTMENTS = M2 0.20 M3 0.12 M4 0.12 M5 0.12
# The last few violations held detailed routing at 14 from its fifth iteration on,
# at five minutes an iteration (run lane-route-11)
export DETAILED_ROUTE_END_ITERATION = 8

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS   = 1
