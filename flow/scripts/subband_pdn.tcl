# ===========================================================================
# subband_pdn.tcl : partition grid, TopMetal1 straps and SRAM straps
# ===========================================================================

# supply pins of the cells and the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The straps stand at 18.9 um plus whole pitches from the
# die origin at both levels, so the top's straps lie on the partition's
# when the partition origin is a multiple of 75.6 um. They run to the
# die edge, where the top's straps meet them.
set block   [ord::get_db_block]
set core_lx [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set pitch   75.6
set offset  [expr {fmod(18.9 - $core_lx + $pitch, $pitch)}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM supply pins run upright on Metal4 and are crossed by Metal5
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
