# ===========================================================================
# timing_report.tcl : setup and hold of a saved stage
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set width 160

# summary over both corners: setup binds at slow, hold at fast
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst setup ends and paths at the slow corner, worst hold at the fast one
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
    -format end > $report
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $report
puts "timing report: $report"
