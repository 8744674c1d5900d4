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

# least clock arrival over the registers of both levels at a corner: the top's registers, and at each tile its clock
# pin's arrival plus the earliest of the tile's registers from its abstract
proc least_register_arrival {scene} {
  sta::worst_slack_cmd max
  set least 1e9
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set arrival [clock_arrival $pin $scene]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set arrival [expr {$arrival + [tile_arrival $scene least]}]
    }
    set least [expr {min($least, $arrival)}]
  }
  return $least
}

# Tile balancing: each tile's clock gate whose tile clock pin takes the clock more than half a delay buffer before
# the latest tile's, at the first corner, gets delay buffers ahead of its clock input. The tiles' pins, within 1.5 ps
# of one another after the clock tree stage of the seventh closure run, spread over 26 ps (489 to 515 ps at SS) on
# the routed wires. Returns the count and the report lines.
proc balance_tile_gates {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set scene [lindex $::env(FLOW_CORNERS) 0]
  set step [delay_step $scene]
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FLOW_MACRO)} {
      dict set arrivals $inst [clock_arrival [get_pins "[$inst getName]/clk"] $scene]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set lines [list [format "latest tile clock pin %.1f ps at %s, delay buffer %.1f ps" $latest $scene $step] \
    [format "%-24s %-24s %9s %7s" tile gate arrival buffers]]
  set added 0
  dict for {tile arrival} $arrivals {
    set count [expr {int(floor(($latest - $arrival) / $step + 0.5))}]
    set gate [driver_inst [$tile findITerm clk]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 148 "[$tile getName] takes its clock from no clock gate"
    }
    lappend lines [format "%-24s %-24s %9.1f %7d" [$tile getName] [$gate getName] $arrival $count]
    if {$count <= 0} continue
    set pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set untouchable [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    for {set index 0} {$index < $count} {incr index} {
      set name clock_tile_delay_[incr ::clock_tile_delays]
      while {[$block findInst $name] ne "NULL"} {
        set name clock_tile_delay_[incr ::clock_tile_delays]
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_CLOCK_DELAY_BUFFER)] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $output
      [$buffer findITerm Y] connect $output
      $buffer setDoNotTouch 1
      incr added
    }
    $gate setDoNotTouch $untouchable
  }
  return [list $added $lines]
}
set ::clock_tile_delays 0

# the top's registers that a clock net drives directly, or an empty list when it drives anything else
proc leaf_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
        || [[$iterm getMTerm] getName] ne "CLK"} {
      return {}
    }
    lappend registers $inst
  }
  return $registers
}

