# ===========================================================================
# corridor_coupling.tcl : partition timing with the corridor coupling bound
# ===========================================================================

set mode   $::env(CORRIDOR_MODE)
set corner $::env(CORRIDOR_CORNER)

# extracted capacitance in place of the bound, per south-row instance
set extracted [expr {[info exists ::env(CORRIDOR_ADDED)] ? $::env(CORRIDOR_ADDED) : ""}]
set instance  [expr {$extracted eq "" ? "" : $::env(CORRIDOR_INSTANCE)}]

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set layout     $::env(CORRIDOR_DEF)
set parasitics $::env(CORRIDOR_SPEF)
foreach file [concat $::env(CORRIDOR_LEFS) $::env(CORRIDOR_LIBERTY) $layout $parasitics $::env(CORRIDOR_SDC) $extracted] {
    if {![file exists $file]} {
        stop "inputs: $file is missing"
    }
}
if {[file mtime $layout] > [file mtime $parasitics]} {
    stop "inputs: $parasitics is older than $layout"
}

# corridor in the partition's own coordinates, um
set range [string trim $::env(SUBBAND_CORRIDOR)]
if {![regexp {^([0-9]+(?:\.[0-9]+)?)\s+([0-9]+(?:\.[0-9]+)?)$} $range -> corridor_west corridor_east]
    || $corridor_east <= $corridor_west} {
    stop "inputs: SUBBAND_CORRIDOR is '$range', not a west and an east edge in um"
}

# ---------------------------------------------------------------------------
# Coupling per um
# ---------------------------------------------------------------------------

# The table holds, for each layer below TopMetal1 and each wire width, the
# capacitance per um between one long wire and a TopMetal1 plane over it,
# with the substrate the only other conductor, from a field solution of the
# kit's stack. It bounds the coupling to the top's wires whatever tracks
# they take: they lie inside the plane, and every conductor that the
# solution leaves out can only lower it. A wire narrower than the table's
# narrowest width takes that width's figure; a wider one takes the next
# wider width's.
set table_file $::env(CORRIDOR_FIELD)
if {![file exists $table_file]} {
    stop "inputs: $table_file is missing"
}
set figures [dict create]
set gaps    [dict create]
set ends    [dict create]
set stream [open $table_file]
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    if {[regexp {^end\s+(Metal\d)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> layer per_um end]} {
        dict set ends $layer $end
        continue
    }
    if {![regexp {^(Metal\d)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} \
            $line -> layer width gap coarse fine figure]} {
        stop "inputs: unreadable line '$line' in $table_file"
    }
    if {$figure <= 0.0 || $figure < $fine} {
        stop "inputs: $layer $width um of $table_file has the bound $figure below its solution $fine"
    }
    dict lappend figures $layer [list $width $figure]
    dict set gaps $layer $gap
}
close $stream
if {[dict size $ends] == 0} {
    stop "inputs: $table_file holds no end length"
}
if {[dict size $figures] == 0} {
    stop "inputs: $table_file holds no figure"
}
dict for {layer entries} $figures {
    dict set figures $layer [lsort -real -index 0 $entries]
}

# The top's wires switch against the partition's net (Miller factor 2). A
# factor of 1 takes them as quiet, which no timing window can improve on.
set miller $::env(CORRIDOR_MILLER)
if {![string is double -strict $miller] || $miller < 1.0 || $miller > 2.0} {
    stop "inputs: CORRIDOR_MILLER is '$miller', not a Miller factor from 1 to 2"
}

# A wire of finite length also couples at its ends. The table gives the
# length of wire that each end adds, from a solution in three dimensions on
# a coarse grid (about 0.8 um); each end here takes twice the largest of
# them.
set end_length [expr {2.0 * [tcl::mathfunc::max {*}[dict values $ends]]}]

