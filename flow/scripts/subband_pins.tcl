# ===========================================================================
# subband_pins.tcl : partition ports at the middle of the south edge
# ===========================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# interfaces west to east, clock and reset in the middle
set groups {sb_* cfg_* {core_clk core_rst_n} ctl_* lag_* scan_*}
set pitch  1.44
set gap    5.76

set ordered {}
set taken {}
foreach group $groups {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $taken} {
            continue
        }
        foreach pattern $group {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    lappend taken {*}$names
    lappend ordered [lsort -dictionary $names]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $taken} {
        error "subband_pins: port [$bterm getName] belongs to no interface"
    }
}

set count [llength $taken]
set span  [expr {($count - 1) * $pitch + ([llength $groups] - 1) * $gap}]
set x [expr {round((([$die xMin] + [$die xMax]) / (2 * $dbu) - $span / 2) / 0.48) * 0.48}]
foreach names $ordered {
    foreach name $names {
        place_pin -pin_name $name -layer Metal2 -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    set x [expr {$x - $pitch + $gap}]
}
puts [format "pins: %d ports over %.1f um of the south edge" $count $span]
