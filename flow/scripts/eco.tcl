# ===========================================================================
# eco.tcl : last repair of the routed database
# ===========================================================================

# The stage takes the place of density fill, which the kit's rules do not
# need here, so it starts from the routed design that the stage has just
# copied and writes the database that the final report, GDS and sign-off
# read.
source $::env(PNR_ROUTED_REPAIR)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# The router's extraction read the partition's setup 125 ps below
# sign-off's, so the figures that decide are taken from OpenROAD's
# extraction of the written DEF, with the wire capacitance of each
# corner scaled as sign-off scales it. They agree with sign-off within
# a few ps. The repair itself extracts with the router, on rules whose
# capacitance is that of the slow corner.
set rules $::env(OBJECTS_DIR)/eco_slow.rules
exec python3 $::env(FLOW_SCRIPTS)/corner_rules.py $::env(RCX_RULES) 1.12 $rules

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

proc eco_parasitics {name} {
    set def  $::env(OBJECTS_DIR)/$name.def
    set spef $::env(OBJECTS_DIR)/$name.spef
    write_def $def
    exec env ECO_DEF=$def ECO_SPEF=$spef ECO_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
        openroad -exit -no_init $::env(FLOW_SCRIPTS)/eco_extract.tcl > $::env(OBJECTS_DIR)/$name.log
    set nominal [open $spef]
    set text [read $nominal]
    close $nominal
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set copy [open $::env(OBJECTS_DIR)/${name}_$corner.spef w]
        puts -nonewline $copy [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $copy
        read_spef -corner $corner $::env(OBJECTS_DIR)/${name}_$corner.spef
    }
}

proc eco_figures {} {
    list \
        setup   [format %.3f [sta::worst_slack -max -corner slow]] \
        tns     [format %.3f [sta::total_negative_slack -max]] \
        hold    [format %.3f [sta::worst_slack -min -corner fast]] \
        slew    [sta::max_slew_violation_count] \
        cap     [sta::max_capacitance_violation_count] \
        fanout  [sta::max_fanout_violation_count] \
        antenna [check_antennas]
}

# logic cells by name, without fillers, which the repair lays anew
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set cells [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $cells
}

# before
eco_parasitics eco_before
set before [eco_figures]
set cells_before [eco_cells]

# ---------------------------------------------------------------------------
# Coupling under the top's corridor
# ---------------------------------------------------------------------------

# For a partition under the top's corridor (ECO_CORRIDOR_MARGIN set), the
# corridor coupling check is run on this extraction at the slow corner in
# function, and writes the parasitics with its bound added to the nets
# under the corridor. Setup is repaired on those parasitics by sizing
# cells alone, so that every net keeps its bound, to the margin, which
# also holds the rise of the capture clock that the check takes off. The
# cells that changed are then placed and their nets routed again, and
# the repair below works on the design as usual.
set corridor_margin [expr {[info exists ::env(ECO_CORRIDOR_MARGIN)] ? $::env(ECO_CORRIDOR_MARGIN) : ""}]
set corridor_sized 0
if {$corridor_margin ne ""} {
    set work $::env(OBJECTS_DIR)/corridor
    file mkdir $work
    file delete -force $work/acq_subband.func.slow.spef $work/coupling.sections $work/coupling.rows
    set status [catch {exec env CORRIDOR_MODE=func CORRIDOR_CORNER=slow \
        CORRIDOR_DEF=$::env(OBJECTS_DIR)/eco_before.def CORRIDOR_SPEF=$::env(OBJECTS_DIR)/eco_before_slow.spef \
        CORRIDOR_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
        CORRIDOR_LIBERTY=$::env(SLOW_LIB_FILES) CORRIDOR_SDC=$::env(ECO_CONSTRAINTS)/func.sdc \
        SUBBAND_CORRIDOR=$::env(SUBBAND_CORRIDOR) CORRIDOR_MILLER=2.0 CORRIDOR_FIELD=$::env(ECO_CORRIDOR_FIELD) \
        CORRIDOR_WORK=$work CORRIDOR_REPORT=$work/coupling.sections CORRIDOR_SUMMARY=$work/coupling.rows \
        $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(ECO_CORRIDOR_SCRIPT) \
        > $work/coupling.log 2>@1} message]
    set patched $work/[file tail $::env(DESIGN_NAME)].func.slow.spef
    if {![file exists $patched] || ![file exists $work/coupling.rows]} {
        error "eco: the corridor coupling check wrote no parasitics ($message), see $work/coupling.log"
    }
    set corridor_before [lindex [split [string trim [exec cat $work/coupling.rows]] \n] end]

    remove_fillers
    eco_edits_begin
    read_spef -corner slow $patched
    set corridor_slack [sta::worst_slack -max -corner slow]
    set sizes_before [eco_cells]
    eco_size_cells $corridor_margin
    set corridor_repaired [sta::worst_slack -max -corner slow]
    dict for {name master} [eco_cells] {
        incr corridor_sized [expr {![dict exists $sizes_before $name] || [dict get $sizes_before $name] ne $master}]
    }
    set corridor_route [eco_edits_finish]
    filler_placement $::env(ECO_FILL_CELLS)
    global_connect
    check_placement

    # back to the extraction without the bound
    eco_parasitics eco_corridor
    set before [eco_figures]
}