proc per_um {layer width} {
    global figures table_file
    if {![dict exists $figures $layer]} {
        stop "layout: $table_file has no figure for $layer"
    }
    foreach entry [dict get $figures $layer] {
        lassign $entry table_width figure
        if {$table_width >= $width - 1e-6} {
            return $figure
        }
    }
    stop "layout: a $width um wire on $layer is wider than $table_file reaches"
}

proc plane_bound {layer length width} {
    global end_length
    expr {[per_um $layer $width] * ($length + 2 * $end_length)}
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

foreach lef $::env(CORRIDOR_LEFS) {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {([$die xMax] - [$die xMin]) / double($units)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($units)}]
if {$corridor_east > $die_width} {
    stop "inputs: the corridor's east edge ($corridor_east um) lies beyond the $die_width um die of [$block getName]"
}
set west [expr {[$die xMin] + round($corridor_west * $units)}]
set east [expr {[$die xMin] + round($corridor_east * $units)}]

# ---------------------------------------------------------------------------
# Wires under the corridor
# ---------------------------------------------------------------------------

# Names are compared without their escapes, which DEF and SPEF place
# differently.
proc plain {name} {
    string map {\\ {}} $name
}

# Every wire segment that reaches into the corridor counts: one along the
# top's wires in full, one across them by its length inside the corridor.
# Vias are left out, since each segment already runs half its width past
# them. The bound of a segment goes to the net's pin nearest to it, so that
# it loads the driver and the wire much as the segment does.
set added  [dict create]
set kinds  [dict create]
set layers [dict create]
foreach layer [lsort [dict keys $figures]] {
    dict set layers $layer {0.0 0 0.0}
}

# The net's coupling is at most the sum of the couplings of any pieces
# that cover its wire, each taken alone, so each piece's ends count. The
# wire's rectangles are therefore joined where they can be before they
# are bounded: a rectangle inside another of its layer is dropped, and
# rectangles of one layer, direction and track that overlap or touch
# along their length become one.
proc merge_rectangles {rectangles} {
    set kept {}
    set count [llength $rectangles]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $rectangles $i] layer x0 y0 x1 y1
        set inside 0
        for {set j 0} {$j < $count && !$inside} {incr j} {
            if {$j == $i} {
                continue
            }
            lassign [lindex $rectangles $j] other u0 v0 u1 v1
            if {$other eq $layer && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1
                && ($u0 != $x0 || $v0 != $y0 || $u1 != $x1 || $v1 != $y1 || $j < $i)} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend kept [lindex $rectangles $i]
        }
    }

    # runs along y share x0, x1; runs along x share y0, y1
    set runs [dict create]
    foreach rectangle $kept {
        lassign $rectangle layer x0 y0 x1 y1
        if {$y1 - $y0 >= $x1 - $x0} {
            dict lappend runs [list $layer y $x0 $x1] [list $y0 $y1]
        } else {
            dict lappend runs [list $layer x $y0 $y1] [list $x0 $x1]
        }
    }
    set merged {}
    dict for {key spans} $runs {
        lassign $key layer direction low high
        set start ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span from to
            if {$start ne "" && $from <= $end} {
                set end [expr {max($end, $to)}]
                continue
            }
            if {$start ne ""} {
                lappend merged [expr {$direction eq "y" ? [list $layer $low $start $high $end] : [list $layer $start $low $end $high]}]
            }
            set start $from
            set end   $to
        }
        lappend merged [expr {$direction eq "y" ? [list $layer $low $start $high $end] : [list $layer $start $low $end $high]}]
    }
    return $merged
}

