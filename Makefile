# ==============================================================================
# Makefile
# Loganberry-GSQ build targets
# ==============================================================================

PROJECT_ROOT := $(CURDIR)
FLOW_BUILD   := $(PROJECT_ROOT)/build/flow
VARIANT      ?= base
NUM_CORES    ?= 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/$(1) RUN_LOG_NAME_STEM=$(2)

RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/gsq/$(VARIANT)
REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/gsq/$(VARIANT)
PLAN    := $(FLOW_BUILD)/plan/$(VARIANT)

# ==============================================================================
# Synthesis and scan flops
# ==============================================================================

.PHONY: synth
synth:
	$(ORFS) synth
	$(call ORFS_RUN,flow/scan_swap.tcl,1_3_scan_swap)

# Trial synthesis at two lanes, in a variant of its own
.PHONY: synth-lanes2
synth-lanes2:
	$(MAKE) synth VARIANT=lanes2 LANES=2

# ==============================================================================
# Floorplan
# ==============================================================================

.PHONY: plan
plan: synth
	$(call ORFS_RUN,flow/floorplan.py,2_0_plan)

.PHONY: floorplan
floorplan: plan
	$(ORFS) do-floorplan

# ==============================================================================
# Placement
# ==============================================================================

.PHONY: global-place
global-place: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

.PHONY: place
place: global-place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ==============================================================================
# Reports
# ==============================================================================

.PHONY: place-timing
place-timing:
	$(call ORFS_RUN,flow/report_placed.tcl,3_7_place_timing)

.PHONY: place-maps
place-maps:
	$(call ORFS_RUN,flow/place_maps.py,3_8_place_maps)

.PHONY: snapshot
snapshot:
	$(call ORFS_RUN,flow/snapshot.py,3_9_snapshot)

# ==============================================================================
# Continuous integration
# ==============================================================================

# The flow through global placement, held to the floorplan and scan targets
.PHONY: ci-flow
ci-flow: global-place
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb \
	    --plan $(PLAN)/floorplan.json --config flow/config.mk --fastroute flow/fastroute.tcl