set needed [expr {[dict get $before setup] < $setup_margin || [dict get $before hold] < $hold_margin ||
                  [dict get $before slew] + [dict get $before cap] + [dict get $before fanout] + [dict get $before antenna] > 0}]
if {$needed} {
    remove_fillers
    eco_repair $rules $setup_margin $hold_margin
    filler_placement $::env(ECO_FILL_CELLS)
    global_connect
    check_placement
}
eco_parasitics eco_after

# after
set after [eco_figures]
set cells_after [eco_cells]
set added 0
set resized 0
set removed 0
dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne $master} {
        incr resized
    }
}
dict for {name master} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}

set record [open $::env(REPORTS_DIR)/6_eco.txt w]
puts $record [format "ECO stage of %s, margins setup %.3f ns, hold %.3f ns" $::env(DESIGN_NAME) $setup_margin $hold_margin]
if {$corridor_margin ne ""} {
    puts $record [format "corridor bound, func at slow: setup %.3f ns, sized to %.3f ns (margin %.3f ns) in %d cells; check before: %s" \
        $corridor_slack $corridor_repaired $corridor_margin $corridor_sized [regsub -all {\s+} $corridor_before " "]]
    puts $record "corridor edits routed: $corridor_route"
}
puts $record [format "%-8s %10s %10s" figure before after]
foreach key {setup tns hold slew cap fanout antenna} {
    puts $record [format "%-8s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
puts $record [format "repair %s: %d cells added, %d resized, %d removed" \
    [expr {$needed ? "run" : "not needed"}] $added $resized $removed]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The flow's constraints leave scan_en free and are stricter than
# sign-off's in function, so the result is also timed against each of
# sign-off's modes, in a session of its own.
puts $record "against sign-off's constraints, setup at slow and hold at fast:"
foreach mode $::env(ECO_MODES) {
    set figures [exec env ECO_ODB=$::env(RESULTS_DIR)/6_1_fill.odb ECO_MODE=$mode \
        ECO_SDC=$::env(ECO_CONSTRAINTS)/$mode.sdc \
        ECO_SPEF_SLOW=$::env(OBJECTS_DIR)/eco_after_slow.spef ECO_SPEF_FAST=$::env(OBJECTS_DIR)/eco_after_fast.spef \
        $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/eco_timing.tcl 2>@1]
    puts $record [lindex [regexp -all -inline -line {^mode .*$} $figures] end]
}
close $record
puts "eco: [join [split [exec cat $::env(REPORTS_DIR)/6_eco.txt] \n] {; }]"
