# ===========================================================================
# handoff_timing.tcl : port slacks of the hand-off views
# ===========================================================================

set slacks [open $::env(HANDOFF_SLACKS) w]

# ---------------------------------------------------------------------------
# Libraries and netlist
# ---------------------------------------------------------------------------

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}

# The timing model is read as chip integration reads it, as one instance
# in a netlist whose ports carry the block's names.
set top $::env(HANDOFF_TOP)
if {[info exists ::env(HANDOFF_MODEL_PORTS)] && $::env(HANDOFF_MODEL_PORTS) ne ""} {
    set declarations {}
    set input [open $::env(HANDOFF_MODEL_PORTS)]
    set inside 0
    while {[gets $input line] >= 0} {
        if {[regexp "^\\s*module\\s+$top\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} \
                                  $line -> direction range port]} {
            lappend declarations $direction [string trim $range] $port
        } elseif {$inside && [regexp {^\s*endmodule} $line]} {
            break
        }
    }
    close $input
    if {![llength $declarations]} {
        puts "FAIL inputs: no ports of $top in $::env(HANDOFF_MODEL_PORTS)"
        exit 1
    }

    set wrapper [file rootname $::env(HANDOFF_SLACKS)].wrapper.v
    set output [open $wrapper w]
    puts $output "module ${top}_model ([join [lmap {direction range port} $declarations { set port }] {, }]);"
    foreach {direction range port} $declarations {
        puts $output "  $direction $range $port;"
    }
    set connections [lmap {direction range port} $declarations { string cat ".$port" "($port)" }]
    puts $output "  $top u_block ([join $connections {, }]);"
    puts $output "endmodule"
    close $output

    read_verilog $wrapper
    link_design ${top}_model
} else {
    foreach netlist $::env(HANDOFF_NETLISTS) {
        read_verilog $netlist
    }
    link_design $top
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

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

# An input port that drives nothing has no wire to extract (the
# partition's scan_mode), a spare cell's open output has no net, and an
# SRAM output that nothing reads drives a net with no load, so none of
# them is counted as unannotated.
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
    if {[info exists ::env(HANDOFF_SPEF_MIN)] && $::env(HANDOFF_SPEF_MIN) ne ""} {
        read_spef -max $::env(HANDOFF_SPEF)
        read_spef -min $::env(HANDOFF_SPEF_MIN)
    } else {
        read_spef $::env(HANDOFF_SPEF)
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count names partial]} {
        puts "FAIL parasitics: cannot read the annotation report"
        exit 1
    }
    set unannotated {}
    foreach name $names {
        set port [get_ports -quiet $name]
        if {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
            continue
        }
        if {$pin ne "" && [get_property [get_cells -of_objects $pin] is_memory] && [pin_loads $pin] == 0} {
            continue
        }
        lappend unannotated $name
    }
    if {[llength $unannotated] || $partial > 0} {
        puts $annotation
        puts "FAIL parasitics: [file tail $::env(HANDOFF_SPEF)] leaves [llength $unannotated] drivers without parasitics\
              and $partial partly: [lrange $unannotated 0 9]"
        exit 1
    }
}

# a netlist and its parasitics alone
if {$::env(HANDOFF_SDC) eq ""} {
    puts "parasitics: [file tail $::env(HANDOFF_SPEF)] annotates every driven net of $top"
    close $slacks
    exit
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# A hand-off SDC stands alone: it sources nothing and names no file.
set input [open $::env(HANDOFF_SDC)]
set text [read $input]
close $input
foreach line [split $text "\n"] {
    set code [string trim [lindex [split $line "#"] 0]]
    if {[regexp {^(source|read_sdc|include)\M} $code] || [regexp {(^|[\s\{\[\"])(/|~|\$::env)} $code]} {
        puts "FAIL constraints: [file tail $::env(HANDOFF_SDC)] does not stand alone: [string trim $line]"
        exit 1
    }
}

# A set_input_transition does not replace a set_driving_cell, so the input
# drives of the SDC are held back until the ramps below have been timed.
set drives {}
set constraints [file rootname $::env(HANDOFF_SLACKS)].sdc
set output [open $constraints w]
foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_input_transition)\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            puts "FAIL constraints: [file tail $::env(HANDOFF_SDC)] continues an input drive on the next line: $line"
            exit 1
        }
        lappend drives $line
    } else {
        puts $output $line
    }
}
close $output
read_sdc $constraints
file delete $constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Hold at the inputs
# ---------------------------------------------------------------------------

# hold_arcs SLACKS,RAMP: the worst hold slack into registers from each
# input, by data edge at the port and by capturing clock and edge, which
# are the arcs of a model's hold tables
proc hold_arcs {slacks ramp} {
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} {
            continue
        }
        foreach data {rise fall} {
            set worst [dict create]
            foreach path [find_timing_paths -path_delay min -${data}_from $port \
                              -group_path_count 100000 -endpoint_path_count 4] {
                set clock [$path target_clk]
                if {![string match */* [get_full_name [get_property $path endpoint]]] || $clock in {"" NULL}} {
                    continue
                }
                set edge [dict get {^ rise v fall} [[$path target_clk_edge] transition]]
                set arc "[get_full_name [lindex [get_property $clock sources] 0]] $edge"
                set slack [get_property $path slack]
                if {![dict exists $worst $arc] || $slack < [dict get $worst $arc]} {
                    dict set worst $arc $slack
                }
            }
            dict for {arc slack} $worst {
                puts $slacks "hold $ramp [get_full_name $port] $data $arc [format %.5f $slack]"
            }
        }
    }
}

# Ramps from HANDOFF_HOLD_RAMPS (ns) drive every input in turn, clocks
# included, and the SDC's own drives come last.
if {[info exists ::env(HANDOFF_HOLD_RAMPS)]} {
    foreach ramp $::env(HANDOFF_HOLD_RAMPS) {
        set_input_transition $ramp [all_inputs]
        hold_arcs $slacks $ramp
    }
}
set_input_transition 0 [all_inputs]
foreach line $drives {
    eval $line
}
hold_arcs $slacks sdc

# ---------------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------------

proc ns {value} {
    format %.4f $value
}

# every endpoint with the start of its worst path
foreach side {max min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set startpoint [get_full_name [get_property $path startpoint]]
        puts $slacks "end $side $endpoint $startpoint [ns $slack]"
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts $slacks "worst $side [ns $worst]"
}

# the worst path from each input and to each output
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1]
        if {[llength $paths]} {
            puts $slacks "port $side [get_full_name $port] [ns [get_property [lindex $paths 0] slack]]"
        }
    }
}

close $slacks
puts "wrote $::env(HANDOFF_SLACKS)"
