# ===========================================================================
# handoff_lef.tcl : hand-off abstract read with the kit's technology
# ===========================================================================

set top $::env(HANDOFF_TOP)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL lef: $message"
    incr failures
}

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL lef: no macro $top in $::env(HANDOFF_LEF)"
    exit 1
}
set units  [[$db getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} {
    fail "$top is of class [$master getType], not BLOCK"
}

# ---------------------------------------------------------------------------
# Ports of the netlist
# ---------------------------------------------------------------------------

set ports {}
set input [open $::env(HANDOFF_NETLIST)]
set inside 0
while {[gets $input line] >= 0} {
    if {[regexp "^\\s*module\\s+$top\\M" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} \
                              $line -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name [string toupper $direction]
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" [string toupper $direction]
            }
        }
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
        break
    }
}
close $input

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pins 0
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            lappend layers [$layer getName]
            if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
                set edge 1
            }
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name $layers
        continue
    }
    incr pins
    if {![llength $layers]} {
        fail "pin $name has no shape on a routing layer"
    }
    if {!$edge} {
        fail "pin $name does not reach the edge of the block"
    }
    if {![dict exists $ports $name]} {
        fail "pin $name is not a port of the netlist"
    } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
        fail "pin $name is [$mterm getIoType] in the abstract and [dict get $ports $name] in the netlist"
    }
}
foreach name [dict keys $ports] {
    if {[$master findMTerm $name] eq "NULL"} {
        fail "port $name of the netlist has no pin"
    }
}

foreach supply $::env(HANDOFF_SUPPLIES) {
    if {![dict exists $supplies $supply]} {
        fail "no supply pin $supply"
    } elseif {$::env(HANDOFF_SUPPLY_LAYER) ni [dict get $supplies $supply]} {
        fail "supply pin $supply has no shape on $::env(HANDOFF_SUPPLY_LAYER)"
    }
}

# ---------------------------------------------------------------------------
# Blockages
# ---------------------------------------------------------------------------

set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        dict incr blocked [$layer getName]
    }
}
foreach layer $::env(HANDOFF_BLOCK_LAYERS) {
    if {![dict exists $blocked $layer]} {
        fail "no blockage on $layer, which the block routes on"
    }
}

# blocked whole: one blockage of each layer covers the block
if {[info exists ::env(HANDOFF_BLOCK_WHOLE)] && $::env(HANDOFF_BLOCK_WHOLE)} {
    foreach layer $::env(HANDOFF_BLOCK_LAYERS) {
        set whole 0
        foreach box [$master getObstructions] {
            set tech_layer [$box getTechLayer]
            if {$tech_layer ne "NULL" && [$tech_layer getName] eq $layer
                && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
                set whole 1
            }
        }
        if {!$whole} {
            fail "$layer is not blocked over the whole block"
        }
    }
}
foreach layer $::env(HANDOFF_CHIP_LAYERS) {
    if {[dict exists $blocked $layer]} {
        fail "blockage on $layer, which belongs to the chip"
    }
}

puts [format "lef: %s %.2f x %.2f um, %d signal pins against %d ports, supplies %s, blockages %s" $top \
          [expr {double($width) / $units}] [expr {double($height) / $units}] $pins [dict size $ports] \
          [join [lmap {name layers} $supplies { string cat $name " on " [join $layers /] }] ", "] \
          [join [lmap {layer count} $blocked { string cat $layer ":" $count }] " "]]
if {$failures} {
    exit 1
}
