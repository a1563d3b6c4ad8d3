# ===========================================================================
# top_cts.tcl : SRAM and partition clock pins set against the top tree
# ===========================================================================

source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# The flow's clock wire is four times as resistive as the layers that the
# routed tree takes (Metal2 to TopMetal1 on wide rules). On it the top's
# registers came out 0.2 ns later than routed, and the partitions, whose
# pins lie behind a few strong buffers, were set that much late. The
# estimates here take Metal4's values for clock nets.
set_wire_rc -clock -layer $::env(CLOCK_ESTIMATE_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# worst slew at a pin, slow corner
proc top_pin_slew {pin} {
    set worst 0.0
    foreach edge {rise fall} {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_$edge])}]
    }
    return $worst
}

# latest arrival at the slow corner, rising edge
proc top_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# driver pin of a net in the database, or NULL
proc top_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree gives each SRAM a leaf of its own, which can come later than
# the flops that capture its read data. Such a pin moves up the tree,
# one buffer or two inverters at a time, until it leads every capture
# flop by SRAM_CLOCK_LEAD.
set lead $::env(SRAM_CLOCK_LEAD)
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
set moved 0
foreach inst $srams {
    set clock_pin [$inst findITerm A_CLK]
    set capture {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {[[$sink getMTerm] getName] eq "D" && [[[$sink getInst] getMaster] isSequential]} {
                lappend capture [top_arrival [[$sink getInst] getName]/CLK]
            }
        }
    }
    if {[llength $capture] == 0} {
        continue
    }
    set goal [expr {[tcl::mathfunc::min {*}$capture] - $lead}]
    set name [$inst getName]

    for {set step 0} {$step < 4 && [top_arrival $name/A_CLK] > $goal} {incr step} {
        set net [$clock_pin getNet]
        set driver [top_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [[$driver getInst] getMaster]
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set target [$input getNet]
        if {[string match sg13g2_inv_* [$cell getName]]} {
            set upper [top_driver $target]
            if {$upper eq "NULL" || ![string match sg13g2_inv_* [[[$upper getInst] getMaster] getName]]} {
                break
            }
            foreach iterm [[$upper getInst] getITerms] {
                if {[$iterm isInputSignal]} {
                    set target [$iterm getNet]
                }
            }
        } elseif {![string match sg13g2_buf_* [$cell getName]]} {
            break
        }
        $clock_pin disconnect
        $clock_pin connect $target
        if {[llength [$net getITerms]] == 1} {
            set leaf [$driver getInst]
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $net
        }
        estimate_parasitics -placement
        incr moved
    }
    puts [format "top clocks: %s pin %.3f ns, capture from %.3f ns" \
        $name [top_arrival $name/A_CLK] [tcl::mathfunc::min {*}$capture]]
}
puts "top clocks: $moved SRAM clock pin moves"

# ---------------------------------------------------------------------------
# Lane capture branches
# ---------------------------------------------------------------------------

# Each lane's capture flops must see the forwarded clock within 0.8 ns of
# the data at the pins. Built for all 83 lane sinks, the tree reached them
# through three or four levels whose buffers stand outside the lanes
# region, which keeps other cells out. The capture flops get a buffer of
# their own on the mux output instead, and a second buffer there takes
# the rest of the tree, so that the mux stays within the fanout limit.
set capture_cell $::env(LANE_CAPTURE_BUFFER)
set pruned 0
foreach lane {l1 l5} {
    set mux  [$block findInst u_clock_reset.u_${lane}_clock_mux.u_cell]
    set root [[$mux findITerm X] getNet]

    # clock pins of the flops that the data pins reach, or the inverter
    # each falling-edge flop has
    set sinks {}
    foreach end [get_fanout -from [get_ports ${lane}_data*] -endpoints_only -flat] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
        set pin [$inst findITerm CLK]
        set driver [[top_driver [$pin getNet]] getInst]
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            if {[llength [[$pin getNet] getITerms]] != 2} {
                error "top_cts: the inverter before [$inst getName] clocks other sinks too"
            }
            set pin [$driver findITerm A]
        }
        lappend sinks $pin
    }
    if {[llength $sinks] == 0 || [llength $sinks] > 8} {
        error "top_cts: $lane has [llength $sinks] capture clock sinks"
    }

    # The mux is kept whole, which also bars a buffer after it: the bar is
    # lifted for this one insertion.
    $mux setDoNotTouch 0
    insert_buffer -net [get_nets [$root getName]] -buffer_cell $capture_cell \
        -buffer_name ${lane}_tree_root -net_name ${lane}_tree_root
    $mux setDoNotTouch 1
    set root [[$mux findITerm X] getNet]
    if {[llength [$root getITerms]] != 2} {
        error "top_cts: the $lane mux output still drives [expr {[llength [$root getITerms]] - 1}] pins"
    }

    # sinks onto the mux output, then behind their own buffer
    set emptied {}
    set names {}
    foreach pin $sinks {
        lappend emptied [[$pin getNet] getName]
        $pin disconnect
        $pin connect $root
        lappend names [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    insert_buffer -load_pins [get_pins $names] -buffer_cell $capture_cell \
        -buffer_name ${lane}_capture_clock -net_name ${lane}_capture_clock
    puts [format "top clocks: %s capture branch drives %d sinks" $lane \
        [expr {[llength [[[lindex $sinks 0] getNet] getITerms]] - 1}]]

    # tree buffers left without loads go, up the tree
    while {[llength $emptied] > 0} {
        set emptied [lassign $emptied name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set leaf [[lindex [$net getITerms] 0] getInst]
        set upper [[$leaf findITerm A] getNet]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        lappend emptied [$upper getName]
        incr pruned
    }
}
estimate_parasitics -placement
puts "top clocks: $pruned tree buffers left without loads removed"

# ---------------------------------------------------------------------------
# Scan ports and chain steps between trees
# ---------------------------------------------------------------------------

# The chains are stitched after the ports were buffered, so a scan input
# can reach a flop straight from its pin. Each such port gets a buffer,
# and a delay cell after it, because the tester's hold budget counts from
# the mean arrival of the tree, and a first flop later than the mean kept
# only 0.05 ns of hold in shift at the fast corner.
set port_buffers 0
foreach port [get_ports -quiet scan_in*] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        continue
    }
    set direct 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property [get_property $load liberty_port] name] in {D SCD}} {
            set direct 1
        }
    }
    if {$direct} {
        set name [string map {[ _ ] {}} [get_full_name $port]]
        set buffer [insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net $net \
            -buffer_name ${name}_buffer -net_name ${name}_buffered]
        set buffered [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
        set_dont_touch [insert_buffer -buffer_cell $::env(SCAN_PORT_DELAY) -net [get_nets [$buffered getName]] \
            -buffer_name ${name}_delay -net_name ${name}_delayed]
        set_dont_touch $buffer
        incr port_buffers
    }
}

