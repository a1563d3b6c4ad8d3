# ===========================================================================
# partition_views.tcl : abstract and one corner's timing view
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The views are timed without the driving cells of the SDC, which would
# enter every arc of the model. VIEW_SDC, where given, replaces the
# stage's SDC with one written for the views.
set stage $::env(VIEW_SOURCE)
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    file copy -force $::env(VIEW_SDC) $::env(RESULTS_DIR)/${stage}_views.sdc
} else {
    set input  [open $::env(RESULTS_DIR)/$stage.sdc]
    set output [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
    foreach line [split [read $input] "\n"] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $output $line
        }
    }
    close $input
    close $output
}

load_design $stage.odb ${stage}_views.sdc

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
write_timing_model -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef

# ---------------------------------------------------------------------------
# TopMetal1 of the abstract
# ---------------------------------------------------------------------------

# The top routes over the corridor on TopMetal1. The abstract therefore
# blocks that layer everywhere outside the corridor, and inside it only
# at the straps, widened by the layer's spacing.
if {[info exists ::env(SUBBAND_CORRIDOR)]} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set die   [$block getDieArea]
    set die_x0 [expr {[$die xMin] / $dbu}]
    set die_y0 [expr {[$die yMin] / $dbu}]
    set die_x1 [expr {[$die xMax] / $dbu}]
    set die_y1 [expr {[$die yMax] / $dbu}]
    lassign $::env(SUBBAND_CORRIDOR) corridor_x0 corridor_x1
    set spacing 1.64

    set rects {}
    if {$corridor_x0 > $die_x0} {
        lappend rects [list $die_x0 $die_y0 $corridor_x0 $die_y1]
    }
    if {$corridor_x1 < $die_x1} {
        lappend rects [list $corridor_x1 $die_y0 $die_x1 $die_y1]
    }
    set straps 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                    continue
                }
                set x0 [expr {[$box xMin] / $dbu - $spacing}]
                set x1 [expr {[$box xMax] / $dbu + $spacing}]
                if {$x1 <= $corridor_x0 || $x0 >= $corridor_x1} {
                    continue
                }
                lappend rects [list [expr {max($x0, $corridor_x0)}] [expr {max($die_y0, [$box yMin] / $dbu - $spacing)}] \
                                    [expr {min($x1, $corridor_x1)}] [expr {min($die_y1, [$box yMax] / $dbu + $spacing)}]]
                incr straps
            }
        }
    }
    if {$straps == 0} {
        error "partition views: no TopMetal1 strap inside the corridor"
    }

    set lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
    set stream [open $lef_file]
    set lines [split [read $stream] "\n"]
    close $stream
    set output {}
    set in_obs 0
    set skipping 0
    set replaced 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [lindex $words 0] eq "END"} {
            set in_obs 0
            set skipping 0
        }
        if {$in_obs && [lindex $words 0] eq "LAYER"} {
            set skipping [expr {[lindex $words 1] eq "TopMetal1"}]
            if {$skipping} {
                lappend output $line
                foreach rect $rects {
                    lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
                }
                incr replaced
                continue
            }
        }
        if {$skipping} {
            continue
        }
        lappend output $line
    }
    if {$replaced != 1} {
        error "partition views: $lef_file has $replaced TopMetal1 obstruction sections, not one"
    }
    set stream [open $lef_file w]
    puts -nonewline $stream [join $output "\n"]
    close $stream
    puts [format "partition views: TopMetal1 blocked outside x %.1f to %.1f um and at %d straps inside" \
        $corridor_x0 $corridor_x1 $straps]
}
