set ::flow_scan_free 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/top/clock.tcl
flow_open 4_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(FLOW_CLOCK_LAYER)

# signals from M2, clock trees and long nets from M6, all up to M7
set_routing_layers -signal $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(FLOW_CLOCK_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER) $::env(FLOW_LAYER_ADJUSTMENT)

# total overflow from the router's last table, which must be there and be zero
proc route_overflow {text} {
  set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $text]
  if {$totals eq ""} {
    utl::error FLW 91 "the global router printed no usage table with a total overflow"
  }
  set overflow [lindex $totals end]
  if {$overflow > 0} {
    utl::error FLW 92 "global routing left an overflow of $overflow"
  }
  return $overflow
}

# long nets on M6 and M7
# Sample nets routed on M2 across tile column 0 broke the slew limit at 526 ps, so nets longer than the
# specification's limit are routed with the clock trees, here and again where repair has cut them into pieces.
source flow/top/long_nets.tcl
set long_nets [mark_long_nets $::env(FLOW_LONG_NET_LENGTH)]
puts "nets routed on $::env(FLOW_CLOCK_MIN_ROUTING_LAYER) to $::env(FLOW_MAX_ROUTING_LAYER): [llength $long_nets]"

# the router stops on overflow by itself, since congestion is not allowed
utl::teeStringBegin
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
set overflow [route_overflow [utl::teeStringEnd]]
restore_long_nets $long_nets

# repair on the routed wires, rerouting only what changed
# repair_design with a maximum wire length of 150 um ran for 30 minutes on one thread without finishing a pass, so
# repeaters come from slew repair alone.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES) -skip_pin_swap
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES) -allow_setup_violations
detailed_placement
set long_nets [mark_long_nets $::env(FLOW_LONG_NET_LENGTH)]
puts "nets on $::env(FLOW_CLOCK_MIN_ROUTING_LAYER) to $::env(FLOW_MAX_ROUTING_LAYER) after repair: [llength $long_nets]"
utl::teeStringBegin
set failed [catch {global_route -end_incremental -verbose} message]
set text [utl::teeStringEnd]
restore_long_nets $long_nets

# The incremental reroute after the repair of 914426f stopped with GRT-0116 on M3 edges that read an overflow of
# 65,523, an unsigned usage taken below zero, as GRT-0228 had before. No wire exists yet at this stage, so the whole
# design is routed again instead, and the database that failed is kept to find the edge.
if {$failed} {
  puts "incremental reroute after repair failed: $message"
  flow_save 5_1_global_route_incremental_failed
  set long_nets [mark_long_nets $::env(FLOW_LONG_NET_LENGTH)]
  utl::teeStringBegin
  global_route -congestion_report_file $reports/5_1_congestion_rerouted.rpt -verbose
  set text [utl::teeStringEnd]
  restore_long_nets $long_nets
}
set overflow [route_overflow $text]
set reroute [expr {$failed ? "whole design" : "incremental"}]
check_placement -verbose
estimate_parasitics -global_routing

# antennas
repair_antennas -iterations $::env(FLOW_ANTENNA_ITERATIONS)
check_placement -verbose
set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]

estimate_parasitics -global_routing
connect_supplies_with_tree
flow_check_supplies

set handle [open $reports/5_1_global_route_summary.rpt w]
puts $handle [format "overflow     %d" $overflow]
puts $handle "reroute after repair: $reroute"
puts $handle [format "antennas     %d" $antennas]
puts $handle [format "setup wns SS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]]
puts $handle [format "setup tns SS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]]
puts $handle [format "hold wns FF  %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
close $handle
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_global_route_setup_SS.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $reports/5_1_global_route_hold_FF.rpt
puts [read [open $reports/5_1_global_route_summary.rpt]]

flow_save 5_1_global_route
