# ===========================================================================
# clock_report.tcl : register and SRAM clock arrivals of a stage
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
load_design $stage.odb $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_clocks.rpt w]

# register clock pins
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $report [format "registers %d  latency %.3f to %.3f ns  mean %.3f  spread %.3f" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# each SRAM clock against the flops that capture its read data
set late 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach port {A B} {
        if {[$inst findITerm ${port}_CLK] eq "NULL"} {
            continue
        }
        set capture {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${port}_DOUT* [[$iterm getMTerm] getName]]} {
                continue
            }
            foreach sink [$net getITerms] {
                set flop [$sink getInst]
                if {[[$sink getMTerm] getName] eq "D" && [[$flop getMaster] isSequential]} {
                    lappend capture [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
                }
            }
        }
        set sram [get_property [get_pins "[$inst getName]/${port}_CLK"] arrival_max_rise]
        if {[llength $capture] == 0} {
            puts $report [format "%-48s %s_CLK %.3f ns  no capture flops" [$inst getName] $port $sram]
            continue
        }
        set capture [lsort -real $capture]
        set earliest [lindex $capture 0]
        if {$sram > $earliest} {
            incr late
        }
        puts $report [format "%-48s %s_CLK %.3f ns  capture %.3f to %.3f  %s" [$inst getName] $port \
            $sram $earliest [lindex $capture end] [expr {$sram <= $earliest ? "early" : "LATE"}]]
    }
}
puts $report "SRAM clocks later than a capture flop: $late"
close $report
puts "clock report: $::env(REPORTS_DIR)/${stage}_clocks.rpt"
