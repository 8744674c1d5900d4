# Holds every pin of the top's clock tree to the constraints' 60 ps limit (set_max_transition -clock_path) in the ECO
# stages: an ECO's clock changes are timed on parasitics extracted before them, which no longer fit a net whose pins
# changed, so repair_tree_guard reads the tree again in a session of its own (eco_tree_repair.tcl), with a placement
# estimate for each changed clock net, and resizes, moves or splits the driver of each net with a pin over the limit;
# each stage then reads the tree once more on its extracted wires before it ends (eco_tree_check.tcl, eco_tree.sh).

# every pin of the clock network, with its worst transition over the corners loaded (ps); a list of {pin net slew}
proc tree_pin_slews {} {
  sta::worst_slack_cmd max
  set rows {}
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      lappend rows [list [get_full_name $pin] [$net getName] [get_property $pin slew_max]]
    }
  }
  return $rows
}

# report lines of the tree pins over a limit, worst first, and their count
proc tree_over {limit} {
  set rows [tree_pin_slews]
  set over [lsort -real -decreasing -index 2 [lsearch -all -inline -not -exact [lmap row $rows {
    expr {[lindex $row 2] > $limit ? $row : ""}}] ""]]
  set lines [list [format "clock tree pins %d, over %.1f ps %d" [llength $rows] $limit [llength $over]]]
  foreach row $over {
    lappend lines [format "  %-56s %-44s %7.1f" {*}$row]
  }
  set worst [lindex [lsort -real -decreasing -index 2 $rows] 0]
  lappend lines [format "worst clock tree pin %s at %.1f ps" [lindex $worst 0] [lindex $worst 2]]
  return [list [llength $over] $lines]
}

proc tree_iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc tree_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# worst transition over a net's pins, on the timing graph as it stands
proc tree_net_worst {net} {
  sta::worst_slack_cmd max
  set worst 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# the clock nets whose wires the extracted parasitics no longer describe: new nets, nets whose pins changed, and nets
# with a pin on a cell that is new or has moved since the snapshot (eco_snapshot in eco_steps.tcl)
proc tree_stale_nets {cells connections} {
  sta::worst_slack_cmd max
  set stale {}
  foreach net [sta::find_all_clk_nets] {
    set name [$net getName]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![dict exists $cells $cell] || [lrange [dict get $cells $cell] 1 2] ne [$inst getLocation]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend stale $name
    }
  }
  return $stale
}

# The changes, as commands that eco_tree_repair.tcl logs and the stage replays; each checks what it touches.
proc tree_do_resize {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set found [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $found eq "NULL"} {
    utl::error FLW 160 "clock tree resize: no cell $name or no master $master"
  }
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $found
  $inst setDoNotTouch $untouchable
  $inst setPlacementStatus PLACED
}

proc tree_do_move {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 161 "clock tree move: no cell $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a second driver of the given net at the same level, the copy of its driver on the driver's input net, for the
# given sinks (cell/pin names)
proc tree_do_split {name copy_name x y sinks} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$block findInst $copy_name] ne "NULL"} {
    utl::error FLW 162 "clock tree split: no cell $name, or $copy_name exists"
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    utl::error FLW 163 "clock tree split: $name/A is not connected"
  }
  set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
  set output [odb::dbNet_create $block ${copy_name}_net]
  $output setSigType CLOCK
  foreach sink $sinks {
    lassign [split $sink /] cell pin
    set sink_inst [$block findInst $cell]
    if {$sink_inst eq "NULL" || [set iterm [$sink_inst findITerm $pin]] eq "NULL"} {
      utl::error FLW 164 "clock tree split: no pin $sink"
    }
    set untouchable [$sink_inst isDoNotTouch]
    $sink_inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $sink_inst setDoNotTouch $untouchable
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $output
  $copy setDoNotTouch [$inst isDoNotTouch]
  return $copy
}

