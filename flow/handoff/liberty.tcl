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

# Clock tree paths. write_timing_model's min_clock_tree_path and max_clock_tree_path arcs on the clock ports did not
# hold the clock's latency here: on the eighth closure run's layout its clk arcs at FF were 444.1 ps (earliest,
# rising) and 311.8 ps (latest, rising), the latest below the earliest, where report_clock_latency put the top's
# registers at 421.9 to 536.1 ps and the tiles' clock pins at 277.6 to 327.3 ps. The arcs are therefore written from
# the arrivals themselves: for each clock port and edge, the earliest (min) and latest (max) arrival over the clock
# pins of the top's registers, and over each tile's clock pin plus the tile view's own clock tree path of that edge.
proc liberty_clock_tree_paths {path cell_name} {
  # the tile view's own arcs on its clock pin, from its Liberty text
  set handle [open $path]
  set text [read $handle]
  close $handle
  set paths [dict create]
  set start [string first "pin(\"clk\")" $text]
  set end [string first "\n    \}" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 171 "$path: no pin clk in $cell_name's view"
  }
  set block [string range $text $start $end]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.e\]+)\"\\);\\s*.\\s*cell_fall\\(scalar\\) .\\s*values\\(\"(\[-0-9.e\]+)\"\\);" $block -> rise fall]} {
      utl::error FLW 172 "$path: no $type arc on $cell_name's clk"
    }
    dict set paths $type rise $rise
    dict set paths $type fall $fall
  }
  return $paths
}

set macro_views [lsearch -all -inline $::env(FLOW_LIB_$corner) */$::env(FLOW_MACRO)_*.lib]
if {[llength $macro_views] != 1} {
  utl::error FLW 173 "expected one view of $::env(FLOW_MACRO) at $corner, found [llength $macro_views]"
}
set macro_paths [liberty_clock_tree_paths [lindex $macro_views 0] $::env(FLOW_MACRO)]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(FLOW_MACRO)"] -filter "lib_pin_name == clk"]

set lib_path $::env(HANDOFF_DIR)/${top}_$corner.lib
set handle [open $lib_path]
set lib_text [read $handle]
close $handle
foreach port $clock_ports {
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq $port} {
        set clock $candidate
      }
    }
  }
  if {$clock eq ""} {
    utl::error FLW 174 "clock port $port carries no clock"
  }
  # all_registers counts the tiles among the registers, by their views' timing checks: their clock pins are taken
  # apart, with the views' own paths added
  set sinks [lmap pin [get_pins -quiet [all_registers -clock [get_name $clock] -clock_pins]] {
    expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(FLOW_MACRO) ? [continue] : $pin}}]
  # arrivals count from the clock's waveform edge: the falling edge leaves the source half a period late
  lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
  set values [dict create]
  foreach edge {rise fall} {
    set source [set ${edge}_edge]
    set earliest {}
    set latest {}
    # a pin that no clock edge reaches gives no figure
    foreach pin $sinks {
      foreach {side list} {min earliest max latest} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend $list [expr {$arrival - $source}]
        }
      }
    }
    # the tiles' clock pins hang on the top's compute clock
    if {$port eq "clk"} {
      foreach pin $macro_pins {
        lappend earliest [expr {[get_property $pin arrival_min_$edge] - $source + [dict get $macro_paths min_clock_tree_path $edge]}]
        lappend latest [expr {[get_property $pin arrival_max_$edge] - $source + [dict get $macro_paths max_clock_tree_path $edge]}]
      }
    }
    set earliest [lmap value $earliest {expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : [continue]}}]
    set latest [lmap value $latest {expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : [continue]}}]
    if {$earliest eq "" || $latest eq ""} {
      utl::error FLW 175 "no clock arrival at the sinks of $port at $corner"
    }
    dict set values min_clock_tree_path $edge [tcl::mathfunc::min {*}$earliest]
    dict set values max_clock_tree_path $edge [tcl::mathfunc::max {*}$latest]
  }
  # the port's block in the model, and in it the two arcs
  set start [string first "    pin(\"$port\") \{" $lib_text]
  set end [string first "\n    \}" $lib_text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 176 "$lib_path: no pin $port"
  }
  set block [string range $lib_text $start $end]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "(timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\")(\[-0-9.e\]+)(\"\\);\\s*.\\s*cell_fall\\(scalar\\) .\\s*values\\(\")(\[-0-9.e\]+)(\"\\);)"
    if {![regexp $pattern $block -> head old_rise middle old_fall tail]} {
      utl::error FLW 177 "$lib_path: no $type arc on $port"
    }
    set new_rise [format %.5f [dict get $values $type rise]]
    set new_fall [format %.5f [dict get $values $type fall]]
    regsub $pattern $block "\\1$new_rise\\3$new_fall\\5" block
    puts [format "%s %s %s: rise %s -> %s, fall %s -> %s ps" $corner $port $type $old_rise $new_rise $old_fall $new_fall]
  }
  set lib_text [string replace $lib_text $start $end $block]
}
set handle [open $lib_path w]
puts -nonewline $handle $lib_text
close $handle
