# The clock tree read and repaired in a session of its own, for an ECO stage (repair_tree_guard in eco_tree.tcl):
# the stage's database as it stands (FLOW_TREE_DB), the parasitics extracted before the stage, a placement estimate
# for each clock net listed in FLOW_TREE_STALE, and repair_tree with the limit and target given. Writes the changes
# as commands for the stage to replay (FLOW_TREE_ACTIONS) and the report lines (FLOW_TREE_LINES).
# The estimate needs estimate_parasitics to have run once in the session, which also makes the resizer estimate the
# nets that it changes; the stage's own repairs have always timed changed nets without wires, so the estimate stays
# in this session.
set ::flow_scan_free 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/clock_tree.tcl
source flow/top/eco_steps.tcl
source flow/top/eco_tree.tcl
read_db $::env(FLOW_TREE_DB)
flow_read_libraries
flow_read_sdc
flow_setup_timing
flow_set_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(FLOW_ECO_SPEF)
}
set handle [open $::env(FLOW_TREE_STALE)]
set stale [lsearch -all -inline -not -exact [split [read $handle] \n] ""]
close $handle
foreach name $stale {
  est::estimate_parasitic_net [get_nets $name]
}
sta::delays_invalid
set limit $::env(FLOW_TREE_LIMIT)
set target $::env(FLOW_TREE_TARGET)
lassign [tree_over $limit] count before_lines
set ::tree_actions {}
lassign [repair_tree $limit $target] changes repair_lines
lassign [tree_over $limit] left after_lines

set lines [list "clock tree read with the extracted wires and [llength $stale] clock nets estimated from placement, limit $limit ps, target $target ps"]
lappend lines "before" {*}$before_lines "changes" {*}$repair_lines "clock tree changes $changes" "after" {*}$after_lines
puts [join $lines \n]
set handle [open $::env(FLOW_TREE_LINES) w]
puts $handle [join $lines \n]
close $handle
set handle [open $::env(FLOW_TREE_ACTIONS) w]
puts $handle [join $::tree_actions \n]
close $handle
