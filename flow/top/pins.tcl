set ::flow_scan_free 1
source flow/open.tcl
flow_open 2_1_floorplan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_side [expr {[[$block getDieArea] dx] / double($micron)}]
set side_layer $::env(FLOW_PIN_SIDE_LAYER)
set south_layer $::env(FLOW_PIN_SOUTH_LAYER)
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
      south {
        set location [list $position 0]
        set size [list $::pin_width $::pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# samples on the west edge in bit order, x below y, the valid between the polarizations
set samples [ports smp_data*]
set samples [concat [lrange $samples 0 383] [ports smp_valid] [lrange $samples 384 end]]
place_along $samples west $side_layer $corner [expr {$die_side - $corner}]

# symbols on the east edge in bit order, each tile's valids below its data
set symbols {}
for {set tile 0} {$tile < 16} {incr tile} {
  for {set slot 0} {$slot < 4} {incr slot} {
    lappend symbols "sym_valid\[[expr {4 * $tile + $slot}]\]"
  }
  for {set bit [expr {64 * $tile}]} {$bit < 64 * $tile + 64} {incr bit} {
    lappend symbols "sym_data\[$bit\]"
  }
}
place_along $symbols east $side_layer $corner [expr {$die_side - $corner}]

# south edge, the slave west of the compute clock, reset and scan east of it
set middle [expr {$die_side / 2}]
set gap 2.0
place_along [list clk] south $south_layer $middle $middle
set fabric [concat [ports ahb_hsel] [ports ahb_haddr*] [ports ahb_htrans*] [ports ahb_hwrite] [ports ahb_hsize*] \
  [ports ahb_hburst*] [ports ahb_hprot*] [ports ahb_hmastlock] [ports ahb_hready] [ports ahb_hwdata*] \
  [ports ahb_hreadyout] [ports ahb_hresp] [ports ahb_hrdata*] [ports hresetn] [ports hclk]]
place_along $fabric south $south_layer [expr {$middle / 2}] [expr {$middle - $gap}]
set test [concat [ports rst_n] [ports scan_en] [ports scan_mode] [ports scan_in*] [ports scan_out*]]
place_along $test south $south_layer [expr {$middle + $gap}] [expr {$middle + $die_side / 4}]

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 21 "port [$bterm getName] has no pin"
  }
}

flow_save 2_2_pins
