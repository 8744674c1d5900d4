# Tile port ECO, on the routed database of the shift-mode hold stage and its extracted parasitics, at every corner.
# The specification's tile port budgets count from the mean clock arrival at a tile's registers, and the top's
# routing stages never time them, so this stage brings the tile ports to the flow's port targets:
#  - a tile's rst_n that arrives after FLOW_PORT_RESET_PS at SS: the register that launches it gives its other loads
#    to a new buffer beside it, so that it drives the reset path alone;
#  - the tiles' outputs: setup repair with the tiles' clock-to-output read at the derate FLOW_PORT_OUTPUT_DERATE in
#    place of the constraints' late derate, so that each path after a tile output ends with that much more slack
#    than the setup margin, then hold repair with the constraints as they are;
#  - a tile input that arrives before FLOW_PORT_EARLIEST_PS at FF: delay buffers ahead of the pin, one at a time,
#    while the pin is still early.
# Only the nets that changed are routed again, the router in a session of its own (eco_route.tcl).
set ::flow_scan_free 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/top/clock.tcl
source flow/top/long_nets.tcl
source flow/top/eco_steps.tcl
source flow/top/eco_tree.tcl
flow_open $::env(FLOW_ECO_FROM)
file delete -force $::build/$::env(FLOW_ECO_TO)_retry.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(FLOW_CLOCK_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER) $::env(FLOW_LAYER_ADJUSTMENT)
if {![grt::have_routes]} {
  utl::error FLW 170 "$::env(FLOW_ECO_FROM).odb holds no global routes"
}
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(FLOW_ECO_SPEF)
}
foreach scene {SS FF} {
  if {$scene ni $::env(FLOW_CORNERS)} {
    utl::error FLW 171 "eco_ports.tcl needs $scene among FLOW_CORNERS, which is '$::env(FLOW_CORNERS)'"
  }
}
set period [get_property [get_clocks clk] period]
# the constraints' late cell derate, which the tiles take again after the setup repair
set handle [open $::env(FLOW_SDC)]
set constraints [read $handle]
close $handle
if {![regexp -line {^\s*set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s*$} $constraints -> constraint_derate]} {
  utl::error FLW 174 "$::env(FLOW_SDC) sets no late cell derate for all cells"
}
set tiles [get_cells -filter "ref_name == $::env(FLOW_MACRO)"]
if {[llength $tiles] == 0} {
  utl::error FLW 172 "no $::env(FLOW_MACRO) instance in $::env(FLOW_ECO_FROM)"
}

# timing brought up to date after a change, since a pin's paths are read as they stand
proc timing_now {} {
  foreach scene {SS FF} {
    sta::worst_slack_scene [sta::find_scene $scene] max
    sta::worst_slack_scene [sta::find_scene $scene] min
  }
}