proc add_rectangle {net pins layer x_low y_low x_high y_high} {
    global west east units gaps layers miller share
    set low  [expr {max($x_low, $west)}]
    set high [expr {min($x_high, $east)}]
    if {$high <= $low} {
        return
    }
    if {![dict exists $gaps $layer]} {
        stop "layout: [$net getName] has wire on $layer under the corridor"
    }

    # length inside the corridor, width across it
    set across [expr {($x_high - $x_low) / double($units)}]
    set along  [expr {($y_high - $y_low) / double($units)}]
    lassign [dict get $layers $layer] length pieces total
    if {$along >= $across} {
        set inside $along
        set width  $across
    } else {
        set inside [expr {($high - $low) / double($units)}]
        set width  $along
    }
    set bound [plane_bound $layer $inside $width]
    set length [expr {$length + $inside}]
    incr pieces
    set bound [expr {$miller * $bound}]
    dict set layers $layer [list $length $pieces [expr {$total + $bound}]]

    set x [expr {($low + $high) / 2}]
    set y [expr {($y_low + $y_high) / 2}]
    set nearest ""
    foreach {pin pin_x pin_y} $pins {
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < $closest} {
            set nearest $pin
            set closest $distance
        }
    }
    dict set share $nearest [expr {([dict exists $share $nearest] ? [dict get $share $nearest] : 0.0) + $bound}]
}

# The path walk passes over the patches that a wire carries for its
# minimum area, and the database gives their boxes to no portable command,
# so they are read from the text of the DEF.
set patches [dict create]
set file [open $layout]
set section ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(NETS|END NETS)\M} $line -> section]} {
        continue
    }
    if {$section ne "NETS"} {
        continue
    }
    regexp {^\s*-\s+(\S+)} $line -> current
    if {[regexp {(?:ROUTED|NEW)\s+(\S+)(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+))*\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+(?:MASK\s+\d+\s+)?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
            $line -> layer x y left bottom right top]} {
        dict lappend patches $current \
            [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    }
}
close $file
if {$section ne "END NETS"} {
    stop "layout: no NETS section read from $layout"
}

set paths   [odb::dbWirePathItr]
set path    [odb::dbWirePath]
set step    [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }

    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] valid x y
        if {!$valid} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend pins [plain [[$iterm getInst] getName]]:[[$iterm getMTerm] getName] $x $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [plain [$bterm getName]] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $pins] == 0} {
        stop "layout: [$net getName] has wire but no pin"
    }

    set share [dict create]
    set rectangles {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                lappend rectangles [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    # every patch of the wire's encoding must be one read from the text
    set name [$net getName]
    set listed [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
    set encoded 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        incr encoded [expr {$opcode == $odb::dbWireDecoder_RECT}]
    }
    if {$encoded != [llength $listed]} {
        stop "layout: $name has $encoded patches, of which [llength $listed] were read from $layout"
    }
    foreach rectangle [merge_rectangles [concat $rectangles $listed]] {
        add_rectangle $net $pins {*}$rectangle
    }

    if {[dict size $share] > 0} {
        dict set added [plain [$net getName]] $share
        dict set kinds [plain [$net getName]] [string tolower [$net getSigType]]
    }
}
if {[dict size $added] == 0} {
    stop "layout: no net of [$block getName] has wire between x = $corridor_west and $corridor_east um"
}

# ---------------------------------------------------------------------------
# Extracted capacitance
# ---------------------------------------------------------------------------

# Each net's extracted capacitance, times the Miller factor, is shared
# over its pins as the bound is. A net with no bound under the corridor
# takes it at its driver.
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [plain [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [plain [$bterm getName]]
        }
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
        stop "layout: [$net getName] has extracted capacitance but no pin"
    }
    return [plain [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]
}

if {$extracted ne ""} {
    set bounds [dict create]
    dict for {net share} $added {
        dict set bounds $net [tcl::mathop::+ {*}[dict values $share]]
    }
    set plain_nets [dict create]
    foreach net [$block getNets] {
        dict set plain_nets [plain [$net getName]] $net
    }

    set extraction [dict create]
    set coupled    0
    set over_bound {}
    set unbounded  0
    set file [open $extracted]
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s*$} $line -> net coupling increase]} {
            stop "extraction: unreadable line '$line' in $extracted"
        }
        if {![dict exists $plain_nets $net]} {
            stop "extraction: $net of $extracted is no net of [$block getName]"
        }
        incr coupled [expr {$coupling > 0.0}]
        set figure [expr {$miller * $increase}]
        if {$figure <= 0.0} {
            continue
        }
        if {[dict exists $bounds $net]} {
            set bound [dict get $bounds $net]
            set share [dict create]
            dict for {pin part} [dict get $added $net] {
                dict set share $pin [expr {$figure * $part / $bound}]
            }
            if {$figure > $bound} {
                lappend over_bound [list $net $figure $bound [expr {$figure - $bound}]]
            }
        } else {
            set share [dict create [driver_pin [dict get $plain_nets $net]] $figure]
            dict set kinds $net [string tolower [[dict get $plain_nets $net] getSigType]]
            lappend over_bound [list $net $figure 0.0 $figure]
            incr unbounded
        }
        dict set extraction $net $share
    }
    close $file
    if {[dict size $extraction] == 0} {
        stop "extraction: $extracted adds no capacitance to any net of [$block getName]"
    }
    set over_bound [lsort -real -decreasing -index 3 $over_bound]
    set added $extraction
}

