# ===========================================================================
# scan_cells.tcl : scan twins and test cells of the kit
# ===========================================================================

# plain flop and its scan twin, same pins plus SCD and SCE
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_lockup_cell sg13g2_dllrq_1
set scan_buffer_cell sg13g2_buf_2
set scan_tie_high    {sg13g2_tiehi L_HI}
