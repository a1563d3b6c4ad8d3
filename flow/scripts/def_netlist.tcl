# ===========================================================================
# def_netlist.tcl : netlist and database of a routed DEF
# ===========================================================================

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# fill, tap and end cells, as the flow leaves them out. The antenna diodes
# stay, because the extraction holds their pins and sign-off's netlist
# counts their load.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_FEEDTHROUGH COVER RING}
            || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
if {[info exists ::env(NETLIST_DB)]} {
    write_db $::env(NETLIST_DB)
}
