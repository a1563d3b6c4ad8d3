# ===========================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ===========================================================================

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set chains  $::env(SCAN_CHAINS)
set no_end  $::env(SCAN_NO_CHAIN_END)

# Follows a clock pin back through buffers, inverters, clock gates and
# the functional input of clock muxes to a port. Returns the port and
# whether the pin sees the falling edge.
proc scan_clock_root {iterm} {
    set falling 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none $falling]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $falling]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return [list none $falling]
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        switch -glob $cell {
            sg13g2_buf_*     { set next A }
            sg13g2_dlygate*  { set next A }
            sg13g2_inv_*     { set next A; set falling [expr {!$falling}] }
            sg13g2_*lgcp_*   { set next CLK }
            sg13g2_mux2_*    { set next A0 }
            default          { return [list [$inst getName] $falling] }
        }
        set net [[$inst findITerm $next] getNet]
    }
    return [list none $falling]
}

# Orders cells along a U: up the west half and down the east half, in
# rows of 30 um that alternate direction, so that a chain starts and
# ends near the south edge where the scan ports are.
proc scan_order {cells} {
    if {[llength $cells] < 2} {
        return $cells
    }
    set points {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend points [list $inst $x $y]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lrange $points 0 [expr {$half - 1}]]
    set east [lrange $points $half end]
    set band [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set order {}
    foreach side [list $west $east] direction {up down} {
        set rows [dict create]
        foreach point $side {
            dict lappend rows [expr {[lindex $point 2] / $band}] $point
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            foreach point $row {
                lappend order [lindex $point 0]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# Whether a flop has a functional reset: its RESET_B is driven, through
# buffers, by something other than a tie cell.
proc scan_has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match *tie* $cell]} {
            return 0
        }
        if {![string match sg13g2_buf_* $cell]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# the net on a pin, made if the pin is open
proc scan_pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Moves an input pin onto a net. A tie cell left with no load is removed.
proc scan_rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        set left [$old getITerms]
        if {[llength $left] == 1 && [llength [$old getBTerms]] == 0} {
            set driver [[lindex $left 0] getInst]
            if {[string match *tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
            }
        }
    }
    $iterm connect $net
}

# ---------------------------------------------------------------------------
# Scan flops by clock domain
# ---------------------------------------------------------------------------

set scan_masters [dict values $scan_twin]
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    lassign [scan_clock_root [$inst findITerm CLK]] root falling
    dict lappend domains [list $root $falling] $inst
}

# The domain with the most flops fills the chains. Every other domain
# opens a chain of its own, falling edge ahead of rising edge, so that
# each flop shifts once and a lockup latch is needed only between
# rising-edge flops of different clocks.
set main_domain ""
set main_size -1
dict for {domain cells} $domains {
    if {[lindex $domain 1] == 0 && [llength $cells] > $main_size} {
        set main_domain $domain
        set main_size [llength $cells]
    }
}
set main_root [lindex $main_domain 0]

set openers [dict create]
foreach domain [lsort [dict keys $domains]] {
    lassign $domain root falling
    if {$domain eq $main_domain} {
        continue
    }
    set key [expr {$root eq $main_root ? "$root falling" : $root}]
    dict lappend openers $key $domain
}
if {[dict size $openers] > $chains} {
    error "scan_stitch: [dict size $openers] clock domains for $chains chains"
}

# ---------------------------------------------------------------------------
# Chain contents, balanced in length
# ---------------------------------------------------------------------------

set total 0
dict for {domain cells} $domains {
    incr total [llength $cells]
}

set segment [dict create]
set chain 0
dict for {key members} $openers {
    set cells {}
    foreach domain [lsort -index 1 -integer -decreasing $members] {
        lappend cells {*}[scan_order [dict get $domains $domain]]
    }
    dict set segment $chain $cells
    incr chain
}

set main_cells {}
foreach inst [dict get $domains $main_domain] {
    lassign [$inst getLocation] x y
    lappend main_cells [list $inst $x]
}
set main_cells [lsort -integer -index 1 $main_cells]

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set goal [expr {($total * ($chain + 1)) / $chains}]
    set before [expr {($total * $chain) / $chains}]
    set opened [expr {[dict exists $segment $chain] ? [llength [dict get $segment $chain]] : 0}]
    set take [expr {max(0, $goal - $before - $opened)}]
    if {$chain == $chains - 1} {
        set take [expr {[llength $main_cells] - $start}]
    }
    set slice {}
    foreach item [lrange $main_cells $start [expr {$start + $take - 1}]] {
        lappend slice [lindex $item 0]
    }
    incr start $take
    set cells [expr {[dict exists $segment $chain] ? [dict get $segment $chain] : {}}]
    dict set segment $chain [concat $cells [scan_order $slice]]
}

# The first stage of a synchronizer may feed only its second stage, so it
# shifts straight into it: wherever the order put it, it moves to just
# ahead of the second stage (the same name with stage2 for stage1).
for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [dict get $segment $chain]
    foreach inst $cells {
        if {![string match $no_end [$inst getName]]} {
            continue
        }
        set partner [$block findInst [string map {stage1 stage2} [$inst getName]]]
        if {$partner eq "NULL" || [lsearch -exact $cells $partner] < 0} {
            continue
        }
        set cells [lreplace $cells [lsearch -exact $cells $inst] [lsearch -exact $cells $inst]]
        set cells [linsert $cells [lsearch -exact $cells $partner] $inst]
    }
    dict set segment $chain $cells
}

