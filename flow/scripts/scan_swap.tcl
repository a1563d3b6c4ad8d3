# ===========================================================================
# scan_swap.tcl : every flop replaced by its scan twin
# ===========================================================================

# On this kit the swap must come before the power grid is built.
source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# The twin has two pins more, which swapMaster refuses, so each flop is
# rebuilt under its own name with its nets moved across.
set swapped 0
set left [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![dict exists $scan_twin $cell]} {
        if {[$master isSequential] && ![$master isBlock]} {
            dict incr left $cell
        }
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $cell]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_en_net
    incr swapped
}

# Synthesis ties the test enable of the clock gates that it infers low.
# They are joined to scan_en, so that the registers behind them shift.
set enables {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend enables [$inst findITerm SCE]
    }
}
set gates 0
foreach enable $enables {
    set net [$enable getNet]
    if {$net eq $scan_en_net} {
        continue
    }
    if {$net ne "NULL"} {
        $enable disconnect
        set loads [$net getITerms]
        set driver [[lindex $loads 0] getInst]
        if {[llength $loads] == 1 && [string match *tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    $enable connect $scan_en_net
    incr gates
}

puts "scan_swap: $swapped flops replaced by scan twins"
puts "scan_swap: $gates clock gates joined to scan_en"
dict for {name count} $left {
    puts "scan_swap: $count sequential cells of $name have no twin"
}
