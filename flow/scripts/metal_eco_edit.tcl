# ===========================================================================
# metal_eco_edit.tcl : pin moves of a metal-only ECO
# ===========================================================================

set_thread_count $::env(METAL_ECO_THREADS)
foreach lef $::env(METAL_ECO_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_ECO_DEF)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ---------------------------------------------------------------------------
# Edits, one "connect INSTANCE PIN NET" a line
# ---------------------------------------------------------------------------

# The fields are taken by regexp, not as a Tcl list, so that the escaped
# brackets of bus names reach the database as they stand in the DEF.
set edits [open $::env(METAL_ECO_EDITS)]
set line_number 0
set old_nets {}
while {[gets $edits line] >= 0} {
    incr line_number
    regsub {#.*} $line {} line
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^\s*connect\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> inst_name pin_name net_name]} {
        error "edit line $line_number not understood: $line"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "edit line $line_number: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "edit line $line_number: $inst_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        puts "metal_eco: created net $net_name"
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        lappend old_nets $old_net
        $iterm disconnect
    }
    $iterm connect $net
    puts "metal_eco: $inst_name/$pin_name from [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] to $net_name"
}
close $edits

# ---------------------------------------------------------------------------
# Nets left without pins
# ---------------------------------------------------------------------------

foreach net [lsort -unique $old_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "metal_eco: removed net [$net getName], which has no pin left"
        odb::dbNet_destroy $net
    }
}

if {[llength [$block getInsts]] != $cells_before} {
    error "the cell count changed"
}
write_def $::env(METAL_ECO_EDITED)
