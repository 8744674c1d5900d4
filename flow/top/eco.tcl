# ECO on a routed database: clock drivers, tap delays, slew, setup and hold repaired on the parasitics that
# extract.tcl took from it, and only the nets that changed routed again
set ::flow_scan_free 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/top/clock.tcl
source flow/top/eco_clock.tcl
source flow/top/long_nets.tcl
source flow/top/eco_steps.tcl
source flow/top/eco_tree.tcl
flow_open $::env(FLOW_ECO_FROM)
# a routing session that stopped on a pin without access left this for the next one; this round starts afresh
file delete -force $::build/$::env(FLOW_ECO_TO)_retry.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(FLOW_CLOCK_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER) $::env(FLOW_LAYER_ADJUSTMENT)
if {![grt::have_routes]} {
  utl::error FLW 100 "$::env(FLOW_ECO_FROM).odb holds no global routes"
}
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(FLOW_ECO_SPEF)
}

set start [eco_figures]
puts "before the ECO\n[join $start \n]"
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$::env(FLOW_ECO_TO)_start_setup_SS.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $reports/$::env(FLOW_ECO_TO)_start_hold_FF.rpt

# every change from here on is followed by the incremental global route
global_route -start_incremental

# cells and nets as routed, to find afterwards what changed
lassign [eco_snapshot] cells connections
set block [ord::get_db_block]

# clock drivers, then tap delays
lassign [size_clock_drivers $::env(FLOW_CLOCK_SLEW_PS)] resized clock_lines
puts "clock drivers resized $resized"
lassign [split_clock_nets $::env(FLOW_CLOCK_SLEW_PS)] split split_lines
puts "clock nets split $split"
# A split's copy joins its driver's input net, which the sizing above had already judged without it. In the ninth
# closure run the second round's split hung a second BUFx24 on the BUFx2 leaf delay buffer clock_leaf_delay_231,
# whose sinks then read 78.1 ps at SS against the constraints' 60 ps, so the drivers are sized again after the splits.
lassign [size_clock_drivers $::env(FLOW_CLOCK_SLEW_PS)] resized_after clock_after_lines
puts "clock drivers resized after the splits $resized_after"

# The clock tree stage matched each tap's registers to the tiles' on estimated wires, and the routed tap runs missed
# that by -42 to +45 ps on the first full-size run, so the taps are balanced again on the extracted wires.
lassign [balance_taps] added removed tap_lines
puts "tap delay buffers added $added, removed $removed"
lassign [balance_tile_gates] tile_added tile_lines
puts "tile clock gate delay buffers added $tile_added"
lassign [balance_leaves] leaf_added leaf_lines
puts "leaf delay buffers added $leaf_added"

# useful skew at clock gates whose registers capture the worst setup paths
# The loop hub's product registers missed setup by 38.8 ps at SS with their launch 113 ps later than their capture,
# about 45 ps of it the derates on two separate tap runs, which no data-path repair can make up.
lassign [bound_skewed_gates] unskewed bound_lines
puts "skew delay buffers removed $unskewed"
lassign [delay_capture_gates $::env(FLOW_SETUP_MARGIN_PS)] skewed skew_lines
puts "skew delay buffers added $skewed"

# every pin of the tree within the limit again, each changed net read on an estimate of its new wire
lassign [repair_tree_guard $cells $connections $::env(FLOW_CLOCK_SLEW_PS) $::env(FLOW_CLOCK_SLEW_PS)] tree_changes tree_lines
puts "clock tree changes $tree_changes"

# repair
# Margins stay as in the earlier stages, since changed nets are timed on estimated wires until they are routed.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES) -skip_pin_swap
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES)
# The resizer's setup guard stopped hold repair at the input bank (-71 ps at FF after the clock tree stage's repair)
# although those paths keep hundreds of ps of setup slack, so a second pass lifts the guard.
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES) -allow_setup_violations
set repaired [eco_figures]
puts "after the repair, changed nets on estimated wires\n[join $repaired \n]"

eco_legalize $cells
lassign [eco_take_off_changed $cells $connections] changed_cells rerouted
puts "cells new, moved or resized: $changed_cells, nets to route again: $rerouted"
lassign [eco_route_incremental] overflow routed

# the report's figures so far; the routing session adds its violation and antenna counts
set handle [open $reports/$::env(FLOW_ECO_TO)_changes.rpt w]
puts $handle "round from $::env(FLOW_ECO_FROM) to $::env(FLOW_ECO_TO)"
puts $handle "before"
puts $handle [join $start \n]
puts $handle "after the repair, changed nets on estimated wires"
puts $handle [join $repaired \n]
puts $handle ""
puts $handle "clock drivers resized above $::env(FLOW_CLOCK_SLEW_PS) ps at $::env(FLOW_CORNERS)"
puts $handle [join $clock_lines \n]
puts $handle "clock drivers resized $resized"
puts $handle ""
puts $handle "clock nets split, still above $::env(FLOW_CLOCK_SLEW_PS) ps with their largest driver (um, ps)"
puts $handle [join $split_lines \n]
puts $handle "clock nets split $split"
puts $handle ""
puts $handle "clock drivers resized after the splits, above $::env(FLOW_CLOCK_SLEW_PS) ps at $::env(FLOW_CORNERS)"
puts $handle [join $clock_after_lines \n]
puts $handle "clock drivers resized after the splits $resized_after"
puts $handle ""
puts $handle "tap delays, the tiles' registers less the tap's registers before the change (ps)"
puts $handle [format "%-16s %9s %7s %s %9s" tap registers buffers \
  [join [lmap scene $::env(FLOW_CORNERS) {format %9s $scene}] " "] "left"]
puts $handle [join $tap_lines \n]
puts $handle ""
puts $handle "tap delay buffers added $added, removed $removed"
puts $handle ""
puts $handle "tile clock gates delayed towards the latest tile clock pin (ps)"
puts $handle [join $tile_lines \n]
puts $handle "tile clock gate delay buffers added $tile_added"
puts $handle ""
puts $handle "leaf clock buffers delayed towards the tiles' registers (ps)"
puts $handle [join $leaf_lines \n]
puts $handle "leaf delay buffers added $leaf_added"
puts $handle ""
puts $handle "clock gates behind skew delay buffers, held to the bound again (ps)"
puts $handle [join $bound_lines \n]
puts $handle "skew delay buffers removed $unskewed"
puts $handle ""
puts $handle "clock gates delayed for the setup of their registers (ps, delay buffers)"
puts $handle [join $skew_lines \n]
puts $handle "skew delay buffers added $skewed"
puts $handle ""
puts $handle "clock tree pins held to the limit after the changes above (ps)"
puts $handle [join $tree_lines \n]
puts $handle ""
puts $handle "cells new, moved or resized $changed_cells"
puts $handle "nets routed again $rerouted"
puts $handle [format "overflow     %d" $overflow]
close $handle

# Detailed routing runs in a session of its own (eco_route.tcl): a router that stopped on a pin without access
# and was started again in the same session kept the stopped run's 609 violations through 60 iterations.
flow_save $::env(FLOW_ECO_TO)_global_route
