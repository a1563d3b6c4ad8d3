# ===========================================================================
# clock_slew_repair.tcl : weak clock buffers sized up on the built tree
# ===========================================================================

# The tree builder delays a branch with a small buffer on a long wire or
# a large load. One such sg13g2_buf_1 drove the buffer of the partition's
# three SRAM clock pins, whose input then slewed 0.305 ns once routed,
# over the 0.30 ns limit. Each tree buffer whose load pins slew over the
# bound at the slow corner is sized up until they don't, where its branch
# ends at macros alone. Sizing up a buffer that leads to registers took
# its delay off their branch, and the partition's registers then spread
# over 0.360 ns against 0.195 ns, so those branches are left as built.
set clock_slew_bound $::env(CLOCK_SLEW_REPAIR)
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# worst slew at the sink pins of a net
proc clock_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet [$iterm getName /]]
        if {$pin eq ""} {
            continue
        }
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# whether a clock net leads to a register or a clock gate, through the
# tree's buffers and inverters
proc clock_net_reaches_register {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
            return 1
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                [clock_net_reaches_register [$output getNet]]} {
                return 1
            }
        }
    }
    return 0
}

set block [ord::get_db_block]
set resized {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set size [lsearch -exact $clock_buffer_sizes [[$inst getMaster] getName]]
    if {$size < 0} {
        continue
    }
    set before [clock_sink_slew $net]
    set slew $before
    if {$before <= $clock_slew_bound || [clock_net_reaches_register $net]} {
        continue
    }
    while {$slew > $clock_slew_bound && $size < [llength $clock_buffer_sizes] - 1} {
        incr size
        replace_cell [get_cells [$inst getName]] [lindex $clock_buffer_sizes $size]
        estimate_parasitics -placement
        set slew [clock_sink_slew $net]
    }
    if {$slew != $before} {
        lappend resized [format "%s %s %.3f to %.3f ns" [$inst getName] [lindex $clock_buffer_sizes $size] $before $slew]
    }
}

if {[llength $resized] > 0} {
    detailed_placement
}
puts "clock slew repair: [llength $resized] tree buffers of branches to macros alone sized up for sink slews over $clock_slew_bound ns"
foreach line $resized {
    puts "  $line"
}
