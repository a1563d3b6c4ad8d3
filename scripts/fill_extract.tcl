# ===========================================================================
# fill_extract.tcl : a level extracted as sign-off extracts it
# ===========================================================================

foreach file [concat $::env(FILL_LEFS) $::env(FILL_DEF) $::env(FILL_RCX_RULES)] {
    if {![file exists $file]} {
        puts "FAIL inputs: $file is missing"
        exit 1
    }
}

foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]

# the technology LEF's cut resistances, as sign-off sets them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Fill shapes come from the fill stage's list, one "LAYER x0 y0 x1 y1" a
# line in database units. As database fill they show what the extraction
# makes of the fill that a database carries. As wires of the ground net
# they count as grounded metal.
set fill_as $::env(FILL_AS)
set fills 0
set ground ""
if {$fill_as ne "none"} {
    if {![file exists $::env(FILL_RECTS)]} {
        puts "FAIL inputs: $::env(FILL_RECTS) is missing"
        exit 1
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "GROUND" && [llength [$net getSWires]] > 0} {
            set ground $net
            break
        }
    }
    if {$ground eq ""} {
        puts "FAIL inputs: [$block getName] has no ground net with special wires"
        exit 1
    }
    set swire [lindex [$ground getSWires] 0]
    set tech [ord::get_db_tech]
    set stream [open $::env(FILL_RECTS)]
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 5} {
            puts "FAIL inputs: unparsed fill line '$line'"
            exit 1
        }
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            puts "FAIL inputs: fill on unknown layer $name"
            exit 1
        }
        if {$fill_as eq "database"} {
            odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
        } else {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        }
        incr fills
    }
    close $stream
    if {$fills == 0} {
        puts "FAIL inputs: $::env(FILL_RECTS) holds no fill"
        exit 1
    }
    puts "extract: $fills fill shapes as $fill_as"
}

# The top sees each partition as its abstract. A grounded sheet over each
# partition's outline on the sheet's layer bounds what the top's wires
# above see of the partition's fill and wiring below.
if {$fill_as eq "ground" && [info exists ::env(FILL_SHEET_CELL)] && $::env(FILL_SHEET_CELL) ne ""} {
    set layer [[ord::get_db_tech] findLayer $::env(FILL_SHEET_LAYER)]
    set sheets 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(FILL_SHEET_CELL)} {
            set box [$inst getBBox]
            odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            incr sheets
        }
    }
    if {$sheets == 0} {
        puts "FAIL inputs: no instance of $::env(FILL_SHEET_CELL) for a sheet"
        exit 1
    }
    puts "extract: grounded $::env(FILL_SHEET_LAYER) sheets over $sheets instances of $::env(FILL_SHEET_CELL)"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FILL_RCX_RULES)
set nominal $::env(FILL_SPEF_DIR)/nominal.spef
write_spef $nominal

# Each corner is the nominal extraction with its capacitance scaled as
# sign-off scales it.
set stream [open $nominal]
set text [read $stream]
close $stream
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    puts "FAIL parasitics: $nominal has no capacitance unit of 1 PF"
    exit 1
}
foreach {corner scale} $::env(FILL_CORNER_SCALES) {
    set copy [open $::env(FILL_SPEF_DIR)/$corner.spef w]
    puts -nonewline $copy [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $copy
}
puts "extract: [$block getName] from $::env(FILL_DEF), $fills fill shapes as $fill_as"