# A chain must not end on the first stage of a synchronizer. It ends on
# a flop with a reset, so that scan_out is known after reset in function.
proc scan_end_ok {inst no_end} {
    expr {![string match $no_end [$inst getName]] && [scan_has_reset $inst]}
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [dict get $segment $chain]
    set last [expr {[llength $cells] - 1}]
    while {$last > 0 && ![scan_end_ok [lindex $cells $last] $no_end]} {
        incr last -1
    }
    if {$last < [llength $cells] - 1 && [scan_end_ok [lindex $cells $last] $no_end]} {
        set cells [concat [lrange $cells 0 [expr {$last - 1}]] [lrange $cells $last+1 end] [list [lindex $cells $last]]]
        dict set segment $chain $cells
    }
}

# A chain of flops without reset takes the nearest flop with a reset from
# another chain, never that chain's last.
for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [dict get $segment $chain]
    if {[scan_end_ok [lindex $cells end] $no_end]} {
        continue
    }
    lassign [[lindex $cells end] getLocation] x y
    set best ""
    set best_distance -1
    for {set donor 0} {$donor < $chains} {incr donor} {
        if {$donor == $chain} {
            continue
        }
        set others [dict get $segment $donor]
        foreach inst [lrange $others 0 end-1] {
            if {![scan_end_ok $inst $no_end]} {
                continue
            }
            lassign [$inst getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best [list $donor $inst]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        puts "scan_stitch: chain $chain ends on a flop without reset"
        continue
    }
    lassign $best donor inst
    set others [dict get $segment $donor]
    set index [lsearch -exact $others $inst]
    dict set segment $donor [lreplace $others $index $index]
    dict set segment $chain [concat $cells [list $inst]]
}

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------

lassign $scan_tie_high tie_cell tie_pin
set lockup_master [$db findMaster $scan_lockup_cell]
set buffer_master [$db findMaster $scan_buffer_cell]
set tie_master    [$db findMaster $tie_cell]

# Hardened blocks with scan ports take the tail of each chain, two
# block chains a top chain, west to east.
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
        lappend blocks $inst
    }
}
set blocks [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $blocks]
set block_chains 0
if {[llength $blocks] > 0} {
    while {[[lindex $blocks 0] findITerm "scan_in\[$block_chains\]"] ne "NULL"} {
        incr block_chains
    }
    if {[llength $blocks] * $block_chains != 2 * $chains} {
        error "scan_stitch: [llength $blocks] blocks of $block_chains chains for $chains chains"
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [dict get $segment $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] in $blocks} {
            $iterm disconnect
        }
    }

    set previous ""
    set chain_lockups 0
    foreach inst $cells {
        if {$previous ne ""} {
            lassign [scan_clock_root [$previous findITerm CLK]] from falling
            set to [lindex [scan_clock_root [$inst findITerm CLK]] 0]
            set net [scan_pin_net [$previous findITerm Q] "[$previous getName]_scan_q"]
            if {$from ne $to && !$falling} {
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
                set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$chain_lockups"]
                set high [odb::dbNet_create $block "scan_lockup_high_${chain}_$chain_lockups"]
                [$tie findITerm $tie_pin] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "scan_lockup_q_${chain}_$chain_lockups"]
                [$latch findITerm Q] connect $net
                lassign [$previous getLocation] x y
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                }
                incr chain_lockups
            }
        }
        scan_rewire [$inst findITerm SCD] $net
        set previous $inst
    }
    set net [scan_pin_net [$previous findITerm Q] "[$previous getName]_scan_q"]

    # through two block chains at the top
    if {$block_chains > 0} {
        set target [lindex $blocks [expr {(2 * $chain) / $block_chains}]]
        set first [expr {(2 * $chain) % $block_chains}]
        foreach index [list $first [expr {$first + 1}]] {
            scan_rewire [$target findITerm "scan_in\[$index\]"] $net
            set net [scan_pin_net [$target findITerm "scan_out\[$index\]"] \
                "[$target getName]_scan_out_$index"]
        }
    }

    # a buffer drives the port, whose old driver is dropped
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        if {[llength [$old getITerms]] == 1} {
            set driver [[lindex [$old getITerms] 0] getInst]
            if {[string match *tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set pin [lindex [$scan_out getBPins] 0]
    set box [$pin getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED

    incr lockups $chain_lockups
    set through {}
    if {$block_chains > 0} {
        set through "[$target getName] $first [expr {$first + 1}]"
    }
    puts $report [format "chain %d length %d lockups %d first %s last %s blocks {%s}" \
        $chain [llength $cells] $chain_lockups \
        [[lindex $cells 0] getName] [[lindex $cells end] getName] $through]
}
close $report

puts "scan_stitch: $total flops in $chains chains, $lockups lockup latches"