# latest (max) or earliest (min) data arrival at a pin at one corner, over rise and fall, or "" where none
proc scene_arrival {pin scene side} {
  timing_now
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene && ![string match "*(clock prop)*" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {$times eq ""} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

# a tile's reference at one corner: its clock pin's arrival, midway between early and late, plus the mean register
# arrival from its abstract, as flow/top/port_arrivals.tcl counts it
proc tile_reference {tile scene} {
  timing_now
  return [expr {[clock_arrival [get_pins [get_full_name $tile]/clk] $scene] + [tile_latency $scene]}]
}

# the worst figures of each port over the tiles: latest input at SS, earliest input at FF, and the time that the top
# takes after each output at SS (its slack at the worst corner, which is SS for every tile output); pins that no
# timed path reaches are left out, as in the port arrivals report
proc port_figures {} {
  set figures [dict create]
  foreach tile $::tiles {
    set slow [tile_reference $tile SS]
    set fast [tile_reference $tile FF]
    foreach pin [get_pins -of_objects $tile] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk"} continue
      regsub {\[[0-9]+\]$} $port {} port
      if {[get_property $pin direction] eq "input"} {
        set latest [scene_arrival $pin SS max]
        set earliest [scene_arrival $pin FF min]
        if {$latest eq "" || $earliest eq ""} continue
        set values [list latest [expr {$latest - $slow}] earliest [expr {$earliest - $fast}]]
      } else {
        set latest [scene_arrival $pin SS max]
        set slack [get_property $pin slack_max]
        if {$latest eq "" || $slack eq "" || abs($slack) > 1e6} continue
        set values [list taken [expr {$slow + $::period - ($latest + $slack)}]]
      }
      foreach {name value} $values {
        set pick [expr {$name eq "earliest" ? "min" : "max"}]
        if {[dict exists $figures $port $name]} {
          set value [tcl::mathfunc::$pick [dict get $figures $port $name] $value]
        }
        dict set figures $port $name $value
      }
    }
  }
  set lines [list [format "%-16s %10s %10s %10s" port latest earliest taken]]
  foreach port [lsort [dict keys $figures]] {
    set row [format %-16s $port]
    foreach name {latest earliest taken} {
      if {[dict exists $figures $port $name]} {
        append row [format " %10.1f" [dict get $figures $port $name]]
      } else {
        append row [format " %10s" -]
      }
    }
    lappend lines $row
  }
  return $lines
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc db_location {cell} {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [list [um $x] [um $y]]
}

# the pin that drives a pin's net
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# the register that launches the data at a pin, found back through buffers and inverters, with the pin that its
# output drives on the way; "" where the chain ends elsewhere
proc launching_register {pin} {
  set load $pin
  set driver [net_driver $pin]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set load [lindex $inputs 0]
      set driver [net_driver $load]
      continue
    }
    if {[lsearch -exact [all_registers -cells -edge_triggered] $cell] >= 0} {
      return [list $cell $driver $load]
    }
    return ""
  }
  return ""
}

set start [eco_figures]
set start_ports [port_figures]
puts "before the ECO\n[join $start \n]\n[join $start_ports \n]"
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$::env(FLOW_ECO_TO)_start_setup_SS.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $reports/$::env(FLOW_ECO_TO)_start_hold_FF.rpt

global_route -start_incremental
lassign [eco_snapshot] cells connections

# the tiles' reset: the launching register drives the reset path alone
set reset_lines [list [format "%-20s %-56s %8s %6s %8s" tile register before loads after]]
set isolated 0
foreach tile $tiles {
  set pin [get_pins [get_full_name $tile]/rst_n]
  set before [expr {[scene_arrival $pin SS max] - [tile_reference $tile SS]}]
  if {$before <= $::env(FLOW_PORT_RESET_PS)} continue
  set launch [launching_register $pin]
  if {$launch eq ""} {
    utl::error FLW 173 "[get_full_name $pin] arrives at [format %.1f $before] ps at SS and no register launches it through buffers and inverters"
  }
  lassign $launch register output on_path
  set net [get_nets -of_objects $output]
  set others {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name $load] ne [get_full_name $on_path]} {
      lappend others [get_full_name $load]
    }
  }
  if {$others ne ""} {
    incr isolated
    insert_buffer -buffer_cell $::env(FLOW_PORT_BUFFER) -net [get_full_name $net] -load_pins $others \
      -location [db_location $register] -buffer_name port_reset_buffer_$isolated -net_name port_reset_net_$isolated
  }
  set after [expr {[scene_arrival $pin SS max] - [tile_reference $tile SS]}]
  lappend reset_lines [format "%-20s %-56s %8.1f %6d %8.1f" [get_full_name $tile] [get_full_name $register] $before \
    [llength $others] $after]
}
puts "reset registers given a buffer for their other loads: $isolated"

