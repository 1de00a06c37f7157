# ============================================================================
# Makefile
# Physical design flow for bf_lane and bf_top
# ============================================================================

# A stage reruns when the hash of its inputs changes, never on file dates. Each stage
# leaves a stamp named after that hash, and the next stage's hash includes it.

ROOT       := $(abspath .)
BUILD      := $(ROOT)/build
FLOW_BUILD := $(BUILD)/flow
STAMPS     := $(FLOW_BUILD)/stamps
PYTHON     ?= python3
# Threads per OpenROAD step, pinned so that a run repeats exactly. The lane and
# the top are built one after the other, each alone on the machine.
NUM_CORES  ?= 14
TOP_CORES  ?= 14

# The platform's list is replaced, so it is repeated here with the scan-less flops added.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

LANE_SDC   ?= $(ROOT)/constraints/bf_lane.func.sdc
TOP_SDC    ?= $(ROOT)/constraints/bf_top.func.sdc

# One ORFS step at a time, also under a parallel make. ORFS lists steps as goals of one
# call, which a job server would start together.
ORFS       = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
             DONT_USE_CELLS="$(DONT_USE)"
LANE_ORFS  = $(ORFS) NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=$(ROOT)/flow/bf_lane/config.mk WORK_HOME=$(BUILD)/bf_lane \
             SDC_FILE=$(LANE_SDC) FLOORPLAN_DIR=$(FLOW_BUILD)/bf_lane
# The top on the views of a lane build ($(1): its results)
top_orfs   = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(ROOT)/flow/bf_top/config.mk WORK_HOME=$(BUILD)/bf_top \
             SDC_FILE=$(TOP_SDC) FLOORPLAN_DIR=$(FLOW_BUILD)/bf_top LANE_VIEWS=$(1) LANE_GDS=$(1)/7_eco.gds
TOP_ORFS      = $(call top_orfs,$(LANE_RESULTS))

# The top is laid out on the lane of this revision (its routed views, 7_eco), from
# synthesis on
LANE_RESULTS := $(BUILD)/bf_lane/results/asap7/bf_lane/base
LANE_REPORTS := $(BUILD)/bf_lane/reports/asap7/bf_lane/base
TOP_RESULTS  := $(BUILD)/bf_top/results/asap7/bf_top/base
TOP_REPORTS  := $(BUILD)/bf_top/reports/asap7/bf_top/base
# The top's layout that sign-off, the checks and the scan simulations read: its
# last ECO (14_eco).
TOP_LAYOUT   ?= 14_eco

hash = $(shell (cat /dev/null $(sort $(1)); echo '$(2)') | sha256sum | cut -c1-16)

# ----------------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------------

