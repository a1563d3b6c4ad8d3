# ===========================================================================
# clock_skew.tcl : core_clk skew and insertion over both levels
# ===========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set report [open $::env(FLAT_REPORT) a]
set failures 0
set skew_limit      $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

set clock [get_clocks core_clk]
lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
set edges [dict create rise $rise fall $fall]

# Every sink is a rising-edge cell. One clocked by the falling edge of the
# source counts from that edge.
proc latency {pin edge side} {
    global edges
    expr {[get_property $pin arrival_${side}_rise] - [dict get $edges $edge]}
}

set registers {}
set memories  {}
foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
        set instance [get_cells -of_objects $pin]
        set times [list [latency $pin $edge max] [latency $pin $edge min]]
        if {[get_property $instance is_memory]} {
            dict set memories $pin $times
        } else {
            dict set registers [get_full_name $instance] $times
        }
    }
}

# level of an instance by its name
proc level {name} {
    foreach instance $::env(FLAT_BLOCK_INSTANCES) {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return $::env(FLAT_TOP)
}

# count, earliest, latest, mean and spread of one side of a set of times
proc spread {times index} {
    set values [lmap entry $times { lindex $entry $index }]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] $low $high $mean [expr {$high - $low}]
}

# ---------------------------------------------------------------------------
# Registers by level
# ---------------------------------------------------------------------------

if {[dict size $registers] == 0} {
    puts "FAIL core_clk: no register is clocked by it"
    exit 1
}

# Each register's arrival, for reading where the spread comes from
if {[info exists ::env(CLOCK_ARRIVALS)] && $::env(CLOCK_ARRIVALS) ne ""} {
    set listing [open $::env(CLOCK_ARRIVALS)_$corner.txt w]
    dict for {name times} $registers {
        puts $listing [format "%-70s %8.3f %8.3f" $name {*}$times]
    }
    close $listing
}

set groups {}
dict for {name times} $registers {
    dict lappend groups [level $name] $times
}
set memory_times [dict values $memories]

puts $report [string repeat - 75]
puts $report "core_clk at the $corner corner, $mode mode"
puts $report [string repeat - 75]
puts $report ""
puts $report "Insertion is the clock arrival at each sink from the core_clk pin, with the"
puts $report "5% derates of the constraints (ns)."
puts $report ""
puts $report [format "%-29s %-35s   %s" "" "late" "early"]
puts $report [format "%-22s %6s %8s %8s %8s %8s   %8s %8s" sinks count earliest latest mean spread \
    earliest latest]
set lines [concat [lmap name [lsort [dict keys $groups]] { list "$name registers" [dict get $groups $name] }] \
    [list [list "all registers" [dict values $registers]] [list "SRAM clock pins" $memory_times]]]
foreach line $lines {
    lassign $line label times
    if {[llength $times] == 0} {
        puts $report [format "%-22s %6d" $label 0]
        continue
    }
    lassign [spread $times 0] count low high mean width
    lassign [spread $times 1] - early_low early_high
    puts $report [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f   %8.3f %8.3f" $label $count $low $high $mean $width \
        $early_low $early_high]
}

# ---------------------------------------------------------------------------
# Skew and insertion against the targets
# ---------------------------------------------------------------------------

lassign [spread [dict values $registers] 0] count low high mean skew
set insertion $high
if {[llength $memory_times]} {
    set insertion [expr {max($high, [lindex [spread $memory_times 0] 2])}]
}

puts $report ""
puts $report [format "%-34s %8s %8s  %s" figure measured target result]
foreach {label value limit} [list "skew over all registers" $skew $skew_limit \
                                  "insertion, registers and SRAMs" $insertion $insertion_limit] {
    set result [expr {$value <= $limit ? "met" : "MISSED"}]
    puts $report [format "%-34s %8.3f %8.3f  %s" $label $value $limit $result]
    if {$value > $limit} {
        fail "core_clk $label at the $corner corner is [format %.3f $value] ns, the target is $limit ns"
    }
}
set fresh   [expr {![file exists $::env(FLAT_SUMMARY)]}]
set summary [open $::env(FLAT_SUMMARY) a]
if {$fresh} {
    puts $summary "core_clk over $::env(FLAT_TOP) and $::env(FLAT_BLOCK_INSTANCES), late arrivals (ns)"
    puts $summary ""
    puts $summary [format "%-6s %9s %8s %8s %8s %8s %10s %8s" corner registers mean skew target insertion target result]
}
puts $summary [format "%-6s %9d %8.3f %8.3f %8.3f %8.3f %10.3f %8s" $corner $count $mean \
    $skew $skew_limit $insertion $insertion_limit [expr {$failures ? "MISSED" : "met"}]]
close $summary

# ---------------------------------------------------------------------------
# SRAM clock against its capture flops
# ---------------------------------------------------------------------------

# The read data leaves the SRAM late in the cycle, so its clock pin must
# arrive no later than the clock of any flop that captures its read data.
puts $report ""
puts $report "SRAM clock pins against the flops that capture their read data (late, ns):"
puts $report ""
puts $report [format "%-52s %7s %6s %8s %7s  %s" "SRAM clock pin" SRAM flops earliest margin result]
foreach pin [lsort [dict keys $memories]] {
    set instance [get_cells -of_objects $pin]
    set name     [get_full_name $pin]
    set port     [string range [get_property $pin lib_pin_name] 0 end-3]
    set outputs  [get_pins -quiet -of_objects $instance -filter "lib_pin_name =~ ${port}DOUT*"]
    set sram     [lindex [dict get $memories $pin] 0]
    set flops {}
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        set flop [get_full_name [get_cells -of_objects $end]]
        if {[dict exists $registers $flop]} {
            dict set flops $flop [lindex [dict get $registers $flop] 0]
        }
    }
    if {[llength $outputs] == 0} {
        puts $report [format "%-52s %7.3f %6d" $name $sram 0]
        fail "$name: no read data pins ${port}DOUT found"
        continue
    }

    # A transform bank's write port has read data that nothing loads on
    # any level.
    set loads 0
    foreach output $outputs {
        incr loads [pin_loads $output]
    }
    if {[dict size $flops] == 0 && $loads == 0} {
        puts $report [format "%-52s %7.3f %6d  write only, read data unloaded" $name $sram 0]
        continue
    }
    if {[dict size $flops] == 0} {
        puts $report [format "%-52s %7.3f %6d" $name $sram 0]
        fail "$name: no register captures its read data"
        continue
    }
    set earliest [tcl::mathfunc::min {*}[dict values $flops]]
    set margin [expr {$earliest - $sram}]
    set result [expr {$margin >= 0.0 ? "met" : "MISSED"}]
    puts $report [format "%-52s %7.3f %6d %8.3f %7.3f  %s" $name $sram [dict size $flops] $earliest $margin $result]
    if {$margin < 0.0} {
        fail "$name arrives [format %.3f [expr {-$margin}]] ns after its earliest capture flop at the $corner corner"
    }
}
puts $report ""
close $report

if {$failures > 0} {
    exit 1
}
puts "clock skew: core_clk met at the $corner corner"
