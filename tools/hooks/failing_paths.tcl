# ===========================================================================
# failing_paths.tcl : worst late path of each register, by cause
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

report_failing_paths -format tsv -slack_max $::env(REPORT_SLACK_MAX) -max_count 200 \
    -scene slow -file $::env(REPORTS_DIR)/${stage}_paths.tsv
