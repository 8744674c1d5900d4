# Steps of an ECO round on a routed database that keeps the wires of every net it leaves alone, for the first two
# rounds (eco.tcl) and the last (eco_last.tcl).

# worst and total slack at each loaded corner, and the slew and capacitance violation counts
proc eco_figures {} {
  set lines {}
  foreach scene $::env(FLOW_CORNERS) {
    set found [sta::find_scene $scene]
    lappend lines [format "setup wns %-2s %.1f ps" $scene [sta::time_sta_ui [sta::worst_slack_scene $found max]]]
    lappend lines [format "setup tns %-2s %.1f ps" $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]]]
    lappend lines [format "hold wns %-2s  %.1f ps" $scene [sta::time_sta_ui [sta::worst_slack_scene $found min]]]
    lappend lines [format "hold tns %-2s  %.1f ps" $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found min]]]
  }
  lappend lines [format "slew pins    %d" [sta::max_slew_violation_count]]
  lappend lines [format "cap pins     %d" [sta::max_capacitance_violation_count]]
  return $lines
}

proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# cells with their master and place, and nets with their pins, as routed
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [eco_net_pins $net]
  }
  return [list $cells $connections]
}

proc eco_cell_kept {cells inst} {
  set name [$inst getName]
  expr {[dict exists $cells $name]
    && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}
}

# only new, moved and resized cells are legalized; every other cell keeps its routed place
proc eco_legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_cell_kept $cells $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# wires of the nets whose pins changed, or whose cells are new, moved or resized, are taken off; returns the count
# of such cells and of such nets
proc eco_take_off_changed {cells connections} {
  set block [ord::get_db_block]
  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    if {![eco_cell_kept $cells $inst]} {
      dict set changed_cells [$inst getName] 1
    }
  }
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {!$changed} continue
    incr nets
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list [dict size $changed_cells] $nets]
}

# The incremental global route routes again only the nets that are new or whose pins moved; a net taken off for its
# route alone keeps its guides and the detailed router lays the same wire again (seen on a net over its slew limit).
# Such a net is therefore made again under its own name, with the same pins and no wire, and is routed afresh.
proc eco_make_again {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set type [$net getSigType]
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 141 "net $name has a port, which this step does not move"
  }
  set again [odb::dbNet_create $block ${name}_again]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set untouchable [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $again
    $inst setDoNotTouch $untouchable
  }
  odb::dbNet_destroy $net
  $again rename $name
  $again setSigType $type
  return $again
}

# incremental global route, with long nets on the long-net layers; stops on any overflow
proc eco_route_incremental {} {
  set long_nets [mark_long_nets $::env(FLOW_LONG_NET_LENGTH)]
  utl::teeStringBegin
  global_route -end_incremental -verbose
  set text [utl::teeStringEnd]
  restore_long_nets $long_nets
  set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $text]
  if {$totals eq ""} {
    utl::error FLW 101 "the incremental global route printed no usage table with a total overflow"
  }
  set overflow [lindex $totals end]
  if {$overflow > 0} {
    utl::error FLW 102 "the incremental global route left an overflow of $overflow"
  }
  set rerouted [regexp -all -inline -line {rerouting (\d+) nets} $text]
  return [list $overflow [expr {$rerouted eq "" ? "none reported" : [lindex $rerouted end]}]]
}
