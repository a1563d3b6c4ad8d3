# ===========================================================================
# fill_layout.tcl : metal fill of a routed level, with keep-outs
# ===========================================================================

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

foreach file [concat $::env(FILL_LEFS) $::env(FILL_DEF) $::env(FILL_RULES)] {
    if {![file exists $file]} {
        stop "inputs: $file is missing"
    }
}

foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set level [$block getName]
if {[llength [$block getFills]] > 0} {
    stop "inputs: $::env(FILL_DEF) already holds [llength [$block getFills]] fill shapes"
}

proc microns {value} {
    global units
    expr {$value / double($units)}
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# The top fills its whole die, because its core is the band alone and the
# channels between the partitions carry the top's wires too. A partition
# fills its core.
set die [$block getDieArea]
set area [expr {$::env(FILL_AREA) eq "die"
    ? [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    : ""}]
if {$area ne ""} {
    density_fill -rules $::env(FILL_RULES) -area $area
} else {
    density_fill -rules $::env(FILL_RULES)
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# keep_outs: name, layers (empty for all) and box in database units
set keep_outs {}
set margin [expr {round($::env(FILL_MARGIN) * $units)}]

# TopMetal2 belongs to the chip, which fills it itself.
foreach layer $::env(FILL_CHIP_LAYERS) {
    lappend keep_outs [list chip $layer [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}

# A partition instance fills itself. The top's fill stays off its outline
# by the fill's space to other metal, on every layer, so that no top fill
# lands in the corridor either.
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(FILL_PARTITION)} {
        continue
    }
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] {} [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]]
    incr partitions
}

# In the partition the corridor's layers stay clear between the corridor's
# edges, widened by the same space, because the top's wires run there.
if {$level eq $::env(FILL_PARTITION)} {
    lassign $::env(FILL_CORRIDOR) west east
    set west [expr {[$die xMin] + round($west * $units) - $margin}]
    set east [expr {[$die xMin] + round($east * $units) + $margin}]
    foreach layer $::env(FILL_CORRIDOR_LAYERS) {
        lappend keep_outs [list corridor $layer [list $west [$die yMin] $east [$die yMax]]]
    }
}

set placed  [dict create]
set removed [dict create]
set kept    [dict create]
set area_um [dict create]
foreach fill [$block getFills] {
    set box   [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    dict incr placed $layer
    set reason ""
    foreach keep_out $keep_outs {
        lassign $keep_out name layers bounds
        lassign $bounds x0 y0 x1 y1
        if {([llength $layers] == 0 || $layer in $layers)
            && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set reason $name
            break
        }
    }
    if {$reason ne ""} {
        dict incr removed "$layer,[expr {[string match u_* $reason] ? "partition" : $reason}]"
        odb::dbFill_destroy $fill
        continue
    }
    dict incr kept $layer
    dict set area_um $layer [expr {([dict exists $area_um $layer] ? [dict get $area_um $layer] : 0.0)
        + [microns [$box dx]] * [microns [$box dy]]}]
}
if {[dict size $kept] == 0} {
    stop "fill: no fill shape is left in $level"
}
if {$level ne $::env(FILL_PARTITION) && $partitions == 0} {
    stop "fill: $level places no $::env(FILL_PARTITION)"
}

write_def $::env(FILL_OUTPUT)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set report [open $::env(FILL_REPORT) w]
puts $report "Fill of $level from $::env(FILL_DEF)"
puts $report "rules $::env(FILL_RULES), area [expr {$area eq "" ? "core" : "die"}], margin $::env(FILL_MARGIN) um"
if {$level eq $::env(FILL_PARTITION)} {
    puts $report "corridor x = [lindex $::env(FILL_CORRIDOR) 0] to [lindex $::env(FILL_CORRIDOR) 1] um kept clear on $::env(FILL_CORRIDOR_LAYERS)"
} else {
    puts $report "outlines of $partitions $::env(FILL_PARTITION) instances kept clear on every layer"
}
puts $report ""
puts $report [format "%-10s %8s %8s %8s %8s %8s %12s %8s" layer placed chip corridor partition kept "area (um2)" "of die"]
foreach layer [lsort -dictionary [dict keys $placed]] {
    set counts {}
    foreach reason {chip corridor partition} {
        lappend counts [expr {[dict exists $removed $layer,$reason] ? [dict get $removed $layer,$reason] : 0}]
    }
    set count [expr {[dict exists $kept $layer] ? [dict get $kept $layer] : 0}]
    set filled [expr {[dict exists $area_um $layer] ? [dict get $area_um $layer] : 0.0}]
    puts $report [format "%-10s %8d %8d %8d %8d %8d %12.1f %7.2f%%" $layer [dict get $placed $layer] {*}$counts \
        $count $filled [expr {100.0 * $filled / $die_area}]]
}
close $report
puts [exec cat $::env(FILL_REPORT)]