COMMON_RTL := $(wildcard $(ROOT)/rtl/common/*.sv)
LANE_RTL   := $(COMMON_RTL) $(wildcard $(ROOT)/rtl/lane/*.sv)
TOP_RTL    := $(COMMON_RTL) $(wildcard $(ROOT)/rtl/top/*.sv)
SETTINGS   := $(DONT_USE)

# A level's settings by the stage that first reads them. Settings that no later group
# names count for synthesis, so that every line of a configuration reruns something.
FLOORPLAN_VARS := FOOTPRINT_TCL|PDN_TCL|POST_FLOORPLAN_TCL|POST_TAPCELL_TCL|MACRO_[A-Z_]*|MIN_ROUTING_LAYER|MAX_ROUTING_LAYER
PLACE_VARS     := PLACE_DENSITY|[A-Z_]*GLOBAL_PLACE[A-Z_]*
CTS_VARS       := CTS_[A-Z_]*|REGISTER_TREE_[A-Z_]*|SKIP_CTS_REPAIR_TIMING|PRE_CTS_TCL|POST_CTS_TCL|EARLY_CLOCK_[A-Z_]*|MATCHED_CLOCKS|HOLD_SLACK_MARGIN|BF_SHIFT_SDC|SHIFT_HOLD_[A-Z_]*
ROUTE_VARS     := PRE_GLOBAL_ROUTE_TCL|ROUTING_LAYER_ADJUSTMENTS|DETAILED_ROUTE_END_ITERATION|MIN_CLOCK_ROUTING_LAYER
FINAL_VARS     := PRE_FINAL_REPORT_TCL|GDS_ALLOW_EMPTY|ADDITIONAL_GDS|SKIP_REPORT_METRICS
LATER_VARS     := $(FLOORPLAN_VARS)|$(PLACE_VARS)|$(CTS_VARS)|$(ROUTE_VARS)|$(FINAL_VARS)
settings       = $(shell grep -E '^export +($(2)) ' $(1) | tr -s ' ')
other_settings = $(shell grep -vE '^export +($(LATER_VARS)) ' $(1) | grep -v '^\#' | tr -s ' ')

LANE_CONFIG    := flow/bf_lane/config.mk
LANE_SYNTH     := $(call hash,$(LANE_RTL) $(wildcard $(LANE_SDC)),$(SETTINGS) $(NUM_CORES) $(LANE_SDC) $(call other_settings,$(LANE_CONFIG)))
LANE_FLOORPLAN := $(call hash,flow/floorplan.py flow/scan_swap.tcl,$(LANE_SYNTH) $(call settings,$(LANE_CONFIG),$(FLOORPLAN_VARS)))
LANE_PLACE     := $(call hash,flow/scan_stitch.tcl,$(LANE_FLOORPLAN) $(call settings,$(LANE_CONFIG),$(PLACE_VARS)))
CTS_SCRIPTS    := flow/pre_cts.tcl flow/post_cts.tcl flow/read_constraints.tcl flow/shift_hold.tcl
LANE_CTS       := $(call hash,$(CTS_SCRIPTS) constraints/bf_lane.shift.sdc,$(LANE_PLACE) $(call settings,$(LANE_CONFIG),$(CTS_VARS)))
LANE_ROUTE     := $(call hash,flow/pre_global_route.tcl flow/shift_hold.tcl,$(LANE_CTS) $(call settings,$(LANE_CONFIG),$(ROUTE_VARS)))
LANE_FINAL     := $(call hash,flow/pre_final.tcl,$(LANE_ROUTE) $(call settings,$(LANE_CONFIG),$(FINAL_VARS)))
ECO_MARGINS    := ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=10 ECO_CLOCK_INSERTION=250
LANE_ECO       := $(call hash,flow/eco.tcl flow/eco_procs.tcl flow/gate_liberty.tcl flow/read_constraints.tcl flow/eco_gds.mk constraints/bf_lane.shift.sdc,$(LANE_FINAL) $(ECO_MARGINS))
LANE_ROUTED_VIEWS := $(call hash,flow/write_views.tcl,$(LANE_ECO))
LANE_CHECK     := $(call hash,flow/check_floorplan.py flow/check_placed.tcl,$(LANE_PLACE))

TOP_CONFIG     := flow/bf_top/config.mk
TOP_SYNTH      := $(call hash,$(TOP_RTL) $(wildcard $(TOP_SDC)),$(SETTINGS) $(TOP_CORES) $(TOP_SDC) $(LANE_ROUTED_VIEWS) $(call other_settings,$(TOP_CONFIG)))
TOP_FLOORPLAN  := $(call hash,flow/floorplan.py flow/scan_swap.tcl flow/post_tapcell.tcl,$(TOP_SYNTH) $(call settings,$(TOP_CONFIG),$(FLOORPLAN_VARS)))
TOP_PLACE      := $(call hash,flow/pre_global_place.tcl flow/scan_stitch.tcl,$(TOP_FLOORPLAN) $(call settings,$(TOP_CONFIG),$(PLACE_VARS)))
TOP_CTS_SCRIPTS := flow/top_pre_cts.tcl flow/top_post_cts.tcl flow/core_trunk.tcl flow/register_tree.tcl
TOP_CTS        := $(call hash,$(CTS_SCRIPTS) $(TOP_CTS_SCRIPTS) constraints/bf_top.shift.sdc,$(TOP_PLACE) $(call settings,$(TOP_CONFIG),$(CTS_VARS)))
TOP_ROUTE      := $(call hash,flow/pre_global_route.tcl flow/top_pre_global_route.tcl,$(TOP_CTS) $(call settings,$(TOP_CONFIG),$(ROUTE_VARS)) no-shift-pass)
TOP_FINAL      := $(call hash,flow/pre_final.tcl,$(TOP_ROUTE) $(call settings,$(TOP_CONFIG),$(FINAL_VARS)))
# The ECO times its changes on placement estimates and routes every net again; on
# run top-eco-24 the routed result read setup 30.5 ps below the estimate (-23.2 ps
# against +7.3 ps) and 117 pins over the slew limit that the estimate gave as met. Setup
# is repaired to 30 ps and slew and capacitance to 20% within the limits to keep that room.
TOP_ECO_MARGINS := ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=30 ECO_SLEW_MARGIN=20 ECO_SETUP_REPAIR_MARGIN=30 \
                   ECO_CLOCK_LEAF_SPAN=50
TOP_ECO        := $(call hash,flow/top_eco.tcl flow/eco_procs.tcl flow/gate_liberty.tcl flow/read_constraints.tcl flow/eco_gds.mk constraints/bf_top.shift.sdc,$(TOP_FINAL) $(TOP_ECO_MARGINS))
# The repair stage routes every net again, so its hold and setup targets keep room
# over the routed figures that its estimate does not see (8 ps of hold, 10 ps of setup)
TOP_LAUNCH_MARGINS := ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=30 ECO_SLEW_MARGIN=10 ECO_SETUP_REPAIR_MARGIN=10
TOP_LAUNCH     := $(call hash,flow/top_eco_launch.tcl flow/eco_procs.tcl flow/gate_liberty.tcl flow/read_constraints.tcl flow/launch_gds.mk constraints/bf_top.shift.sdc,$(TOP_ECO) $(TOP_LAUNCH_MARGINS))
# Threshold swaps: 3 ps of setup and hold asked where the cells allow, and a faster
# cell kept only where 25 ps of hold at SS is left through it
TOP_SWAP_MARGINS := ECO_SETUP_MARGIN=30 ECO_SWAP_SETUP_MARGIN=3 ECO_SWAP_HOLD_MARGIN=3 ECO_SWAP_SS_HOLD=25
TOP_SWAP       := $(call hash,flow/top_eco_swap.tcl flow/eco_procs.tcl flow/gate_liberty.tcl flow/read_constraints.tcl flow/layout_gds.mk constraints/bf_top.shift.sdc,$(TOP_LAUNCH) $(TOP_SWAP_MARGINS))
TOP_FIX_MARGINS := ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=30 ECO_SLEW_MARGIN=10
TOP_FIX        := $(call hash,flow/top_eco_fix.tcl flow/eco_procs.tcl flow/gate_liberty.tcl flow/read_constraints.tcl flow/layout_gds.mk constraints/bf_top.shift.sdc,$(TOP_SWAP) $(TOP_FIX_MARGINS))
TOP_FIX2_MARGINS := ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=30 ECO_SLEW_MARGIN=10
TOP_FIX2       := $(call hash,flow/top_eco_fix.tcl flow/eco_procs.tcl flow/gate_liberty.tcl flow/read_constraints.tcl flow/layout_gds.mk constraints/bf_top.shift.sdc,$(TOP_FIX) $(TOP_FIX2_MARGINS))
# Repair of the routed 7_eco with its wires kept (flow/top_eco_fix.tcl, 7_eco to 12_eco):
# slew, then setup on the extracted wires, then delay cells on the hold paths below the
# margin in shift mode at SS and FF and in the functional mode at FF
TOP_REPAIR_MARGINS := ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=30 ECO_SLEW_MARGIN=10 ECO_FIX_SETUP_MARGIN=10
TOP_REPAIR     := $(call hash,flow/top_eco_fix.tcl flow/eco_procs.tcl flow/gate_liberty.tcl flow/read_constraints.tcl flow/layout_gds.mk constraints/bf_top.shift.sdc,$(TOP_ECO) $(TOP_REPAIR_MARGINS))
# Last ECO, on 12_eco (flow/top_eco_clock.tcl, then the
# steps of flow/top_eco_fix.tcl, 13_0_eco to 13_eco): clock leaves with a clock pin
# over 50 ps at TT split into groups of at most 20 um, the output flops' tap delayed
# by BUFx2 steps, then the repair's margins. Its hold lists are taken on 13_0_eco,
# where the split leaves' nets are estimated; routed, they launched 9.6 ps earlier at
# FF on run top-finish-32 (g_slice[1].slice_value[23] to g_ram[7] wd_in[55]: +11.3 ps
# listed, -0.1 ps routed), so hold is asked to 15 ps
# The slice clock gates are cloned first (13_0_gates, flow/gate_clones.tcl): groups of
# at most 4 registers within 50 um, a copy each, the copies in clusters of at most 6
# within 20 um behind a BUFx12f fed from the register tree two levels above its
# leaves (least arrival plus 1 ps a micron, within 40 um, 3 feeds a net at most); the
# enable and scan enable pins in groups of 4 within 40 um behind a BUFx4f each, and
# those behind a BUFx12f at their centre, fed by another beside the net's driver
# where that is more than 80 um away; hold cells out of setup paths below the setup
# margin where hold keeps its margin plus 5 ps; clock steps up to 630 ps at SS on the top's own
# views, which read the slice registers 35 ps later than the flat view (742.6 ps
# against 707.25 ps on 13_eco of run top-finish-33). Thirteen steps in front of the
# early tap, four more than before, bring it towards the other registers. Delay
# buffers go from the scan trunk's end while a lane's scan_clk pin trails its
# core_clk pin by more than 5 ps at TT (13_0_clock), as the lane is signed off with
# the two at one arrival.
TOP_FINISH_MARGINS := ECO_CLOCK_SLEW=50 ECO_CLOCK_SPAN=20 ECO_EARLY_FLOP=u_link_out.tx_fclk ECO_EARLY_STEPS=13 \
                      ECO_HOLD_MARGIN=15 ECO_SETUP_MARGIN=30 ECO_SLEW_MARGIN=10 ECO_FIX_SETUP_MARGIN=10 \
                      ECO_GATE_PATTERN='*slice_gate.u_icg' ECO_GATE_CELL=ICGx3_ASAP7_75t_R ECO_GATE_SPAN=50 \
                      ECO_GATE_COUNT=4 ECO_GATE_FEED_CELL=BUFx12f_ASAP7_75t_SL ECO_GATE_FEED_SPAN=20 \
                      ECO_GATE_FEED_COUNT=6 ECO_GATE_HEIGHT=2 ECO_GATE_WEIGHT=1.0 ECO_GATE_REACH=40 \
                      ECO_GATE_PER_NET=3 ECO_GATE_INPUT_CELL=BUFx4f_ASAP7_75t_SL ECO_GATE_INPUT_SPAN=40 \
                      ECO_GATE_INPUT_COUNT=4 ECO_GATE_TRUNK_CELL=BUFx12f_ASAP7_75t_SL ECO_GATE_GUARD=5 \
                      ECO_GATE_CAP=630 ECO_GATE_TRUNK_REACH=80 ECO_SCAN_TRAIL=5
TOP_FINISH     := $(call hash,flow/gate_clones.tcl flow/top_eco_clock.tcl flow/top_eco_fix.tcl flow/eco_procs.tcl flow/gate_liberty.tcl flow/read_constraints.tcl flow/layout_gds.mk constraints/bf_top.shift.sdc,$(TOP_REPAIR) $(TOP_FINISH_MARGINS))
TOP_FINISH2    := $(call hash,flow/top_eco_fix_second.tcl flow/top_eco_fix.tcl,$(TOP_FINISH) $(TOP_FINISH_MARGINS))
TOP_FINISH3    := $(call hash,flow/top_eco_fix_second.tcl flow/top_eco_fix.tcl,$(TOP_FINISH2) $(TOP_FINISH_MARGINS))
# The stage that writes each layout, and its hash
TOP_LAYOUT_STAGES := 14_eco:top-eco-finish3:$(TOP_FINISH3) 13_eco:top-eco-finish2:$(TOP_FINISH2) 13_5_eco:top-eco-finish:$(TOP_FINISH) 8_eco:top-eco-launch:$(TOP_LAUNCH) 9_eco:top-eco-swap:$(TOP_SWAP) \
                     10_eco:top-eco-fix:$(TOP_FIX) 11_eco:top-eco-fix2:$(TOP_FIX2) 7_eco:top-eco:$(TOP_ECO) \
                     12_eco:top-eco-repair:$(TOP_REPAIR)
TOP_LAYOUT_ENTRY  := $(subst :, ,$(filter $(TOP_LAYOUT):%,$(TOP_LAYOUT_STAGES)))
ifneq ($(words $(TOP_LAYOUT_ENTRY)),3)
  $(error TOP_LAYOUT '$(TOP_LAYOUT)' is none of the top's ECO layouts)
endif
TOP_ROUTED_VIEWS := $(call hash,flow/write_views.tcl,$(word 3,$(TOP_LAYOUT_ENTRY)) $(TOP_LAYOUT) $(LANE_ROUTED_VIEWS))
TOP_CHECK      := $(call hash,flow/check_floorplan.py flow/check_placed.tcl,$(TOP_PLACE))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all lane top clean-stamps
.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-check
.PHONY: lane-eco lane-routed-views
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-eco-launch top-eco-swap top-eco-fix top-eco-fix2 top-check
.PHONY: top-routed-views top-eco-repair top-eco-finish

all: lane-final top-final

lane: lane-final lane-eco lane-routed-views lane-check
top: top-final top-eco top-eco-repair top-eco-finish top-eco-finish2 top-eco-finish3 top-routed-views top-check

lane-synth:     $(STAMPS)/lane-synth.$(LANE_SYNTH)
lane-floorplan: $(STAMPS)/lane-floorplan.$(LANE_FLOORPLAN)
lane-place:     $(STAMPS)/lane-place.$(LANE_PLACE)
lane-cts:       $(STAMPS)/lane-cts.$(LANE_CTS)
lane-route:     $(STAMPS)/lane-route.$(LANE_ROUTE)
lane-final:     $(STAMPS)/lane-final.$(LANE_FINAL)
lane-eco:       $(STAMPS)/lane-eco.$(LANE_ECO)
lane-routed-views: $(STAMPS)/lane-routed-views.$(LANE_ROUTED_VIEWS)
lane-check:     $(STAMPS)/lane-check.$(LANE_CHECK)

top-synth:      $(STAMPS)/top-synth.$(TOP_SYNTH)
top-floorplan:  $(STAMPS)/top-floorplan.$(TOP_FLOORPLAN)
top-place:      $(STAMPS)/top-place.$(TOP_PLACE)
top-cts:        $(STAMPS)/top-cts.$(TOP_CTS)
top-route:      $(STAMPS)/top-route.$(TOP_ROUTE)
top-final:      $(STAMPS)/top-final.$(TOP_FINAL)
top-eco:        $(STAMPS)/top-eco.$(TOP_ECO)
top-eco-launch: $(STAMPS)/top-eco-launch.$(TOP_LAUNCH)
top-eco-swap:   $(STAMPS)/top-eco-swap.$(TOP_SWAP)
top-eco-fix:    $(STAMPS)/top-eco-fix.$(TOP_FIX)
top-eco-fix2:   $(STAMPS)/top-eco-fix2.$(TOP_FIX2)
top-eco-repair: $(STAMPS)/top-eco-repair.$(TOP_REPAIR)
top-eco-finish: $(STAMPS)/top-eco-finish.$(TOP_FINISH)
top-eco-finish2: $(STAMPS)/top-eco-finish2.$(TOP_FINISH2)
top-eco-finish3: $(STAMPS)/top-eco-finish3.$(TOP_FINISH3)
top-routed-views: $(STAMPS)/top-routed-views.$(TOP_ROUTED_VIEWS)
top-check:      $(STAMPS)/top-check.$(TOP_CHECK)

# Stamp: drop the stage's older stamps, then record the hash
define stamp
@rm -f $(STAMPS)/$(1).*
@echo $(2) > $(STAMPS)/$(1).$(2)
endef

$(STAMPS):
	mkdir -p $@

# Constraints, placement and supplies on a database, in the level's own settings
# $(1): ORFS command, $(2): database, $(3): SDC, $(4): log name
define check_placed
$(1) run RUN_SCRIPT=$(ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=$(4) \
  CHECK_ODB=$(2) CHECK_SDC=$(3)
endef

# Global routing with its functional repair, the shift-mode hold pass on its
# parasitics where $(2) is 'shift', then detailed routing and fill. $(1): ORFS command
define route
$(1) do-5_1_grt
$(if $(filter shift,$(2)),$(1) run RUN_SCRIPT=$(ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_shift_hold SHIFT_HOLD_STAGE=grt)
$(1) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endef

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

$(STAMPS)/lane-synth.$(LANE_SYNTH): | $(STAMPS)
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	$(call stamp,lane-synth,$(LANE_SYNTH))

$(STAMPS)/lane-floorplan.$(LANE_FLOORPLAN): | $(STAMPS)/lane-synth.$(LANE_SYNTH)
	$(PYTHON) flow/floorplan.py lane --stat $(LANE_REPORTS)/synth_stat.txt --out $(FLOW_BUILD)/bf_lane
	$(LANE_ORFS) do-floorplan
	$(call stamp,lane-floorplan,$(LANE_FLOORPLAN))

$(STAMPS)/lane-place.$(LANE_PLACE): | $(STAMPS)/lane-floorplan.$(LANE_FLOORPLAN)
	$(LANE_ORFS) do-place
	$(call stamp,lane-place,$(LANE_PLACE))

$(STAMPS)/lane-cts.$(LANE_CTS): | $(STAMPS)/lane-place.$(LANE_PLACE)
	$(LANE_ORFS) do-cts
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  SHIFT_HOLD_STAGE=cts
	$(call stamp,lane-cts,$(LANE_CTS))

$(STAMPS)/lane-route.$(LANE_ROUTE): | $(STAMPS)/lane-cts.$(LANE_CTS)
	$(call route,$(LANE_ORFS),shift)
	$(call stamp,lane-route,$(LANE_ROUTE))

$(STAMPS)/lane-final.$(LANE_FINAL): | $(STAMPS)/lane-route.$(LANE_ROUTE)
	$(LANE_ORFS) do-finish
	$(LANE_ORFS) do-gds
	$(call stamp,lane-final,$(LANE_FINAL))

# Timing ECO of the routed lane: functional budgets first, then the shift-mode hold
# repair within them, routed, extracted and streamed as 7_eco.* beside 6_final. The
# routed views, the top's GDS and sign-off read 7_eco.
$(STAMPS)/lane-eco.$(LANE_ECO): | $(STAMPS)/lane-final.$(LANE_FINAL)
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco_budget \
	  ECO_STEP=budget ECO_BUDGET=$(LANE_RESULTS)/7_eco_budget.tcl $(ECO_MARGINS)
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_2_eco_repair \
	  ECO_STEP=repair ECO_BUDGET=$(LANE_RESULTS)/7_eco_budget.tcl $(ECO_MARGINS)
	$(LANE_ORFS) -f $(ROOT)/flow/eco_gds.mk eco-gds
	$(call stamp,lane-eco,$(LANE_ECO))

# Views of the lane after its ECO, with its extracted parasitics, one session a corner:
# with both corners loaded, the fast view would carry the slow clock-to-output. The
# top runs on these from synthesis on, since a top balanced to the lane's tree before
# routing meets a different clock latency in the final views.
$(STAMPS)/lane-routed-views.$(LANE_ROUTED_VIEWS): | $(STAMPS)/lane-eco.$(LANE_ECO)
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=routed_views_slow \
	  CORNERS=slow VIEW_SOURCE=7_eco
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=routed_views_fast \
	  CORNERS=fast VIEW_SOURCE=7_eco
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=routed_views_typical \
	  CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' VIEW_SOURCE=7_eco
	$(call stamp,lane-routed-views,$(LANE_ROUTED_VIEWS))

$(STAMPS)/lane-check.$(LANE_CHECK): | $(STAMPS)/lane-place.$(LANE_PLACE)
	$(call check_placed,$(LANE_ORFS),$(LANE_RESULTS)/3_place.odb,$(LANE_SDC),check_placed)
	$(PYTHON) flow/check_floorplan.py lane --odb $(LANE_RESULTS)/3_place.odb \
	  --config flow/bf_lane/config.mk --plan $(FLOW_BUILD)/bf_lane/floorplan.json
	$(call stamp,lane-check,$(LANE_CHECK))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(STAMPS)/top-synth.$(TOP_SYNTH): | $(STAMPS)/lane-routed-views.$(LANE_ROUTED_VIEWS)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	$(call stamp,top-synth,$(TOP_SYNTH))

$(STAMPS)/top-floorplan.$(TOP_FLOORPLAN): | $(STAMPS)/top-synth.$(TOP_SYNTH)
	$(PYTHON) flow/floorplan.py top --stat $(TOP_REPORTS)/synth_stat.txt \
	  --lane $(FLOW_BUILD)/bf_lane --out $(FLOW_BUILD)/bf_top
	$(TOP_ORFS) do-floorplan
	$(call stamp,top-floorplan,$(TOP_FLOORPLAN))

$(STAMPS)/top-place.$(TOP_PLACE): | $(STAMPS)/top-floorplan.$(TOP_FLOORPLAN)
	$(TOP_ORFS) do-place
	$(call stamp,top-place,$(TOP_PLACE))

$(STAMPS)/top-cts.$(TOP_CTS): | $(STAMPS)/top-place.$(TOP_PLACE)
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  SHIFT_HOLD_STAGE=cts
	$(call stamp,top-cts,$(TOP_CTS))

# No shift-mode pass at global routing: that pass times shift mode alone, and its
# delay cells took 223 ps of functional setup on AXI to core paths (run top-route-15).
# The top's ECO repairs shift hold within the functional setup budgets instead.
$(STAMPS)/top-route.$(TOP_ROUTE): | $(STAMPS)/top-cts.$(TOP_CTS)
	$(call route,$(TOP_ORFS))
	$(call stamp,top-route,$(TOP_ROUTE))

$(STAMPS)/top-final.$(TOP_FINAL): | $(STAMPS)/top-route.$(TOP_ROUTE)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	$(call stamp,top-final,$(TOP_FINAL))

# Timing ECO of the routed top, one session a step: slew, capacitance and functional
# hold at SS, functional hold at FF, shift-mode hold at both, each delay cell within the
# functional setup budget that the steps before it leave (7_eco_budget.tcl), then
# detailed routing, extraction and the stream, as 7_eco.* beside 6_final. Functional
# steps load one corner, since the forwarded clock's latency mixes corners otherwise.
TOP_ECO_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco.tcl \
              ECO_BUDGET=$(TOP_RESULTS)/7_eco_budget.tcl $(TOP_ECO_MARGINS)
$(STAMPS)/top-eco.$(TOP_ECO): | $(STAMPS)/top-final.$(TOP_FINAL)
	$(TOP_ECO_RUN) ECO_STEP=design CORNERS=slow RUN_LOG_NAME_STEM=7_1_eco_design
	$(TOP_ECO_RUN) ECO_STEP=hold CORNERS=fast RUN_LOG_NAME_STEM=7_2_eco_hold
	$(TOP_ECO_RUN) ECO_STEP=shift RUN_LOG_NAME_STEM=7_3_eco_shift
	$(TOP_ECO_RUN) ECO_STEP=route RUN_LOG_NAME_STEM=7_4_eco_route
	$(TOP_ORFS) -f $(ROOT)/flow/eco_gds.mk eco-gds
	$(call stamp,top-eco,$(TOP_ECO))

# Repair on the routed and extracted 7_eco: slew and setup at SS, then every hold path
# below the margin, in shift mode at SS and FF and in the functional mode at FF, gets
# delay cells at the pin along it of most setup slack at SS; every net is routed again
# from a fresh global routing and the results written as 8_eco.*.
TOP_LAUNCH_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco_launch.tcl $(TOP_LAUNCH_MARGINS)
$(STAMPS)/top-eco-launch.$(TOP_LAUNCH): | $(STAMPS)/top-eco.$(TOP_ECO)
	$(TOP_LAUNCH_RUN) ECO_STEP=list ECO_LAUNCH_SDC=$(ROOT)/constraints/bf_top.shift.sdc \
	  ECO_LAUNCH_LIST=$(TOP_RESULTS)/8_launch_shift.tcl RUN_LOG_NAME_STEM=8_1_launch_shift
	$(TOP_LAUNCH_RUN) ECO_STEP=list ECO_LAUNCH_SDC=$(TOP_SDC) CORNERS=fast \
	  ECO_LAUNCH_LIST=$(TOP_RESULTS)/8_launch_func.tcl RUN_LOG_NAME_STEM=8_1_launch_func
	$(TOP_LAUNCH_RUN) ECO_STEP=insert CORNERS=slow RUN_LOG_NAME_STEM=8_2_launch_insert \
	  ECO_LAUNCH_LISTS="$(TOP_RESULTS)/8_launch_shift.tcl $(TOP_RESULTS)/8_launch_func.tcl"
	$(TOP_LAUNCH_RUN) ECO_STEP=route RUN_LOG_NAME_STEM=8_3_launch_route
	$(TOP_ORFS) -f $(ROOT)/flow/launch_gds.mk launch-gds
	$(call stamp,top-eco-launch,$(TOP_LAUNCH))

# Threshold swaps on the routed and extracted 8_eco (R, L and SL cells share their
# abstract, so no wire changes): the cells on the hold paths below the margin are
# listed in shift mode at SS and FF and in the functional mode at FF, then setup and
# slew are mended one threshold lower off those paths and the listed cells go one
# threshold higher within the setup margin, in the functional mode at SS; the results
# are written and extracted as 9_eco.*
TOP_SWAP_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco_swap.tcl $(TOP_SWAP_MARGINS)
$(STAMPS)/top-eco-swap.$(TOP_SWAP): | $(STAMPS)/top-eco-launch.$(TOP_LAUNCH)
	$(TOP_SWAP_RUN) ECO_STEP=list ECO_SWAP_SDC=$(ROOT)/constraints/bf_top.shift.sdc \
	  ECO_SWAP_LIST=$(TOP_RESULTS)/9_swap_shift.tcl RUN_LOG_NAME_STEM=9_1_swap_shift
	$(TOP_SWAP_RUN) ECO_STEP=list ECO_SWAP_SDC=$(TOP_SDC) CORNERS=fast \
	  ECO_SWAP_LIST=$(TOP_RESULTS)/9_swap_func.tcl RUN_LOG_NAME_STEM=9_1_swap_func
	$(TOP_SWAP_RUN) ECO_STEP=swap CORNERS=slow RUN_LOG_NAME_STEM=9_2_swap \
	  ECO_SWAP_LISTS="$(TOP_RESULTS)/9_swap_shift.tcl $(TOP_RESULTS)/9_swap_func.tcl"
	$(TOP_ORFS) -f $(ROOT)/flow/layout_gds.mk layout-gds LAYOUT=9_eco
	$(call stamp,top-eco-swap,$(TOP_SWAP))

# The steps of the last repair (flow/top_eco_fix.tcl) with its session command
# (1), the number of the database written (2) and the level's command for the GDS
# (3): lists, insert, routing, GDS
define fix_steps
	$(1) ECO_STEP=list ECO_LAUNCH_SDC=$(ROOT)/constraints/bf_top.shift.sdc \
	  ECO_LAUNCH_LIST=$(TOP_RESULTS)/$(2)_fix_shift.tcl RUN_LOG_NAME_STEM=$(2)_1_fix_shift
	$(1) ECO_STEP=list ECO_LAUNCH_SDC=$(TOP_SDC) CORNERS=fast \
	  ECO_LAUNCH_LIST=$(TOP_RESULTS)/$(2)_fix_func.tcl RUN_LOG_NAME_STEM=$(2)_1_fix_func
	$(1) ECO_STEP=insert CORNERS=slow RUN_LOG_NAME_STEM=$(2)_2_fix_insert \
	  ECO_LAUNCH_LISTS="$(TOP_RESULTS)/$(2)_fix_shift.tcl $(TOP_RESULTS)/$(2)_fix_func.tcl"
	$(1) ECO_STEP=route RUN_LOG_NAME_STEM=$(2)_3_fix_route
	$(3) -f $(ROOT)/flow/layout_gds.mk layout-gds LAYOUT=$(2)_eco
endef

# Last repair on the routed and swapped 9_eco with its wires kept: hold paths below
# the margin listed in shift mode at SS and FF and in the functional mode at FF, then
# slew repaired and delay cells put in, the changed nets routed among the kept
# wires, and the results written as 10_eco.*
TOP_FIX_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco_fix.tcl $(TOP_FIX_MARGINS)
$(STAMPS)/top-eco-fix.$(TOP_FIX): | $(STAMPS)/top-eco-swap.$(TOP_SWAP)
	$(call fix_steps,$(TOP_FIX_RUN),10,$(TOP_ORFS))
	$(call stamp,top-eco-fix,$(TOP_FIX))

# The last repair once more, on its own routed and extracted result (10_eco to
# 11_eco): hold paths below a wider margin, since the routing of the changed nets
# among the kept wires moved hold at FF by up to about 8 ps from the insert step's
# estimate (run top-fix-26); repair_design runs only where the extracted wires of
# 10_eco have slew or capacitance violations
TOP_FIX2_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco_fix.tcl $(TOP_FIX2_MARGINS) \
  ECO_FIX_FROM=10_eco ECO_FIX_TO=11_eco
$(STAMPS)/top-eco-fix2.$(TOP_FIX2): | $(STAMPS)/top-eco-fix.$(TOP_FIX)
	$(call fix_steps,$(TOP_FIX2_RUN),11,$(TOP_ORFS))
	$(call stamp,top-eco-fix2,$(TOP_FIX2))

# Repair of the routed 7_eco: hold lists, slew and setup repair with delay cells, the
# changed nets routed among the kept wires, the results written as 12_eco.*
TOP_REPAIR_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco_fix.tcl $(TOP_REPAIR_MARGINS) \
  ECO_FIX_FROM=7_eco ECO_FIX_TO=12_eco
$(STAMPS)/top-eco-repair.$(TOP_REPAIR): | $(STAMPS)/top-eco.$(TOP_ECO)
	$(call fix_steps,$(TOP_REPAIR_RUN),12,$(TOP_ORFS))
	$(call stamp,top-eco-repair,$(TOP_REPAIR))

# Last ECO on 12_eco: the slice clock gates cloned
# beside their registers (13_0_gates), long clock leaves split, the
# early flops' split buffers put beside them and their tap delayed (13_0_clock), the
# drivers of signal pins over their slew limit at SS one threshold lower where no
# larger size helps (13_0_eco), then the repair's steps on the estimates of the
# changed nets (13_5_eco). The next stage repairs once more on that layout's routed
# and extracted wires, which on run top-finish-34 read setup -1.7 ps, shift hold
# -19.5 ps and one slew over its limit where the first pass's estimates had met them.
TOP_FINISH_RUN1 = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco_fix.tcl $(TOP_FINISH_MARGINS) \
  ECO_FIX_FROM=13_0_eco ECO_FIX_TO=13_5_eco
TOP_FINISH2_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco_fix_second.tcl $(TOP_FINISH_MARGINS) \
  ECO_FIX_FROM=13_5_eco ECO_FIX_TO=13_eco
$(STAMPS)/top-eco-finish.$(TOP_FINISH): | $(STAMPS)/top-eco-repair.$(TOP_REPAIR)
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco_clock.tcl $(TOP_FINISH_MARGINS) ECO_CLOCK_PART=gates \
	  ECO_CLOCK_FROM=12_eco ECO_CLOCK_TO=13_0_gates RUN_LOG_NAME_STEM=13_0_gates CORNERS="slow fast"
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco_clock.tcl $(TOP_FINISH_MARGINS) ECO_CLOCK_PART=clock \
	  ECO_CLOCK_FROM=13_0_gates ECO_CLOCK_TO=13_0_clock RUN_LOG_NAME_STEM=13_0_clock CORNERS=typical \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $(LANE_RESULTS)/bf_lane_typical.lib'
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco_clock.tcl $(TOP_FINISH_MARGINS) ECO_CLOCK_PART=slew \
	  ECO_CLOCK_FROM=13_0_clock ECO_CLOCK_TO=13_0_eco RUN_LOG_NAME_STEM=13_0_slew CORNERS=slow
	$(call fix_steps,$(TOP_FINISH_RUN1),13_5,$(TOP_ORFS))
	$(call stamp,top-eco-finish,$(TOP_FINISH))

# The repair's steps once more on 13_5_eco's routed and extracted wires, with pin
# swaps off (flow/top_eco_fix_second.tcl), the results as 13_eco.*
$(STAMPS)/top-eco-finish2.$(TOP_FINISH2): | $(STAMPS)/top-eco-finish.$(TOP_FINISH)
	$(call fix_steps,$(TOP_FINISH2_RUN),13,$(TOP_ORFS))
	$(call stamp,top-eco-finish2,$(TOP_FINISH2))

# The same steps once more on 13_eco's routed wires, where sign-off read shift hold
# at FF -3.6 ps at one endpoint (g_slice[0].slice_value[6] to g_ram[4] wd_in[6],
# run top-finish-35) that 13_5_eco's lists had above the margin; the results as 14_eco.*
TOP_FINISH3_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top_eco_fix_second.tcl $(TOP_FINISH_MARGINS) \
  ECO_FIX_FROM=13_eco ECO_FIX_TO=14_eco
$(STAMPS)/top-eco-finish3.$(TOP_FINISH3): | $(STAMPS)/top-eco-finish2.$(TOP_FINISH2)
	$(call fix_steps,$(TOP_FINISH3_RUN),14,$(TOP_ORFS))
	$(call stamp,top-eco-finish3,$(TOP_FINISH3))

# Views of the top's sign-off layout for the chip's integration, as the lane's: an
# abstract and one Liberty view a corner, the typical one with the memories' and
# the lane's typical views
$(STAMPS)/top-routed-views.$(TOP_ROUTED_VIEWS): | $(word 2,$(TOP_LAYOUT_ENTRY))
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=routed_views_slow \
	  CORNERS=slow VIEW_SOURCE=$(TOP_LAYOUT)
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=routed_views_fast \
	  CORNERS=fast VIEW_SOURCE=$(TOP_LAYOUT)
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=routed_views_typical \
	  CORNERS=typical VIEW_SOURCE=$(TOP_LAYOUT) \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $(LANE_RESULTS)/bf_lane_typical.lib'
	$(call stamp,top-routed-views,$(TOP_ROUTED_VIEWS))

$(STAMPS)/top-check.$(TOP_CHECK): | $(STAMPS)/top-place.$(TOP_PLACE)
	$(call check_placed,$(TOP_ORFS),$(TOP_RESULTS)/3_place.odb,$(TOP_SDC),check_placed)
	$(PYTHON) flow/check_floorplan.py top --odb $(TOP_RESULTS)/3_place.odb \
	  --config flow/bf_top/config.mk --plan $(FLOW_BUILD)/bf_top/floorplan.json
	$(call stamp,top-check,$(TOP_CHECK))

clean-stamps:
	rm -rf $(STAMPS)

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

.PHONY: lane-place-timing top-place-timing

# Placed top as it stands, one session per mode and corner: setup at SS, hold at FF
# $(1): ORFS command, $(2): database, $(3): mode, $(4): corner, $(5): max or min,
# $(6): level (default bf_top)
define report_timing
$(1) run RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(3)_$(4)_$(5) \
  CORNERS=$(4) REPORT_ODB=$(2) REPORT_SDC=$(ROOT)/constraints/$(or $(6),bf_top).$(3).sdc \
  REPORT_CHECK=$(5) REPORT_NAME=$(3) > /dev/null
endef

lane-place-timing:
	$(call report_timing,$(LANE_ORFS),$(LANE_RESULTS)/3_place.odb,func,slow,max,bf_lane)
	$(call report_timing,$(LANE_ORFS),$(LANE_RESULTS)/3_place.odb,shift,slow,max,bf_lane)
	grep -h -A1 '^report: .* corner\|^worst slack\|^tns' $(BUILD)/bf_lane/logs/asap7/bf_lane/base/timing_*.log

top-place-timing:
	$(call report_timing,$(TOP_ORFS),$(TOP_RESULTS)/3_place.odb,func,slow,max)
	$(call report_timing,$(TOP_ORFS),$(TOP_RESULTS)/3_place.odb,shift,slow,max)
	$(call report_timing,$(TOP_ORFS),$(TOP_RESULTS)/3_place.odb,func,fast,min)
	$(call report_timing,$(TOP_ORFS),$(TOP_RESULTS)/3_place.odb,shift,fast,min)
	grep -h -A1 '^report: .* corner\|^worst slack\|^tns' $(BUILD)/bf_top/logs/asap7/bf_top/base/timing_*.log

# Clock arrival at every core_clk register, gate and memory of the top after the
# tree (or ARRIVALS_STAGE), at SS with placement parasitics, and its summary
.PHONY: top-clock-arrivals
ARRIVALS_STAGE ?= 4_cts
top-clock-arrivals:
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_arrivals_$(ARRIVALS_STAGE) \
	  CORNERS=slow ARRIVALS_ODB=$(TOP_RESULTS)/$(ARRIVALS_STAGE).odb ARRIVALS_SDC=$(TOP_SDC) \
	  ARRIVALS_TSV=$(TOP_REPORTS)/clock_arrivals_$(ARRIVALS_STAGE).tsv > /dev/null
	$(PYTHON) flow/clock_arrivals.py $(TOP_REPORTS)/clock_arrivals_$(ARRIVALS_STAGE).tsv

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every item leaves a pass mark only when its command succeeds. An item whose
# prerequisite failed never runs, leaves no mark and counts as failed.
CI_DIR             := $(BUILD)/ci
CI_JOBS            ?= 4
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_CASES           := $(sort $(notdir $(basename $(wildcard $(ROOT)/tests/cases/*.hex))))
CI_ITEMS           := model $(addprefix case-,$(CI_CASES)) lane-function top-function \
                      lane-place lane-floorplan-check lane-early top-synth top-early

# The top is synthesized on its own in CI, with the lane as a black box unless the
# lane's views have been built. A black box keeps its RTL parameters on the instances,
# which no netlist reader takes, so they are stripped. The hardened lane has them fixed.
CI_TOP_ORFS    = $(TOP_ORFS) WORK_HOME=$(CI_DIR)/bf_top
CI_TOP_SYNTH  := $(CI_DIR)/bf_top/results/asap7/bf_top/base/1_2_yosys.v
CI_TOP_NETLIST := $(CI_DIR)/bf_top.v

.PHONY: ci ci-lane ci-lane-place ci-lane-check

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@-$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-item-,$(CI_ITEMS)) \
	  > $(CI_DIR)/ci.log 2>&1
	@passed=0; failed=0; \
	for item in $(CI_ITEMS); do \
	  if [ -f $(CI_DIR)/$$item.pass ]; then \
	    passed=$$((passed + 1)); echo "PASS  $$item"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$item  ($(CI_DIR)/$$item.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run one item into its own log
define ci_item
@echo "ci: $(1) started"
@( $(2) ) > $(CI_DIR)/$(1).log 2>&1
@touch $(CI_DIR)/$(1).pass
@echo "ci: $(1) passed"
endef

# A signoff run passes unless its last line is missing, a failure or an error
ci_signoff = signoff run $(1) --out $(2) > $(2).log 2>&1; status=$$?; cat $(2).log; tail -n 1 $(2).log | grep -q '^SIGNOFF ' && ! tail -n 1 $(2).log | grep -Eq '^SIGNOFF (FAIL|ERROR)' && [ $$status -eq 0 ]

# Model and cases
ci-item-model:
	$(call ci_item,model,$(PYTHON) -m pytest -q model/test_model.py)

ci-item-case-%:
	$(call ci_item,case-$*,$(PYTHON) model/bf_model.py --case tests/cases/$*.hex --check)

# Function checks of both levels
ci-item-lane-function:
	$(call ci_item,lane-function,$(call ci_signoff,signoff/bf_lane.toml --only $(CI_FUNCTION_CHECKS),$(CI_DIR)/bf_lane-function))

ci-item-top-function:
	$(call ci_item,top-function,$(call ci_signoff,signoff/bf_top.toml --only $(CI_FUNCTION_CHECKS),$(CI_DIR)/bf_top-function))

# Lane through global placement
ci-item-lane-place:
	$(call ci_item,lane-place,$(MAKE) --no-print-directory ci-lane-place)

ci-item-lane-floorplan-check: ci-item-lane-place
	$(call ci_item,lane-floorplan-check,$(MAKE) --no-print-directory ci-lane-check)

ci-item-lane-early: ci-item-lane-place
	$(call ci_item,lane-early,$(call ci_signoff,signoff/bf_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb,$(CI_DIR)/bf_lane-early))

# Top synthesis and its constraints
ci-item-top-synth:
	$(call ci_item,top-synth,$(CI_TOP_ORFS) $(CI_TOP_SYNTH) && perl -0pe 's/\bbf_lane\s*\#\((?:[^()]|\([^()]*\))*\)/bf_lane/g' $(CI_TOP_SYNTH) > $(CI_TOP_NETLIST))

ci-item-top-early: ci-item-top-synth
	$(call ci_item,top-early,$(call ci_signoff,signoff/bf_top.toml --early $(CI_TOP_NETLIST),$(CI_DIR)/bf_top-early))

# The lane through global placement, its checks and the floorplan check
ci-lane:
	$(MAKE) --no-print-directory ci-lane-place
	$(MAKE) --no-print-directory ci-lane-check

ci-lane-place: lane-synth lane-floorplan
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call check_placed,$(LANE_ORFS),$(LANE_RESULTS)/3_3_place_gp.odb,$(LANE_SDC),check_placed_gp)

ci-lane-check:
	$(PYTHON) flow/check_floorplan.py lane --odb $(LANE_RESULTS)/3_3_place_gp.odb \
	  --config flow/bf_lane/config.mk --plan $(FLOW_BUILD)/bf_lane/floorplan.json

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-runs checks

# Both levels to GDS, the sign-off command on each (the lane first, since the top's
# levels check reads its verdict), then the project's own checks. Every step runs,
# and the target fails at the end if any of them failed.
signoff:
	$(MAKE) --no-print-directory lane top lane-routed-views top-routed-views
	@status=0; \
	for step in signoff-runs scan-sim reset-x scan-select checks; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

signoff-runs:
	@status=0; \
	for level in bf_lane bf_top; do \
	  signoff run signoff/$$level.toml > $(BUILD)/signoff-$$level.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/signoff-$$level.log; \
	  tail -n 1 $(BUILD)/signoff-$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status

checks:
	$(PYTHON) checks/run_checks.py --build $(BUILD) --stage $(TOP_LAYOUT) \
	  --top-netlist $(TOP_RESULTS)/$(TOP_LAYOUT).v --top-spef $(TOP_RESULTS)/$(TOP_LAYOUT).spef \
	  --lane-netlist $(LANE_RESULTS)/7_eco.v --lane-spef $(LANE_RESULTS)/7_eco.spef \
	  --lane-odb $(LANE_RESULTS)/7_eco.odb

# Shift through every chain of both final netlists, the top with its lanes' netlists
.PHONY: scan-sim reset-x
scan-sim:
	$(PYTHON) tests/scan/scan_shift.py --level bf_lane --netlist $(LANE_RESULTS)/7_eco.v \
	  --work $(BUILD)/scan/sim_bf_lane
	$(PYTHON) tests/scan/scan_shift.py --level bf_top --netlist $(TOP_RESULTS)/$(TOP_LAYOUT).v \
	  --block bf_lane=$(LANE_RESULTS)/7_eco.v,$(LANE_REPORTS)/scan_chains.txt \
	  --work $(BUILD)/scan/sim_bf_top

# Scan ports of both final netlists in functional mode, for the reason of their exceptions
.PHONY: scan-select
scan-select:
	$(PYTHON) checks/scan_select.py --level bf_lane --netlist $(LANE_RESULTS)/7_eco.v \
	  --work $(BUILD)/scan/select_bf_lane
	$(PYTHON) checks/scan_select.py --level bf_top --netlist $(TOP_RESULTS)/$(TOP_LAYOUT).v \
	  --lane-lib $(LANE_RESULTS)/bf_lane_slow.lib --work $(BUILD)/scan/select_bf_top

# Four-state simulation of the RTL from reset
reset-x:
	$(PYTHON) tests/reset_x/run_reset_x.py --work $(BUILD)/scan/reset_x

# Link capture paths of the lane at one stage (CAPTURE_ODB, default the clock tree's),
# functional mode at SS and shift mode at FF and SS, logs capture_*.log in its logs
.PHONY: lane-capture
CAPTURE_ODB ?= 4_cts.odb
lane-capture:
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_capture.tcl RUN_LOG_NAME_STEM=capture_func_slow \
	  CORNERS=slow REPORT_ODB=$(CAPTURE_ODB) REPORT_SDC=$(ROOT)/constraints/bf_lane.func.sdc
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_capture.tcl RUN_LOG_NAME_STEM=capture_shift_fast \
	  CORNERS=fast REPORT_ODB=$(CAPTURE_ODB) REPORT_SDC=$(ROOT)/constraints/bf_lane.shift.sdc
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_capture.tcl RUN_LOG_NAME_STEM=capture_shift_slow \
	  CORNERS=slow REPORT_ODB=$(CAPTURE_ODB) REPORT_SDC=$(ROOT)/constraints/bf_lane.shift.sdc

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: pictures

# Placed top and lane, and the routed top, for the documents, from the databases as
# they stand
pictures:
	mkdir -p doc/figures
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(ROOT)/doc/figures/top_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_picture.tcl
	PICTURE_ODB=$(LANE_RESULTS)/3_place.odb PICTURE_PNG=$(ROOT)/doc/figures/lane_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_picture.tcl
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=$(ROOT)/doc/figures/top_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_picture.tcl
