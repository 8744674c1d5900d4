source flow/open.tcl
flow_open 2_1_floorplan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_side [expr {[[$block getDieArea] dx] / double($micron)}]
set side_layer $::env(FLOW_PIN_SIDE_LAYER)
set north_layer $::env(FLOW_PIN_NORTH_LAYER)
set pin_length 0.2
set pin_width 0.024
set corner 2.0

proc ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {$names eq ""} {
    utl::error FLW 20 "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# spread names evenly from low to high along one edge
proc place_along {names edge layer low high} {
  set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set position [expr {$low + $index * $step}]
    switch $edge {
      west {
        set location [list 0 $position]
        set size [list $::pin_length $::pin_width]
      }
      east {
        set location [list $::die_side $position]
        set size [list $::pin_length $::pin_width]
      }
      north {
        set location [list $position $::die_side]
        set size [list $::pin_width $::pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# window on the west edge in sample order, south to north
place_along [concat [ports win_valid] [ports win_data*]] west $side_layer $corner [expr {$die_side - $corner}]

# symbols on the east edge in slot order, each slot's valid below its data
set symbols {}
for {set slot 0} {$slot < 4} {incr slot} {
  lappend symbols "sym_valid\[$slot\]"
  for {set bit [expr {16 * $slot}]} {$bit < 16 * $slot + 16} {incr bit} {
    lappend symbols "sym_data\[$bit\]"
  }
}
place_along $symbols east $side_layer $corner [expr {$die_side - $corner}]

# north edge, phase inputs west of the clock and the write bus, detector and scan east of it
set middle [expr {$die_side / 2}]
set gap 1.0
place_along [list clk] north $north_layer $middle $middle
set phase [concat [ports tile_index*] [ports phs_base*] [ports phs_step*] [ports phs_scale*]]
place_along $phase north $north_layer $corner [expr {$middle - $gap}]
set control [concat [ports rst_n] [ports scan_en] [ports scan_in] [ports cfg_wr_en] [ports cfg_wr_addr*] \
  [ports cfg_commit] [ports cfg_wr_data*] [ports ted_valid] [ports ted_sum*] [ports scan_out]]
place_along $control north $north_layer [expr {$middle + $gap}] [expr {$die_side - $corner}]

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 21 "port [$bterm getName] has no pin"
  }
}

flow_save 2_2_pins
