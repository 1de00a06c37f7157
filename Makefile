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
NUM_CORES  ?= 8

# The platform's list is replaced, so it is repeated here with the scan-less flops added.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

LANE_SDC   ?= $(ROOT)/constraints/bf_lane.func.sdc
TOP_SDC    ?= $(ROOT)/constraints/bf_top.func.sdc

ORFS       = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
             NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
LANE_ORFS  = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/bf_lane/config.mk WORK_HOME=$(BUILD)/bf_lane \
             SDC_FILE=$(LANE_SDC)
TOP_ORFS   = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/bf_top/config.mk WORK_HOME=$(BUILD)/bf_top \
             SDC_FILE=$(TOP_SDC)

LANE_RESULTS := $(BUILD)/bf_lane/results/asap7/bf_lane/base
LANE_REPORTS := $(BUILD)/bf_lane/reports/asap7/bf_lane/base
TOP_RESULTS  := $(BUILD)/bf_top/results/asap7/bf_top/base
TOP_REPORTS  := $(BUILD)/bf_top/reports/asap7/bf_top/base

hash = $(shell (cat /dev/null $(sort $(1)); echo '$(2)') | sha256sum | cut -c1-16)

# ----------------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------------

COMMON_RTL := $(wildcard $(ROOT)/rtl/common/*.sv)
LANE_RTL   := $(COMMON_RTL) $(wildcard $(ROOT)/rtl/lane/*.sv)
TOP_RTL    := $(COMMON_RTL) $(wildcard $(ROOT)/rtl/top/*.sv)
SETTINGS   := $(DONT_USE) $(NUM_CORES)

LANE_SYNTH     := $(call hash,$(LANE_RTL) $(wildcard $(LANE_SDC)) flow/bf_lane/config.mk,$(SETTINGS) $(LANE_SDC))
LANE_FLOORPLAN := $(call hash,flow/floorplan.py flow/scan_swap.tcl,$(LANE_SYNTH))
LANE_PLACE     := $(call hash,,$(LANE_FLOORPLAN))
LANE_CTS       := $(call hash,flow/pre_cts.tcl flow/post_cts.tcl,$(LANE_PLACE))
LANE_ROUTE     := $(call hash,,$(LANE_CTS))
LANE_FINAL     := $(call hash,,$(LANE_ROUTE))
LANE_VIEWS     := $(call hash,flow/write_views.tcl,$(LANE_CTS))
LANE_CHECK     := $(call hash,flow/check_floorplan.py,$(LANE_PLACE))

TOP_SYNTH      := $(call hash,$(TOP_RTL) $(wildcard $(TOP_SDC)) flow/bf_top/config.mk,$(SETTINGS) $(TOP_SDC) $(LANE_VIEWS))
TOP_FLOORPLAN  := $(call hash,flow/floorplan.py flow/scan_swap.tcl,$(TOP_SYNTH) $(LANE_FLOORPLAN))
TOP_PLACE      := $(call hash,flow/pre_global_place.tcl,$(TOP_FLOORPLAN))
TOP_CTS        := $(call hash,flow/pre_cts.tcl flow/post_cts.tcl,$(TOP_PLACE))
TOP_ROUTE      := $(call hash,,$(TOP_CTS))
TOP_FINAL      := $(call hash,flow/pre_final.tcl,$(TOP_ROUTE))
TOP_CHECK      := $(call hash,flow/check_floorplan.py,$(TOP_PLACE))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all lane top ci-lane clean-stamps
.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-check
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-check

all: lane-final top-final

lane: lane-final lane-views lane-check
top: top-final top-check

lane-synth:     $(STAMPS)/lane-synth.$(LANE_SYNTH)
lane-floorplan: $(STAMPS)/lane-floorplan.$(LANE_FLOORPLAN)
lane-place:     $(STAMPS)/lane-place.$(LANE_PLACE)
lane-cts:       $(STAMPS)/lane-cts.$(LANE_CTS)
lane-route:     $(STAMPS)/lane-route.$(LANE_ROUTE)
lane-final:     $(STAMPS)/lane-final.$(LANE_FINAL)
lane-views:     $(STAMPS)/lane-views.$(LANE_VIEWS)
lane-check:     $(STAMPS)/lane-check.$(LANE_CHECK)

top-synth:      $(STAMPS)/top-synth.$(TOP_SYNTH)
top-floorplan:  $(STAMPS)/top-floorplan.$(TOP_FLOORPLAN)
top-place:      $(STAMPS)/top-place.$(TOP_PLACE)
top-cts:        $(STAMPS)/top-cts.$(TOP_CTS)
top-route:      $(STAMPS)/top-route.$(TOP_ROUTE)
top-final:      $(STAMPS)/top-final.$(TOP_FINAL)
top-check:      $(STAMPS)/top-check.$(TOP_CHECK)

# Stamp: drop the stage's older stamps, then record the hash
define stamp
@rm -f $(STAMPS)/$(1).*
@echo $(2) > $(STAMPS)/$(1).$(2)
endef

$(STAMPS):
	mkdir -p $@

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
	$(call stamp,lane-cts,$(LANE_CTS))

$(STAMPS)/lane-route.$(LANE_ROUTE): | $(STAMPS)/lane-cts.$(LANE_CTS)
	$(LANE_ORFS) do-route
	$(call stamp,lane-route,$(LANE_ROUTE))

$(STAMPS)/lane-final.$(LANE_FINAL): | $(STAMPS)/lane-route.$(LANE_ROUTE)
	$(LANE_ORFS) do-finish
	$(LANE_ORFS) do-gds
	$(call stamp,lane-final,$(LANE_FINAL))

# Views from the lane with its clock tree, one session a corner
# A placed lane has no tree, and its view then carries the unbuffered clock net's
# delay (1.26 ns on rx_fclk) as clock latency.
$(STAMPS)/lane-views.$(LANE_VIEWS): | $(STAMPS)/lane-cts.$(LANE_CTS)
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow VIEW_SOURCE=4_cts
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast VIEW_SOURCE=4_cts
	$(call stamp,lane-views,$(LANE_VIEWS))

$(STAMPS)/lane-check.$(LANE_CHECK): | $(STAMPS)/lane-place.$(LANE_PLACE)
	$(PYTHON) flow/check_floorplan.py lane --odb $(LANE_RESULTS)/3_place.odb \
	  --config flow/bf_lane/config.mk --plan $(FLOW_BUILD)/bf_lane/floorplan.json
	$(call stamp,lane-check,$(LANE_CHECK))

# CI: the lane through global placement, then the floorplan check
ci-lane: lane-synth lane-floorplan
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(PYTHON) flow/check_floorplan.py lane --odb $(LANE_RESULTS)/3_3_place_gp.odb \
	  --config flow/bf_lane/config.mk --plan $(FLOW_BUILD)/bf_lane/floorplan.json

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(STAMPS)/top-synth.$(TOP_SYNTH): | $(STAMPS)/lane-views.$(LANE_VIEWS)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	$(call stamp,top-synth,$(TOP_SYNTH))

$(STAMPS)/top-floorplan.$(TOP_FLOORPLAN): | $(STAMPS)/top-synth.$(TOP_SYNTH) $(STAMPS)/lane-floorplan.$(LANE_FLOORPLAN)
	$(PYTHON) flow/floorplan.py top --stat $(TOP_REPORTS)/synth_stat.txt \
	  --lane $(FLOW_BUILD)/bf_lane --out $(FLOW_BUILD)/bf_top
	$(TOP_ORFS) do-floorplan
	$(call stamp,top-floorplan,$(TOP_FLOORPLAN))

$(STAMPS)/top-place.$(TOP_PLACE): | $(STAMPS)/top-floorplan.$(TOP_FLOORPLAN)
	$(TOP_ORFS) do-place
	$(call stamp,top-place,$(TOP_PLACE))

$(STAMPS)/top-cts.$(TOP_CTS): | $(STAMPS)/top-place.$(TOP_PLACE)
	$(TOP_ORFS) do-cts
	$(call stamp,top-cts,$(TOP_CTS))

$(STAMPS)/top-route.$(TOP_ROUTE): | $(STAMPS)/top-cts.$(TOP_CTS)
	$(TOP_ORFS) do-route
	$(call stamp,top-route,$(TOP_ROUTE))

$(STAMPS)/top-final.$(TOP_FINAL): | $(STAMPS)/top-route.$(TOP_ROUTE) $(STAMPS)/lane-final.$(LANE_FINAL)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	$(call stamp,top-final,$(TOP_FINAL))

$(STAMPS)/top-check.$(TOP_CHECK): | $(STAMPS)/top-place.$(TOP_PLACE)
	$(PYTHON) flow/check_floorplan.py top --odb $(TOP_RESULTS)/3_place.odb \
	  --config flow/bf_top/config.mk --plan $(FLOW_BUILD)/bf_top/floorplan.json
	$(call stamp,top-check,$(TOP_CHECK))

clean-stamps:
	rm -rf $(STAMPS)
