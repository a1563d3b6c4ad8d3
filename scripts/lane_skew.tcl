# ===========================================================================
# lane_skew.tcl : lane data against forwarded clock at capture
# ===========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set report [open $::env(FLAT_REPORT) a]
set failures 0
set skew_limit      $::env(LANE_SKEW_LIMIT)
set insertion_limit $::env(LANE_INSERTION_LIMIT)

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# ---------------------------------------------------------------------------
# Delays from the pins
# ---------------------------------------------------------------------------

# Data delay from the pin to a capture flop's D, late and early, over the
# rising and falling data of both launching edges. It starts after the
# board's driver at the pin, which the clock latency includes (about
# 0.02 ns), so the skew leans that much toward a late clock.
proc data_delay {port pin} {
    set delays {}
    foreach side {max min} {
        foreach path [find_timing_paths -from $port -to $pin -path_delay $side \
                          -group_path_count 8 -endpoint_path_count 8] {
            set points [get_property $path points]
            lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        }
    }
    if {[llength $delays] == 0} {
        return {}
    }
    list [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::min {*}$delays]
}

# Clock latency of a rising-edge sink from the source edge that clocks it.
proc clock_delay {edges pin edge} {
    list [expr {[get_property $pin arrival_max_rise] - [dict get $edges $edge]}] \
         [expr {[get_property $pin arrival_min_rise] - [dict get $edges $edge]}]
}

puts $report [string repeat - 75]
puts $report "Lanes at the $corner corner, $mode mode"
puts $report [string repeat - 75]

set fresh   [expr {![file exists $::env(FLAT_SUMMARY)]}]
set summary [open $::env(FLAT_SUMMARY) a]
if {$fresh} {
    puts $summary "Lane skew at the capture flops, data delay less clock delay from the pins (ns)"
    puts $summary ""
    puts $summary [format "%-6s %-4s %6s %9s %9s %8s %10s %8s  %s" corner lane flops "worst" "target" \
        "" insertion target result]
    puts $summary [format "%-6s %-4s %6s %9s %9s %8s %10s %8s" "" "" "" "late" "early" "" "" ""]
}

foreach lane {l1 l5} {
    set clock [get_clocks ${lane}_fclk]
    lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
    set edges [dict create rise $rise fall $fall]

    # -----------------------------------------------------------------------
    # Sinks of the forwarded clock
    # -----------------------------------------------------------------------

    set sinks {}
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
        foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
            dict set sinks [get_full_name [get_cells -of_objects $pin]] [list $edge [clock_delay $edges $pin $edge]]
        }
    }

    # -----------------------------------------------------------------------
    # Each data bit at its capture flops
    # -----------------------------------------------------------------------

    puts $report ""
    puts $report "$lane lane, ${lane}_data to the capture flops:"
    puts $report ""
    puts $report [format "%-11s %-40s %-4s  %7s %7s %7s   %7s %7s %7s  %s" "" "" "" late late late early early early ""]
    puts $report [format "%-11s %-40s %-4s  %7s %7s %7s   %7s %7s %7s  %s" pin "capture flop" edge \
        data clock skew data clock skew result]
    set capture {}
    set worst_late  0.0
    set worst_early 0.0
    foreach port [get_ports ${lane}_data*] {
        set port_name [get_full_name $port]
        set found 0
        foreach end [get_fanout -from $port -endpoints_only -flat] {
            set flop [get_full_name [get_cells -of_objects $end]]
            if {![dict exists $sinks $flop]} {
                continue
            }
            incr found
            dict set capture $flop 1

            # only this pin may feed the flop's data input
            set feeds [lmap start [get_fanin -to $end -startpoints_only -flat] { get_full_name $start }]
            if {$feeds ne [list $port_name]} {
                fail "$flop: its data input is fed from [join $feeds {, }], not from $port_name alone"
                continue
            }

            lassign [dict get $sinks $flop] edge clock_times
            set data_times [data_delay $port $end]
            if {[llength $data_times] == 0} {
                fail "$flop: no timed path from $port_name"
                continue
            }
            lassign $data_times data_late data_early
            lassign $clock_times clock_late clock_early
            set skew_late  [expr {$data_late - $clock_late}]
            set skew_early [expr {$data_early - $clock_early}]
            set met [expr {abs($skew_late) <= $skew_limit && abs($skew_early) <= $skew_limit}]
            puts $report [format "%-11s %-40s %-4s  %7.3f %7.3f %7.3f   %7.3f %7.3f %7.3f  %s" $port_name $flop $edge \
                $data_late $clock_late $skew_late $data_early $clock_early $skew_early [expr {$met ? "met" : "MISSED"}]]
            if {!$met} {
                fail "$lane lane: $port_name and ${lane}_fclk are [format %.3f $skew_late] ns (late) and [format %.3f $skew_early] ns (early) apart at $flop, the target is $skew_limit ns"
            }
            foreach {name value} [list worst_late $skew_late worst_early $skew_early] {
                if {abs($value) > abs([set $name])} {
                    set $name $value
                }
            }
        }
        if {$found != 2} {
            fail "$port_name reaches $found capture flops of ${lane}_fclk, where one on each edge is expected"
        }
    }

    # -----------------------------------------------------------------------
    # Forwarded-clock insertion
    # -----------------------------------------------------------------------

    set groups [dict create capture {} "write side and other" {}]
    dict for {flop entry} $sinks {
        set group [expr {[dict exists $capture $flop] ? "capture" : "write side and other"}]
        dict lappend groups $group [lindex $entry 1 0]
    }
    puts $report ""
    puts $report "${lane}_fclk from the pin to its register clock pins, late:"
    puts $report ""
    puts $report [format "%-32s %6s %8s %8s %8s" sinks count earliest latest spread]
    set insertion 0.0
    dict for {group times} $groups {
        if {[llength $times] == 0} {
            fail "${lane}_fclk reaches no $group register"
            continue
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set insertion [expr {max($insertion, $high)}]
        puts $report [format "%-32s %6d %8.3f %8.3f %8.3f" "$group registers" [llength $times] $low $high \
            [expr {$high - $low}]]
    }
    set result [expr {$insertion <= $insertion_limit ? "met" : "MISSED"}]
    puts $report ""
    puts $report [format "insertion %.3f ns, target %s ns, %s" $insertion $insertion_limit $result]
    if {$insertion > $insertion_limit} {
        fail "${lane}_fclk insertion at the $corner corner is [format %.3f $insertion] ns, the target is $insertion_limit ns"
    }

    set met [expr {abs($worst_late) <= $skew_limit && abs($worst_early) <= $skew_limit && $result eq "met"}]
    puts $summary [format "%-6s %-4s %6d %9.3f %9.3f %8.3f %10.3f %8.3f  %s" $corner $lane [dict size $capture] \
        $worst_late $worst_early $skew_limit $insertion $insertion_limit [expr {$met ? "met" : "MISSED"}]]
}
puts $report ""
close $report
close $summary

if {$failures > 0} {
    exit 1
}
puts "lane skew: both lanes met at the $corner corner"