# ---------------------------------------------------------------------------
# Libraries, parasitics and constraints
# ---------------------------------------------------------------------------

foreach library $::env(CORRIDOR_LIBERTY) {
    read_liberty $library
}
set early ""
if {[info exists ::env(CORRIDOR_SPEF_MIN)] && $::env(CORRIDOR_SPEF_MIN) ne ""} {
    set early $::env(CORRIDOR_SPEF_MIN)
}
if {$early ne ""} {
    read_spef -max $parasitics
    read_spef -min $early
} else {
    read_spef $parasitics
}

# Every driven net must have parasitics. A driver without a wire (an
# input that reaches no cell) or without a net (a spare cell's open
# output) has none to have.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} $annotation -> count names]
    || [llength $names] != $count} {
    stop "parasitics: the annotation report of $parasitics could not be read"
}
set unannotated {}
foreach name $names {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
        lappend unannotated $name
        continue
    }
    set routed [$term getNet]
    if {$routed ne "NULL" && [$routed getWire] ne "NULL"} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] > 0} {
    stop "parasitics: [llength $unannotated] routed drivers without parasitics at the $corner corner ([lrange $unannotated 0 4])"
}

# The port budgets of the SDC count from the mean register clock arrival,
# which exists only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(CORRIDOR_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing without the bound
# ---------------------------------------------------------------------------

proc figures {} {
    dict create setup [worst_slack -max] setup_tns [total_negative_slack -max] \
        hold [worst_slack -min] hold_tns [total_negative_slack -min]
}

# clock arrival of every register and SRAM clock pin, late and early
proc clock_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        foreach side {max min} {
            set times {}
            foreach edge {rise fall} {
                set time [get_property $pin arrival_${side}_$edge]
                if {$time ne "" && abs($time) < 1e6} {
                    lappend times $time
                }
            }
            if {[llength $times] > 0} {
                dict set arrivals [get_full_name $pin],$side [tcl::mathfunc::$side {*}$times]
            }
        }
    }
    return $arrivals
}

# slack, capture clock pin and endpoint of the worst path to every endpoint
proc endpoint_checks {delay} {
    global mode corner
    set checks {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        set clock_path [$end target_clk_path]
        set clock_pin [expr {$clock_path eq "NULL" || $clock_path eq "" ? "" : [get_full_name [$clock_path pin]]}]
        lappend checks [get_property $end slack] $clock_pin [get_full_name [$end pin]]
    }
    if {[llength $checks] == 0} {
        stop "timing: no $delay path at the $corner corner in $mode mode"
    }
    return $checks
}