# A chain that leaves a lane tree for a partition's chain has no lockup
# latch there. In shift both trees carry scan_clk, and the lane tree is
# the earlier by the partition's insertion, so a delay cell guards hold.
set step_delays 0
foreach pin [get_pins -quiet u_subband*/scan_in*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set clock_pin [get_pins -quiet [get_full_name [get_property $driver instance]]/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set names {}
        foreach clock [get_property $clock_pin clocks] {
            lappend names [get_property $clock name]
        }
        if {[llength $names] > 0 && "core_clk" ni $names} {
            set name [string map {[ _ ] {} / _} [get_full_name $pin]]
            set_dont_touch [insert_buffer -buffer_cell $::env(SCAN_STEP_DELAY) -load_pins $pin \
                -buffer_name ${name}_delay -net_name ${name}_delay]
            incr step_delays
        }
    }
}
puts "top clocks: $port_buffers scan port buffers, $step_delays delay cells where a chain leaves a lane tree"

# ---------------------------------------------------------------------------
# Scan clock to the clock muxes
# ---------------------------------------------------------------------------

# scan_clk is no clock of the flow's constraints, so no tree reaches the
# muxes, and the port drove all three over the band's width. A buffer at
# the port, one beside each group of muxes and repeaters between them
# hold the shift tree to the clock-path slew limit.
set scan_port [get_ports scan_clk]
set scan_net  [get_nets -of_objects $scan_port]
set groups [dict create]
foreach pin [get_pins -of_objects $scan_net -filter "direction == input"] {
    set inst [get_property $pin instance]
    set odb_inst [$block findInst [get_full_name $inst]]
    set x [[$odb_inst getBBox] xMin]
    set y [[$odb_inst getBBox] yMin]
    set key [expr {round($x / (500.0 * [$block getDbUnitsPerMicron]))}]
    dict lappend groups $key [list $pin $x $y]
}
set muxes {}
foreach inst [$block getInsts] {
    if {[string match u_clock_reset.*_clock_mux.u_cell [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend muxes $inst
    }
}
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMin] / double($dbu)}]
set port_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
set scan_buffers 0
set scan_chain {}
dict for {key members} $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign $member pin x y
        lappend pins $pin
        set sum_x [expr {$sum_x + $x / double($dbu)}]
        set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set buffer [insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -load_pins $pins -location [list $x $y] \
        -buffer_name scan_clock_$key -net_name scan_clock_$key]
    lappend scan_chain $buffer
    incr scan_buffers
    set steps [expr {int(ceil((abs($x - $port_x) + abs($y - $port_y)) / $::env(SCAN_CLOCK_REACH))) - 1}]
    for {set step $steps} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($steps + 1)}]
        set input [get_pins [get_full_name $buffer]/A]
        set buffer [insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -load_pins $input \
            -location [list [expr {$port_x + $fraction * ($x - $port_x)}] [expr {$port_y + $fraction * ($y - $port_y)}]] \
            -buffer_name scan_clock_${key}_$step -net_name scan_clock_${key}_$step]
        lappend scan_chain $buffer
        incr scan_buffers
    }
}
set_dont_touch [insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -net $scan_net -location [list $port_x $port_y] \
    -buffer_name scan_clock_port -net_name scan_clock_port]
