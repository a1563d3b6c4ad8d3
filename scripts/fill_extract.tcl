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

# The extraction passes over fill shapes. Drawn as wires of the ground net
# they count as grounded metal, which bounds each net's capacitance from
# above for floating fill as well.
set fills [llength [$block getFills]]
if {$::env(FILL_GROUNDED)} {
    set ground ""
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
    if {$fills == 0} {
        puts "FAIL inputs: $::env(FILL_DEF) holds no fill to ground"
        exit 1
    }
    set swire [lindex [$ground getSWires] 0]
    foreach fill [$block getFills] {
        set box [$fill getRect]
        odb::dbSBox_create $swire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    puts "extract: $fills fill shapes drawn on [$ground getName]"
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
puts "extract: [$block getName] from $::env(FILL_DEF), $fills fill shapes, grounded $::env(FILL_GROUNDED)"