# applies a change, logs it for the stage to replay, and estimates again the nets whose wires it changes
proc tree_apply {command} {
  lappend ::tree_actions $command
  set result [{*}$command]
  set nets {}
  lassign $command verb name
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {$verb eq "tree_do_split"} {
    lappend nets [[$result findITerm Y] getNet]
  }
  # a resized driver keeps its wires; a moved driver or a new one changes its nets'
  if {$verb ne "tree_do_resize"} {
    foreach net $nets {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
    # a new estimate alone does not make the timing graph compute the delays again
    sta::delays_invalid
  }
}

# Repairs the tree's nets that have a pin over the limit, each towards the target, in rounds until none is over or a
# round changes nothing; each change is read again at once, and a parent net that a change loaded is read in the next
# round. Returns the count of changes and the report lines.
proc repair_tree {limit target {rounds 5}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {BUF {x2 x3 x4 x5 x6f x8 x10 x12 x12f x16f x24} ICG {x2 x3 x4 x5 x6p67DC x8DC}}
  set lines [list [format "%-44s %-36s %-36s %8s %8s" net driver change before after]]
  set changes 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max
    set over {}
    foreach net [sta::find_all_clk_nets] {
      set worst [tree_net_worst $net]
      if {$worst > $limit} {
        lappend over [list $net $worst]
      }
    }
    if {$over eq ""} break
    set changed 0
    foreach entry [lsort -real -decreasing -index 1 $over] {
      lassign $entry net before
      set driver [tree_net_driver $net]
      if {$driver eq "NULL"} {
        lappend lines [format "%-44s %-36s %-36s %8.1f %8s" [$net getName] "(port)" "none possible" $before -]
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|ICG)(x[0-9a-zA-Z]+)_(.*)$} $master -> family size suffix]} {
        lappend lines [format "%-44s %-36s %-36s %8.1f %8s" [$net getName] [$inst getName] "none possible ($master)" $before -]
        continue
      }
      set slew [tree_net_worst $net]
      if {$slew <= $target} continue
      # a larger driver
      set ladder [dict get $sizes $family]
      set step [lsearch -exact $ladder $size]
      set first $master
      while {$step >= 0 && $step + 1 < [llength $ladder] && $slew > $target} {
        incr step
        set larger $family[lindex $ladder $step]_$suffix
        if {[$db findMaster $larger] eq "NULL"} continue
        tree_apply [list tree_do_resize [$inst getName] $larger]
        set slew [tree_net_worst $net]
      }
      if {[[$inst getMaster] getName] ne $first} {
        incr changed
        lappend lines [format "%-44s %-36s %-36s %8.1f %8.1f" [$net getName] [$inst getName] \
          "resized to [[$inst getMaster] getName]" $before $slew]
      }
      if {$slew <= $target || $family ne "BUF" || [$inst getPlacementStatus] ne "PLACED"} continue
      # the driver to the centre of its sinks, where that brings the farthest nearer
      set sinks [tree_net_sinks $net]
      set xs {}
      set ys {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      lassign [$driver getAvgXY] found driver_x driver_y
      set far_before [tcl::mathfunc::max {*}[lmap x $xs y $ys {expr {abs($x - $driver_x) + abs($y - $driver_y)}}]]
      set far_after [tcl::mathfunc::max {*}[lmap x $xs y $ys {expr {abs($x - $centre_x) + abs($y - $centre_y)}}]]
      # (a move of a few um reads worse on the estimate than on the extracted wire it replaces, and gains nothing)
      if {$far_after < 0.9 * $far_before} {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        tree_apply [list tree_do_move [$inst getName] [expr {$centre_x - $width / 2}] [expr {$centre_y - $height / 2}]]
        set moved [tree_net_worst $net]
        incr changed
        lappend lines [format "%-44s %-36s %-36s %8.1f %8.1f" [$net getName] [$inst getName] \
          [format "moved, farthest %.1f to %.1f um" [expr {$far_before / 1000.0}] [expr {$far_after / 1000.0}]] $slew $moved]
        set slew $moved
      }
      if {$slew <= $target || [llength $sinks] < 2} continue
      # a second driver at the same level for the sinks beyond the median along the net's longer side
      set box [$net getTermBBox]
      set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
      set placed [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
      set half [expr {[llength $placed] / 2}]
      set low [lmap pair [lrange $placed 0 [expr {$half - 1}]] {lindex $pair 0}]
      set high [lmap pair [lrange $placed $half end] {lindex $pair 0}]
      # the half farther from the driver moves
      set driver_at [lindex [$driver getAvgXY] $axis]
      set low_mean [mean [lmap iterm $low {lindex [$iterm getAvgXY] $axis}]]
      set high_mean [mean [lmap iterm $high {lindex [$iterm getAvgXY] $axis}]]
      set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]
      set x [expr {int([mean [lmap iterm $far {lindex [$iterm getAvgXY] 1}]])}]
      set y [expr {int([mean [lmap iterm $far {lindex [$iterm getAvgXY] 2}]])}]
      set index 1
      while {[$block findInst [$inst getName]_tree_$index] ne "NULL"} {
        incr index
      }
      set copy_name [$inst getName]_tree_$index
      tree_apply [list tree_do_split [$inst getName] $copy_name $x $y \
        [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
      set after [tree_net_worst $net]
      set copy_after [tree_net_worst [$block findNet ${copy_name}_net]]
      incr changed
      lappend lines [format "%-44s %-36s %-36s %8.1f %8.1f" [$net getName] [$inst getName] \
        "split, [llength $far] of [llength $sinks] sinks to $copy_name" $slew [expr {max($after, $copy_after)}]]
    }
    incr changes $changed
    if {$changed == 0} break
  }
  return [list $changes $lines]
}

# The guard that a stage runs once its clock changes are made: the tree read and repaired in a session of its own,
# whose changes are replayed here. Returns the count of changes and the report lines.
proc repair_tree_guard {cells connections limit target} {
  set to $::env(FLOW_ECO_TO)
  set stale [tree_stale_nets $cells $connections]
  set prefix $::build/${to}_tree
  set handle [open ${prefix}_stale.txt w]
  puts $handle [join $stale \n]
  close $handle
  write_db ${prefix}_in.odb
  file delete -force ${prefix}_actions.tcl ${prefix}_lines.txt
  # the session reads the functional constraints at the slow corner
  set status [catch {exec env FLOW_CORNERS=SS FLOW_SDC=$::env(FLOW_TREE_SDC) FLOW_TREE_DB=${prefix}_in.odb \
    FLOW_TREE_STALE=${prefix}_stale.txt FLOW_TREE_ACTIONS=${prefix}_actions.tcl FLOW_TREE_LINES=${prefix}_lines.txt \
    FLOW_TREE_LIMIT=$limit FLOW_TREE_TARGET=$target \
    openroad -exit -no_init -threads 4 flow/top/eco_tree_repair.tcl >@ stdout 2>@ stderr} message]
  if {$status || ![file exists ${prefix}_actions.tcl] || ![file exists ${prefix}_lines.txt]} {
    utl::error FLW 165 "the clock tree session failed: $message"
  }
  set handle [open ${prefix}_lines.txt]
  set lines [split [string trimright [read $handle]] \n]
  close $handle
  set ::tree_actions {}
  set handle [open ${prefix}_actions.tcl]
  set actions [split [string trimright [read $handle]] \n]
  close $handle
  foreach command $actions {
    if {$command eq ""} continue
    {*}$command
  }
  file delete -force ${prefix}_in.odb
  return [list [llength [lsearch -all -inline -not -exact $actions ""]] $lines]
}
