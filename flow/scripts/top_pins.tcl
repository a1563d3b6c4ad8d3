# ===========================================================================
# top_pins.tcl : top ports by interface and side
# ===========================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Lanes enter on the west, tracking and links leave on the east, both
# beside the band. Clocks, resets and test sit at the middle of the
# south edge, between the SRAM pairs.
set sides {
    west  {Metal3 2.52 {l1_* l5_*}}
    east  {Metal3 1.68 {trk_* cmd_* rpt_*}}
    south {Metal2 1.44 {core_clk core_rst_n scan_clk scan_mode scan_en scan_in* scan_out*}}
}
set gap 5.04

# band between the core's south edge and the partitions
set band_low  [expr {[$core yMin] / $dbu}]
# The pins are placed ahead of the partitions, so the band's top is
# taken from the two rows and their channel.
set band_high [expr {[$die yMax] / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
        set part_height [expr {[[$inst getMaster] getHeight] / $dbu}]
        set band_high [expr {[$die yMax] / $dbu - 2 * $part_height - $::env(PARTITION_ROW_CHANNEL)}]
    }
}

set taken {}
dict for {side setting} $sides {
    lassign $setting layer pitch groups
    set ordered {}
    set count 0
    foreach pattern $groups {
        set names {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] ni {POWER GROUND} && $name ni $taken && [string match $pattern $name]} {
                lappend names $name
            }
        }
        lappend taken {*}$names
        lappend ordered [lsort -dictionary $names]
        incr count [llength $names]
    }
    set span [expr {($count - 1) * $pitch + ([llength $ordered] - 1) * $gap}]
    if {$side eq "south"} {
        set step [expr {round((([$die xMin] + [$die xMax]) / (2 * $dbu) - $span / 2) / 0.48) * 0.48}]
    } else {
        set step [expr {round((($band_low + $band_high) / 2 - $span / 2) / 0.42) * 0.42}]
    }
    foreach names $ordered {
        foreach name $names {
            switch $side {
                west  { set location [list 0 $step] }
                east  { set location [list [expr {[$die xMax] / $dbu}] $step] }
                south { set location [list $step 0] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            set step [expr {$step + $pitch}]
        }
        set step [expr {$step - $pitch + $gap}]
    }
    puts [format "pins: %d ports over %.1f um of the %s edge" $count $span $side]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $taken} {
        error "top_pins: port [$bterm getName] belongs to no interface"
    }
}
