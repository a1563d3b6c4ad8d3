# ===========================================================================
# clock_slew.tcl : clock-pin slew against the constraints' clock limit
# ===========================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc    $::env(FLAT_SDC)

# ---------------------------------------------------------------------------
# Limit from the constraints
# ---------------------------------------------------------------------------

# The limit is read from the text, since no command returns it. The
# smallest one stands for every clock tree.
set limit ""
set file [open $sdc]
foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} {
        continue
    }
    foreach word [lrange $words 1 end] {
        if {[string is double -strict $word]} {
            set limit [expr {$limit eq "" ? $word : min($limit, $word)}]
            break
        }
    }
}
close $file

set fresh   [expr {![file exists $::env(FLAT_SUMMARY)]}]
set summary [open $::env(FLAT_SUMMARY) a]
if {$fresh} {
    puts $summary "Slew at every pin of the clock trees (ns)"
    puts $summary ""
    puts $summary [format "%-6s %-5s %6s %8s %8s %6s  %s" mode corner pins worst limit over "worst pin"]
}

if {$limit eq ""} {
    puts $summary [format "%-6s %-5s  no set_max_transition -clock_path in %s, so no slew is listed" \
        $mode $corner $sdc]
    close $summary
    puts "clock slew: $sdc sets no clock-path transition limit"
    exit 0
}

# ---------------------------------------------------------------------------
# Every pin of every tree
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# The walk crosses buffers, gates and muxes, and ends at register clock
# pins. Clock gates are crossed through all their arcs.
set sources {}
foreach clock [all_clocks] {
    lappend sources {*}[get_property $clock sources]
}
set pins [get_fanout -from $sources -flat -trace_arcs all]

set report [open $::env(FLAT_REPORT) a]
puts $report [string repeat - 75]
puts $report "Clock-tree slew, $mode mode, $corner corner, limit $limit ns"
puts $report [string repeat - 75]
puts $report ""
puts $report [format "%-70s %8s" pin slew]

set over  0
set worst 0.0
set worst_pin ""
set rows {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        continue
    }
    lappend rows [list [get_full_name $pin] $slew]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
    }
}
foreach row [lsort -real -decreasing -index 1 $rows] {
    puts $report [format "%-70s %8.3f%s" {*}$row [expr {[lindex $row 1] > $limit ? "  over" : ""}]]
}
puts $report ""
close $report

puts $summary [format "%-6s %-5s %6d %8.3f %8.3f %6d  %s" $mode $corner [llength $rows] $worst $limit $over $worst_pin]
close $summary

if {$over > 0} {
    puts "FAIL clock slew: $over clock-tree pins over $limit ns in $mode mode at the $corner corner, worst $worst_pin at [format %.3f $worst] ns"
    exit 1
}
puts "clock slew: every clock-tree pin within $limit ns"
