# ===========================================================================
# eco_extract.tcl : routed wires extracted as sign-off extracts them
# ===========================================================================

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# the technology LEF's cut resistances
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
