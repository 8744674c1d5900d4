# Hold repair in the shift mode, on the routed database of the last ECO stage and its extracted parasitics, at every
# corner. The flow places, routes and repairs with the functional constraints, where scan_mode is free but rst_n has
# no hold check (it asserts asynchronously and releases through the synchronizer), so the path that the shift mode
# opens from rst_n through the synchronizer's bypass to the nineteen compute reset copies is never repaired for hold.
# On the layout of 8ec0e3f, sign-off's shift mode found it 2.5 ps short at FF (rst_n into an input-stage transport's
# reset_n_reg). This stage reads the shift constraints, repairs hold alone, and routes again only the nets that
# changed, the router in a session of its own (eco_route.tcl).
# The scan enable is held at the scan flops' SE pins, not at its port (eco_shift_read.tcl).
set ::clock_tree_built 1
source flow/open.tcl
source flow/top/clock.tcl
source flow/top/long_nets.tcl
source flow/top/eco_steps.tcl
source flow/top/eco_tree.tcl

source flow/top/eco_shift_read.tcl

read_db $::build/$::env(FLOW_ECO_FROM).odb
flow_read_libraries
set held [read_shift_sdc]
puts "scan enable held at $held SE pins"
flow_setup_timing
file delete -force $::build/$::env(FLOW_ECO_TO)_retry.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(FLOW_CLOCK_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER) $::env(FLOW_LAYER_ADJUSTMENT)
if {![grt::have_routes]} {
  utl::error FLW 152 "$::env(FLOW_ECO_FROM).odb holds no global routes"
}
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(FLOW_ECO_SPEF)
}

set start [eco_figures]
puts "before the ECO, shift mode\n[join $start \n]"
foreach scene $::env(FLOW_CORNERS) {
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1 > $reports/$::env(FLOW_ECO_TO)_start_hold_$scene.rpt
}

global_route -start_incremental
lassign [eco_snapshot] cells connections
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES)
# every pin of the tree within the constraints' limit, read with the functional constraints in a session of its own
lassign [repair_tree_guard $cells $connections $::env(FLOW_TREE_SLEW_LIMIT_PS) $::env(FLOW_CLOCK_SLEW_PS)] tree_changes tree_lines
puts "clock tree changes $tree_changes"
set repaired [eco_figures]
puts "after the repair, shift mode, changed nets on estimated wires\n[join $repaired \n]"

eco_legalize $cells
lassign [eco_take_off_changed $cells $connections] changed_cells changed_nets
puts "cells new, moved or resized: $changed_cells, nets to route again: $changed_nets"
lassign [eco_route_incremental] overflow rerouted

set handle [open $reports/$::env(FLOW_ECO_TO)_changes.rpt w]
puts $handle "hold repair in the shift mode from $::env(FLOW_ECO_FROM) to $::env(FLOW_ECO_TO), at $::env(FLOW_CORNERS), scan enable held at $held SE pins"
puts $handle "before, shift mode"
puts $handle [join $start \n]
puts $handle "after the repair, shift mode, changed nets on estimated wires"
puts $handle [join $repaired \n]
puts $handle "clock tree pins held to the limit (ps)"
puts $handle [join $tree_lines \n]
puts $handle "cells new, moved or resized $changed_cells"
puts $handle "nets routed again $changed_nets; the global router rerouted $rerouted"
puts $handle [format "overflow     %d" $overflow]
close $handle

flow_save $::env(FLOW_ECO_TO)_global_route