# The report is caught directly, because with_output_to_variable runs its
# body outside the caller's variables.
proc wire_load {net} {
    sta::redirect_string_begin
    catch {report_net -digits 6 $net}
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?} $text -> low high]} {
        stop "load: no wire capacitance reported for $net"
    }
    expr {$high eq "" ? $low : max($low, $high)}
}

set without [figures]
set arrivals_without [clock_arrivals]
set hold_checks [endpoint_checks min]

# ---------------------------------------------------------------------------
# Parasitics with the bound
# ---------------------------------------------------------------------------

# A load set on a net takes the place of its parasitics, so the bound goes
# into a copy of the parasitics instead, as capacitance to ground at the
# pins. The copy keeps the file's unit, whose scale makes the corner.
set file [open $parasitics]
set spef [read $file]
close $file
if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(FF|PF)\s*$} $spef -> scale unit]} {
    stop "parasitics: no capacitance unit in $parasitics"
}
if {![regexp -line {^\*DELIMITER\s+(\S)\s*$} $spef -> delimiter]} {
    stop "parasitics: no delimiter in $parasitics"
}
set per_unit [expr {$unit eq "PF" ? 1000.0 : 1.0}]

# name map, up to the first line of another kind
set names [dict create]
set map_start [string first "\n*NAME_MAP" $spef]
set map_end   [string first "\n*D_NET" $spef $map_start]
if {$map_start < 0 || $map_end < 0} {
    stop "parasitics: no name map in $parasitics"
}
foreach line [lrange [split [string range $spef $map_start+1 $map_end] \n] 1 end] {
    if {[regexp {^\*(\d+)\s+(\S+)\s*$} $line -> index name]} {
        dict set names *$index [plain $name]
    } elseif {[string trim $line] ne ""} {
        break
    }
}

# pin node of the parasitics as the layout names it
proc node_name {node} {
    global names delimiter
    set split [string last $delimiter $node]
    set head [expr {$split < 0 ? $node : [string range $node 0 $split-1]}]
    set head [expr {[dict exists $names $head] ? [dict get $names $head] : [plain $head]}]
    expr {$split < 0 ? $head : "$head:[string range $node $split+1 end]"}
}

set patched  [file join $::env(CORRIDOR_WORK) [join [concat acq_subband $instance $mode $corner spef] .]]
set output   [open $patched w]
set position 0
set found    0
foreach span [regexp -all -inline -indices -line {^\*D_NET\s.*$} $spef] {
    lassign $span start
    set finish [string first "\n*END" $spef $start]
    if {$finish < 0} {
        stop "parasitics: a net of $parasitics has no *END"
    }
    set finish [expr {$finish + 5}]
    set record [string range $spef $start $finish-1]
    puts -nonewline $output [string range $spef $position $start-1]
    set position $finish

    if {![regexp {^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)} $record -> reference total]} {
        stop "parasitics: unreadable net header '[lindex [split $record \n] 0]'"
    }
    set net [expr {[dict exists $names $reference] ? [dict get $names $reference] : [plain $reference]}]
    if {![dict exists $added $net]} {
        puts -nonewline $output $record
        continue
    }
    incr found

    set nodes [dict create]
    foreach {line node} [regexp -all -inline -line {^\*[IP]\s+(\S+)\s} $record] {
        dict set nodes [node_name $node] $node
    }
    set cap_end [string first "\n*RES" $record]
    if {$cap_end < 0} {
        set cap_end [string first "\n*END" $record]
    }
    set count [regexp -all -line {^\d+\s} [string range $record 0 $cap_end]]
    set lines ""
    set sum 0.0
    dict for {pin bound} [dict get $added $net] {
        if {![dict exists $nodes $pin]} {
            stop "parasitics: $net has no node for its pin $pin"
        }
        set value [expr {$bound / $per_unit}]
        append lines "\n[incr count] [dict get $nodes $pin] $value"
        set sum [expr {$sum + $value}]
    }
    set record [string cat [string range $record 0 $cap_end-1] $lines [string range $record $cap_end end]]
    regsub {^(\*D_NET\s+\S+\s+)\S+} $record "\\1[expr {$total + $sum}]" record
    puts -nonewline $output $record
}
puts -nonewline $output [string range $spef $position end]
close $output
unset spef
if {$found != [dict size $added]} {
    stop "parasitics: $parasitics holds $found of the [dict size $added] nets under the corridor"
}

