# ===========================================================================
# handoff_model.tcl : timing model of one mode and corner
# ===========================================================================

# One corner's libraries alone are read, so that every arc of the model
# comes from that corner.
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

# ---------------------------------------------------------------------------
# Constraints without the outside drivers
# ---------------------------------------------------------------------------

# The driving cell of the hand-off SDC would enter every input arc of the
# model, and chip integration adds its own driver, so it is left out here.
set input [open $::env(HANDOFF_SDC)]
set lines [split [read $input] "\n"]
close $input

set model_sdc [file rootname $::env(HANDOFF_MODEL)].sdc
set output [open $model_sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $output $line
    }
}
close $output

read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_TOP) $::env(HANDOFF_MODEL)
file delete $model_sdc
