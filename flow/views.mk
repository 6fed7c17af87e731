# ==============================================================================
# views.mk
# Hand-off views of the signed-off revisions
# ==============================================================================

# Folder, sign-off run and clk_core period of each revision. The base
# revisions carry release 1.0's function and the spare cells; the changed
# revisions are release 1.1, made from them in metal only.
VIEWS_NAME_closed     := gsq_132mhz_base
VIEWS_SIGNOFF_closed  := $(PROJECT_ROOT)/build/signoff/gsq
VIEWS_PERIOD_closed   := 7.575

VIEWS_NAME_eco137     := gsq_137p5mhz_base
VIEWS_SIGNOFF_eco137  := $(PROJECT_ROOT)/build/signoff/gsq_eco
VIEWS_PERIOD_eco137   := 7.273

VIEWS_NAME_r11_132    := gsq_132mhz
VIEWS_SIGNOFF_r11_132 := $(PROJECT_ROOT)/build/signoff/gsq_r11
VIEWS_PERIOD_r11_132  := 7.575

VIEWS_NAME_r11_137    := gsq_137p5mhz
VIEWS_SIGNOFF_r11_137 := $(PROJECT_ROOT)/build/signoff/gsq_r11_eco
VIEWS_PERIOD_r11_137  := 7.273

VIEWS_DIR     := $(PROJECT_ROOT)/build/handoff/$(VIEWS_NAME_$(VARIANT))
VIEWS_REPORTS := $(VIEWS_DIR)/reports
VIEWS_SPEF    := $(VIEWS_SIGNOFF_$(VARIANT))/parasitics
VIEWS_MODES   := func shift
VIEWS_CORNERS := slow typ fast
VIEWS_JOBS    ?= 3

# Every revision keeps the base's floorplan and its keep-out box
VIEWS_PLAN    := $(FLOW_BUILD)/plan/base/floorplan.json
VIEWS_KEEPOUT  = $(shell python3 -c "import json; print(*json.load(open('$(VIEWS_PLAN)'))['keepout'])")

