# Clock-gate balancing of the tile's tree, after clock_tree_synthesis.
#
# The tree builder balances each clock gate's subtree on its own and the tree above the gates to the gates' clock
# pins, not to the registers behind them: in the seventh closure run's tile the large gates (320 to 512 registers)
# took the clock at 127 to 152 ps and their deep subtrees put their registers at 239 to 281 ps at SS, while the gates
# of 16 to 60 registers took it at 196 to 230 ps and their registers at 273 to 302 ps, a spread of 62 ps across the
# tile's mean arrivals. Delay buffers ahead of a gate's clock pin move its registers later by whole buffer delays;
# the count of each gate comes from the target arrival that leaves the least spread over every register.

# clock gate (or "" for none) above each register clock pin
proc gate_of_register {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# register arrivals grouped by clock gate at the first corner: dict gate name -> list of arrivals ("" for none)
proc gate_groups {} {
  sta::worst_slack_cmd max
  set scene [lindex $::env(FLOW_CORNERS) 0]
  set groups [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set gate [gate_of_register $inst]
    dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] [clock_arrival $pin $scene]
  }
  return $groups
}

# spread of every register's arrival if each gate's group moves later by whole steps towards the target
proc predicted_spread {groups target step} {
  set least 1e9
  set most -1e9
  dict for {gate times} $groups {
    set shift 0
    if {$gate ne ""} {
      set shift [expr {max(0, round(($target - [mean $times]) / $step)) * $step}]
    }
    set least [expr {min($least, [tcl::mathfunc::min {*}$times] + $shift)}]
    set most [expr {max($most, [tcl::mathfunc::max {*}$times] + $shift)}]
  }
  return [expr {$most - $least}]
}

# delay buffers ahead of each early gate; returns the count and the report lines
proc balance_clock_gates {step} {
  set block [ord::get_db_block]
  set groups [gate_groups]
  set means [lmap {gate times} $groups {mean $times}]
  set low [expr {int(floor([tcl::mathfunc::min {*}$means]))}]
  set high [expr {int(ceil([tcl::mathfunc::max {*}$means]))}]
  set best_target $high
  set best_spread 1e9
  for {set target $low} {$target <= $high} {incr target} {
    set spread [predicted_spread $groups $target $step]
    if {$spread < $best_spread - 0.01} {
      set best_spread $spread
      set best_target $target
    }
  }
  set lines [list "target mean arrival $best_target ps, predicted spread [format %.1f $best_spread] ps, step $step ps" \
    [format "%-24s %9s %9s %9s %7s" gate registers mean spread buffers]]
  set added 0
  dict for {gate times} $groups {
    set count 0
    if {$gate ne ""} {
      set count [expr {max(0, round(($best_target - [mean $times]) / $step))}]
    }
    lappend lines [format "%-24s %9d %9.1f %9.1f %7d" [expr {$gate eq "" ? "(none)" : $gate}] [llength $times] \
      [mean $times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $count]
    if {$count == 0} continue
    set inst [$block findInst $gate]
    set pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name clock_gate_delay_[incr ::clock_gate_delays]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_CLOCK_DELAY_BUFFER)] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $output
      [$buffer findITerm Y] connect $output
      incr added
    }
  }
  return [list $added $lines]
}
set ::clock_gate_delays 0
