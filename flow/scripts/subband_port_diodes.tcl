# ===========================================================================
# subband_port_diodes.tcl : antenna diode at every input port
# ===========================================================================

# An input port's net inside the partition can reach a gate on long
# Metal4, close to the antenna limit before the top adds its own wire.
# A diode beside each input pin protects the net whatever the top does,
# and the abstract then gives the pin its diffusion area.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set diode [$db findMaster sg13g2_antennanp]

set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set cell [odb::dbInst_create $block $diode "port_antenna_$count"]
    [$cell findITerm A] connect $net
    $cell setLocation $x [$core yMin]
    $cell setPlacementStatus PLACED
    incr count
}

global_connect
detailed_placement
puts "port diodes: $count"
