# ===========================================================================
# slip_clear_edits.tcl : spare-cell edits clearing the slip counts at START
# ===========================================================================

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
foreach liberty $::env(ECO_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fanout_limit 8
set edits [open $::env(ECO_EDITS) w]
set log   [open $::env(ECO_LOG) w]

proc note {text} {
    puts $::log $text
    puts "slip-clear: $text"
}

proc instances {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc only {pattern} {
    set found [instances $pattern]
    if {[llength $found] != 1} {
        error "slip-clear: [llength $found] instances match $pattern, not one"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {point} {
    format "(%.2f, %.2f) um" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# ---------------------------------------------------------------------------
# START
# ---------------------------------------------------------------------------

# The accepted START is the next state of front_start, so the net at that
# flop's data input carries it in the same cycle.
set front [only u_cmd_decoder.front_start*]
set start_net [[$front findITerm D] getNet]
note "START: net [$start_net getName], the data input of [$front getName]"

# ---------------------------------------------------------------------------
# Patch points
# ---------------------------------------------------------------------------

# The counter's next-state logic and its clock gate's enable are the
# endpoints that the patched lane-active input may reach. The walk goes
# from the lane-active flop through the buffers and inverters, and the
# patch goes on the first pin whose fanout reaches only those: a logic
# gate's, or a buffer's within patch_reach of the counter or of START.
# A buffer that serves the counter alone can stand at the far end of a
# long wire, which would take START across the die.
set patch_reach [expr {300 * $dbu}]
proc counter_targets {lane} {
    set targets {}
    set counter [instances u_dwell_status.${lane}_slip_count*]
    if {[llength $counter] != 8} {
        error "slip-clear: $lane has [llength $counter] slip count flops, not 8"
    }
    set flops {}
    foreach inst $counter {
        dict set targets [get_full_name [sta_pin [$inst findITerm D]]] 1
        dict set flops [$inst getName] 1
    }

    # clock gate of the counter, and nothing else behind it
    set gates {}
    foreach inst $counter {
        set net [[$inst findITerm CLK] getNet]
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                break
            }
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match sg13g2_*lgcp_* $master]} {
                dict set gates [$cell getName] $cell
                break
            }
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
                break
            }
            set net [[$cell findITerm A] getNet]
        }
    }
    if {[dict size $gates] > 1} {
        error "slip-clear: the $lane counter has [dict size $gates] clock gates"
    }
    if {[dict size $gates] == 0} {
        note "$lane: the counter has no clock gate, its enable is in the next-state logic"
        return $targets
    }
    set gate [lindex [dict values $gates] 0]
    foreach pin [get_fanout -from [sta_pin [$gate findITerm GCLK]] -endpoints_only -flat] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $flops $name]} {
            error "slip-clear: the $lane counter's clock gate [$gate getName] also clocks $name"
        }
    }
    dict set targets [get_full_name [sta_pin [$gate findITerm GATE]]] 1
    note "$lane: the counter's clock gate is [$gate getName]"
    return $targets
}

proc patch_points {lane source targets near} {
    set points {}
    set queue [list $source 1]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net polarity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inside 0
            set outside {}
            foreach end [get_fanout -from [sta_pin $iterm] -endpoints_only -flat] {
                if {[dict exists $targets [get_full_name $end]]} {
                    incr inside
                } else {
                    lappend outside [get_full_name $end]
                }
            }
            if {$inside == 0} {
                continue
            }
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            set buffer [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
            set close 0
            foreach point $near {
                lassign $point nx ny
                lassign [location $cell] cx cy
                if {hypot($cx - $nx, $cy - $ny) <= $::patch_reach} {
                    set close 1
                }
            }
            set shut [dict exists $::avoid [$cell getName]/[[$iterm getMTerm] getName]]
            if {[llength $outside] == 0 && (!$buffer || $close) && !$shut} {
                lappend points [list $iterm $net $polarity]
            } elseif {$buffer} {
                set sense [expr {[string match sg13g2_inv_* $master] ? -1 : 1}]
                foreach term [$cell getITerms] {
                    if {[$term isOutputSignal]} {
                        lappend queue [$term getNet] [expr {$sense * $polarity}]
                    }
                }
            } else {
                error "slip-clear: [$cell getName] ($master) feeds the $lane counter and [lindex $outside 0]"
            }
        }
    }
    return $points
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# A spare is free while every input is still on a tie-low net.
set used {}
proc free_spare {function near} {
    set best NULL
    set best_distance inf
    lassign $near x y
    foreach inst [instances spare_*_${function}_*] {
        if {[dict exists $::used [$inst getName]]} {
            continue
        }
        set tied 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} {
                set tied 0
            }
        }
        if {!$tied} {
            continue
        }
        lassign [location $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "slip-clear: no free spare $function"
    }
    dict set ::used [$best getName] 1
    note [format "spare %-24s %-16s at %s, %.1f um from its loads" [$best getName] \
        [[$best getMaster] getName] [microns [location $best]] [expr {$best_distance / $::dbu}]]
    return $best
}

