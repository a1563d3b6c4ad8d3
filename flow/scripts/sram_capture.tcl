# ===========================================================================
# sram_capture.tcl : SRAM read flops held at the macro's pin edge
# ===========================================================================

# The read data leaves the SRAM 6.4 to 6.9 ns after the clock, so each
# flop that captures it is kept in a strip along the pin edge, from the
# macro out to SRAM_CAPTURE_DEPTH, keep-out included.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SRAM_CAPTURE_DEPTH) * $dbu)}]

set regions 0
set captured 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }

    # flops whose data input is a read data pin of this macro
    set flops {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            set cell [$sink getInst]
            if {[[$sink getMTerm] getName] eq "D" && [[$cell getMaster] isSequential]} {
                lappend flops $cell
            }
        }
    }
    if {[llength $flops] == 0} {
        continue
    }

    # Pins on the bottom edge at R0, on the top edge at MX. Where another
    # macro faces the pins, the strip stops half way to it.
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + $reach}]
    } else {
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [$box yMin]
    }
    foreach other [$block getInsts] {
        set facing [$other getBBox]
        if {$other eq $inst || ![[$other getMaster] isBlock] ||
            [$facing xMax] <= [$box xMin] || [$facing xMin] >= [$box xMax]} {
            continue
        }
        if {[$inst getOrient] eq "MX" && [$facing yMin] >= [$box yMax]} {
            set y1 [expr {min($y1, ([$box yMax] + [$facing yMin]) / 2)}]
        } elseif {[$inst getOrient] ne "MX" && [$facing yMax] <= [$box yMin]} {
            set y0 [expr {max($y0, ([$box yMin] + [$facing yMax]) / 2)}]
        }
    }
    set name "sram_capture_$regions"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops {
        if {[$flop getGroup] ne "NULL"} {
            [$flop getGroup] removeInst $flop
        }
        $group addInst $flop
    }
    incr regions
    incr captured [llength $flops]
}
puts "sram capture: $captured read flops in $regions strips"