incr scan_buffers
foreach buffer $scan_chain {
    set_dont_touch $buffer
}
foreach inst $muxes {
    $inst setDoNotTouch 1
}
puts "top clocks: $scan_buffers buffers on scan_clk"
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Clock-path slew
# ---------------------------------------------------------------------------

# The tree builder leaves single-drive buffers on long nets, and an SRAM
# pin moved up the tree loads one of them further, which broke the 0.30 ns
# clock-path limit after routing. Each clock net whose loads exceed
# CLOCK_SLEW_TARGET on the placement's estimates gets a stronger driver,
# or a buffer beside a driver that can't be sized, such as a clock mux.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
set slew_buffers 0
for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [top_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [top_pin_slew [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
            }
        }
        if {$worst <= $::env(CLOCK_SLEW_TARGET)} {
            continue
        }
        set inst [$driver getInst]
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {$index >= 0 && $index < [llength $sizes] - 1 && ![$inst isDoNotTouch]} {
            replace_cell $inst [lindex $sizes $index+1]
            incr resized
        } elseif {![string match *_slew_buffer* [$net getName]]} {
            set box [$inst getBBox]
            set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
            # The name drops the escapes and brackets of a generated
            # instance, which would otherwise reach the SPEF as an escaped
            # underscore that the timer can't read.
            set name [string map [list "\\" "" "\[" _ "\]" _] [$inst getName]]
            set buffer [insert_buffer -buffer_cell [lindex $sizes end] -load_pins $loads \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name ${name}_slew_buffer -net_name ${name}_slew_buffer]
            [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
            incr slew_buffers
        } else {
            continue
        }
        incr changed
    }
    estimate_parasitics -placement
    if {$changed == 0} {
        break
    }
}
puts "top clocks: $resized clock buffers resized and $slew_buffers added for the clock-path slew"

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

# The tree aims each partition's pin at the top's registers less the
# latest insertion of the view. Buffers on the pin then bring the view's
# latest insertion, which is a register's, to the top's latest register.
# The view's earliest insertion is an SRAM's, which leads the registers,
# so lining up the middles left the partitions' registers 0.1 ns late.
# The insertion grows with the slew at the pin, so the view is read at
# the slew that the pin has, not at its table's first entry.
set view ""
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {[string match *$::env(PARTITION_CELL)_slow.lib $lib]} {
        set view $lib
    }
}
set stream [open $view]
set text [read $stream]
close $stream
set insertion_tables {}
foreach kind {min max} {
    set found [regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*cell_rise\\((\[A-Za-z0-9_\]+)\\)\[^\}\]*values\\(\"(\[0-9.,\]+)\"" \
        $text -> template values]
    if {!$found} {
        error "top_cts: no ${kind}_clock_tree_path in $view"
    }
    set found [regexp "lu_table_template\\($template\\) \[\{\]\[^\}\]*index_1\\(\"(\[0-9.,\]+)\"" $text -> index]
    if {!$found} {
        error "top_cts: no index of $template in $view"
    }
    lappend insertion_tables [list [split $index ,] [split $values ,]]
}

# insertion from a view table at one input slew
proc top_insertion {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && [lindex $index $i+1] < $slew} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * (min(max($slew, $x0), $x1) - $x0) / ($x1 - $x0)}]
}

# the view's insertion at the slew of a partition's pin: middle, early, late, slew
proc top_inside {pin tables} {
    set slew [top_pin_slew $pin]
    set early [top_insertion [lindex $tables 0] $slew]
    set late  [top_insertion [lindex $tables 1] $slew]
    return [list [expr {($early + $late) / 2}] $early $late $slew]
}

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
    if {[string match sg13g2_*lgcp* $cell]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        if {[get_property $clock name] eq "core_clk"} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
}
set latest [tcl::mathfunc::max {*}$arrivals]

set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_CELL)} {
        continue
    }
    set name [$inst getName]
    for {set step 0} {$step < 4} {incr step} {
        set late [expr {$latest - [top_arrival $name/core_clk] - [lindex [top_inside $name/core_clk $insertion_tables] 2]}]
        if {$late < $::env(PARTITION_CLOCK_STEP)} {
            break
        }
        set driver [top_driver [[$inst findITerm core_clk] getNet]]
        set box [[$driver getInst] getBBox]
        set buffer [insert_buffer -buffer_cell $::env(PARTITION_CLOCK_BUFFER) \
            -load_pins [get_pins $name/core_clk] \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
        set_dont_touch $buffer
        estimate_parasitics -placement
        incr added
    }
    lassign [top_inside $name/core_clk $insertion_tables] inside early late slew
    puts [format "top clocks: %s pin %.3f ns at slew %.3f ns, latest register at %.3f ns, view %.3f to %.3f ns" \
        $name [top_arrival $name/core_clk] $slew $latest $early $late]
}
puts "top clocks: $added partition clock buffers"

detailed_placement

source $::env(FLOW_SCRIPTS)/cts_repair.tcl
