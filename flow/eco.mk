# ==============================================================================
# eco.mk
# Closing and ECO rounds on the routed base
# ==============================================================================

# A round starts from a routed database and the sign-off extraction of it,
# and writes 6_1_fill of a variant of its own. The closing round repairs
# the routed base at 7.575 ns into the signed-off base revision, and the ECO
# round takes that to 7.273 ns.
ROUNDS        := $(FLOW_BUILD)/results/ihp-sg13g2/gsq
ROUTED_SPEF   := $(PROJECT_ROOT)/build/signoff/gsq-routed/parasitics
CLOSED_SPEF   := $(SIGNOFF_OUT)/parasitics

# The flow's final steps of a round run one at a time, since its do- steps
# name no order between them: under make signoff's two chains the GDS step
# ran before the report step had written the DEF.
ROUND_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
             WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)

# One round: $(1) start variant, $(2) round variant, $(3) period, $(4) SPEF
# folder, $(5) clock trim window in ns. The closing round gives a window and
# may move resized cells; the ECO round gives none, leaves the tree alone
# and keeps every start cell in place.
define timing_round
	test -f "$(ROUNDS)/$(1)/6_final.odb" || \
	    { echo "round: no routed database at $(ROUNDS)/$(1)/6_final.odb"; exit 1; }
	slow=$$(ls $(4)/slow*.spef 2> /dev/null | head -1); \
	fast=$$(ls $(4)/fast*.spef 2> /dev/null | head -1); \
	test -n "$$slow" -a -n "$$fast" || \
	    { echo "round: no sign-off SPEF of $(1) under $(4)"; exit 1; }; \
	test "$$slow" -nt "$(ROUNDS)/$(1)/6_final.odb" -a "$$fast" -nt "$(ROUNDS)/$(1)/6_final.odb" || \
	    { echo "round: the SPEF under $(4) is older than $(1)"; exit 1; }; \
	$(ROUND_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/eco_timing.tcl \
	    RUN_LOG_NAME_STEM=6_eco_timing GSQ_ECO_BASE=$(ROUNDS)/$(1) GSQ_CORE_PERIOD=$(3) \
	    GSQ_SPEF_SLOW=$$slow GSQ_SPEF_FAST=$$fast GSQ_ECO_TRIM_WINDOW=$(5) \
	    GSQ_ECO_CLOCK_SLEW=$(CLOSE_CLOCK_SLEW) GSQ_ECO_KEEP_PLACES=$(if $(5),0,1)
	$(ROUND_ORFS) FLOW_VARIANT=$(2) do-6_report do-gds
	cp $(ROUNDS)/$(2)/6_1_fill.sdc $(ROUNDS)/$(2)/6_final.sdc
	openroad -python -exit scripts/check_eco_cap.py $(ROUNDS)/$(1)/6_final.odb $(ROUNDS)/$(2)/6_final.odb
endef

# ==============================================================================
# Closing round of the base revision
# ==============================================================================

# Sign-off extraction of the routed base, one SPEF a corner
# The routed base can miss a limit that the closing round repairs, so the
# timing verdict is reported and the round checks for the extraction itself
.PHONY: routed-spef
routed-spef:
	signoff run signoff/gsq.toml --only timing -D stage=base --out build/signoff/gsq-routed || \
	    echo "routed-spef: the routed base fails timing before its closing round"

# The closing round trims the clock arrivals on the extraction to within
# this window of the median (flow/eco/clock_trim.tcl)
CLOSE_TRIM_WINDOW ?= 0.15

# The closing round sizes the clock tree on the extraction until every clock
# pin is within this slew, 10 ps under the 150 ps limit for the nets that
# the round reroutes (flow/eco/clock_slew.tcl)
CLOSE_CLOCK_SLEW ?= 0.140

.PHONY: close
close:
	$(call timing_round,base,closed,7.575,$(ROUTED_SPEF),$(CLOSE_TRIM_WINDOW))

# ==============================================================================
# ECO round of the 137.5 MHz revision
# ==============================================================================

# Starts from the signed-off base and its whole sign-off run's extraction
.PHONY: eco
eco:
	$(call timing_round,closed,eco137,7.273,$(CLOSED_SPEF))

# ==============================================================================
# Release 1.1 on spare cells, metal only
# ==============================================================================

# The change reconnects spare cells of a signed-off revision and reroutes
# only the nets that it touches. It starts from the revision's database and
# the sign-off extraction of it, and writes 6_1_fill of its own variant.
# METAL_SCAN=join puts the new flop into chain 7, METAL_SCAN=off leaves it out.
ECO_SPEF      := $(PROJECT_ROOT)/build/signoff/gsq_eco/parasitics
BASE_CHAINS   := $(FLOW_BUILD)/reports/ihp-sg13g2/gsq/base/3_scan_chains.rpt
SPARE_PATTERN ?= spare_*
METAL_SCAN    ?= join

# One change: $(1) start variant, $(2) changed variant, $(3) SPEF folder
define metal_round
	test -f "$(ROUNDS)/$(1)/6_final.odb" || \
	    { echo "metal: no routed database at $(ROUNDS)/$(1)/6_final.odb"; exit 1; }
	test -f "$(BASE_CHAINS)" || \
	    { echo "metal: no chain report at $(BASE_CHAINS)"; exit 1; }
	slow=$$(ls $(3)/slow*.spef 2> /dev/null | head -1); \
	fast=$$(ls $(3)/fast*.spef 2> /dev/null | head -1); \
	test -n "$$slow" -a -n "$$fast" || \
	    { echo "metal: no sign-off SPEF of $(1) under $(3)"; exit 1; }; \
	test "$$slow" -nt "$(ROUNDS)/$(1)/6_final.odb" -a "$$fast" -nt "$(ROUNDS)/$(1)/6_final.odb" || \
	    { echo "metal: the SPEF under $(3) is older than $(1)"; exit 1; }; \
	$(ROUND_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/eco_metal.tcl \
	    RUN_LOG_NAME_STEM=6_eco_metal GSQ_ECO_BASE=$(ROUNDS)/$(1) \
	    GSQ_SPEF_SLOW=$$slow GSQ_SPEF_FAST=$$fast GSQ_ECO_TRIM_WINDOW=$(5) \
	    GSQ_ECO_KEEP_PLACES=$(if $(5),0,1) GSQ_SCAN_REPORT=$(BASE_CHAINS) \
	    GSQ_SPARE_PATTERN='$(SPARE_PATTERN)' GSQ_METAL_SCAN=$(METAL_SCAN)
	$(ROUND_ORFS) FLOW_VARIANT=$(2) do-6_report do-gds
	cp $(ROUNDS)/$(2)/6_1_fill.sdc $(ROUNDS)/$(2)/6_final.sdc
	openroad -python -exit scripts/check_eco_cap.py $(ROUNDS)/$(1)/6_final.odb $(ROUNDS)/$(2)/6_final.odb
endef

.PHONY: metal132
metal132:
	$(call metal_round,closed,r11_132,$(CLOSED_SPEF))

.PHONY: metal137
metal137:
	$(call metal_round,eco137,r11_137,$(ECO_SPEF))

# Both changed revisions
.PHONY: metal
metal: metal132 metal137
