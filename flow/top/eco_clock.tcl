# delay of one delay buffer at a corner, the median of those that the clock tree stage placed
proc delay_step {scene} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match htree_delay_* [$inst getName]] || [[$inst getMaster] getName] ne $::env(FLOW_CLOCK_DELAY_BUFFER)} continue
    lappend delays [expr {[clock_arrival [get_pins [$inst getName]/Y] $scene] - [clock_arrival [get_pins [$inst getName]/A] $scene]}]
  }
  if {[llength $delays] < 3} {
    utl::error FLW 107 "found [llength $delays] delay buffers of the clock tree, too few to measure their delay"
  }
  return [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
}

# the clock gate above a register, through clock buffers, or NULL
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match htree_* [$driver getName]]} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc worst_pin_slack {pins side} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# useful skew: a clock gate whose registers capture setup misses gets delay buffers ahead of its clock pin, as many
# as the misses need and as the setup of the paths that its registers launch allows with the given margin; the hold
# that this takes from the paths into them is reported and left to hold repair; returns the count and the report
# lines
proc delay_capture_gates {margin} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set needs [dict create]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= 0} continue
    set gate [register_gate [sta::sta_to_db_inst [$pin instance]]]
    if {$gate eq "NULL"} continue
    set name [$gate getName]
    dict set needs $name [expr {[dict exists $needs $name] ? min([dict get $needs $name], $slack) : $slack}]
  }
  set step [delay_step [lindex $::env(FLOW_CORNERS) 0]]
  set added 0
  set lines [list [format "%-24s %9s %9s %9s %7s" gate setup launch hold buffers]]
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^htree_delay_skew_(\d+)$} [$inst getName] -> number]} {
      set index [expr {max($index, $number)}]
    }
  }
  dict for {name worst} $needs {
    set gate [$block findInst $name]
    set registers [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {[lsearch -exact [lmap register $registers {[$register getMaster] isBlock}] 1] >= 0} continue
    set outputs {}
    set inputs [list [get_pins $name/ENA]]
    foreach register $registers {
      foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend outputs [get_pins [$register getName]/[[$iterm getMTerm] getName]]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          lappend inputs [get_pins [$register getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set launch [worst_pin_slack $outputs max]
    set hold [worst_pin_slack $inputs min]
    set count [expr {max(0, min(int(ceil((-$worst + $margin) / $step)), int(floor(($launch - $margin) / $step))))}]
    lappend lines [format "%-24s %9.1f %9.1f %9.1f %7d" $name $worst $launch $hold $count]
    if {$count <= 0} continue
    lassign [$gate getLocation] x y
    set pin [$gate findITerm CLK]
    set untouchable [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set delay_name htree_delay_skew_[incr index]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_CLOCK_DELAY_BUFFER)] $delay_name]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${delay_name}_net]
      $output setSigType CLOCK
      [$delay findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $output
      [$delay findITerm Y] connect $output
      $delay setDoNotTouch 1
      incr added
    }
    $gate setDoNotTouch $untouchable
  }
  return [list $added $lines]
}
