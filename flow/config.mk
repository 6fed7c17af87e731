# ==============================================================================
# config.mk
# ORFS settings for gsq_top by flow stage
# ==============================================================================

export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = gsq_top
export DESIGN_NICKNAME  = gsq

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_ROOT    := $(PROJECT_ROOT)/flow
PLAN_DIR     ?= $(WORK_HOME)/plan/$(FLOW_VARIANT)
export PLAN_DIR
export FLOW_ROOT

# ==============================================================================
# Libraries
# ==============================================================================

SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# The typical corner is read only by reports (clock slew is judged there)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, where every limit is judged
export LIB_FILES      = $(SLOW_LIB_FILES)

# ==============================================================================
# Synthesis
# ==============================================================================

DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
ifeq ($(origin RTL_FILES),undefined)
  RTL_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
endif
LANES ?= 4

export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(FLOW_ROOT)/constraints/gsq_func.sdc

# The stages after synthesis unset SDC_FILE; hooks that read the SDC again use this
export GSQ_SDC            = $(SDC_FILE)

# The RTL is pipelined for 137.5 MHz, so ABC maps for that period
export ABC_CLOCK_PERIOD_IN_PS = 7273

# The stock speed script gives slow logic on this kit; the area script maps for delay
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Clock gates of synthesis on each enable that is shared by 16 registers or
# more on a clock port (synth_clock_gates.tcl). Run 029 built its base
# without them (GSQ_SYNTH_CLOCK_GATES=0). Gates on groups of 8 behind the
# RTL's gates as well (GSQ_CLOCK_GATE_MIN=8 GSQ_CLOCK_GATE_NESTED=1) deepened
# the tree by 0.56 ns with 233 balance cells and stopped global route on
# congestion (run 031).
GSQ_CLOCK_GATE_MIN    ?= 16
GSQ_CLOCK_GATE_NESTED ?= 0
GSQ_SYNTH_CLOCK_GATES ?= 1
ifneq ($(filter gated,$(FLOW_VARIANT))$(filter 1,$(GSQ_SYNTH_CLOCK_GATES)),)
  export SYNTH_SCRIPT         = $(FLOW_ROOT)/synth_clock_gates.tcl
  export GSQ_CLOCK_GATE_MIN
  export GSQ_CLOCK_GATE_NESTED
  export GSQ_CLOCK_GATE_PORTS = clk_core hclk
endif

# ==============================================================================
# Floorplan
# ==============================================================================

-include $(PLAN_DIR)/floorplan.mk

export MAKE_TRACKS          = $(FLOW_ROOT)/make_tracks.tcl
export FASTROUTE_TCL        = $(FLOW_ROOT)/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_ROOT)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/blockages.tcl
export TAPCELL_TCL          = $(FLOW_ROOT)/rows.tcl
export PDN_TCL              = $(FLOW_ROOT)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_ROOT)/pdn_check.tcl

# Ties are shared after macro placement, eight loads at most
export SKIP_REPAIR_TIE_FANOUT = 1

# ==============================================================================
# Placement
# ==============================================================================

export PRE_IO_PLACEMENT_TCL  = $(FLOW_ROOT)/pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/pin_blockages.tcl

# Every stage that repairs estimates the slow corner's wires as sign-off
# extracts them (the detailed placement, tree and global-route hooks source
# it too). Global placement keeps the platform's figures: its timing weights
# need no more, and the cells it adds count against the utilization target.
export PRE_RESIZE_TCL        = $(FLOW_ROOT)/wire_rc.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/global_place_post.tcl
export POST_RESIZE_TCL       = $(FLOW_ROOT)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/detail_place_post.tcl

export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Channel N fills 42% of its rows at this density, with no route overflow
export PLACE_DENSITY          ?= 0.60
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1

# Repair margins: setup keeps the 0.30 ns that the 137.5 MHz revision needs.
# The stock placement stage drops SETUP_SLACK_MARGIN, so its hook reads a copy.
export GSQ_SETUP_MARGIN   = 0.30
export SETUP_SLACK_MARGIN = $(GSQ_SETUP_MARGIN)

# A net that detours round a macro gets a buffer beside its driver where the
# driver's slack is under the setup margin plus the 0.302 ns step to the
# 137.5 MHz period (detour_buffers.tcl, at global route)
export GSQ_DETOUR_SLACK   = 0.60

# Hold keeps 0.15 ns: SRAM inputs read up to 0.14 ns worse at the sign-off
# extraction than at the flow's estimates
export HOLD_SLACK_MARGIN  = 0.15
export TNS_END_PERCENT    = 100

# Slew and capacitance keep 10% spare at placement. Its wire estimate is
# already scaled to the sign-off extraction (wire_rc.tcl), and the repair at
# global route keeps the 40% that the extraction gap needs (grt_pre.tcl), so
# placement buffers only what that repair would buffer too.
export SLEW_MARGIN ?= 10
export CAP_MARGIN  ?= 10

# ==============================================================================
# Clock tree
# ==============================================================================

# Liberty's fanout limit of 8 binds the tree: eight sinks a leaf at most,
# within 80 um, and trunk buffers every 200 um. The tree is built of
# sg13g2_buf_4 below an sg13g2_buf_8 root, and cts_post.tcl sizes a stage up
# only where its slew needs it. No dummy loads are added. Obstruction-aware
# buffer placement pulled leaf buffers hundreds of microns from their
# registers beside the SRAM rows, so it is off and the legalizer moves
# buffers off the macros. The tree's nets get no non-default rule: with one,
# timing repair at global route crashed (signal 11) right after the router
# dropped the rule on clk_core to ease congestion. CTS_ARGS replaces every
# stock flag, so all are given.
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets \
                   -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
                   -distance_between_buffers 200 -buf_list sg13g2_buf_4 \
                   -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
                   -dont_use_dummy_load -no_obstruction_aware -apply_ndr none

# The SRAM clock pins leave the tree before it is built and join it after
export PRE_CTS_TCL  = $(FLOW_ROOT)/cts_pre.tcl

# Slew targets of the clock buffers at the slow corner (ns). Against run
# 026's sign-off extraction, the 99th percentile of the clock pins' slew read
# 1.14 times the placement estimate, and the largest 1.24 times the
# global-route estimate: the 150 ps limit over each ratio.
export GSQ_CLOCK_SLEW_TARGET     ?= 0.130
export GSQ_CLOCK_SLEW_TARGET_GRT ?= 0.120

# SRAM clock lead over the registers' mean arrival, slow corner (ns)
export GSQ_SRAM_CLOCK_LEAD = 0.70

# Port budgets follow the built tree, so the stock repair is skipped and the
# hook reads the SDC again before it repairs setup and hold
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/cts_post.tcl

# ==============================================================================
# Routing layers
# ==============================================================================

# Signals stay on Metal2 to Metal5; TopMetal1 carries the grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ==============================================================================
# Global routing
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_ROOT)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/grt_post.tcl

# ==============================================================================
# Detailed routing and fill
# ==============================================================================

export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/route_post.tcl

# Plain fill cells only: the kit's decap cells break M1.b beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