# added capacitance of each net at this corner, fF
set totals [dict create]
dict for {net share} $added {
    dict set totals $net [expr {$scale * [tcl::mathop::+ {*}[dict values $share]]}]
}
set largest [lindex [lsort -stride 2 -index 1 -real -decreasing $totals] 0]

# The net with the largest bound is measured before and after, to see that
# the timer adds the bound to its parasitics exactly once.
set load_before [wire_load $largest]
if {$early ne ""} {
    read_spef -max $patched
} else {
    read_spef $patched
}
set load_after [wire_load $largest]
set expected [expr {[dict get $totals $largest] / 1000.0}]
if {abs($load_after - $load_before - $expected) > 1e-5 + 1e-3 * $expected} {
    stop "load: $largest went from $load_before to $load_after pF, not by its bound of $expected pF"
}

# ---------------------------------------------------------------------------
# Timing with the bound
# ---------------------------------------------------------------------------

set with [figures]
set arrivals_with [clock_arrivals]

# A clock net under the corridor can see the top's wires switch against
# the launching edge and with the capturing one a cycle later, so each
# check loses its own capture clock's rise: the early arrival's for setup
# and the late one's for hold. Hold is met with the top's wires switching
# along with the partition's nets (Miller factor 0), which leaves the
# parasitics of the data path and the launch clock as they are.
set rises [dict create max {} min {}]
set clock_rise [dict create max 0.0 min 0.0]
dict for {key time} $arrivals_with {
    if {![dict exists $arrivals_without $key]} {
        continue
    }
    lassign [split $key ,] pin side
    set rise [expr {$time - [dict get $arrivals_without $key]}]
    dict set rises $side $pin $rise
    if {$rise > [dict get $clock_rise $side]} {
        dict set clock_rise $side $rise
    }
}

# A check whose capture clock is no register pin takes the largest rise.
proc bound_of {checks side} {
    global rises clock_rise
    set worst ""
    foreach {slack pin endpoint} $checks {
        set rise [dict get $clock_rise $side]
        if {[dict exists $rises $side $pin]} {
            set rise [dict get $rises $side $pin]
        }
        set bound [expr {$slack - $rise}]
        if {$worst eq "" || $bound < [lindex $worst 0]} {
            set worst [list $bound $endpoint $rise]
        }
    }
    return $worst
}

lassign [bound_of [endpoint_checks max] min] setup_bound setup_endpoint setup_rise
lassign [bound_of $hold_checks max] hold_bound hold_endpoint hold_rise

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $::env(CORRIDOR_REPORT) a]
set fresh  [expr {![file exists $::env(CORRIDOR_SUMMARY)]}]
set summary [open $::env(CORRIDOR_SUMMARY) a]

