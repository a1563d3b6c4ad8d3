# ===========================================================================
# power_window.tcl : instance power of one level over one activity window
# ===========================================================================

# settings from power.mk
foreach name {POWER_LIBERTY POWER_NETLIST POWER_TOP POWER_SPEF POWER_SDC POWER_SAIF POWER_SCOPES POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL power window: $name is not set"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# The extraction names its hierarchy with its own divider
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach sdc $::env(POWER_SDC) {
    source $sdc
}

# ---------------------------------------------------------------------------
# Activity of one scope
# ---------------------------------------------------------------------------

# The simulator's activity holds nets only, so each net's toggle count
# and time at 1 are set on every pin of that net. Time at X (before the
# resets act) counts as neither level.
proc read_activity {path scope} {
    set wanted [split $scope /]
    set stack {}
    set in_nets 0
    set duration 0
    set nets [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(DURATION\s+(\d+)\)} $line -> value]} {
            set duration $value
        } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> value unit]} {
            set scale [expr {$value * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
        } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend stack [string map {\\ {}} $name]
        } elseif {$line eq "(NET"} {
            set in_nets 1
        } elseif {$line eq ")"} {
            if {$in_nets} {
                set in_nets 0
            } else {
                set stack [lrange $stack 0 end-1]
            }
        } elseif {$in_nets && $stack eq $wanted
                  && [regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name low high unknown toggles]} {
            dict set nets [string map {\\ {}} $name] [list $toggles $high]
        }
    }
    close $file
    if {$duration == 0 || [dict size $nets] == 0} {
        puts "FAIL power window: no nets of $scope in $path"
        exit 1
    }
    return [list [expr {$duration * $scale}] $scale $nets]
}

proc annotate {seconds scale nets} {
    set annotated 0
    set missing 0
    foreach net [get_nets *] {
        set name [string map {\\ {}} [get_full_name $net]]
        if {![dict exists $nets $name]} {
            incr missing
            continue
        }
        lassign [dict get $nets $name] toggles high
        set density [expr {$toggles / $seconds}]
        set duty [expr {$high * $scale / $seconds}]
        foreach pin [get_pins -quiet -of_objects $net] {
            sta::set_power_pin_activity $pin $density [expr {min(1.0, $duty)}]
            incr annotated
        }
    }
    return [list $annotated $missing]
}

# ---------------------------------------------------------------------------
# Power of each instance, averaged over the scopes
# ---------------------------------------------------------------------------

set instances [sta::network_leaf_instances]
set totals [dict create]
foreach scope $::env(POWER_SCOPES) {
    lassign [read_activity $::env(POWER_SAIF) $scope] seconds scale nets
    lassign [annotate $seconds $scale $nets] annotated missing
    puts [format "POWER %s window %.3f ns, %d pins annotated, %d nets without activity" \
              $scope [expr {$seconds * 1e9}] $annotated $missing]
    set sum 0.0
    foreach instance $instances {
        set name [string map {\\ {}} [get_full_name $instance]]
        set power [sta::instance_power $instance [sta::cmd_scene]]
        set sum [expr {$sum + [lindex $power 3]}]
        if {[dict exists $totals $name]} {
            set power [lmap a [dict get $totals $name] b $power {expr {$a + $b}}]
        }
        dict set totals $name $power
    }
    puts [format "POWER %s %.6f mW" $scope [expr {$sum * 1000.0}]]
}

set count [llength $::env(POWER_SCOPES)]
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance $instances {
    set name [string map {\\ {}} [get_full_name $instance]]
    set power [lmap value [dict get $totals $name] {expr {$value / $count}}]
    puts $table [join [list $name [get_property $instance ref_name] {*}$power] \t]
}
close $table
puts "POWER WINDOW DONE"