# Liberty of the slow corner, for reading the written SDC back
VIEWS_LIBERTY  = $(shell $(ORFS) FLOW_VARIANT=$(VARIANT) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

# ==============================================================================
# Targets
# ==============================================================================

# VARIANT=closed and eco137 give the base revisions' views, r11_132 and
# r11_137 those of release 1.1
.PHONY: views
views:
	@test -n "$(VIEWS_NAME_$(VARIANT))" || \
	    { echo "views: VARIANT=closed, eco137, r11_132 or r11_137"; exit 1; }
	@test -f "$(RESULTS)/6_final.odb" -a -f "$(RESULTS)/6_final.gds" || \
	    { echo "views: no final database and GDS under $(RESULTS)"; exit 1; }
	@test -f "$(VIEWS_PLAN)" || { echo "views: no floorplan at $(VIEWS_PLAN)"; exit 1; }
	@for corner in $(VIEWS_CORNERS); do \
	    ls $(VIEWS_SPEF)/$$corner*.spef > /dev/null 2>&1 || \
	        { echo "views: no $$corner SPEF under $(VIEWS_SPEF); run sign-off timing of $(VARIANT) first"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-folder VARIANT=$(VARIANT) NUM_CORES=1
	cat $(VIEWS_DIR)/README.txt

# Every revision
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory views VARIANT=closed
	$(MAKE) --no-print-directory views VARIANT=eco137
	$(MAKE) --no-print-directory views VARIANT=r11_132
	$(MAKE) --no-print-directory views VARIANT=r11_137

# ==============================================================================
# Sessions
# ==============================================================================

# The database and extraction are named by checksum only: the flow's own
# rule for the final database would rebuild the revision from synthesis
$(VIEWS_REPORTS)/inputs.sha1: FORCE
	@mkdir -p $(VIEWS_REPORTS)
	@sha1sum $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(VIEWS_SPEF)/*.spef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One OpenROAD session for each mode and corner. The slow sessions write
# the SDC, and the slow func session writes the abstract, the netlists and
# the GDS.
define views_session
$(VIEWS_REPORTS)/$(1)_$(2)_summary.rpt: $(VIEWS_REPORTS)/inputs.sha1 flow/handoff_views.tcl \
                                          flow/handoff_abstract.tcl flow/constraints/gsq_func.sdc \
                                          flow/constraints/gsq_shift.sdc
	spef=$$$$(ls $(VIEWS_SPEF)/$(2)*.spef | head -1); \
	$(call ORFS_RUN,flow/handoff_views.tcl,6_views_$(1)_$(2)) \
	    GSQ_MODE=$(1) GSQ_CORNER=$(2) GSQ_SPEF=$$$$spef GSQ_VIEWS_DIR=$(VIEWS_DIR) \
	    GSQ_CORE_PERIOD=$(VIEWS_PERIOD_$(VARIANT)) GSQ_KEEPOUT="$$(VIEWS_KEEPOUT)"
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
    $(eval $(call views_session,$(mode),$(corner)))))

# One OpenROAD session for the timing models of each corner, which measures
# the port figures with the derates and copies the extraction. The latest
# and earliest models are then written from its figures.
define model_session
$(VIEWS_REPORTS)/model_$(1)_summary.rpt: $(VIEWS_REPORTS)/inputs.sha1 flow/handoff_model.tcl \
                                           scripts/bound_liberty.py flow/constraints/gsq_func.sdc
	rm -f $(VIEWS_REPORTS)/model_$(1)_frame.lib $(VIEWS_REPORTS)/model_$(1)_figures.tsv
	spef=$$$$(ls $(VIEWS_SPEF)/$(1)*.spef | head -1); \
	$(call ORFS_RUN,flow/handoff_model.tcl,6_views_model_$(1)) \
	    GSQ_CORNER=$(1) GSQ_SPEF=$$$$spef GSQ_VIEWS_DIR=$(VIEWS_DIR) \
	    GSQ_CORE_PERIOD=$(VIEWS_PERIOD_$(VARIANT))
	python3 scripts/bound_liberty.py --corner $(1) \
	    --frame $(VIEWS_REPORTS)/model_$(1)_frame.lib --figures $(VIEWS_REPORTS)/model_$(1)_figures.tsv \
	    --max $(VIEWS_DIR)/gsq_top_$(1)_max.lib --min $(VIEWS_DIR)/gsq_top_$(1)_min.lib > $$@.new; \
	status=$$$$?; cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call model_session,$(corner))))

VIEWS_SESSIONS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                    $(VIEWS_REPORTS)/$(mode)_$(corner)_summary.rpt))
VIEWS_MODELS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/model_$(corner)_summary.rpt)

# ==============================================================================
# Checks of the written views
# ==============================================================================

# Abstract against the keep-out box
$(VIEWS_REPORTS)/lef_keepout.rpt: $(VIEWS_REPORTS)/func_slow_summary.rpt scripts/check_lef_keepout.py
	python3 scripts/check_lef_keepout.py $(VIEWS_DIR)/gsq_top.lef --plan $(VIEWS_PLAN) > $@.new; \
	status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# Written SDC of each mode, read back with only Liberty and the netlist
$(VIEWS_REPORTS)/sdc_%_check.rpt: $(VIEWS_REPORTS)/%_slow_summary.rpt $(VIEWS_REPORTS)/func_slow_summary.rpt \
                                  flow/views_sdc_check.tcl
	GSQ_LIBERTY="$(VIEWS_LIBERTY)" GSQ_NETLIST=$(VIEWS_DIR)/gsq_top.v GSQ_SDC_VIEW=$(VIEWS_DIR)/gsq_top_$*.sdc \
	    sta -no_init -no_splash -exit flow/views_sdc_check.tcl > $@.new 2>&1; \
	status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# Supply connections of the LVS netlist
$(VIEWS_REPORTS)/supply_netlist.rpt: $(VIEWS_REPORTS)/func_slow_summary.rpt flow/views_supply_check.tcl
	GSQ_NETLIST=$(VIEWS_DIR)/gsq_top_pg.v GSQ_LOGICAL_NETLIST=$(VIEWS_DIR)/gsq_top.v \
	    tclsh flow/views_supply_check.tcl > $@.new 2>&1; \
	status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# Timing models of each corner against the block's own derated port timing
$(VIEWS_REPORTS)/liberty_%.rpt: $(VIEWS_REPORTS)/model_%_summary.rpt scripts/compare_liberty.py \
                                scripts/compare_liberty.tcl
	spef=$$(ls $(VIEWS_SPEF)/$**.spef | head -1); \
	python3 scripts/compare_liberty.py --odb $(RESULTS)/6_final.odb \
	    --max-liberty $(VIEWS_DIR)/gsq_top_$*_max.lib --min-liberty $(VIEWS_DIR)/gsq_top_$*_min.lib \
	    --spef $$spef --sdc flow/constraints/gsq_func.sdc --corner $* --period $(VIEWS_PERIOD_$(VARIANT)) \
	    --threads 1 --out $(VIEWS_REPORTS)/liberty_$* > $@.new 2>&1; \
	status=$$?; tail -1 $@.new; test $$status -eq 0 && mv $@.new $@

# Models written elsewhere, such as a release's folder, against the block of
# VARIANT at LIBERTY_CORNER. A release that has one model a corner gives it
# as both, since a chip timer that reads one library uses it for both.
LIBERTY_MAX    ?=
LIBERTY_MIN    ?= $(LIBERTY_MAX)
LIBERTY_CORNER ?= slow

.PHONY: liberty-check
liberty-check:
	@test -n "$(VIEWS_NAME_$(VARIANT))" -a -n "$(LIBERTY_MAX)" || \
	    { echo "liberty-check: VARIANT=closed, eco137, r11_132 or r11_137 and LIBERTY_MAX=FILE [LIBERTY_MIN=FILE]"; exit 1; }
	mkdir -p build/liberty-check
	spef=$$(ls $(VIEWS_SPEF)/$(LIBERTY_CORNER)*.spef | head -1); \
	python3 scripts/compare_liberty.py --odb $(RESULTS)/6_final.odb \
	    --max-liberty $(LIBERTY_MAX) --min-liberty $(LIBERTY_MIN) \
	    --spef $$spef --sdc flow/constraints/gsq_func.sdc --corner $(LIBERTY_CORNER) \
	    --period $(VIEWS_PERIOD_$(VARIANT)) --threads 4 --out build/liberty-check/$(VARIANT)_$(LIBERTY_CORNER) \
	    > build/liberty-check/$(VARIANT)_$(LIBERTY_CORNER).rpt 2>&1; \
	status=$$?; sed -n '/^Pessimism/,/^$$/p' build/liberty-check/$(VARIANT)_$(LIBERTY_CORNER).rpt; \
	tail -1 build/liberty-check/$(VARIANT)_$(LIBERTY_CORNER).rpt; exit $$status

VIEWS_CHECKS := $(VIEWS_REPORTS)/lef_keepout.rpt $(VIEWS_REPORTS)/supply_netlist.rpt \
                $(foreach mode,$(VIEWS_MODES),$(VIEWS_REPORTS)/sdc_$(mode)_check.rpt) \
                $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/liberty_$(corner).rpt)

# ==============================================================================
# Summary and index
# ==============================================================================

$(VIEWS_REPORTS)/timing_summary.rpt: $(VIEWS_SESSIONS)
	{ echo "Worst slack, total negative slack and failing endpoints in ns, $(VIEWS_NAME_$(VARIANT)),"; \
	  echo "on the sign-off extraction, with clk_core at $(VIEWS_PERIOD_$(VARIANT)) ns in func"; \
	  echo ""; \
	  printf "%-6s %-5s %9s %9s %6s %9s %9s %6s\n" mode corner "setup" "TNS" "fails" "hold" "TNS" "fails"; \
	  cat $^; } > $@
	cat $@

$(VIEWS_DIR)/README.txt: $(VIEWS_REPORTS)/timing_summary.rpt $(VIEWS_CHECKS) flow/views_index.tcl
	tclsh flow/views_index.tcl $(VIEWS_DIR) $(VIEWS_NAME_$(VARIANT)) $(VARIANT) $(VIEWS_PERIOD_$(VARIANT)) \
	    "$(VIEWS_KEEPOUT)" > $@.new && mv $@.new $@

.PHONY: views-folder
views-folder: $(VIEWS_DIR)/README.txt
