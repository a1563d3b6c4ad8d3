# ===========================================================================
# clock_input.tcl : clock port buffered beside its pin
# ===========================================================================

# The tree's root buffer stands at the middle of the sinks, some 400 um
# from the clock port, so the top's driver also had to carry that wire and
# the root's input, and the slew at the root reached 0.295 ns. A buffer
# beside the port takes both, and the top's net ends at its input.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set port  $::env(CLOCK_INPUT_PORT)

set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin]) / $dbu}]

set buffer [insert_buffer -net [get_nets $port] -buffer_cell $::env(CLOCK_INPUT_BUFFER) \
    -location [list $x $y] -buffer_name ${port}_input -net_name ${port}_input]
set_dont_touch $buffer
set inst [$block findInst [get_full_name $buffer]]
[[$inst findITerm X] getNet] setSigType CLOCK
detailed_placement

lassign [$inst getLocation] placed_x placed_y
puts [format "clock input: %s buffered by %s at %.2f %.2f um, pin at %.2f %.2f um" \
    $port [[$inst getMaster] getName] [expr {$placed_x / $dbu}] [expr {$placed_y / $dbu}] $x $y]

# Clock gates
source [file join [file dirname [info script]] gate_centroids.tcl]
