# Last ECO round on the routed database of the second, on the parasitics extracted from it, at every corner. It
# runs none of the first two rounds' clock splits and delay steps: a third round that split clock nets again, as the
# first two do, took hold at FF from -3.1 to -18.3 ps once extracted, since the new leaves were timed on estimated
# wires until they were routed. It splits a clock net or adds a driver only where a tree pin is over the limit
# (repair_tree_guard, eco_tree.tcl), and the pass after it repairs the timing on the extracted wires. It
#  - in its first pass only, takes skew delay buffers off a clock gate whose latest register comes after the bound on
#    the clock spread over both levels (bound_skewed_gates), and sizes up a clock driver whose sinks read over the
#    tree's slew limit (size_clock_drivers), both on the extracted wires: in the ninth closure run the rounds left
#    spine A's sum registers 2.8 ps after the bound and a BUFx2 leaf delay buffer driving two BUFx24 at 78.1 ps at
#    SS, and no later step looked at either;
#  - in its first pass only, moves each clock buffer that leaves a sink over the tree's slew limit to the centre of
#    its sinks: a leaf that the second round split kept its driver where it stood, 50 um from its farthest register.
#    Later passes move none. In the eighth closure run each pass that moved one lost 12 to 14 ps once extracted
#    (pass 1: two moved, hold at FF +10.0 estimated, -2.2 extracted; pass 2: one moved, +10.0 and -3.3, setup at SS
#    +10.9 and -1.8), since the registers behind a moved driver were timed on its estimated wire: the buffer that
#    pass 2 moved took its sinks, the loop hub's leaf buffers, from 46-57 to 66-77 ps of slew. Pass 3 moved none,
#    and read +10.0 ps of hold at FF both estimated and extracted, and setup +10.0 and +9.3 ps at SS;
#  - makes each data net that is still over its slew limit on extracted wires again, so that the incremental global
#    route lays it afresh under the long-net layer range: one such net stayed on M4 and M5 across a tile;
#  - repairs slew, setup and hold, with the margins of the earlier rounds;
# and routes again only the nets that changed.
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
lassign [eco_snapshot] cells connections
set block [ord::get_db_block]

# clock buffers to the centre of their sinks
proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# a pass that repairs a stage's extracted clock tree (eco_tree.sh) counts as a later pass
set later_pass [expr {[info exists ::env(FLOW_ECO_LATER)] || ([regexp {_(\d+)$} $::env(FLOW_ECO_TO) -> pass] && $pass > 1)}]

# the bound on the clock spread and the tree's slew limit, held on the extracted wires in the first pass
set unskewed 0
set bound_lines {}
set resized 0
set size_lines {}
if {!$later_pass} {
  lassign [bound_skewed_gates] unskewed bound_lines
  lassign [size_clock_drivers $::env(FLOW_CLOCK_SLEW_PS)] resized size_lines
}
puts "skew delay buffers removed $unskewed, clock drivers resized $resized"
set clock_lines [list [format "%-44s %5s %9s %9s %9s" net sinks slew farthest after]]
set centred 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set slew [tcl::mathfunc::max {*}[lmap iterm $sinks {get_property [pin_of $iterm] slew_max}]]
  if {$slew <= $::env(FLOW_CLOCK_SLEW_PS)} continue
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set before [tcl::mathfunc::max {*}[lmap x $xs y $ys {expr {abs($x - $driver_x) + abs($y - $driver_y)}}]]
  set after [tcl::mathfunc::max {*}[lmap x $xs y $ys {expr {abs($x - $centre_x) + abs($y - $centre_y)}}]]
  lappend clock_lines [format "%-44s %5d %9.1f %9.1f %9.1f" [$net getName] [llength $sinks] $slew \
    [expr {$before / 1000.0}] [expr {$after / 1000.0}]]
  set inst [$driver getInst]
  if {$later_pass || $after >= $before || [$inst getPlacementStatus] ne "PLACED"} continue
  set master [$inst getMaster]
  $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  incr centred
}
puts "clock buffers moved to the centre of their sinks $centred"

