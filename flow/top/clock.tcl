source flow/clock_tree.tcl

# the tile's insertion delay: the mean clock arrival at its registers, midway between early and late, that the
# tile's abstract stage measured with the clock port's driver beside each Liberty view. The view's own clock tree
# paths are scalars without the driver's slew, and a top balanced to them put its registers 134 ps early.
proc tile_latency {scene} {
  set views [lsearch -all -inline $::env(FLOW_LIB_$scene) */$::env(FLOW_MACRO)_*.lib]
  if {[llength $views] != 1} {
    utl::error FLW 79 "expected one Liberty view of $::env(FLOW_MACRO) at $scene, found [llength $views]"
  }
  set path "[file rootname [lindex $views 0]]_clock.txt"
  if {![file exists $path]} {
    utl::error FLW 80 "$path, the tile's register clock arrival at $scene, does not exist"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {register_arrival_ps mean ([-0-9.]+) } $text -> mean]} {
    utl::error FLW 81 "$path gives no register_arrival_ps mean"
  }
  return $mean
}

# one figure (mean, least or most) of the tile's register clock arrival from its clock pin at a corner, from the
# file that the tile's abstract stage wrote beside its Liberty view
proc tile_arrival {scene field} {
  set views [lsearch -all -inline $::env(FLOW_LIB_$scene) */$::env(FLOW_MACRO)_*.lib]
  if {[llength $views] != 1} {
    utl::error FLW 144 "expected one Liberty view of $::env(FLOW_MACRO) at $scene, found [llength $views]"
  }
  set path "[file rootname [lindex $views 0]]_clock.txt"
  if {![file exists $path]} {
    utl::error FLW 145 "$path, the tile's register clock arrival at $scene, does not exist"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp "register_arrival_ps .*\\m$field (\[-0-9.\]+)" $text -> value]} {
    utl::error FLW 146 "$path gives no $field register arrival"
  }
  return $value
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc driver_inst {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# delay buffers at each tap, so many that its registers' mean arrival comes nearest the tiles' registers at every
# corner, on the parasitics in hand; returns the report lines
proc balance_taps {} {
  set block [ord::get_db_block]
  # arrivals are read from the timing graph, which must be up to date
  sta::worst_slack_cmd max
  set register_pins [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set register_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FLOW_MACRO)} {
      lappend tile_pins [get_pins "[$inst getName]/clk"]
    }
  }
  set targets [dict create]
  foreach scene $::env(FLOW_CORNERS) {
    dict set targets $scene [expr {[mean [lmap pin $tile_pins {clock_arrival $pin $scene}]] + [tile_latency $scene]}]
  }

  # delay of one delay buffer at each corner, the median of those that the clock tree stage placed
  set steps [dict create]
  foreach scene $::env(FLOW_CORNERS) {
    set delays {}
    foreach inst [$block getInsts] {
      if {![string match htree_delay_* [$inst getName]] || [[$inst getMaster] getName] ne $::env(FLOW_CLOCK_DELAY_BUFFER)} continue
      lappend delays [expr {[clock_arrival [get_pins [$inst getName]/Y] $scene] - [clock_arrival [get_pins [$inst getName]/A] $scene]}]
    }
    if {[llength $delays] < 3} {
      utl::error FLW 107 "found [llength $delays] delay buffers of the clock tree, too few to measure their delay"
    }
    dict set steps $scene [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
  }

  set delay_index 0
  foreach inst [$block getInsts] {
    if {[regexp {^htree_delay_(\d+)$} [$inst getName] -> index]} {
      set delay_index [expr {max($delay_index, $index)}]
    }
  }
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^htree_tap_(\d+)$} [$inst getName]]} {
      lappend taps $inst
    }
  }

  # each tap's gap to the tiles' registers and its delay buffers, nearest the run first, all measured before any change
  set plans {}
  foreach inst $taps {
    set registers [clock_sinks [[$inst findITerm Y] getNet]]
    if {$registers eq ""} continue
    set gaps [dict create]
    foreach scene $::env(FLOW_CORNERS) {
      set times [lmap register $registers {clock_arrival [dict get $register_pins [$register getName]] $scene}]
      dict set gaps $scene [expr {[dict get $targets $scene] - [mean $times]}]
    }
    set chain {}
    set head $inst
    while {1} {
      set upstream [driver_inst [$head findITerm A]]
      if {$upstream eq "NULL" || ![string match htree_delay_* [$upstream getName]]} break
      set chain [linsert $chain 0 $upstream]
      set head $upstream
    }
    set best 0
    set best_error 1e9
    for {set count [expr {-[llength $chain]}]} {$count <= 20} {incr count} {
      set error [tcl::mathfunc::max {*}[lmap scene $::env(FLOW_CORNERS) \
        {expr {abs([dict get $gaps $scene] - $count * [dict get $steps $scene])}}]]
      if {$error < $best_error - 0.5} {
        set best $count
        set best_error $error
      }
    }
    lappend plans [list $inst $chain [[$head findITerm A] getNet] $best $gaps $best_error [llength $registers]]
  }

  # buffers added ahead of each chain, or the first ones of the chain removed
  set tap_lines {}
  set added 0
  set removed 0
  foreach plan $plans {
    lassign $plan inst chain run_net best gaps best_error count
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $best} {incr index} {
      set name htree_delay_[incr delay_index]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_CLOCK_DELAY_BUFFER)] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      set first [expr {$chain eq "" ? $inst : [lindex $chain 0]}]
      $first setDoNotTouch 0
      [$first findITerm A] disconnect
      [$first findITerm A] connect $output
      $first setDoNotTouch 1
      [$buffer findITerm A] connect $run_net
      [$buffer findITerm Y] connect $output
      $buffer setDoNotTouch 1
      set chain [linsert $chain 0 $buffer]
      incr added
    }
    for {set index 0} {$index < -$best} {incr index} {
      set buffer [lindex $chain 0]
      set output [[$buffer findITerm Y] getNet]
      set next [expr {[llength $chain] > 1 ? [lindex $chain 1] : $inst}]
      $next setDoNotTouch 0
      $buffer setDoNotTouch 0
      [$next findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      [$next findITerm A] connect $run_net
      $next setDoNotTouch 1
      set chain [lrange $chain 1 end]
      incr removed
    }
    lappend tap_lines [format "%-16s %9d %7d %s %9.1f" [$inst getName] $count $best \
      [join [lmap scene $::env(FLOW_CORNERS) {format %9.1f [dict get $gaps $scene]}] " "] $best_error]
  }
  return [list $added $removed $tap_lines]
}

# supplies, with the cells not to be touched (tree buffers, their delay buffers and split copies) released for the
# moment, since global_connect skips them
# Supplies are left alone inside balance_taps: a connection there leaves the supply nets' parasitics invalid, and
# the resizer then stops with EST-0104.
proc connect_supplies_with_tree {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend buffers $inst
    }
  }
  flow_connect_supplies
  foreach inst $buffers {
    $inst setDoNotTouch 1
  }
}
