# ===========================================================================
# placed_netlist.tcl : placed database to Verilog for equivalence
# ===========================================================================

read_db $::env(PLACED_ODB)

# Scan outputs are driven by the stitched chains, which the RTL lacks, so
# they are taken off this copy and off the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    if {$port in $::env(REMOVED_PORTS)} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(NETLIST)
exit
