# ===========================================================================
# subband_pins.tcl : partition ports under the corridor's tracks
# ===========================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# interfaces west to east, clock and reset in the middle
set groups {sb_* cfg_* {core_clk core_rst_n} ctl_* lag_* scan_*}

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

# Free TopMetal1 tracks of the top over the ports' region. The top's
# tracks lie at 1.64 um plus whole multiples of 3.28 um, and a 1.64 um
# wire keeps 1.64 um from the 2.2 um straps at 18.9 and 56.7 um plus
# whole multiples of 75.6 um. The region ends 15 um short of the 512x64,
# whose halo and pins would trap a port beneath it. The 512x64 is not
# placed yet, so its edge is taken from the core's east edge.
lassign $::env(SUBBAND_CORRIDOR) corridor_x0 corridor_x1
set spectrum_x [expr {[[$block getCoreArea] xMax] / $dbu}]
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
        set spectrum_x [expr {$spectrum_x - [[$inst getMaster] getWidth] / $dbu}]
    }
}
set region_x0 [expr {$corridor_x0 + 4.0}]
set region_x1 [expr {min($corridor_x1, $spectrum_x - 15.0)}]
set reach [expr {1.1 + 1.64 + 0.82}]
set tracks {}
for {set x 1.64} {$x < $region_x1} {set x [expr {$x + 3.28}]} {
    if {$x < $region_x0} {
        continue
    }
    set offset [expr {fmod($x - 18.9 + 75.6, 37.8)}]
    if {$offset < $reach || 37.8 - $offset < $reach} {
        continue
    }
    lappend tracks $x
}

# ports spread evenly over the free tracks, one track left between groups
set slots {}
foreach names $ordered {
    if {[llength $slots] > 0} {
        lappend slots ""
    }
    lappend slots {*}$names
}
set count [llength $slots]
if {$count > [llength $tracks]} {
    error "subband_pins: $count slots for [llength $tracks] free tracks"
}
set step [expr {double([llength $tracks] - 1) / ($count - 1)}]
set index 0
foreach name $slots {
    set x [lindex $tracks [expr {round($index * $step)}]]
    incr index
    if {$name eq ""} {
        continue
    }
    set x [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -force_to_die_boundary
}
puts [format "pins: %d ports on %d of %d free corridor tracks from %.1f to %.1f um" \
    [llength $taken] [llength $taken] [llength $tracks] $region_x0 $region_x1]
