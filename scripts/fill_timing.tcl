# ===========================================================================
# fill_timing.tcl : one level alone timed at one mode and corner
# ===========================================================================

set mode   $::env(FILL_MODE)
set corner $::env(FILL_CORNER)

foreach file [concat $::env(FILL_LIBERTY) $::env(FILL_NETLIST) $::env(FILL_SPEF) $::env(FILL_SDC)] {
    if {![file exists $file]} {
        puts "FAIL inputs: $file is missing"
        exit 1
    }
}

foreach library $::env(FILL_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(FILL_NETLIST)
link_design $::env(FILL_LEVEL)
if {[info exists ::env(FILL_SPEF_MIN)] && $::env(FILL_SPEF_MIN) ne ""} {
    read_spef -max $::env(FILL_SPEF)
    read_spef -min $::env(FILL_SPEF_MIN)
} else {
    read_spef $::env(FILL_SPEF)
}

# Every routed driver annotated, as in flat timing. A driver whose net has
# one pin and no port loads nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} $annotation -> count names]
    || [llength $names] != $count} {
    puts "FAIL inputs: the annotation report could not be read"
    exit 1
}
set unannotated {}
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        continue
    }
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] == 1
        && [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] == 0} {
        continue
    }
    lappend unannotated $name
}
if {[llength $unannotated] > 0} {
    puts "FAIL inputs: [llength $unannotated] nets without parasitics ([lrange $unannotated 0 4])"
    exit 1
}

# The port budgets of the SDC count from the mean register clock arrival,
# which exists only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set row [format "%-11s %-9s %-6s %-5s" $::env(FILL_LEVEL) $::env(FILL_VARIANT) $mode $corner]
foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    set endpoint [expr {$path eq "" ? "-" : [get_full_name [get_property $path endpoint]]}]
    append row [format "  %8.3f %9.3f" [worst_slack -$delay] [total_negative_slack -$delay]]
    set ends($delay) $endpoint
}
set summary [open $::env(FILL_SUMMARY) a]
puts $summary "$row  $ends(max)  $ends(min)"
close $summary
puts "fill timing: $row"

# ---------------------------------------------------------------------------
# Port slacks
# ---------------------------------------------------------------------------

# The worst path of every endpoint that starts or ends at a port, as the
# hand-off read-back compares them, one row each.
if {[info exists ::env(FILL_SLACKS)] && $::env(FILL_SLACKS) ne ""} {
    file mkdir [file dirname $::env(FILL_SLACKS)]
    set table [open $::env(FILL_SLACKS) w]
    set rows 0
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            set start [get_full_name [get_property $path startpoint]]
            set at_port [expr {[get_ports -quiet $end] ne "" ? 1 : 0}]
            if {!$at_port && [string first / $start] >= 0} {
                continue
            }
            puts $table [join [list slack $delay check $at_port [format %.6f [get_property $path slack]] $end $start] "\t"]
            incr rows
        }
    }
    close $table
    if {$rows == 0} {
        puts "FAIL slacks: no path starts or ends at a port"
        exit 1
    }
    puts "fill timing: $rows port paths written to $::env(FILL_SLACKS)"
}
