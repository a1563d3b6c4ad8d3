# ===========================================================================
# def_netlist.tcl : netlist and database of a routed DEF
# ===========================================================================

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# fill, antenna, tap and end cells, as the flow leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH COVER RING}
            || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
if {[info exists ::env(NETLIST_DB)]} {
    write_db $::env(NETLIST_DB)
}
