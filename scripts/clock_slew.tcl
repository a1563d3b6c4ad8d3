# ===========================================================================
# clock_slew.tcl : clock-tree slew against the clock-path limit
# ===========================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

source [file join [file dirname [info script]] flat_design.tcl]

set fresh   [expr {![file exists $::env(FLAT_SUMMARY)]}]
set summary [open $::env(FLAT_SUMMARY) a]
if {$fresh} {
    puts $summary "Slew at every pin of the clock trees (ns)"
    puts $summary ""
    puts $summary [format "%-6s %-5s %-9s %-12s %6s %8s %8s %6s  %s" \
        mode corner clock level pins worst limit over "worst pin"]
}

# A session that cannot measure leaves a NOT RUN row and fails.
proc not_run {clock reason} {
    global mode corner summary
    puts $summary [format "%-6s %-5s %-9s NOT RUN: %s" $mode $corner $clock $reason]
    puts "FAIL clock slew: $reason in $mode mode at the $corner corner"
}

# ---------------------------------------------------------------------------
# Limits from the constraints as read
# ---------------------------------------------------------------------------

# The timer returns no clock-path limit, so the constraints are written
# back out, where every limit stands on one clock and one line. A limit
# that differs by edge counts with its smaller value.
set written [file rootname $::env(FLAT_REPORT)]_${mode}_${corner}.sdc
write_sdc -no_timestamp $written
set limits {}
set file [open $written]
foreach line [split [read $file] "\n"] {
    if {![regexp {^set_max_transition\s} $line] || ![regexp {\s-clock_path\s} $line]} {
        continue
    }
    if {![regexp {\s([0-9.]+)\s+\[get_clocks \{([^\}]*)\}\]} $line -> value names]} {
        close $file
        not_run - "unread line '$line'"
        close $summary
        exit 1
    }
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
close $file

if {[dict size $limits] == 0} {
    not_run - "no set_max_transition -clock_path in $::env(FLAT_SDC)"
    close $summary
    exit 1
}

# ---------------------------------------------------------------------------
# Every pin of every tree
# ---------------------------------------------------------------------------

# level of a pin by its instance name
proc level {name} {
    foreach instance $::env(FLAT_BLOCK_INSTANCES) {
        if {[string match $instance/* $name]} {
            return [get_property [get_cells $instance] ref_name]
        }
    }
    return $::env(FLAT_TOP)
}

set report [open $::env(FLAT_REPORT) a]
set failures 0
set measured 0

# The walk starts at each clock's sources and crosses buffers, inverters,
# clock gates and muxes up to the register and SRAM clock pins. Arcs that
# case analysis disables are crossed too, so that no branch goes unseen.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} {
        puts $summary [format "%-6s %-5s %-9s virtual, no tree" $mode $corner $name]
        continue
    }
    if {![dict exists $limits $name]} {
        not_run $name "$name has no clock-path limit"
        incr failures
        continue
    }
    set limit [dict get $limits $name]

    set rows {}
    set unmeasured {}
    foreach pin [get_fanout -from $sources -flat -trace_arcs all] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            lappend unmeasured [get_full_name $pin]
            continue
        }
        lappend rows [list [get_full_name $pin] $slew]
    }
    if {[llength $rows] == 0} {
        not_run $name "the walk from $name finds no pin with a slew"
        incr failures
        continue
    }
    if {[llength $unmeasured] > 0} {
        not_run $name "[llength $unmeasured] pins of the $name tree have no slew, first [lindex $unmeasured 0]"
        incr failures
    }
    set rows [lsort -real -decreasing -index 1 $rows]
    incr measured

    # worst and count over the limit, by level
    set levels {}
    foreach row $rows {
        lassign $row pin slew
        set key [level $pin]
        if {![dict exists $levels $key]} {
            dict set levels $key [list 0 $slew $pin 0]
        }
        lassign [dict get $levels $key] count worst worst_pin over
        dict set levels $key [list [incr count] $worst $worst_pin \
            [expr {$over + ($slew > $limit)}]]
    }
    dict for {key entry} $levels {
        lassign $entry count worst worst_pin over
        puts $summary [format "%-6s %-5s %-9s %-12s %6d %8.3f %8.3f %6d  %s" \
            $mode $corner $name $key $count $worst $limit $over $worst_pin]
        if {$over > 0} {
            puts [format "FAIL clock slew: %d pins of %s in %s over %.3f ns in %s mode at the %s corner, worst %s at %.3f ns" \
                $over $name $key $limit $mode $corner $worst_pin $worst]
            incr failures
        }
    }

    puts $report [string repeat - 75]
    puts $report [format "Clock-tree slew of %s, %s mode, %s corner, limit %.3f ns" $name $mode $corner $limit]
    puts $report [string repeat - 75]
    puts $report ""
    puts $report [format "%-70s %8s" pin slew]
    foreach row $rows {
        puts $report [format "%-70s %8.3f%s" {*}$row [expr {[lindex $row 1] > $limit ? "  over" : ""}]]
    }
    puts $report ""
}

if {$measured == 0} {
    not_run - "no clock tree was measured"
    incr failures
}
close $report
close $summary

if {$failures > 0} {
    exit 1
}
puts "clock slew: every clock-tree pin within its limit in $mode mode at the $corner corner"
