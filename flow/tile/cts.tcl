source flow/open.tcl
flow_open 3_2_place

# the flow leaves the scan enable free, so that hold repair also sees the shift paths
set scan_enable $::env(FLOW_SCAN_ENABLE)
unset_case_analysis [get_ports $scan_enable]

# scan enable buffer
# buffer_ports skips an input under case analysis, so placement leaves the port driving every SE pin itself
set block [ord::get_db_block]
set port_net [[$block findBTerm $scan_enable] getNet]
set loads [$port_net getITerms]
if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  insert_buffer -buffer_cell $::env(FLOW_PORT_BUFFER) -net [$port_net getName] \
    -buffer_name ${scan_enable}_port -net_name ${scan_enable}_buffered
}
estimate_parasitics -placement
repair_design
detailed_placement

# clock tree from the north pin, clock gates included
# The platform's clock wire estimate is far above M5, where the tree's long wires are routed. Dummy loads are
# left out because with two corners loaded the tree builder finds no master for them (CTS-0118). The trees get
# no double-spacing rule, because the clock gates sit together and the upper levels of their trees, each with
# the rule, left spacing violations where they met that the detailed router did not clear.
set_wire_rc -clock -layer $::env(FLOW_CLOCK_LAYER)
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(FLOW_CTS_ROOT_BUFFER) -buf_list $::env(FLOW_CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# a clock entry buffer beside the pin, driving the tree's root: the pin on the north edge drove the wire to the
# root at the tile's centre, 60 um away, by itself, and flat timing of both levels in the eighth closure run read
# 74.2 ps of transition at SS at the root's input (g_tile[2].u_tile/clkbuf_0_clk/A) against the 60 ps that the
# constraints state for every pin of the tree, with 47.2 ps at the tile's pin
set clock_port [$block findBTerm $::env(FLOW_CLOCK_PORT)]
set clock_net [$clock_port getNet]
insert_buffer -buffer_cell $::env(FLOW_CTS_ROOT_BUFFER) -net [$clock_net getName] \
  -buffer_name $::env(FLOW_CLOCK_PORT)_entry -net_name $::env(FLOW_CLOCK_PORT)_entry_net
# insert_buffer appends a number to the names that it is given
set clock_net [$clock_port getNet]
set loads [$clock_net getITerms]
if {[llength $loads] != 1 || ![string match $::env(FLOW_CLOCK_PORT)_entry* [[[lindex $loads 0] getInst] getName]]} {
  utl::error FLW 170 "the clock entry buffer does not stand alone on the clock port's net"
}
set entry [[lindex $loads 0] getInst]
[[$entry findITerm Y] getNet] setSigType CLOCK
set pin_box [$clock_port getBBox]
set master [$entry getMaster]
set core [$block getCoreArea]
set entry_x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2))}]
set entry_y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2))}]
$entry setLocation $entry_x $entry_y
$entry setPlacementStatus PLACED
puts [format "clock entry buffer %s (%s) at %.2f %.2f um, pin at %.2f %.2f um" [$entry getName] [$master getName] \
  [expr {$entry_x / 1000.0}] [expr {$entry_y / 1000.0}] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]]
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree
set ::clock_tree_built 1
flow_read_sdc
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gates balanced to one another in two passes (clock_gates.tcl), then clock drivers sized for the tree's slew
source flow/clock_tree.tcl
source flow/tile/clock_gates.tcl
set gate_lines {}
foreach pass {1 2} {
  lassign [balance_clock_gates $::env(FLOW_CLOCK_DELAY_STEP_PS)] added lines
  lappend gate_lines "pass $pass: $added delay buffers" {*}$lines ""
  detailed_placement
  estimate_parasitics -placement
}
set groups [gate_groups]
set times [concat {*}[dict values $groups]]
lappend gate_lines [format "registers %d, mean %.1f ps, least %.1f ps, most %.1f ps at %s after balancing" [llength $times] \
  [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [lindex $::env(FLOW_CORNERS) 0]]
lassign [size_clock_drivers $::env(FLOW_CLOCK_SLEW_PS)] resized size_lines
lappend gate_lines "" "clock drivers sized for $::env(FLOW_CLOCK_SLEW_PS) ps: $resized" {*}$size_lines
# a net still over the slew with its largest driver has its farther half of sinks moved to a copy of the driver
# (the ungated registers' net kept 64.7 ps with a BUFx24 on the first trial of this step)
lassign [split_clock_nets $::env(FLOW_CLOCK_SLEW_PS)] split split_lines
lappend gate_lines "" "clock nets split: $split" {*}$split_lines
detailed_placement
estimate_parasitics -placement
lassign [size_clock_drivers $::env(FLOW_CLOCK_SLEW_PS)] resized size_lines
lappend gate_lines "" "clock drivers sized again: $resized" {*}$size_lines
detailed_placement
estimate_parasitics -placement
set handle [open $reports/4_cts_gates.rpt w]
puts $handle [join $gate_lines \n]
close $handle
puts [join $gate_lines \n]

# setup, then hold at a margin that keeps setup
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -setup_margin $::env(FLOW_SETUP_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose

flow_connect_supplies
flow_check_supplies
report_cts -out_file $reports/4_cts_tree.rpt
flow_clock_report 4_cts
flow_reports 4_cts
flow_save 4_cts
