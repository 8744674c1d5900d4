source flow/open.tcl

# read by the sdc, which then leaves out the input drivers
set ::abstract_view 1
flow_open 3_2_place

set view $::env(FLOW_ABSTRACT)
file mkdir $build/abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$top.lef
} else {
  estimate_parasitics -placement
  write_timing_model -library_name ${top}_$view -cell_name $top $build/abstract/${top}_$view.lib
}
