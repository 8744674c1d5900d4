# figures of the ECO at every corner, on the parasitics extracted from its result
set ::clock_tree_built 1
source flow/open.tcl
flow_open 5_3_eco
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::build/5_3_eco.spef
}

set lines {}
foreach scene $::env(FLOW_CORNERS) {
  lappend lines [format "setup wns %-2s %.1f ps" $scene [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]]
  lappend lines [format "setup tns %-2s %.1f ps" $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]]
  lappend lines [format "hold wns %-2s  %.1f ps" $scene [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
  lappend lines [format "hold tns %-2s  %.1f ps" $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
}
lappend lines [format "slew pins    %d" [sta::max_slew_violation_count]]
lappend lines [format "cap pins     %d" [sta::max_capacitance_violation_count]]

set handle [open $reports/5_3_eco_summary.rpt w]
foreach round $::env(FLOW_ECO_ROUNDS) {
  set changes [open $reports/${round}_changes.rpt]
  puts $handle [string trimright [read $changes]]
  puts $handle ""
  close $changes
}
puts $handle ""
puts $handle "after, extracted"
puts $handle [join $lines \n]
close $handle
puts [read [open $reports/5_3_eco_summary.rpt]]

foreach scene $::env(FLOW_CORNERS) {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_eco_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_electrical.rpt
