source flow/open.tcl

# the sdc then measures its port budgets on the built tree
set ::clock_tree_built 1
read_db $::env(HANDOFF_DB)
set top [[ord::get_db_block] getName]
set corner $::env(FLOW_CORNERS)
flow_read_libraries

# write_timing_model counts the ports' driving cell into every arc, so the model is written from a copy of the
# sdc without set_driving_cell
set handle [open $::env(FLOW_SDC)]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set ::env(FLOW_SDC) $reports/model_$corner.sdc
set handle [open $::env(FLOW_SDC) w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "set_driving_cell lines left out of the model's sdc: [expr {[llength $lines] - [llength $kept]}]"

# spef ahead of the sdc for the port budgets, and again after it for the loads
read_spef $::env(HANDOFF_SPEF)
flow_read_sdc
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# setup checks at the slowest transition that a data input may get, hold checks at an ideal edge, joined by
# merge_views.py, which gives the data inputs that transition as their max_transition (write_timing_model takes both
# checks as scalars at the transition on the pin, as for the tile's views)
set data_inputs [all_inputs -no_clocks]
set clock_ports [lmap port [all_inputs] {expr {[lsearch -exact $data_inputs $port] < 0 ? [get_full_name $port] : [continue]}}]
set_input_transition $::env(FLOW_DATA_PIN_SLEW_PS) $data_inputs
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_DIR)/${top}_${corner}_setup.lib
set_input_transition 0 $data_inputs
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_DIR)/${top}_${corner}_hold.lib
if {[catch {exec python3 flow/merge_views.py $::env(HANDOFF_DIR)/${top}_${corner}_setup.lib \
    $::env(HANDOFF_DIR)/${top}_${corner}_hold.lib $::env(FLOW_DATA_PIN_SLEW_PS) [join $clock_ports ,] \
    $::env(HANDOFF_DIR)/${top}_$corner.lib} message]} {
  utl::error FLW 147 "merging the $corner views failed: $message"
}
puts $message
file delete $::env(HANDOFF_DIR)/${top}_${corner}_setup.lib $::env(HANDOFF_DIR)/${top}_${corner}_hold.lib
