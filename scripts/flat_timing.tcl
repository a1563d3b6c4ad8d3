# ===========================================================================
# flat_timing.tcl : setup and hold across both levels, flat
# ===========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set report [open $::env(FLAT_REPORT) a]
set failures 0

# one row a session under a common heading
set fresh   [expr {![file exists $::env(FLAT_SUMMARY)]}]
set summary [open $::env(FLAT_SUMMARY) a]
if {$fresh} {
    puts $summary "Flat timing of $::env(FLAT_TOP) with $::env(FLAT_BLOCK_INSTANCES) (ns)"
    puts $summary ""
    puts $summary [format "%-6s %-5s  %8s %8s  %8s %8s  %8s  %8s" mode corner \
        "setup" "" "hold" "" "boundary" "boundary"]
    puts $summary [format "%-6s %-5s  %8s %8s  %8s %8s  %8s  %8s" "" "" WNS TNS WNS TNS setup hold]
}

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------

# late and early checks of every path group, recovery and removal included
set checks {setup max hold min}

proc failing_endpoints {delay} {
    llength [find_timing_paths -path_delay $delay -slack_max 0.0 \
        -group_path_count 1000000 -endpoint_path_count 1]
}

puts $report [string repeat - 75]
puts $report "$mode mode, $corner corner"
puts $report [string repeat - 75]
puts $report ""
foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)] {
    puts $report "read $file"
}
puts $report ""
puts $report [format "%-26s %9s %9s %9s" check "WNS (ns)" "TNS (ns)" failing]

set row [format "%-6s %-5s" $mode $corner]
foreach {check delay} $checks {
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    set failing [failing_endpoints $delay]
    puts $report [format "%-26s %9.3f %9.3f %9d" $check $wns $tns $failing]
    append row [format "  %8.3f %8.3f" $wns $tns]
    if {$wns < 0.0} {
        puts "FAIL $check: $mode mode, $corner corner, WNS [format %.3f $wns] ns over $failing endpoints"
        incr failures
    }
}

# ---------------------------------------------------------------------------
# Partition boundary
# ---------------------------------------------------------------------------

# Paths through any port of any instance: into, out of, or between them.
set boundary [get_pins -quiet [lmap instance $::env(FLAT_BLOCK_INSTANCES) { string cat $instance /* }]]
if {[llength $boundary] == 0} {
    puts "FAIL boundary: no port of $::env(FLAT_BLOCK_INSTANCES) found"
    exit 1
}

foreach {check delay} $checks {
    set worst [lindex [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack] 0]
    if {$worst eq ""} {
        puts "FAIL boundary: no $check path crosses the partition boundary"
        incr failures
        set slack NaN
    } else {
        set slack [get_property $worst slack]
    }
    puts $report [format "%-26s %9.3f" "$check across boundary" $slack]
    append row [format "  %8.3f" $slack]
}
puts $summary $row

# ---------------------------------------------------------------------------
# Failing endpoints anywhere
# ---------------------------------------------------------------------------

foreach {check delay} $checks {
    if {[worst_slack -$delay] >= 0.0} {
        continue
    }
    with_output_to_variable ends {
        report_checks -path_delay $delay -slack_max 0.0 -format end \
            -group_path_count $::env(FLAT_PATH_COUNT) -digits 3
    }
    with_output_to_variable worst {
        report_checks -path_delay $delay -digits 3 -fields {slew cap fanout}
    }
    puts $report ""
    puts $report "Failing $check endpoints, by path group:"
    puts $report [string trimright $ends]
    puts $report ""
    puts $report "Worst $check path of each path group:"
    puts $report [string trimright $worst]
}

# ---------------------------------------------------------------------------
# Worst crossing paths
# ---------------------------------------------------------------------------

foreach {check delay} $checks {
    with_output_to_variable ends {
        report_checks -path_delay $delay -through $boundary -format end \
            -group_path_count $::env(FLAT_PATH_COUNT) -digits 3
    }
    with_output_to_variable worst {
        report_checks -path_delay $delay -through $boundary -digits 3 \
            -fields {slew cap fanout}
    }
    puts $report ""
    puts $report "Worst $check paths across the partition boundary, by path group:"
    puts $report [string trimright $ends]
    puts $report ""
    puts $report "Worst $check path across the partition boundary, of each path group:"
    puts $report [string trimright $worst]
}
puts $report ""
close $report
close $summary

if {$failures > 0} {
    exit 1
}
puts "flat timing: $mode mode, $corner corner met"