proc edit {inst pin net} {
    puts $::edits "connect [$inst getName] $pin $net"
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# A net that gains a pin is routed again in a session that reaches only
# Metal4, so a gate reads lane-active and START only from nets with no
# wiring above Metal4. Every net that carries either signal, through
# buffers and inverters, is a candidate, with the sense it carries.
# Pins that the router found no access to in an earlier round are not
# patched; the walk goes on below them.
set avoid {}
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
    set stream [open $::env(ECO_AVOID)]
    foreach name [split [read $stream] "\n"] {
        if {$name ne ""} {
            dict set avoid $name 1
        }
    }
    close $stream
}

set high {}
set stream [open $::env(ECO_HIGH_NETS)]
foreach name [split [read $stream] "\n"] {
    if {$name ne ""} {
        dict set high $name 1
    }
}
close $stream

proc signal_nets {net polarity upward} {
    set found [dict create]
    set queue [list $net $polarity]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net polarity]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $polarity
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            set sense [expr {[string match sg13g2_inv_* $master] ? -1 : 1}]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                foreach term [$cell getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend queue [$term getNet] [expr {$sense * $polarity}]
                    }
                }
            } elseif {$upward} {
                lappend queue [[$cell findITerm A] getNet] [expr {$sense * $polarity}]
            }
        }
    }
    return $found
}

# The net of a sense with no high wiring, with room for one more load
# under the fanout limit, whose nearest pin lies nearest.
proc nearest_net {candidates polarity point} {
    lassign $point x y
    set best ""
    set best_distance inf
    dict for {name sense} $candidates {
        if {$sense != $polarity || [dict exists $::high $name]} {
            continue
        }
        set net [$::block findNet $name]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads + [dict get $::added $name] >= $::fanout_limit} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [location [$iterm getInst]] px py
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    return $best
}

set start_nets [signal_nets $start_net 1 1]
set low 0
foreach name [dict keys $start_nets] {
    if {![dict exists $high $name]} {
        incr low
    }
}
note "START: [dict size $start_nets] nets carry it, $low with no wiring above Metal4"

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

# Each counter gets lane-active AND NOT START from one gate, a NOR2 of
# inverted lane-active and START where such nets have room, else an AND2
# of lane-active and START inverted by a spare inverter. Pins that see
# lane-active inverted take it through a second spare inverter.
set added [dict create]
foreach name [dict keys $start_nets] {
    dict set added $name 0
}
set touched [dict create]

proc take {name} {
    dict incr ::added $name
    dict set ::touched $name 1
    return $name
}

