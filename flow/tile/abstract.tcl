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
  write_timing_model -library_name ${top}_$view -cell_name $top $build/abstract/${top}_$view.lib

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