# derivation and one row a session under a common heading
if {$fresh && $extracted ne ""} {
    puts $summary "Partition timing with the capacitance extracted under each south-row instance,"
    puts $summary "times a Miller factor of $miller, against the bound at each net (ns, fF)"
    puts $summary ""
    puts $summary [format "%-6s %-5s %-12s %6s %8s %6s  %8s %8s %8s %8s  %8s %8s %8s" mode corner instance nets largest over \
        "setup" "setup" "clock" "setup" "hold" "hold" "hold"]
    puts $summary [format "%-6s %-5s %-12s %6s %8s %6s  %8s %8s %8s %8s  %8s %8s %8s" "" "" "" "" "added" bound \
        without with rise bound without with bound]
} elseif {$fresh} {
    puts $summary "Coupling bound per layer at nominal capacitance and before the Miller factor of $miller:"
    puts $summary "a wire under a TopMetal1 plane, from the field solution of [file tail $table_file]"
    puts $summary ""
    puts $summary [format "%-7s %9s %14s %14s" layer "gap (um)" "0.20 um wire" "each end (um)"]
    puts $summary [format "%-7s %9s %14s %14s" "" "" "(fF/um)" ""]
    foreach layer [lsort [dict keys $figures]] {
        puts $summary [format "%-7s %9.2f %14.4f %14.2f" $layer [dict get $gaps $layer] [per_um $layer 0.20] $end_length]
    }
    puts $summary ""
    puts $summary "Partition timing with the bound under x = $corridor_west to $corridor_east um (ns, fF)"
    puts $summary ""
    puts $summary [format "%-6s %-5s %6s %8s  %8s %8s %8s %8s  %8s %8s %8s" mode corner nets largest \
        "setup" "setup" "clock" "setup" "hold" "hold" "hold"]
    puts $summary [format "%-6s %-5s %6s %8s  %8s %8s %8s %8s  %8s %8s %8s" "" "" "" "added" \
        without with rise bound without with bound]
}

set clocks [llength [lsearch -all [dict values $kinds] clock]]
if {$extracted ne ""} {
    set row [format "%-6s %-5s %-12s %6d %8.2f %6d  %8.3f %8.3f %8.3f %8.3f  %8.3f %8.3f %8.3f" $mode $corner $instance \
        [dict size $added] [dict get $totals $largest] [llength $over_bound] \
        [dict get $without setup] [dict get $with setup] $setup_rise $setup_bound \
        [dict get $without hold] [dict get $with hold] $hold_bound]
} else {
    set row [format "%-6s %-5s %6d %8.1f  %8.3f %8.3f %8.3f %8.3f  %8.3f %8.3f %8.3f" $mode $corner \
        [dict size $added] [dict get $totals $largest] \
        [dict get $without setup] [dict get $with setup] $setup_rise $setup_bound \
        [dict get $without hold] [dict get $with hold] $hold_bound]
}
puts $summary $row

puts $report [string repeat - 75]
puts $report [expr {$extracted eq "" ? "$mode mode, $corner corner" : "$mode mode, $corner corner, extracted under $instance"}]
puts $report [string repeat - 75]
puts $report ""
foreach file [concat $::env(CORRIDOR_LEFS) $layout $::env(CORRIDOR_LIBERTY) $parasitics $::env(CORRIDOR_SDC) $extracted] {
    puts $report "read $file"
}
puts $report "wrote $patched"
puts $report ""
puts $report [format "Corridor x = %.2f to %.2f um of [$block getName] (die %.2f x %.2f um), bound from %s." \
    $corridor_west $corridor_east $die_width $die_height $table_file]
puts $report [format "Nets under it: %d, of which %d clock nets. Capacitance at this corner is %.2f times nominal." \
    [dict size $added] $clocks $scale]
