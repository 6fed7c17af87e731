# ==============================================================================
# eco.mk
# Timing ECO round for the 137.5 MHz revision
# ==============================================================================

# The round starts from the routed base and the sign-off extraction of it
ECO_VARIANT   ?= eco137
ECO_BASE      := $(FLOW_BUILD)/results/ihp-sg13g2/gsq/base
ECO_RESULTS   := $(FLOW_BUILD)/results/ihp-sg13g2/gsq/$(ECO_VARIANT)
ECO_PERIOD    ?= 7.273
ECO_SPEF_DIR  ?= $(PROJECT_ROOT)/build/signoff/eco-base/parasitics
ECO_SPEF_SLOW ?= $(firstword $(wildcard $(ECO_SPEF_DIR)/slow*.spef))
ECO_SPEF_FAST ?= $(firstword $(wildcard $(ECO_SPEF_DIR)/fast*.spef))

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
           WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

# ==============================================================================
# ECO round, final database and check
# ==============================================================================

# Sign-off extraction of the base, one SPEF a corner
.PHONY: eco-spef
eco-spef:
	signoff run signoff/gsq.toml --only timing --out build/signoff/eco-base

# One round, written as 6_1_fill of the ECO variant
.PHONY: eco
eco:
	test -f "$(ECO_BASE)/6_final.odb" || \
	    { echo "eco: no routed base at $(ECO_BASE)/6_final.odb"; exit 1; }
	test -f "$(ECO_SPEF_SLOW)" -a -f "$(ECO_SPEF_FAST)" || \
	    { echo "eco: no sign-off SPEF of the base under $(ECO_SPEF_DIR); run make eco-spef first"; exit 1; }
	test "$(ECO_SPEF_SLOW)" -nt "$(ECO_BASE)/6_final.odb" -a "$(ECO_SPEF_FAST)" -nt "$(ECO_BASE)/6_final.odb" || \
	    { echo "eco: the SPEF under $(ECO_SPEF_DIR) is older than the base; run make eco-spef again"; exit 1; }
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco_timing \
	    GSQ_ECO_BASE=$(ECO_BASE) GSQ_CORE_PERIOD=$(ECO_PERIOD) \
	    GSQ_SPEF_SLOW=$(ECO_SPEF_SLOW) GSQ_SPEF_FAST=$(ECO_SPEF_FAST)

# Final database, netlist and GDS by the stock steps
.PHONY: eco-final
eco-final:
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Instances touched against the cap, and the power grid unchanged
.PHONY: eco-check
eco-check:
	openroad -python -exit scripts/check_eco_cap.py $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/6_final.odb
