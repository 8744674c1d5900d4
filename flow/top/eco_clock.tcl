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

# the clock gate above a register, through clock buffers, or NULL; a tile, whose timing view gives its inputs setup
# checks as a register's, has no CLK pin and gets NULL
proc register_gate {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return NULL
  }
  set net [$clock getNet]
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

# A clock buffer at the top of its ladder that still leaves its sinks over the slew limit drives too much wire
# (a tap 33 leaf of 16 registers over 125 um read 109 ps at TT with a BUFx24), so the sinks beyond the median along
# the net's longer side move to a copy of the buffer placed at their centre, fed from the same net; returns the count
# and the report lines
proc split_clock_nets {limit} {
  set block [ord::get_db_block]
  set lines [list [format "%-40s %6s %6s %9s %9s" net sinks moved span slew]]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL" || [llength $sinks] < 4 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set slew [tcl::mathfunc::max {*}[lmap iterm $sinks \
      {get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max}]]
    if {$slew > $limit} {
      lappend nets [list $net $driver $sinks $slew]
    }
  }

  set split 0
  foreach entry $nets {
    lassign $entry net driver sinks slew
    set inst [$driver getInst]
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set placed [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] [expr {$axis + 1}]]}]]
    set far [lmap pair [lrange $placed [expr {[llength $placed] / 2}] end] {lindex $pair 0}]

    set index 1
    while {[$block findInst [$inst getName]_split_$index] ne "NULL"} {
      incr index
    }
    set name [$inst getName]_split_$index
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      set sink [$iterm getInst]
      set untouchable [$sink isDoNotTouch]
      $sink setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $sink setDoNotTouch $untouchable
    }
    $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $output
    $copy setDoNotTouch [$inst isDoNotTouch]
    incr split
    lappend lines [format "%-40s %6d %6d %9.1f %9.1f" [$net getName] [llength $sinks] [llength $far] \
      [expr {([$box dx] + [$box dy]) / 1000.0}] $slew]
  }
  return [list $split $lines]
}
