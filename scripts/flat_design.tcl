# ===========================================================================
# flat_design.tcl : both levels read flat at one corner
# ===========================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# ---------------------------------------------------------------------------
# Parasitics against their layouts
# ---------------------------------------------------------------------------

# Parasitics older than their routed layout belong to an earlier route, so
# the session stops instead of timing a mixture.
foreach {layout parasitics} [list $::env(FLAT_TOP_DEF) $::env(FLAT_TOP_SPEF) \
                                  $::env(FLAT_BLOCK_DEF) $::env(FLAT_BLOCK_SPEF)] {
    foreach file [list $layout $parasitics] {
        if {![file exists $file]} {
            puts "FAIL inputs: $file is missing"
            exit 1
        }
    }
    if {[file mtime $layout] > [file mtime $parasitics]} {
        puts "FAIL inputs: $parasitics is older than $layout"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}

foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# With parasitics of its own for the early paths, each set is read for
# one side of the analysis only.
if {[info exists ::env(FLAT_TOP_SPEF_MIN)] && $::env(FLAT_TOP_SPEF_MIN) ne ""} {
    read_spef -max $::env(FLAT_TOP_SPEF)
    read_spef -min $::env(FLAT_TOP_SPEF_MIN)
    foreach instance $::env(FLAT_BLOCK_INSTANCES) {
        read_spef -max -path $instance $::env(FLAT_BLOCK_SPEF)
        read_spef -min -path $instance $::env(FLAT_BLOCK_SPEF_MIN)
    }
} else {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $::env(FLAT_BLOCK_INSTANCES) {
        read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
    }
}

# loads of a driver pin on every level, top ports included
proc pin_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return 0
    }
    set driver [get_full_name $pin]
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[get_full_name $other] ne $driver && ![get_property $other is_hierarchical]} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

# Every driven net annotated. A spare cell's open output drives no net,
# and an SRAM output that nothing reads (the write port's data of a
# transform bank) drives a net with no load, so neither has anything to
# annotate. The loads are counted through the partition's ports, because
# a net inside a partition shows only its own level's pins, and an SRAM
# output that drives a port would otherwise be left out unannotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} $annotation -> count names]
    || [llength $names] != $count} {
    puts "FAIL inputs: the annotation report could not be read"
    exit 1
}
set unannotated {}
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        continue
    }
    if {$pin ne "" && [get_property [get_cells -of_objects $pin] is_memory] && [pin_loads $pin] == 0} {
        continue
    }
    lappend unannotated $name
}
if {[llength $unannotated] > 0} {
    puts $annotation
    puts "FAIL inputs: [llength $unannotated] nets without parasitics at the $corner corner ([lrange $unannotated 0 4])"
    exit 1
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The port budgets of the SDC count from the mean register clock arrival,
# which exists only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
