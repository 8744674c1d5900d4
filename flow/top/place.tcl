set ::flow_scan_free 1
source flow/open.tcl
flow_open 3_1_global_place

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES)
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

flow_connect_supplies
flow_check_supplies
flow_reports 3_2_place

# utilization of the top's own rows, which the die figure hides behind the tiles
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
set figures [flow_cell_figures]
set handle [open $reports/3_2_place_summary.rpt a]
puts $handle [format "row area     %.1f um2" $row_area]
puts $handle [format "row use      %.2f %%" [expr {100.0 * [dict get $figures area] / $row_area}]]
close $handle

flow_save 3_2_place
write_def $build/3_2_place.def
write_verilog $build/3_2_place.v
