# figures of an ECO round at every corner, on the parasitics extracted from its result, after the summary of the
# rounds before it
set ::clock_tree_built 1
source flow/open.tcl
source flow/top/eco_steps.tcl
source flow/clock_tree.tcl
source flow/top/eco_tree.tcl
set stage $::env(FLOW_ECO_STAGE)
flow_open $stage
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::build/$stage.spef
}
set lines [eco_figures]
# every pin of the clock tree against the constraints' limit, the full list in the stage's clock tree report
lassign [tree_over $::env(FLOW_TREE_SLEW_LIMIT_PS)] tree_count tree_lines
set handle [open $reports/${stage}_clock_tree.rpt w]
puts $handle "$stage, extracted, at $::env(FLOW_CORNERS)"
puts $handle [join $tree_lines \n]
close $handle
lappend lines [lindex $tree_lines 0] [lindex $tree_lines end]

set handle [open $reports/${stage}_summary.rpt w]
set earlier [open $::env(FLOW_ECO_EARLIER)]
puts $handle [string trimright [read $earlier]]
close $earlier
puts $handle ""
set changes [open $reports/${stage}_changes.rpt]
puts $handle [string trimright [read $changes]]
close $changes
puts $handle ""
puts $handle "after $stage, extracted"
puts $handle [join $lines \n]
close $handle
puts [read [open $reports/${stage}_summary.rpt]]

foreach scene $::env(FLOW_CORNERS) {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