puts $report ""
if {$extracted ne ""} {
    set extracted_total [tcl::mathop::+ {*}[dict values $totals]]
    puts $report [format "Extraction under %s: %d nets couple to the top's nets, %d nets gain capacitance, %.1f fF in all at this corner with the Miller factor, largest %.2f fF (%s)." \
        $instance $coupled [dict size $added] $extracted_total [dict get $totals $largest] $largest]
    puts $report [format "Nets above the bound: %d (%d of them with no wire under the corridor)." [llength $over_bound] $unbounded]
    if {[llength $over_bound] > 0} {
        puts $report [format "%-40s %12s %12s" net "added (fF)" "bound (fF)"]
        foreach entry [lrange $over_bound 0 9] {
            lassign $entry net figure bound excess
            puts $report [format "%-40s %12.2f %12.2f" $net [expr {$scale * $figure}] [expr {$scale * $bound}]]
        }
    }
    puts $report ""
}
puts $report [expr {$extracted eq "" ? "Wire under the corridor by layer:" : "Wire under the corridor by layer, with the bound that is not used here:"}]
puts $report [format "%-7s %12s %10s %14s" layer "length (um)" segments [expr {$extracted eq "" ? "added (fF)" : "bound (fF)"}]]
foreach layer [lsort [dict keys $layers]] {
    lassign [dict get $layers $layer] length pieces total
    puts $report [format "%-7s %12.1f %10d %14.1f" $layer $length $pieces [expr {$scale * $total}]]
}
puts $report ""
puts $report "Largest added capacitance:"
if {$extracted ne ""} {
    puts $report [format "%-40s %-6s %12s %12s" net kind "added (fF)" "bound (fF)"]
    foreach {net total} [lrange [lsort -stride 2 -index 1 -real -decreasing $totals] 0 19] {
        set bound [expr {[dict exists $bounds $net] ? $scale * [dict get $bounds $net] : 0.0}]
        puts $report [format "%-40s %-6s %12.2f %12.2f" $net [dict get $kinds $net] $total $bound]
    }
} else {
    puts $report [format "%-40s %-6s %12s" net kind "added (fF)"]
    foreach {net total} [lrange [lsort -stride 2 -index 1 -real -decreasing $totals] 0 19] {
        puts $report [format "%-40s %-6s %12.1f" $net [dict get $kinds $net] $total]
    }
}
puts $report ""
puts $report [format "Load of %s: %.4f pF of wire before, %.4f pF after, %.4f pF added." \
    $largest $load_before $load_after $expected]
puts $report ""
puts $report [format "Largest capture clock rise: %.3f ns early, %.3f ns late." \
    [dict get $clock_rise min] [dict get $clock_rise max]]
puts $report ""
puts $report "The bound is each endpoint's worst slack less the rise of its own capture clock."
puts $report [format "%-16s %9s %9s %9s %9s  %s" check without with "clock" bound endpoint]
puts $report [format "%-16s %9.3f %9.3f %9.3f %9.3f  %s" "setup WNS (ns)" [dict get $without setup] [dict get $with setup] \
    $setup_rise $setup_bound $setup_endpoint]
puts $report [format "%-16s %9.3f %9.3f" "setup TNS (ns)" [dict get $without setup_tns] [dict get $with setup_tns]]
puts $report [format "%-16s %9.3f %9.3f %9.3f %9.3f  %s" "hold WNS (ns)" [dict get $without hold] [dict get $with hold] \
    $hold_rise $hold_bound $hold_endpoint]
puts $report [format "%-16s %9.3f %9.3f" "hold TNS (ns)" [dict get $without hold_tns] [dict get $with hold_tns]]
puts $report ""
with_output_to_variable worst { report_checks -path_delay max -digits 3 -fields {slew cap fanout} }
puts $report [expr {$extracted eq "" ? "Worst setup path with the bound:" : "Worst setup path with the extracted capacitance:"}]
puts $report [string trimright $worst]
puts $report ""
close $report
close $summary

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set source [expr {$extracted eq "" ? "the corridor bound" : "the capacitance extracted under $instance"}]
set failures 0
if {$setup_bound < 0.0} {
    puts [format "FAIL setup: %s mode, %s corner, %.3f ns with %s" $mode $corner $setup_bound $source]
    incr failures
}
if {$hold_bound < 0.0} {
    puts [format "FAIL hold: %s mode, %s corner, %.3f ns with %s" $mode $corner $hold_bound $source]
    incr failures
}
if {$failures > 0} {
    exit 1
}
puts [format "corridor coupling: %s mode, %s corner, setup %.3f ns and hold %.3f ns with %s" \
    $mode $corner $setup_bound $hold_bound [expr {$extracted eq "" ? "the bound" : $source}]]
