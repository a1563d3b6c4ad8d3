# ===========================================================================
# timing.tcl : wire parasitics and on-chip variation
# ===========================================================================

# Layer values from the platform's correlation, with the cut resistances
# of the kit's technology LEF. The platform's own script sets the cuts to
# a tenth of those, and extraction takes the cuts from the same layers,
# which left the routed nets' resistance at a quarter of sign-off's.
set wire_layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set cut_layers {
    Via1    20.0E-3
    Via2    20.0E-3
    Via3    20.0E-3
    Via4    20.0E-3
    TopVia1 4.0E-3
    TopVia2 2.2E-3
}

# Wire capacitance 12% over nominal at the slow corner and 12% under it
# at the fast one, as sign-off extracts its corners.
set wire_scale {slow 1.12 typ 1.00 fast 0.88}
set scopes {{}}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set scopes [lmap corner $::env(CORNERS) { list -corner $corner }]
}

foreach scope $scopes {
    set scale [expr {[llength $scope] ? [dict get $wire_scale [lindex $scope 1]] : 1.0}]
    foreach {layer resistance capacitance} $wire_layers {
        set_layer_rc {*}$scope -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc {*}$scope -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc {*}$scope -clock  -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
foreach {layer resistance} $cut_layers {
    set_layer_rc -via $layer -resistance $resistance
}

# 5% OCV, as sign-off applies it
set_timing_derate -early 0.95
set_timing_derate -late 1.05
