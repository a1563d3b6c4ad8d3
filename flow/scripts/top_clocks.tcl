# ===========================================================================
# top_clocks.tcl : clock arrivals at the top's sinks by group
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[string index $stage 0] >= 6} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/${stage}_clocks.rpt w]

# earliest and latest arrival over a list of pins, slow corner late
proc clock_span {pins kind} {
    set low  1e9
    set high -1e9
    foreach pin $pins {
        set value [get_property $pin ${kind}_rise]
        if {$value eq "" || abs($value) > 1e6} {
            continue
        }
        set low  [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
    }
    return [list $low $high]
}

proc clock_row {report name pins kind {offset 0.0}} {
    lassign [clock_span $pins $kind] low high
    if {$low > $high} {
        puts $report [format "%-34s %6d  none" $name [llength $pins]]
        return
    }
    puts $report [format "%-34s %6d  %7.3f  %7.3f  %7.3f" $name [llength $pins] \
        [expr {$low - $offset}] [expr {$high - $offset}] [expr {$high - $low}]]
}

# register clock pins of plain cells, by clock
set registers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_property $pin instance]
    set cell [get_property [get_property $inst liberty_cell] name]
    if {![string match sg13g2_* $cell] || [string match sg13g2_*lgcp* $cell]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend registers [get_property $clock name] $pin
    }
}
set partition_pins [get_pins -quiet u_subband*/core_clk]
set sram_pins      [get_pins -quiet -hierarchical */A_CLK]

puts $report "stage $stage, propagated clocks, late arrival at the slow corner (ns)"
puts $report ""
puts $report [format "%-34s %6s  %7s  %7s  %7s" group pins earliest latest spread]
dict for {clock pins} $registers {
    clock_row $report "$clock registers" $pins arrival_max
}
clock_row $report "core_clk partition pins" $partition_pins arrival_max
clock_row $report "core_clk SRAM pins" $sram_pins arrival_max

# each SRAM against the flops that capture its read data
puts $report ""
foreach sram $sram_pins {
    set inst [get_property $sram instance]
    set flops {}
    foreach dout [get_pins -quiet [get_full_name $inst]/A_DOUT*] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $dout] -filter "direction == input"] {
            if {[get_property [get_property $load liberty_port] name] eq "D"} {
                lappend flops [get_pins [get_full_name [get_property $load instance]]/CLK]
            }
        }
    }
    clock_row $report "[get_full_name $inst] capture" $flops arrival_max
    clock_row $report "[get_full_name $inst] pin" [list $sram] arrival_max
}

# lanes: capture flops and write side, and the data at the capture flops
puts $report ""
foreach lane {l1 l5} {
    set capture [get_pins -quiet -hierarchical u_${lane}_capture.*/CLK]
    set write   [get_pins -quiet -hierarchical u_${lane}_fifo.storage*/CLK]
    set data    [get_pins -quiet -hierarchical u_${lane}_capture.*/D]
    clock_row $report "$lane capture clock" $capture arrival_max
    clock_row $report "$lane FIFO write clock" $write arrival_max
    clock_row $report "$lane capture data, late" $data arrival_max 9.862
    clock_row $report "$lane capture data, early" $data arrival_min 3.0
}
close $report
puts "clock report: $::env(REPORTS_DIR)/${stage}_clocks.rpt"

report_clock_latency -include_internal_latency -digits 3
report_clock_skew -include_internal_latency -digits 3
report_check_types -max_slew -violators
