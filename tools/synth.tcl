# ===========================================================================
# synth.tcl : gatesyn script for one level at the slow corner
# ===========================================================================

# options from tools/synth.mk
array set option $argv
set top $option(top)
set out $option(out)

set_thread_count $option(threads)

# libraries
foreach liberty $option(libs) {
    read_liberty $liberty
}
read_lef -tech $option(tech_lef)
set_dont_use -quiet $option(dont_use)

# sources
set blackboxes {}
foreach module $option(blackbox) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$option(sources)
set_reset_inputs $option(resets)

# registers
# Every register of the RTL keeps its name and polarity, even where it is
# constant or equal to another, so that sign-off's register check and the
# scan swap find each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
# Inferred gates get their test enable tied low; the scan step of the
# layout flow joins it to scan_en.
set_clock_gating -cells $option(clock_gate)

# constraints
read_sdc -read_dir $option(sdc_dir) $option(sdc)

# Time late paths 5% beyond the sign-off derate, to leave room for
# placement and the clock tree, or by the level's own factor.
set_timing_derate -late $option(derate)

# build
synthesize -effort $option(effort) -stages $out/stages

# results
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
