set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set floorplan_block [[$floorplan_db getChip] getBlock]
set micron [$floorplan_block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::micron)}]
}

# utilization of the scan netlist at the floorplan, taps and end caps aside
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
set target [expr {100.0 * $::env(FLOW_UTILIZATION)}]
result [expr {abs($utilization - $target) <= 2.0}] [format "floorplan utilization %.2f %% (%.0f +- 2)" $utilization $target]
result [expr {abs($target - 58.0) < 1e-6}] [format "flow setting utilization %.0f %% is the floorplan's 58" $target]

read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_side [$die dx]

# square tile
result [expr {[$die dx] == [$die dy]}] [format "die %.3f x %.3f um is square" [um [$die dx]] [um [$die dy]]]
result [expr {[$core dx] == [$core dy]}] [format "core %.3f x %.3f um is square" [um [$core dx]] [um [$core dy]]]

# routing layers M1 to M5
result [expr {$::env(FLOW_MIN_ROUTING_LAYER) in {M1 M2} && $::env(FLOW_MAX_ROUTING_LAYER) eq "M5"}] \
  "flow routing layers $::env(FLOW_MIN_ROUTING_LAYER) to $::env(FLOW_MAX_ROUTING_LAYER) within M1 to M5"
set top_level [[[$block getTech] findLayer M5] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {[llength $high] == 0}] "no grid or pin shape above M5 [lrange $high 0 4]"

# pins by edge, layer and order
proc pin_place {name} {
  # bus bits keep plain brackets, bits of a split bus are escaped
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $::die_side} {
    set edge east
  } elseif {[$box yMax] == $::die_side} {
    set edge north
  } else {
    set edge inside
  }
  return [list $edge [[$box getTechLayer] getName] $x $y]
}

proc check_edge {names edge layer} {
  set wrong {}
  set previous -1
  set ordered 1
  foreach name $names {
    lassign [pin_place $name] found_edge found_layer x y
    if {$found_edge ne $edge || $found_layer ne $layer} {
      lappend wrong "$name $found_edge $found_layer"
    }
    set position [expr {$edge eq "north" ? $x : $y}]
    if {$position ne "" && $position <= $previous} {
      set ordered 0
    }
    set previous $position
  }
  result [expr {[llength $wrong] == 0}] "[llength $names] pins on the $edge edge on $layer [lrange $wrong 0 3]"
  result $ordered "$edge edge pins in order"
}

proc bus {base width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

check_edge [concat win_valid [bus win_data 84]] west $::env(FLOW_PIN_SIDE_LAYER)
set symbols {}
for {set slot 0} {$slot < 4} {incr slot} {
  lappend symbols "sym_valid\[$slot\]"
  lappend symbols {*}[lrange [bus sym_data 64] [expr {16 * $slot}] [expr {16 * $slot + 15}]]
}
check_edge $symbols east $::env(FLOW_PIN_SIDE_LAYER)
set north [concat [bus phs_base 24] [bus phs_step 24] [bus phs_scale 16] [bus tile_index 3] clk rst_n \
  cfg_wr_en [bus cfg_wr_addr 7] [bus cfg_wr_data 32] cfg_commit ted_valid [bus ted_sum 40] scan_en scan_in scan_out]
set wrong {}
foreach name $north {
  lassign [pin_place $name] edge layer
  if {$edge ne "north" || $layer ne $::env(FLOW_PIN_NORTH_LAYER)} {
    lappend wrong "$name $edge $layer"
  }
}
result [expr {[llength $wrong] == 0}] "[llength $north] pins on the north edge on $::env(FLOW_PIN_NORTH_LAYER) [lrange $wrong 0 3]"
lassign [pin_place clk] edge layer x
result [expr {abs($x - $die_side / 2) <= $micron / 2}] [format "clk at %.3f um, the middle is %.3f" [um $x] [um [expr {$die_side / 2}]]]
result [expr {[llength [$block getBTerms]] == 2 + 85 + 68 + [llength $north]}] "[llength [$block getBTerms]] ports, every one checked"

# sinks of a net, through buffers
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend found {*}[sinks [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# slvt share of the placed cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, $cells)}]
result [expr {$share <= 28.0}] [format "slvt %.1f %% of %d cells (28 at most)" $share $cells]

# scan flops and enables
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] "[llength $flops] scan flops, [llength $plain] other flops [lrange $plain 0 3]"
set enabled {}
foreach iterm [sinks [[$block findBTerm scan_en] getNet]] {
  if {[string match *dbITerm $iterm]} {
    lappend enabled "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set missing 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && "[$inst getName]/SE" ni $enabled} {
    incr missing
  }
}
result [expr {$missing == 0}] "every scan flop and clock gate has scan_en on SE ($missing without)"

# one chain from scan_in through every flop to scan_out
set visited 0
set net [[$block findBTerm scan_in] getNet]
set ended 0
while {1} {
  set next {}
  foreach sink [sinks $net] {
    if {[string match *dbBTerm $sink]} {
      if {[$sink getName] eq "scan_out"} {
        set ended 1
      }
    } elseif {[[$sink getMTerm] getName] eq "SI"} {
      lappend next [$sink getInst]
    }
  }
  if {$ended || [llength $next] != 1 || $visited > [llength $flops]} break
  incr visited
  set net [[[lindex $next 0] findITerm QN] getNet]
}
result [expr {$ended && $visited == [llength $flops]}] "scan chain from scan_in to scan_out through $visited of [llength $flops] flops"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