# A source net far from its gate is carried there by pairs of spare
# inverters about repeat_span apart, since one new wire across the band
# loads its driver beyond the capacitance limit.
set repeat_span [expr {600 * $dbu}]
proc repeated {net_name point label} {
    set driver [driver_of [$::block findNet $net_name]]
    lassign [location [$driver getInst]] x0 y0
    lassign $point x1 y1
    set stages [expr {int(ceil(hypot($x1 - $x0, $y1 - $y0) / $::repeat_span)) - 1}]
    if {$stages <= 0} {
        return $net_name
    }
    incr stages [expr {$stages % 2}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set share [expr {double($stage) / ($stages + 1)}]
        set place [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
        set inverter [free_spare inv $place]
        set output eco_${label}_repeat_$stage
        edit $inverter A [take $net_name]
        edit $inverter Y $output
        dict set ::touched $output 1
        dict set ::added $output 0
        set net_name $output
    }
    note "  $label carried by $stages spare inverters"
    return $net_name
}

set inverter_net ""
proc inverted_start {point} {
    global inverter_net start_nets
    set name [nearest_net $start_nets -1 $point]
    if {$name ne ""} {
        return $name
    }
    if {$inverter_net eq ""} {
        set source [nearest_net $start_nets 1 $point]
        if {$source eq ""} {
            error "slip-clear: no net carries START below Metal5 with room for a load"
        }
        set inverter [free_spare inv $point]
        edit $inverter A [take $source]
        edit $inverter Y eco_start_n
        dict set ::touched eco_start_n 1
        set inverter_net eco_start_n
    }
    return $inverter_net
}

foreach lane {l1 l5} {
    set sync [only u_${lane}_fifo.u_lane_reset_sync.sync_out*]
    set source [[$sync findITerm Q] getNet]
    set lane_nets [signal_nets $source 1 0]
    foreach name [dict keys $lane_nets] {
        dict set added $name 0
    }
    set counter_centre [location [lindex [instances u_dwell_status.${lane}_slip_count*] 0]]
    set start_driver [location [[driver_of $start_net] getInst]]
    set points [patch_points $lane $source [counter_targets $lane] [list $counter_centre $start_driver]]
    note "$lane: lane-active net [$source getName], [llength $points] patch pins"

    # A net below a patched pin would close a loop through the new gate.
    foreach point $points {
        set cell [[lindex $point 0] getInst]
        foreach term [$cell getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                foreach name [dict keys [signal_nets [$term getNet] 1 0]] {
                    dict unset lane_nets $name
                }
            }
        }
    }

    set sides [dict create 1 {} -1 {}]
    set x 0
    set y 0
    foreach point $points {
        lassign $point iterm net polarity
        dict lappend sides $polarity $iterm
        dict set touched [$net getName] 1
        lassign [location [$iterm getInst]] px py
        incr x $px
        incr y $py
    }
    set centre [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    set direct_loads   [llength [dict get $sides 1]]
    set inverted_loads [llength [dict get $sides -1]]
    if {$direct_loads + ($inverted_loads > 0) > $fanout_limit || $inverted_loads > $fanout_limit} {
        error "slip-clear: the $lane counter's patch pins exceed the fanout limit"
    }

    # lane-active AND NOT START
    set active eco_${lane}_count_active
    set inverted [nearest_net $lane_nets -1 $centre]
    set start    [nearest_net $start_nets 1 $centre]
    if {$inverted ne "" && $start ne ""} {
        set gate [free_spare nor2 $centre]
        edit $gate A [take [repeated $inverted [location $gate] ${lane}_inactive]]
        edit $gate B [take [repeated $start [location $gate] ${lane}_start]]
        edit $gate Y $active
    } else {
        set direct [nearest_net $lane_nets 1 $centre]
        if {$direct eq ""} {
            error "slip-clear: no net near the $lane counter carries lane-active below Metal5 with room"
        }
        set gate [free_spare and2 $centre]
        edit $gate A [take [repeated $direct [location $gate] ${lane}_active]]
        edit $gate B [take [inverted_start $centre]]
        edit $gate X $active
    }
    note "  [$gate getName] drives $active"
    dict set touched $active 1
    foreach iterm [dict get $sides 1] {
        note "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to $active"
        edit [$iterm getInst] [[$iterm getMTerm] getName] $active
    }

    # and its inverse
    if {$inverted_loads > 0} {
        set inverse eco_${lane}_count_inactive
        set inverter [free_spare inv $centre]
        edit $inverter A $active
        edit $inverter Y $inverse
        note "  [$inverter getName] drives $inverse"
        dict set touched $inverse 1
        foreach iterm [dict get $sides -1] {
            note "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to $inverse"
            edit [$iterm getInst] [[$iterm getMTerm] getName] $inverse
        }
    }
}

# tie nets that give up an input
foreach name [dict keys $used] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
note "spares used: [dict size $used]"
note "nets touched: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    note "  $name"
}
close $edits
close $log
