# ===========================================================================
# handoff_sdc.tcl : stand-alone hand-off SDC of one mode and corner
# ===========================================================================

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)
# The late paths read the setup bound of the fill, the early ones the
# unfilled parasitics.
if {[info exists ::env(HANDOFF_SPEF_MIN)] && $::env(HANDOFF_SPEF_MIN) ne ""} {
    read_spef -max $::env(HANDOFF_SPEF)
    read_spef -min $::env(HANDOFF_SPEF_MIN)
} else {
    read_spef $::env(HANDOFF_SPEF)
}

# loads of a driver pin, top ports included
proc pin_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return 0
    }
    set driver [get_full_name $pin]
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[get_full_name $other] ne $driver && ![get_property $other is_hierarchical]} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

# A spare cell's open output drives no net, and an SRAM output that
# nothing reads drives a net with no load, so neither has anything to
# annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} $annotation -> count names]
    || [llength $names] != $count} {
    puts "FAIL parasitics: the annotation report could not be read"
    exit 1
}
set unannotated {}
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        continue
    }
    if {$pin ne "" && [get_property [get_cells -of_objects $pin] is_memory] && [pin_loads $pin] == 0} {
        continue
    }
    lappend unannotated $name
}
if {[llength $unannotated] > 0} {
    puts $annotation
    puts "FAIL parasitics: [llength $unannotated] nets without parasitics in $::env(HANDOFF_SPEF)"
    exit 1
}

# ---------------------------------------------------------------------------
# Project constraints with ideal port references
# ---------------------------------------------------------------------------

# The project's SDC sources the sign-off helper, whose at_mean_arrival
# returns a reference pin. Here the line is dropped and the budgets are
# first read against the ideal clock edge, so that only the clocks, case
# analysis, drivers and derates are in place for the measurement.
set input [open $::env(HANDOFF_CONSTRAINTS)]
set lines [split [read $input] "\n"]
close $input

set kept {}
set references {}
foreach line $lines {
    if {[regexp {^\s*source\s} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        dict set references $variable $clock
    }
    lappend kept $line
}

proc at_mean_arrival {clock} {
    list -clock $clock
}

set ideal [file join [file dirname $::env(HANDOFF_SDC)] [file rootname [file tail $::env(HANDOFF_SDC)]].ideal.sdc]
set output [open $ideal w]
puts $output [join $kept "\n"]
close $output

read_sdc $ideal
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Mean clock arrival at the registers
# ---------------------------------------------------------------------------

# Every register that the clock reaches counts at its active edge, the
# opening edge for a latch. SRAMs, partition models and clock gates are
# left out, as in sign-off's reference. The late and early means are kept
# apart, because a -max budget counts from the late arrival of its
# reference and a -min budget from the early one.
proc pin_latency {clock pin transition edges} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set early {}
    set late  {}
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+) f (\S+)} $line -> name mark rise fall]
            || $name ne $clock} {
            continue
        }
        set times [expr {$transition eq "rise" ? $rise : $fall}]
        if {![regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $times -> low high]} {
            continue
        }
        set origin [dict get $edges [expr {$mark eq "^" ? "rise" : "fall"}]]
        lappend early [expr {$low - $origin}]
        lappend late  [expr {$high - $origin}]
    }
    if {![llength $late]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc mean_arrival {clock_name} {
    set clock [get_clocks $clock_name]
    lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
    set edges [dict create rise $rise fall $fall]
    set late  0.0
    set early 0.0
    set count 0
    foreach {transition option} {rise -rise_clock fall -fall_clock} {
        foreach pin [all_registers $option $clock -clock_pins] {
            set instance [get_cells -of_objects $pin]
            if {[get_property $instance is_macro] || [get_property $instance is_memory]
                || [get_property $instance is_clock_gate]} {
                continue
            }
            set latency [pin_latency $clock_name $pin $transition $edges]
            if {![llength $latency]} {
                continue
            }
            set early [expr {$early + [lindex $latency 0]}]
            set late  [expr {$late + [lindex $latency 1]}]
            incr count
        }
    }
    if {$count == 0} {
        puts "FAIL reference: $clock_name reaches no register"
        exit 1
    }
    dict create max [expr {$late / $count}] min [expr {$early / $count}] count $count
}

set arrivals {}
dict for {variable clock} $references {
    set arrival [mean_arrival $clock]
    dict set arrival clock $clock
    dict set arrivals $variable $arrival
    puts [format "reference %s %s %s: late %.4f ns, early %.4f ns, %d registers" $mode $corner $clock \
              [dict get $arrival max] [dict get $arrival min] [dict get $arrival count]]
}

# ---------------------------------------------------------------------------
# Hand-off SDC
# ---------------------------------------------------------------------------

# An input budget counts from the mean arrival, so its delay grows by that
# arrival. An output budget is due before the mean arrival of the next
# edge, so its delay shrinks by it.
set number {-?[0-9]+(?:\.[0-9]+)?}
set written {}
foreach line $kept {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> variable]} {
        set arrival [dict get $arrivals $variable]
        lappend written [format "# Budgets on %s count from its mean arrival at the registers," [dict get $arrival clock]]
        lappend written [format "# %.4f ns late and %.4f ns early over %d registers, measured on" \
                             [dict get $arrival max] [dict get $arrival min] [dict get $arrival count]]
        lappend written [format "# %s, with the parasitics %s." $::env(HANDOFF_ORIGIN) [file tail $::env(HANDOFF_SPEF)]]
        lappend written "# The -max delays below count from the late arrival, the -min from the early."
        continue
    }
    if {[regexp "^(\\s*)set_(input|output)_delay\\s+\\{\\*\\}\\\$(\\w+)\\s+-(max|min)\\s+($number)\\s+(.*)\$" \
            $line -> indent kind variable side budget targets]} {
        set arrival [dict get $arrivals $variable]
        set mean [dict get $arrival $side]
        set delay [expr {$kind eq "input" ? $budget + $mean : $budget - $mean}]
        lappend written [format "%sset_%s_delay -clock %s -%s %.4f %s" $indent $kind [dict get $arrival clock] $side $delay $targets]
        continue
    }
    if {[string match {*at_mean_arrival*} $line] || [regexp {\{\*\}\$} $line]} {
        puts "FAIL constraints: cannot write out the line: [string trim $line]"
        exit 1
    }
    lappend written $line
}

# banner of the generated file
set name [file tail $::env(HANDOFF_SDC)]
set rule "# [string repeat = 75]"
set header [list $rule \
    "# $name : $::env(HANDOFF_TOP) constraints, mode $mode, $corner corner" \
    $rule \
    "" \
    "# Generated by handoff_sdc.tcl from the project's $mode constraints, with" \
    "# every port delay written as a number. Do not edit, build it again." \
    ""]

# the source file's own banner is replaced
set body $written
if {[string match {# ===*} [lindex $body 0]] && [string match {# ===*} [lindex $body 2]]} {
    set body [lrange $body 3 end]
}
while {[llength $body] && [string trim [lindex $body 0]] eq ""} {
    set body [lrange $body 1 end]
}

set output [open $::env(HANDOFF_SDC) w]
puts $output [join [concat $header $body] "\n"]
close $output
file delete $ideal
puts "wrote $::env(HANDOFF_SDC)"
