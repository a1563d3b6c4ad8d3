# ===========================================================================
# corridor_extraction.tcl : partition extracted under the top's corridor wires
# ===========================================================================

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

set work   $::env(CORRIDOR_WORK)
set prefix corridor_top_

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set layout     $::env(CORRIDOR_DEF)
set top_layout $::env(CORRIDOR_TOP_DEF)
set rules      $::env(CORRIDOR_RCX_RULES)
foreach file [concat $::env(CORRIDOR_LEFS) $::env(CORRIDOR_TOP_LEFS) $layout $top_layout $rules] {
    if {![file exists $file]} {
        stop "inputs: $file is missing"
    }
}

foreach lef $::env(CORRIDOR_LEFS) {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set partition [$block getName]

# the technology LEF's cut resistances
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set top_metal [[ord::get_db_tech] findLayer TopMetal1]

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

# The top goes into a database of its own, so the partition's block stays
# the one that is extracted.
set top_db [odb::dbDatabase_create]
foreach lef $::env(CORRIDOR_TOP_LEFS) {
    odb::read_lef $top_db $lef
}
if {[odb::read_def [$top_db getTech] $top_layout] eq "NULL"} {
    stop "inputs: $top_layout could not be read"
}
set top_block [[$top_db getChip] getBlock]
if {[$top_block getDbUnitsPerMicron] != $units} {
    stop "inputs: $top_layout has [$top_block getDbUnitsPerMicron] units per um, $layout has $units"
}

# south row: the partition's instances with the lowest placement
set instances {}
foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend instances [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
    }
}
if {[llength $instances] == 0} {
    stop "top: $top_layout has no instance of $partition"
}
set instances [lsort -integer -index 0 [lsort -integer -index 1 $instances]]
set south_y   [lindex $instances 0 0]
set south     {}
foreach entry $instances {
    lassign $entry y x inst
    if {$y != $south_y} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        stop "top: [$inst getName] is placed at [$inst getOrient], and only R0 is transformed"
    }
    set box [$inst getBBox]
    if {[$box getDX] != [$die dx] || [$box getDY] != [$die dy]} {
        stop "top: [$inst getName] is [$box getDX] x [$box getDY] units, the die of $layout [$die dx] x [$die dy]"
    }
    lappend south $inst
}

# TopMetal1 segments of the top's signal nets
set segments [dict create]
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set step  [odb::dbWirePathShape]
foreach net [$top_block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1"} {
                dict lappend segments [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
if {[dict size $segments] == 0} {
    stop "top: $top_layout has no TopMetal1 wire"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Names are compared without their escapes, which DEF and SPEF place
# differently.
proc plain {name} {
    string map {\\ {}} $name
}

# Total capacitance of every net of a SPEF, and each partition net's
# coupling to the top's nets, in fF. Each coupling stands in the records
# of both its nets, so the top nets' records must give the same sum.
proc spef_figures {spef} {
    global prefix
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(FF|PF)\s*$} $text -> scale unit]} {
        stop "parasitics: no capacitance unit in $spef"
    }
    if {![regexp -line {^\*DELIMITER\s+(\S)\s*$} $text -> delimiter]} {
        stop "parasitics: no delimiter in $spef"
    }
    set per_unit [expr {$scale * ($unit eq "PF" ? 1000.0 : 1.0)}]

    set names [dict create]
    set map_start [string first "\n*NAME_MAP" $text]
    set map_end   [string first "\n*D_NET" $text $map_start]
    if {$map_start < 0 || $map_end < 0} {
        stop "parasitics: no name map in $spef"
    }
    foreach line [lrange [split [string range $text $map_start+1 $map_end] \n] 1 end] {
        if {[regexp {^\*(\d+)\s+(\S+)\s*$} $line -> index name]} {
            dict set names *$index [plain $name]
        } elseif {[string trim $line] ne ""} {
            break
        }
    }

    set totals   [dict create]
    set coupling [dict create]
    set top_sum  0.0
    set own_sum  0.0
    foreach span [regexp -all -inline -indices -line {^\*D_NET\s.*$} $text] {
        lassign $span start
        set finish [string first "\n*END" $text $start]
        if {$finish < 0} {
            stop "parasitics: a net of $spef has no *END"
        }
        set record [string range $text $start $finish]
        if {![regexp {^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)} $record -> reference total]} {
            stop "parasitics: unreadable net header '[lindex [split $record \n] 0]'"
        }
        set net [expr {[dict exists $names $reference] ? [dict get $names $reference] : [plain $reference]}]
        dict set totals $net [expr {$total * $per_unit}]

        set is_top [string match $prefix* $net]
        set cap_start [string first "\n*CAP" $record]
        set cap_end   [string first "\n*RES" $record]
        if {$cap_start < 0} {
            continue
        }
        if {$cap_end < 0} {
            set cap_end [string length $record]
        }
        foreach {line first second value} [regexp -all -inline -line {^\d+\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s*$} \
                [string range $record $cap_start $cap_end]] {
            set split [string last $delimiter $second]
            set head  [string range $second 0 $split-1]
            set other [expr {[dict exists $names $head] ? [dict get $names $head] : [plain $head]}]
            if {[string match $prefix* $other] == $is_top} {
                continue
            }
            set value [expr {$value * $per_unit}]
            if {$is_top} {
                set top_sum [expr {$top_sum + $value}]
            } else {
                dict set coupling $net [expr {([dict exists $coupling $net] ? [dict get $coupling $net] : 0.0) + $value}]
                set own_sum [expr {$own_sum + $value}]
            }
        }
    }
    if {[dict size $totals] == 0} {
        stop "parasitics: no net in $spef"
    }
    if {abs($top_sum - $own_sum) > 1e-6 + 1e-3 * $own_sum} {
        stop [format "parasitics: the top nets of %s hold %.3f fF of coupling to the partition, its nets %.3f fF" \
            $spef $top_sum $own_sum]
    }
    list $totals $coupling
}

# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

# The partition alone and under each south-row instance are extracted in
# sessions of their own, which this script starts on itself, so that no
# extraction starts from the nets or parasitics of another.
set placement [expr {[info exists ::env(CORRIDOR_PLACEMENT)] ? $::env(CORRIDOR_PLACEMENT) : ""}]
if {$placement eq ""} {
    set started [clock seconds]
    set names {}
    foreach inst $south {
        lappend names [$inst getName]
    }
    set listing [open [file join $work south_row.txt] w]
    puts $listing [join $names \n]
    close $listing

    set report [open $::env(CORRIDOR_EXTRACTION_REPORT) w]
    puts $report "South row of $top_layout: [join $names {, }] at y = [format %.2f [expr {$south_y / double($units)}]] um"
    puts $report ""
    set wires [dict create]
    foreach name [concat alone $names] {
        set log [file join $work extraction_$name.log]
        set begun [clock seconds]
        if {[catch {exec env CORRIDOR_PLACEMENT=$name {*}$::env(CORRIDOR_EXTRACTOR) [info script] > $log 2>@1}]} {
            catch {exec grep -E {^(FAIL|Error|\[ERROR)} $log} lines
            stop "extraction: $name, see $log ($lines)"
        }
        if {[catch {exec grep {^added } $log} line]} {
            stop "extraction: $name left no count of its added nets in $log"
        }
        if {$name ne "alone" && ![regexp {: (\d+) top nets, \d+ segments, ([0-9.]+) um} $line -> count length]} {
            stop "extraction: unreadable count '$line' in $log"
        }
        if {$name ne "alone"} {
            dict set wires $name [list $count $length]
        }
        puts $report [format "%s (%d s)" $line [expr {[clock seconds] - $begun}]]
    }
    puts $report ""

    # partition alone against sign-off
    lassign [spef_figures [file join $work $partition.alone.spef]] alone
    set signoff_spef $::env(CORRIDOR_SIGNOFF_SPEF)
    if {![file exists $signoff_spef]} {
        stop "inputs: $signoff_spef is missing"
    }
    lassign [spef_figures $signoff_spef] signoff
    set alone_total   [tcl::mathop::+ {*}[dict values $alone]]
    set signoff_total [tcl::mathop::+ {*}[dict values $signoff]]
    set missing 0
    set worst   0.0
    dict for {net total} $signoff {
        if {[dict exists $alone $net]} {
            set worst [expr {max($worst, abs([dict get $alone $net] - $total))}]
        } else {
            incr missing
        }
    }
    set ratio [expr {$alone_total / $signoff_total - 1.0}]
    puts $report [format "Partition alone: %.1f fF on %d nets, sign-off %.1f fF on %d nets (%s), %+.3f%%, largest difference of one net %.3f fF, %d nets missing" \
        $alone_total [dict size $alone] $signoff_total [dict size $signoff] $signoff_spef [expr {100 * $ratio}] $worst $missing]
    puts $report ""
    if {abs($ratio) > $::env(CORRIDOR_AGREEMENT) || $missing > 0} {
        close $report
        stop [format "consistency: the partition alone extracts %+.2f%% from sign-off, with %d nets missing" [expr {100 * $ratio}] $missing]
    }

    # The rules put the capacitance between a wire and the wires of other
    # layers into each wire's ground capacitance, so the coupling to the
    # top's nets can come out empty. Each net's increase over the partition
    # alone is kept beside it, and the timing takes the increase.
    puts $report "Capacitance that the top's wires add to the partition's nets, nominal and without a Miller factor"
    puts $report ""
    puts $report [format "%-12s %5s %9s  %7s %10s  %7s %10s %9s  %s" instance top TopMetal1 nets coupling nets increase largest "largest net"]
    puts $report [format "%-12s %5s %9s  %7s %10s  %7s %10s %9s" "" nets "(um)" coupled "(fF)" raised "(fF)" "(fF)"]
    foreach name $names {
        lassign [spef_figures [file join $work $partition.$name.spef]] merged coupling
        set rows {}
        dict for {net total} $alone {
            if {![dict exists $merged $net]} {
                stop "parasitics: $net of the partition is missing under $name"
            }
            set to_top   [expr {[dict exists $coupling $net] ? [dict get $coupling $net] : 0.0}]
            set increase [expr {[dict get $merged $net] - $total}]
            if {$to_top > 0.0 || $increase > 1e-6} {
                lappend rows [list $net $to_top $increase]
            }
        }
        set rows [lsort -real -decreasing -index 2 $rows]
        set listing [open [file join $work coupling_$name.txt] w]
        foreach row $rows {
            puts $listing [format "%s %.6f %.6f" {*}$row]
        }
        close $listing

        set coupled [llength [lsearch -all -real -not -index 1 $rows 0.0]]
        set to_top_sum   [tcl::mathop::+ 0.0 {*}[lmap row $rows { lindex $row 1 }]]
        set increase_sum [tcl::mathop::+ 0.0 {*}[lmap row $rows { lindex $row 2 }]]
        lassign [expr {[llength $rows] > 0 ? [lindex $rows 0] : {none 0.0 0.0}}] top_net top_coupling top_increase
        puts $report [format "%-12s %5d %9.1f  %7d %10.2f  %7d %10.1f %9.3f  %s" $name {*}[dict get $wires $name] \
            $coupled $to_top_sum [llength $rows] $increase_sum $top_increase $top_net]
        if {[llength $rows] == 0} {
            close $report
            stop "extraction: the top's wires over $name add no capacitance to any partition net"
        }
    }
    close $report
    puts [format "corridor extraction: %d layouts extracted in %d s, see %s" [expr {[llength $names] + 1}] \
        [expr {[clock seconds] - $started}] $::env(CORRIDOR_EXTRACTION_REPORT)]
    exit 0
}

# ---------------------------------------------------------------------------
# Top wires over one instance
# ---------------------------------------------------------------------------

# Each segment is clipped to the partition's outline along its length.
# Across it, a segment whose centre line lies over the outline is kept at
# its full width, since the encoder gives every segment the layer's width.
# The path walk leaves out the patches of the top's wires.
set added  0
set length 0.0
set pieces 0
set west   ""
set east   ""
set nets   {}
if {$placement ne "alone"} {
    set inst [$top_block findInst $placement]
    if {$inst eq "NULL" || [lsearch -exact $south $inst] < 0} {
        stop "top: $placement is no south-row instance of $partition"
    }
    set box [$inst getBBox]
    set dx  [expr {[$die xMin] - [$box xMin]}]
    set dy  [expr {[$die yMin] - [$box yMin]}]
    set encoder [odb::dbWireEncoder]
    dict for {name shapes} $segments {
        set kept {}
        foreach shape $shapes {
            lassign $shape x_low y_low x_high y_high
            set x_low  [expr {$x_low + $dx}]
            set x_high [expr {$x_high + $dx}]
            set y_low  [expr {$y_low + $dy}]
            set y_high [expr {$y_high + $dy}]
            if {$y_high - $y_low >= $x_high - $x_low} {
                set centre [expr {($x_low + $x_high) / 2}]
                set low    [expr {max($y_low, [$die yMin])}]
                set high   [expr {min($y_high, [$die yMax])}]
                if {$centre >= [$die xMin] && $centre <= [$die xMax] && $high > $low} {
                    lappend kept [list $centre $low $centre $high]
                }
            } else {
                set centre [expr {($y_low + $y_high) / 2}]
                set low    [expr {max($x_low, [$die xMin])}]
                set high   [expr {min($x_high, [$die xMax])}]
                if {$centre >= [$die yMin] && $centre <= [$die yMax] && $high > $low} {
                    lappend kept [list $low $centre $high $centre]
                }
            }
        }
        if {[llength $kept] == 0} {
            continue
        }

        set copy_name $prefix[incr added]
        if {[$block findNet $copy_name] ne "NULL"} {
            stop "layout: $partition already has a net $copy_name"
        }
        set net [odb::dbNet_create $block $copy_name]
        $net setSigType SIGNAL
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        foreach piece $kept {
            lassign $piece x_start y_start x_end y_end
            $encoder newPath $top_metal ROUTED
            $encoder addPoint $x_start $y_start 0
            $encoder addPoint $x_end $y_end 0
            set length [expr {$length + ($x_end - $x_start + $y_end - $y_start) / double($units)}]
            set west [expr {$west eq "" ? $x_start : min($west, $x_start)}]
            set east [expr {$east eq "" ? $x_end : max($east, $x_end)}]
            incr pieces
        }
        $encoder end
        lappend nets $copy_name $name
    }
    if {$added == 0} {
        stop "top: no TopMetal1 wire of $top_layout lies over $placement"
    }
    set map [open [file join $work top_nets_$placement.txt] w]
    foreach {copy_name name} $nets {
        puts $map "$copy_name $name"
    }
    close $map
}
if {$added > 0} {
    puts [format "added %s: %d top nets, %d segments, %.1f um of TopMetal1 between x = %.2f and %.2f um" \
        $placement $added $pieces $length [expr {$west / double($units)}] [expr {$east / double($units)}]]
} else {
    puts "added $placement: no top nets"
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef [file join $work $partition.$placement.spef]