# every pin of the tree within the limit again, each changed net read on an estimate of its new wire; the first pass
# repairs what is over the flow's target, later passes what is over the constraints' limit
set tree_limit [expr {$later_pass ? $::env(FLOW_TREE_SLEW_LIMIT_PS) : $::env(FLOW_CLOCK_SLEW_PS)}]
lassign [repair_tree_guard $cells $connections $tree_limit $::env(FLOW_CLOCK_SLEW_PS)] tree_changes tree_lines
puts "clock tree changes $tree_changes"

# data nets over their slew limit on extracted wires, made again
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_text [utl::teeStringEnd]
set made [dict create]
set slew_lines [list [format "%-24s %-32s %9s %9s" net pin limit slew]]
foreach {line pin limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $slew_text] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  if {[$net getSigType] eq "CLOCK" || [dict exists $made [$net getName]]} continue
  dict set made [$net getName] 1
  lappend slew_lines [format "%-24s %-32s %9.1f %9.1f" [$net getName] $pin $limit $slew]
  eco_make_again $net
}
puts "nets over their slew limit made again [dict size $made]"

# repair; margins stay as in the earlier rounds, since changed nets are timed on estimated wires until routed
# A pass after the first repairs setup without buffering: in the eighth closure run the second pass stopped with
# RSZ-0074 when the setup repair tried to buffer a net whose global route reached 1 of its 5 pins after the first
# pass's reroute (_09276_), while sizing and threshold swaps were all that its +8.2 ps at SS asked for.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES) -skip_pin_swap \
  {*}[expr {$later_pass ? "-skip_buffering" : ""}]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES) -allow_setup_violations
set repaired [eco_figures]
puts "after the repair, changed nets on estimated wires\n[join $repaired \n]"

eco_legalize $cells
lassign [eco_take_off_changed $cells $connections] changed_cells changed_nets
puts "cells new, moved or resized: $changed_cells, nets to route again: $changed_nets and [dict size $made] made again"
lassign [eco_route_incremental] overflow rerouted

set handle [open $reports/$::env(FLOW_ECO_TO)_changes.rpt w]
puts $handle "round from $::env(FLOW_ECO_FROM) to $::env(FLOW_ECO_TO), the last, at $::env(FLOW_CORNERS)"
puts $handle "before"
puts $handle [join $start \n]
puts $handle "after the repair, changed nets on estimated wires"
puts $handle [join $repaired \n]
puts $handle ""
puts $handle "clock gates behind skew delay buffers, held to the bound again, in the first pass only (ps)"
puts $handle [join $bound_lines \n]
puts $handle "skew delay buffers removed $unskewed"
puts $handle ""
puts $handle "clock drivers resized above $::env(FLOW_CLOCK_SLEW_PS) ps at $::env(FLOW_CORNERS), in the first pass only"
puts $handle [join $size_lines \n]
puts $handle "clock drivers resized $resized"
puts $handle ""
puts $handle "clock buffers with a sink over $::env(FLOW_CLOCK_SLEW_PS) ps, moved to the centre of their sinks where that is nearer, in the first pass only (ps, um)"
puts $handle [join $clock_lines \n]
puts $handle "clock buffers moved $centred"
puts $handle ""
puts $handle "clock tree pins held to the limit after the changes above (ps)"
puts $handle [join $tree_lines \n]
puts $handle ""
puts $handle "data nets over their slew limit on extracted wires, made again (ps)"
puts $handle [join $slew_lines \n]
puts $handle "nets made again [dict size $made]"
puts $handle "cells new, moved or resized $changed_cells"
puts $handle "nets routed again $changed_nets and [dict size $made] made again; the global router rerouted $rerouted"
puts $handle [format "overflow     %d" $overflow]
close $handle

# Detailed routing runs in a session of its own (eco_route.tcl), as in the earlier rounds.
flow_save $::env(FLOW_ECO_TO)_global_route
