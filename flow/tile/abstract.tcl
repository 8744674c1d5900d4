source flow/open.tcl

# read by the sdc, which then leaves out the input drivers and counts port budgets from the built tree
set ::abstract_view 1
set ::clock_tree_built 1
flow_open 6_final
set_propagated_clock [all_clocks]

set view $::env(FLOW_ABSTRACT)
file mkdir $build/abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$top.lef
} else {
  # the port budgets are measured again on the extracted tree
  read_spef $build/6_final.spef
  flow_read_sdc
  # write_timing_model gives each data pin's setup and hold checks as scalars at the transition on the pin: the view
  # is written once with the slowest transition that the top may deliver, for the setup checks, and once with an
  # ideal edge, for the hold checks, and merge_views.py joins them and gives the data pins that transition as their
  # max_transition. A view from an ideal edge alone gave cfg_wr_data[10] a setup check of -113.7 ps at SS, where the
  # seventh closure run's top drove the pin at 178 ps and flat timing found the path 64 ps worse than the view did.
  set data_inputs [all_inputs -no_clocks]
  set slowest $::env(FLOW_DATA_PIN_SLEW_PS)
  set_input_transition $slowest $data_inputs
  write_timing_model -library_name ${top}_$view -cell_name $top $build/abstract/${top}_${view}_setup.lib
  set_input_transition 0 $data_inputs
  write_timing_model -library_name ${top}_$view -cell_name $top $build/abstract/${top}_${view}_hold.lib
  if {[catch {exec python3 flow/merge_views.py $build/abstract/${top}_${view}_setup.lib \
      $build/abstract/${top}_${view}_hold.lib $slowest clk $build/abstract/${top}_$view.lib} message]} {
    utl::error FLW 143 "merging the $view views failed: $message"
  }
  puts $message
  file delete $build/abstract/${top}_${view}_setup.lib $build/abstract/${top}_${view}_hold.lib

  # Clock arrival at the tile's registers from its clock pin, midway between early and late, for the top's clock
  # tree to match its registers to. The pin gets the transition that the top's tile clock gate delivers there and
  # no driver: the top's own arrival at the pin already holds the gate's delay. With the sign-off's driver (a BUFx2)
  # the view gave a mean of 314.9 ps at SS, and flat timing of the fifth closure run then found the top's registers
  # clocked about 50 ps after the tiles' at SS.
  set ports [get_ports -quiet clk]
  if {[llength $ports] != 1} {
    utl::error FLW 142 "$top has no clock port clk"
  }
  set_input_transition $::env(FLOW_CLOCK_PIN_SLEW_PS) $ports
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e12
        || abs($late) > 1e12} {
      utl::error FLW 95 "no clock arrives at [get_full_name $pin] at $view"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 96 "no register of $top has a clock pin"
  }
  set handle [open $build/abstract/${top}_${view}_clock.txt w]
  puts $handle [format "register_arrival_ps mean %.2f least %.2f most %.2f registers %d" \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  close $handle
}
