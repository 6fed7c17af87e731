# ==============================================================================
# views_index.tcl
# Index of a revision's hand-off folder
# ==============================================================================

lassign $argv views name variant period keepout
set design gsq_top

# File, content
set files [list \
    $design.gds                     "layout, the final GDS of the flow variant $variant" \
    $design.lef                     "abstract: pins, obstructions on Metal1 to TopMetal1 and an OVERLAP outline, all clear of the keep-out" \
    $design.v                       "netlist, without fill cells" \
    ${design}_pg.v                  "netlist with VDD and VSS on every cell and macro, fill cells included, for the chip's LVS" \
    ${design}_func.sdc              "functional constraints, written flat by write_sdc at the slow corner" \
    ${design}_shift.sdc             "scan shift constraints, written flat by write_sdc at the slow corner" \
    ${design}_slow_max.lib          "timing model, slow_1p08V_125C, latest figures with the derates" \
    ${design}_slow_min.lib          "timing model, slow_1p08V_125C, earliest figures with the derates" \
    ${design}_typ_max.lib           "timing model, typ_1p20V_25C, latest figures with the derates" \
    ${design}_typ_min.lib           "timing model, typ_1p20V_25C, earliest figures with the derates" \
    ${design}_fast_max.lib          "timing model, fast_1p32V_m40C, latest figures with the derates" \
    ${design}_fast_min.lib          "timing model, fast_1p32V_m40C, earliest figures with the derates" \
    ${design}_slow.spef             "sign-off extraction, slow corner" \
    ${design}_typ.spef              "sign-off extraction, typical corner" \
    ${design}_fast.spef             "sign-off extraction, fast corner" \
]
foreach mode {func shift} {
    foreach corner {slow typ fast} {
        lappend files reports/${mode}_${corner}_setup.rpt "setup paths, $mode mode, $corner corner"
        lappend files reports/${mode}_${corner}_hold.rpt  "hold paths, $mode mode, $corner corner"
    }
}
lappend files \
    reports/timing_summary.rpt      "worst slack, total negative slack and failing endpoints of each mode and corner" \
    reports/keepout_database.rpt    "shapes of the database in the keep-out" \
    reports/lef_keepout.rpt         "abstract checked against the keep-out box" \
    reports/sdc_func_check.rpt      "func SDC read back with only Liberty and the netlist" \
    reports/sdc_shift_check.rpt     "shift SDC read back with only Liberty and the netlist" \
    reports/supply_netlist.rpt      "supply connections of the LVS netlist" \
    reports/model_slow_frame.lib    "slow model as write_timing_model gives it, without derates, not for timing" \
    reports/model_slow_figures.tsv  "slow port figures with the derates, from which the models are written" \
    reports/model_slow_summary.rpt  "slow timing models as written" \
    reports/model_typ_frame.lib     "typical model as write_timing_model gives it, without derates, not for timing" \
    reports/model_typ_figures.tsv   "typical port figures with the derates, from which the models are written" \
    reports/model_typ_summary.rpt   "typical timing models as written" \
    reports/model_fast_frame.lib    "fast model as write_timing_model gives it, without derates, not for timing" \
    reports/model_fast_figures.tsv  "fast port figures with the derates, from which the models are written" \
    reports/model_fast_summary.rpt  "fast timing models as written" \
    reports/liberty_slow.rpt        "slow timing models against the block's own derated port timing" \
    reports/liberty_typ.rpt         "typical timing models against the block's own derated port timing" \
    reports/liberty_fast.rpt        "fast timing models against the block's own derated port timing" \
    reports/${design}_bloated.lef   "abstract as write_abstract_lef bloats it, before the keep-out is carved out"

puts "Hand-off views of $design, revision $name"
puts ""
puts "The views are written from the final database of the flow variant $variant"
puts "with clk_core at $period ns in the func mode, hclk at 10 ns, and both clocks"
puts "at 40 ns in the shift mode. Timing uses the sign-off extraction of the"
puts "revision at each corner, one session a corner and mode. The timing models"
puts "are written without the constraints' port budgets and input drivers and with"
puts "the clock source latency set to 0, which the chip supplies. Each corner has a"
puts "model of the latest figures (_max), for setup, and one of the earliest"
puts "(_min), for hold, both with the constraints' 5% derates. A chip timer reads"
puts "the pair, the first as its max library and the second as its min library."
puts "The keep-out box is $keepout um."
puts ""
puts [format "%-34s %12s  %s" "File" "Bytes" "Content"]
set missing 0
foreach {file content} $files {
    if {[file exists $views/$file]} {
        set size [file size $views/$file]
    } else {
        set size missing
        incr missing
    }
    puts [format "%-34s %12s  %s" $file $size $content]
}
puts ""
set input [open $views/reports/timing_summary.rpt]
puts [string trimright [read $input]]
close $input
if {$missing} {
    puts stderr "views_index: $missing files missing under $views"
    exit 1
}
