# ===========================================================================
# partition_views.tcl : abstract and one corner's timing view
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The views are timed without the driving cells of the SDC, which would
# enter every arc of the model. VIEW_SDC, where given, replaces the
# stage's SDC with one written for the views.
set stage $::env(VIEW_SOURCE)
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    file copy -force $::env(VIEW_SDC) $::env(RESULTS_DIR)/${stage}_views.sdc
} else {
    set input  [open $::env(RESULTS_DIR)/$stage.sdc]
    set output [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
    foreach line [split [read $input] "\n"] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $output $line
        }
    }
    close $input
    close $output
}

load_design $stage.odb ${stage}_views.sdc

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
write_timing_model -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