# Leaf balancing: a leaf clock buffer (or clock gate) whose registers' mean arrival at the first corner lies more than half a delay
# buffer before the tiles' registers' mean gets delay buffers ahead of its input, so many that it comes nearest. The
# tap balancing matches each tap's mean alone, and in the seventh closure run the earliest of the top's registers
# (an input-stage window register at 719.8 ps at SS) sat 57 ps before the tiles' mean, one end of the 125.7 ps spread
# of the flat run. Leaves later than the tiles are left as they are. Returns the count and the report lines.
proc balance_leaves {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set scene [lindex $::env(FLOW_CORNERS) 0]
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FLOW_MACRO)} {
      lappend tile_pins [get_pins "[$inst getName]/clk"]
    }
  }
  set target [expr {[mean [lmap pin $tile_pins {clock_arrival $pin $scene}]] + [tile_latency $scene]}]
  set step [delay_step $scene]
  set clocked [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    dict set clocked [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
  set plans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers [leaf_registers $net]
    if {$registers eq ""} continue
    # leaves of clk alone
    if {[llength [lmap register $registers {expr {[dict exists $clocked [$register getName]] ? [continue] : 1}}]]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # a buffer, or a clock gate's copy that drives its registers itself (the earliest register of the seventh run
    # hung alone on such a copy)
    if {$driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      continue
    }
    set times [lmap register $registers {clock_arrival [get_pins [$register getName]/CLK] $scene}]
    set count [expr {int(floor(($target - [mean $times]) / $step + 0.5))}]
    if {$count <= 0} continue
    lappend plans [list $driver $input $count [mean $times] [llength $registers]]
  }
  set lines [list [format "target %.1f ps at %s, delay buffer %.1f ps" $target $scene $step] \
    [format "%-44s %9s %9s %7s" leaf registers mean buffers]]
  set added 0
  foreach plan $plans {
    lassign $plan driver input count before registers
    set pin [$driver findITerm $input]
    lassign [$driver getLocation] x y
    set untouchable [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    for {set index 0} {$index < $count} {incr index} {
      set name clock_leaf_delay_[incr ::clock_leaf_delays]
      while {[$block findInst $name] ne "NULL"} {
        set name clock_leaf_delay_[incr ::clock_leaf_delays]
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_CLOCK_DELAY_BUFFER)] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $output
      [$buffer findITerm Y] connect $output
      $buffer setDoNotTouch 1
      incr added
    }
    $driver setDoNotTouch $untouchable
    lappend lines [format "%-44s %9d %9.1f %7d" [$driver getName] $registers $before $count]
  }
  return [list $added $lines]
}
set ::clock_leaf_delays 0

# useful skew: a clock gate whose registers capture setup misses gets delay buffers ahead of its clock pin, as many
# as the misses need, as the setup of the paths that its registers launch allows with the given margin, and as keep
# its latest register within the specification's skew limit (less a margin) of the earliest register of both levels;
# the hold that this takes from the paths into them is reported and left to hold repair; returns the count and the
# report lines
# In the seventh closure run this step, unbounded, put spine A's sum registers at 845.5 ps at SS, 125.7 ps after the
# earliest register of both levels, against a limit of 100 ps.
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
  set scene [lindex $::env(FLOW_CORNERS) 0]
  set step [delay_step $scene]
  set ceiling [expr {[least_register_arrival $scene] + $::env(FLOW_SKEW_LIMIT_PS) - $::env(FLOW_SKEW_MARGIN_PS)}]
  set added 0
  set lines [list [format "latest arrival allowed %.1f ps at %s" $ceiling $scene] \
    [format "%-24s %9s %9s %9s %9s %7s" gate setup launch hold latest buffers]]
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
    sta::worst_slack_cmd max
    set latest [tcl::mathfunc::max {*}[lmap register $registers {clock_arrival [get_pins [$register getName]/CLK] $scene}]]
    set count [expr {max(0, min(int(ceil((-$worst + $margin) / $step)), int(floor(($launch - $margin) / $step)),
      int(floor(($ceiling - $latest) / $step))))}]
    lappend lines [format "%-24s %9.1f %9.1f %9.1f %9.1f %7d" $name $worst $launch $hold $latest $count]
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

# The bound of delay_capture_gates held again on the parasitics in hand: a clock gate behind skew delay buffers
# whose latest register now comes after the bound loses as many of them, nearest the gate first, as bring it back
# within it, or all it has; the setup that this takes from the paths into its registers is left to setup repair.
# Returns the count and the report lines.
# In the ninth closure run the first round put three delay buffers ahead of spine A's sum gate _34481__copy_1, its
# registers estimated at 804.0 ps plus three steps of 19.4 ps against 870.5 ps allowed at SS; routed and extracted
# they came at 877.6 ps, 15 ps later than the estimate, and no later stage looked again: flat timing then read the
# clock spread over both levels at 103.3 ps at SS against the 100 ps limit.
proc bound_skewed_gates {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set scene [lindex $::env(FLOW_CORNERS) 0]
  set step [delay_step $scene]
  set ceiling [expr {[least_register_arrival $scene] + $::env(FLOW_SKEW_LIMIT_PS) - $::env(FLOW_SKEW_MARGIN_PS)}]
  set lines [list [format "latest arrival allowed %.1f ps at %s, delay buffer %.1f ps" $ceiling $scene $step] \
    [format "%-24s %9s %9s %9s" gate latest buffers removed]]
  set removed 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    # the skew delay buffers ahead of the gate's clock pin, nearest the gate first
    set chain {}
    set driver [driver_inst [$gate findITerm CLK]]
    while {$driver ne "NULL" && [string match htree_delay_skew_* [$driver getName]]} {
      lappend chain $driver
      set driver [driver_inst [$driver findITerm A]]
    }
    if {$chain eq ""} continue
    set registers [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {$registers eq ""} continue
    set latest [tcl::mathfunc::max {*}[lmap register $registers {clock_arrival [get_pins [$register getName]/CLK] $scene}]]
    set count [expr {min([llength $chain], max(0, int(ceil(($latest - $ceiling) / $step))))}]
    lappend lines [format "%-24s %9.1f %9d %9d" [$gate getName] $latest [llength $chain] $count]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [lindex $chain $index]
      set output [[$buffer findITerm Y] getNet]
      set input [[$buffer findITerm A] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set untouchable [$sink isDoNotTouch]
        $sink setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $sink setDoNotTouch $untouchable
      }
      $buffer setDoNotTouch 0
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return [list $removed $lines]
}
