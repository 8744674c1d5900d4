# every pin of the top's clock tree on a stage's extracted parasitics at every corner, against the constraints'
# limit; writes the stage's clock tree report, whose first line gives the count over the limit (eco_tree.sh)
set ::clock_tree_built 1
source flow/open.tcl
source flow/clock_tree.tcl
source flow/top/eco_steps.tcl
source flow/top/eco_tree.tcl
set stage $::env(FLOW_ECO_STAGE)
flow_open $stage
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::build/$stage.spef
}
lassign [tree_over $::env(FLOW_TREE_SLEW_LIMIT_PS)] count lines
set handle [open $reports/${stage}_clock_tree.rpt w]
puts $handle "$stage, extracted, at $::env(FLOW_CORNERS)"
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