# the paths after the tile outputs, repaired with the tiles' clock-to-output derated harder, then the derate as the
# constraints set it
set_timing_derate -late -data -cell_delay $::env(FLOW_PORT_OUTPUT_DERATE) $tiles
set derated [eco_figures]
puts "with the tile outputs derated at $::env(FLOW_PORT_OUTPUT_DERATE)\n[join $derated \n]"
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES) -skip_pin_swap
set repaired_derated [eco_figures]
puts "after the setup repair, tile outputs derated\n[join $repaired_derated \n]"
set_timing_derate -late -data -cell_delay $constraint_derate $tiles
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES)

# early tile inputs: a delay buffer ahead of the pin, one at a time while the pin is early, at most three
set early_lines [list [format "%-36s %8s %8s %8s" pin before after buffers]]
set delayed 0
foreach tile $tiles {
  set fast [tile_reference $tile FF]
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    set earliest [scene_arrival $pin FF min]
    if {$earliest eq "" || $earliest - $fast >= $::env(FLOW_PORT_EARLIEST_PS)} continue
    set before [expr {$earliest - $fast}]
    set buffers 0
    while {$earliest - $fast < $::env(FLOW_PORT_EARLIEST_PS) && $buffers < 3} {
      incr delayed
      incr buffers
      set driver [net_driver $pin]
      insert_buffer -buffer_cell $::env(FLOW_PORT_DELAY_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins [list [get_full_name $pin]] -location [db_location [get_cells -of_objects $driver]] \
        -buffer_name port_delay_buffer_$delayed -net_name port_delay_net_$delayed
      set earliest [scene_arrival $pin FF min]
    }
    lappend early_lines [format "%-36s %8.1f %8.1f %8d" [get_full_name $pin] $before [expr {$earliest - $fast}] $buffers]
  }
}
puts "delay buffers ahead of early tile inputs: $delayed"

set repaired [eco_figures]
set repaired_ports [port_figures]
puts "after the ECO, changed nets on estimated wires\n[join $repaired \n]\n[join $repaired_ports \n]"

eco_legalize $cells
lassign [eco_take_off_changed $cells $connections] changed_cells changed_nets
puts "cells new, moved or resized: $changed_cells, nets to route again: $changed_nets"
lassign [eco_route_incremental] overflow rerouted

set handle [open $reports/$::env(FLOW_ECO_TO)_changes.rpt w]
puts $handle "tile port ECO from $::env(FLOW_ECO_FROM) to $::env(FLOW_ECO_TO), at $::env(FLOW_CORNERS)"
puts $handle "before"
puts $handle [join $start \n]
puts $handle "tile ports before (ps; latest at SS, earliest at FF, taken after the output at SS)"
puts $handle [join $start_ports \n]
puts $handle ""
puts $handle "tile reset registers that launch an rst_n later than $::env(FLOW_PORT_RESET_PS) ps at SS, other loads buffered (ps)"
puts $handle [join $reset_lines \n]
puts $handle "reset registers buffered $isolated"
puts $handle ""
puts $handle "tile outputs derated at $::env(FLOW_PORT_OUTPUT_DERATE), before the setup repair"
puts $handle [join $derated \n]
puts $handle "after the setup repair, tile outputs derated"
puts $handle [join $repaired_derated \n]
puts $handle ""
puts $handle "tile inputs earlier than $::env(FLOW_PORT_EARLIEST_PS) ps at FF, delay buffers ahead of the pin (ps)"
puts $handle [join $early_lines \n]
puts $handle "delay buffers added $delayed"
puts $handle ""
puts $handle "after the ECO, changed nets on estimated wires"
puts $handle [join $repaired \n]
puts $handle "tile ports after, changed nets on estimated wires (ps)"
puts $handle [join $repaired_ports \n]
puts $handle "cells new, moved or resized $changed_cells"
puts $handle "nets routed again $changed_nets; the global router rerouted $rerouted"
puts $handle [format "overflow     %d" $overflow]
close $handle

flow_save $::env(FLOW_ECO_TO)_global_route
