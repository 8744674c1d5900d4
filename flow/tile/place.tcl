source flow/open.tcl
flow_open 3_1_global_place

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_PS)

detailed_placement
optimize_mirroring
check_placement -verbose

flow_connect_supplies
flow_check_supplies
flow_reports 3_2_place

flow_save 3_2_place
write_def $build/3_2_place.def
write_verilog $build/3_2_place.v
