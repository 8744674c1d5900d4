# figures of the shift-mode hold repair at every corner in the shift mode, on the parasitics extracted from its
# result, appended to the stage's summary (which eco_summary.tcl wrote with the functional constraints); the scan
# enable is held at the scan flops' SE pins, as in eco_shift.tcl
set ::clock_tree_built 1
source flow/open.tcl
source flow/top/eco_steps.tcl
set stage $::env(FLOW_ECO_STAGE)
set ::env(FLOW_ECO_TO) $stage
source flow/top/eco_shift_read.tcl
read_db $::build/$stage.odb
flow_read_libraries
set held [read_shift_sdc]
flow_setup_timing
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::build/$stage.spef
}
set lines [eco_figures]
set handle [open $reports/${stage}_summary.rpt a]
puts $handle ""
puts $handle "after $stage, extracted, shift mode"
puts $handle [join $lines \n]
close $handle
puts "after $stage, extracted, shift mode\n[join $lines \n]"
foreach scene $::env(FLOW_CORNERS) {
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_shift_hold_$scene.rpt
}
