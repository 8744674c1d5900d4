set ::flow_scan_free 1
source flow/open.tcl
flow_open 3_2_place
set_wire_rc -clock -layer $::env(FLOW_CLOCK_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set spacing [expr {round($::env(FLOW_CLOCK_BUFFER_DISTANCE) * $micron)}]
set repeater_spacing [expr {round($::env(FLOW_CLOCK_REPEATER_DISTANCE) * $micron)}]
foreach setting {FLOW_CLOCK_BUFFER FLOW_CLOCK_DELAY_BUFFER FLOW_CLOCK_ENTRY_BUFFER} {
  if {[$db findMaster $::env($setting)] eq "NULL"} {
    utl::error FLW 70 "$setting names $::env($setting), which no library holds"
  }
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 71 "[$net getName] has no driver"
}

# tile clock gates, found from the tiles' clock pins
set tiles {}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FLOW_MACRO)} continue
  set gate [[driver [[$inst findITerm clk] getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 72 "[$inst getName]/clk is driven by [$gate getName], not by a clock gate"
  }
  lappend tiles $inst
  lappend gates $gate
}
if {[llength $gates] != 16} {
  utl::error FLW 73 "found [llength $gates] tile clock gates, expected 16"
}
set source_net [[[lindex $gates 0] findITerm CLK] getNet]

# tile gates at four times the drive
# An ICGx2 drove the tile's clock pin with a slew of 83 ps at SS, against the 60 ps that the constraints allow.
set gate_master [$db findMaster ICGx4_ASAP7_75t_$::env(FLOW_TAG)]
foreach gate $gates {
  $gate swapMaster $gate_master
}
foreach gate $gates {
  if {[[$gate findITerm CLK] getNet] ne $source_net} {
    utl::error FLW 74 "[$gate getName] is not clocked from [$source_net getName] like the other tile gates"
  }
}
set clock_port [lindex [$source_net getBTerms] 0]
if {$clock_port eq ""} {
  utl::error FLW 75 "[$source_net getName] does not come from a port"
}

# tap points
# gates sorted by x form four columns. In each column the lower two face spine A and the upper two spine B,
# and a leaf buffer midway between each pair drives both.
set ordered [lsort -integer -index 1 [lmap gate $gates {list $gate {*}[pin_xy [$gate findITerm CLK]]}]]
set leaves {}
for {set column 0} {$column < 4} {incr column} {
  set members [lsort -integer -index 2 [lrange $ordered [expr {4 * $column}] [expr {4 * $column + 3}]]]
  set xs [lmap member $members {lindex $member 1}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $spacing} {
    utl::error FLW 76 "the clock gates of column $column are spread over more than $::env(FLOW_CLOCK_BUFFER_DISTANCE) um"
  }
  foreach spine {0 1} {
    lassign [lindex $members [expr {2 * $spine}]] lower x1 y1
    lassign [lindex $members [expr {2 * $spine + 1}]] upper x2 y2
    dict set leaves $spine $column [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [list $lower $upper]]
  }
}

proc midpoint {a b} {
  return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
}

set branches {}
set spines {}
foreach spine {0 1} {
  foreach half {0 1} {
    dict set branches $spine $half [midpoint [dict get $leaves $spine [expr {2 * $half}]] \
      [dict get $leaves $spine [expr {2 * $half + 1}]]]
  }
  dict set spines $spine [midpoint [dict get $branches $spine 0] [dict get $branches $spine 1]]
}
set root [midpoint [dict get $spines 0] [dict get $spines 1]]

# free sites, with fixed cells, tiles and the tree's own buffers as obstacles
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_spot {x y width} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  foreach entry [lrange [lsort -integer -index 0 $rows] 0 9] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set blocking {}
    foreach obstacle $::obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
        lappend blocking $obstacle
      }
    }
    set start [expr {[$box xMin] + $site * round(($x - $width / 2.0 - [$box xMin]) / double($site))}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
        set clear 1
        foreach obstacle $blocking {
          lassign $obstacle x1 y1 x2 y2
          if {$x1 < $candidate + $width && $x2 > $candidate} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $candidate [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  utl::error FLW 77 [format "no free site for a clock buffer near (%.1f, %.1f) um" \
    [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]]
}

# a buffer at the nearest free site, locked, driving a new net named after it
# The net takes a suffix, since a net named like an instance makes the netlist invalid Verilog and the extracted
# parasitics' nodes ambiguous.
proc clock_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [free_spot $x $y [$master getWidth]] spot_x spot_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::tree_buffers $inst
  return $output
}

# points a given distance along an L path from one point to another, upright first or level first
proc run_point {from to upright_first distance} {
  lassign $from x1 y1
  lassign $to x2 y2
  set first [expr {$upright_first ? abs($y2 - $y1) : abs($x2 - $x1)}]
  set x_step [expr {$x2 > $x1 ? 1 : -1}]
  set y_step [expr {$y2 > $y1 ? 1 : -1}]
  if {$upright_first} {
    if {$distance <= $first} {
      return [list $x1 [expr {$y1 + $y_step * $distance}]]
    }
    return [list [expr {$x1 + $x_step * ($distance - $first)}] $y2]
  }
  if {$distance <= $first} {
    return [list [expr {$x1 + $x_step * $distance}] $y1]
  }
  return [list $x2 [expr {$y1 + $y_step * ($distance - $first)}]]
}

# whether a buffer meant for a point would land far from it, over a tile or its halo where no row runs
proc off_row {point} {
  lassign $point x y
  lassign [free_spot $x $y 0] spot_x spot_y
  return [expr {abs($spot_x - $x) + abs($spot_y - $y) > $::repeater_spacing / 4}]
}

# repeaters evenly along an L path, so that no wire is longer than the repeater distance
# Of the two L paths the one with fewer repeaters off the rows is taken: a repeater that falls on a tile or its halo
# goes to the nearest free row, and runs drawn upright first across tile rows left wires of up to 173 um with
# 111 ps of slew.
proc clock_run {name input from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($y2 - $y1) + abs($x2 - $x1)}]
  lappend ::tree_runs [list $name [expr {$length / double($::micron)}]]
  set count [expr {max(0, int(ceil($length / double($::repeater_spacing))) - 1)}]
  set best_order 1
  set best_misses -1
  foreach order {1 0} {
    set misses 0
    for {set index 1} {$index <= $count} {incr index} {
      incr misses [off_row [run_point $from $to $order [expr {$length * $index / ($count + 1)}]]]
    }
    if {$best_misses < 0 || $misses < $best_misses} {
      set best_order $order
      set best_misses $misses
    }
  }
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set point [run_point $from $to $best_order [expr {$length * $index / ($count + 1)}]]
    set net [clock_buffer ${name}_repeat_$index $::env(FLOW_CLOCK_BUFFER) {*}$point $net]
  }
  return $net
}

# H-tree from the clock pin to the tile gates
set tree_buffers {}
set tree_runs {}
set buffer $::env(FLOW_CLOCK_BUFFER)
set box [[lindex [$clock_port getBPins] 0] getBBox]
set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set net [clock_buffer htree_entry $::env(FLOW_CLOCK_ENTRY_BUFFER) {*}$entry $source_net]
set net [clock_run htree_trunk $net $entry $root]
set root_net [clock_buffer htree_root $buffer {*}$root $net]
set tiles_net [clock_buffer htree_tiles $buffer {*}$root $root_net]
set top_net [clock_buffer htree_top $buffer {*}$root $root_net]
foreach spine {0 1} {
  set net [clock_run htree_spine_$spine $tiles_net $root [dict get $spines $spine]]
  set spine_net [clock_buffer htree_spine_$spine $buffer {*}[dict get $spines $spine] $net]
  foreach half {0 1} {
    set branch [dict get $branches $spine $half]
    set net [clock_run htree_branch_${spine}_$half $spine_net [dict get $spines $spine] $branch]
    set branch_net [clock_buffer htree_branch_${spine}_$half $buffer {*}$branch $net]
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      lassign [dict get $leaves $spine $column] x y pair
      set net [clock_run htree_leaf_${spine}_$column $branch_net $branch [list $x $y]]
      set leaf_net [clock_buffer htree_leaf_${spine}_$column $buffer $x $y $net]
      foreach gate $pair {
        set pin [$gate findITerm CLK]
        $pin disconnect
        $pin connect $leaf_net
      }
    }
  }
}

# free region of an instance, cut into pieces of the given length
# Strips and channels between the tiles are regions of their own, so that no piece reaches round a tile: one between
# two tile rows runs along x, and one beside a tile row along y.
set tile_rows [lsort -unique -index 0 [lmap tile $tiles {list [[$tile getBBox] yMin] [[$tile getBBox] yMax]}]]
set tile_columns [lsort -unique -index 0 [lmap tile $tiles {list [[$tile getBBox] xMin] [[$tile getBBox] xMax]}]]

proc spans_before {value spans} {
  set count 0
  foreach span $spans {
    if {[lindex $span 1] <= $value} {
      incr count
    }
  }
  return $count
}

proc region_key {inst size} {
  lassign [$inst getLocation] x y
  foreach span $::tile_rows {
    lassign $span low high
    if {$y >= $low && $y < $high} {
      return [list along_y [spans_before $x $::tile_columns] [expr {$y / $size}]]
    }
  }
  return [list along_x [spans_before $y $::tile_rows] [expr {$x / $size}]]
}

proc centroid {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# register-bank gates of the top, copied so that each copy clocks a few registers within one piece of a region as
# long as the buffer distance. A bank spread along a strip otherwise gets a gated tree hundreds of microns long, and
# gated trees of unequal depth leave their registers far apart.
proc fanout_groups {iterms size limit} {
  set cells {}
  foreach iterm $iterms {
    dict lappend cells [region_key [$iterm getInst] $size] $iterm
  }
  set groups {}
  dict for {key members} $cells {
    set xs [lmap member $members {lindex [[$member getInst] getLocation] 0}]
    set ys [lmap member $members {lindex [[$member getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap member $members {list [lindex [[$member getInst] getLocation] $axis] $member}]]
    set count [expr {int(ceil([llength $sorted] / double($limit)))}]
    set share [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $share} {
      lappend groups [lmap entry [lrange $sorted $first [expr {$first + $share - 1}]] {lindex $entry 1}]
    }
  }
  return $groups
}

set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate in $gates} continue
  if {[[$gate findITerm CLK] getNet] ne $source_net} continue
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  if {$gated eq "NULL"} continue
  set sinks [lsearch -all -inline -not -exact [$gated getITerms] $output]
  set index 0
  foreach members [fanout_groups $sinks $spacing $::env(FLOW_CLOCK_GATE_FANOUT)] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      set net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
      $net setSigType CLOCK
      foreach iterm [$gate getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [expr {$iterm eq $output ? $net : [$iterm getNet]}]
      }
      foreach member $members {
        $member disconnect
        $member connect $net
      }
      incr copies
    }
    $copy setLocation {*}[centroid $members]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "register-bank gate copies: $copies"

# registers reached from a clock pin, through gates too
proc reached_registers {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [list [$inst getName]]
  }
  set names {}
  set output [$inst findITerm GCLK]
  foreach sink [[$output getNet] getITerms] {
    if {$sink ne $output} {
      lappend names {*}[reached_registers $sink]
    }
  }
  return $names
}

# the top's own sinks on taps, the gates and the plain registers of each piece of a region twice the buffer distance
# long apart, each tap fed from the root by a run of its own whose delay is matched to the tiles' registers once the
# leaf trees are built
set tap_sinks {}
foreach iterm [$source_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq [$block findInst htree_entry]} continue
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
  dict lappend tap_sinks [list {*}[region_key $inst [expr {2 * $spacing}]] $kind] $iterm
}
set clock_nets {}
set taps {}
set register_taps {}
# the tap runs start from group buffers of at most eight each: htree_top driving all 58 of the first full-size run
# had a slew of 166 ps
set group_size 8
set group_nets {}
for {set group 0} {$group < int(ceil([dict size $tap_sinks] / double($group_size)))} {incr group} {
  lappend group_nets [clock_buffer htree_top_group_$group $buffer {*}$root $top_net]
}
set index 0
dict for {key members} $tap_sinks {
  # The run ends where the tap buffer finds room: a centroid over a tile put the buffer in the nearest free row, up
  # to 120 um from the last repeater, with a slew of 118 ps at SS.
  lassign [centroid $members] x y
  set width [[$db findMaster $buffer] getWidth]
  lassign [free_spot $x $y $width] x y
  set point [list [expr {$x + $width / 2}] [expr {$y + [[$db findMaster $buffer] getHeight] / 2}]]
  set start [clock_buffer htree_tap_${index}_start $buffer {*}$root [lindex $group_nets [expr {$index / $group_size}]]]
  set net [clock_run htree_tap_$index $start $root $point]
  set tap_net [clock_buffer htree_tap_$index $buffer {*}$point $net]
  foreach member $members {
    $member disconnect
    $member connect $tap_net
    foreach name [reached_registers $member] {
      dict set register_taps $name $index
    }
  }
  lappend clock_nets [$tap_net getName]
  dict set taps $index [list [$block findInst htree_tap_$index] $net $point]
  incr index
}

# leaf trees below the taps, for the top's own registers, its register-bank gates and the other clocks
set tree_clock ""
set other_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net eq $source_net} {
      set tree_clock [get_full_name $clock]
    } else {
      # an entry buffer at the port, since the port's driver reached the tree 70 um in with a slew of 146 ps at SS
      set sinks [$net getITerms]
      set box [[lindex [[$block findBTerm [get_full_name $source]] getBPins] 0] getBBox]
      set entry_net [clock_buffer [get_full_name $clock]_entry $::env(FLOW_CLOCK_ENTRY_BUFFER) [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $net]
      foreach sink $sinks {
        $sink disconnect
        $sink connect $entry_net
      }
      lappend clock_nets [$entry_net getName]
      lappend other_clocks [get_full_name $clock]
    }
  }
}
if {$tree_clock eq ""} {
  utl::error FLW 82 "no clock of the constraints starts at [$clock_port getName]"
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $gates} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} {
    lappend clock_nets [$gated getName]
  }
}
# the tree builder balances gated branches on arrivals that it finds only once timing is up to date
estimate_parasitics -placement
sta::worst_slack_cmd max

# dummy loads are left out because the tree builder finds no master for its inverter in this session (CTS-0118).
# The leaf trees get no double-spacing rule, which the global router dropped on nets where the rule found no room
# (GRT-0273), as in the tile.
# Clusters are held to 30 um across and long tree wires buffered: a tree buffer of the first full-size run drove
# registers 100 um apart, with a slew of 220 ps at the far one. A leaf of 30 registers on a BUFx8 reached 100 ps
# at SS, so clusters hold at most 16.
clock_tree_synthesis -clk_nets $clock_nets -buf_list $::env(FLOW_CTS_BUFFERS) -root_buf $buffer -sink_clustering_enable \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 -repair_clock_nets -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]

# the leaf trees legalized before their delay is measured
detailed_placement
estimate_parasitics -placement

source flow/top/clock.tcl

# the top's registers of a clock, without the tiles and gates
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend pins $pin
  }
  return $pins
}

proc tile_pins {} {
  return [lmap tile $::tiles {get_pins "[$tile getName]/clk"}]
}

# tiles' registers less each tap's, at each corner
proc tap_gaps {} {
  sta::worst_slack_cmd max
  set tile_pins [tile_pins]
  set times {}
  foreach pin [register_pins $::tree_clock] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $::register_taps $name]} {
      utl::error FLW 83 "$name is clocked by $::tree_clock but on no tap of the top"
    }
    foreach scene $::env(FLOW_CORNERS) {
      dict lappend times [list [dict get $::register_taps $name] $scene] [clock_arrival $pin $scene]
    }
  }
  set gaps {}
  foreach scene $::env(FLOW_CORNERS) {
    set target [expr {[mean [lmap pin $tile_pins {clock_arrival $pin $scene}]] + [tile_latency $scene]}]
    dict for {key values} $times {
      lassign $key tap corner
      if {$corner eq $scene} {
        dict set gaps $tap $scene [expr {$target - [mean $values]}]
      }
    }
  }
  return $gaps
}

proc worst {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap [dict values $gaps] {expr {abs($gap)}}]]
}

# a delay buffer at the given point between the net and the buffer that it drives
proc add_delay {head net point} {
  # the tree builder's wire repair may have put a buffer ahead of the head since the run was built
  set net [[$head findITerm A] getNet]
  set name htree_delay_[incr ::delays]
  set output [clock_buffer $name $::env(FLOW_CLOCK_DELAY_BUFFER) {*}$point $net]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $output
  return [[ord::get_db_block] findInst $name]
}

proc remove_delay {head inst net} {
  set output [[$inst findITerm Y] getNet]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  set ::tree_buffers [lsearch -all -inline -not -exact $::tree_buffers $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc earliest {gaps} {
  set first [lindex $::env(FLOW_CORNERS) 0]
  return [tcl::mathfunc::min {*}[lmap tap [dict keys $gaps] {dict get $gaps $tap $first}]]
}

# the tiles' branch delayed first while any tap reaches its registers after the tiles' own
set delays 0
set tile_delays 0
set shared_delays 0
set gaps [tap_gaps]
set head [$block findInst htree_tiles]
while {[earliest $gaps] < 0} {
  if {$tile_delays == 40} {
    utl::error FLW 84 "40 delay buffers ahead of the tiles leave a tap [format %.1f [expr {-[earliest $gaps]}]] ps late"
  }
  set head [add_delay $head $root_net $root]
  incr tile_delays
  estimate_parasitics -placement
  set gaps [tap_gaps]
}

# then the taps together, and each tap on its own, while a buffer more brings their registers closer to the tiles'
set head [$block findInst htree_top]
while {1} {
  set inst [add_delay $head $root_net $root]
  estimate_parasitics -placement
  set trial [tap_gaps]
  set better 1
  dict for {tap gap} $trial {
    if {[worst $gap] >= [worst [dict get $gaps $tap]]} {
      set better 0
    }
  }
  if {!$better} {
    remove_delay $head $inst $root_net
    estimate_parasitics -placement
    break
  }
  set head $inst
  set gaps $trial
  incr shared_delays
}
# each tap's own delay buffers sit at the tap, so that they do not crowd the root
set tap_delays [dict map {tap entry} $taps {expr 0}]
set active [dict keys $taps]
while {[llength $active] > 0} {
  set added {}
  foreach tap $active {
    lassign [dict get $taps $tap] head net point
    dict set added $tap [add_delay $head $net $point]
  }
  estimate_parasitics -placement
  set trial [tap_gaps]
  set next {}
  dict for {tap inst} $added {
    lassign [dict get $taps $tap] head net point
    if {[worst [dict get $trial $tap]] < [worst [dict get $gaps $tap]]} {
      dict set taps $tap [list $inst $net $point]
      dict incr tap_delays $tap
      lappend next $tap
    } else {
      remove_delay $head $inst $net
    }
  }
  estimate_parasitics -placement
  set gaps [tap_gaps]
  set active $next
}

set spread [lmap gap [dict values $gaps] {dict values $gap}]
set first [lindex $::env(FLOW_CORNERS) 0]
set pin_times [lmap pin [tile_pins] {clock_arrival $pin $first}]
puts [format "taps: %d, shared delay buffers %d, tiles' registers less the taps' from %.1f to %.1f ps, tile clock pins at %s from %.1f to %.1f ps" \
  [dict size $taps] $shared_delays [tcl::mathfunc::min {*}[concat {*}$spread]] [tcl::mathfunc::max {*}[concat {*}$spread]] \
  $first [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times]]

detailed_placement
check_placement -verbose

# buffers of every tree keep their cells, since repair would swap some to faster ones and undo the balance above
# Supplies are connected first because global_connect leaves out instances that are not to be touched.
flow_connect_supplies
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# the gate copies spread each bank's enable over its whole strip (smp_valid reached 165 copies along the west edge
# unbuffered, -2,017 ps at a copy's ENA), so the enables are buffered before timing repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_passes $::env(FLOW_REPAIR_PASSES)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock report
set lines {}
lappend lines "H-tree buffers"
lappend lines [format "%-24s %-22s %9s %9s" buffer cell x_um y_um]
foreach inst $tree_buffers {
  lassign [$inst getLocation] x y
  lappend lines [format "%-24s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
lappend lines "" "H-tree runs"
foreach run $tree_runs {
  lappend lines [format "%-24s %9.3f um" {*}$run]
}
lappend lines "" "delay buffers ahead of the tiles: $tile_delays, ahead of every tap: $shared_delays"
lappend lines "" "taps of the top's registers, with the tiles' registers less the tap's (ps)"
set first [lindex $::env(FLOW_CORNERS) 0]
lappend lines [format "%-16s %9s %9s %9s %7s %9s %9s %12s %12s" tap x_um y_um registers delays {*}$::env(FLOW_CORNERS) \
  "least $first" "most $first"]
set gaps [tap_gaps]
set arrivals {}
foreach pin [register_pins $tree_clock] {
  dict lappend arrivals [dict get $register_taps [[sta::sta_to_db_inst [$pin instance]] getName]] [clock_arrival $pin $first]
}
dict for {tap entry} $taps {
  lassign [[$block findInst htree_tap_$tap] getLocation] x y
  set times [dict get $arrivals $tap]
  lappend lines [format "%-16s %9.3f %9.3f %9d %7d %s %12.1f %12.1f" htree_tap_$tap [expr {$x / double($micron)}] \
    [expr {$y / double($micron)}] [llength $times] [dict get $tap_delays $tap] \
    [join [lmap scene $::env(FLOW_CORNERS) {format %9.1f [dict get $gaps $tap $scene]}] " "] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
lappend lines "" "insertion delay at the tile clock pins (ps)"
lappend lines [format "%-24s %9s %9s" pin {*}$::env(FLOW_CORNERS)]
set tile_pins [tile_pins]
set register_pins [register_pins $tree_clock]
set tile_arrivals {}
foreach pin $tile_pins {
  set values {}
  foreach scene $::env(FLOW_CORNERS) {
    set value [clock_arrival $pin $scene]
    dict lappend tile_arrivals $scene $value
    lappend values [format %9.1f $value]
  }
  lappend lines [format "%-24s %s" [get_full_name $pin] [join $values " "]]
}
set rows {}
foreach scene $::env(FLOW_CORNERS) {
  set tile_times [dict get $tile_arrivals $scene]
  set latency [tile_latency $scene]
  set top [lmap pin $register_pins {clock_arrival $pin $scene}]
  set reached [concat [lmap value $tile_times {expr {$value + $latency}}] $top]
  dict lappend rows "tile clock pins, least" [tcl::mathfunc::min {*}$tile_times]
  dict lappend rows "tile clock pins, most" [tcl::mathfunc::max {*}$tile_times]
  dict lappend rows "tile register arrival (abstract)" $latency
  dict lappend rows "tile registers, mean" [expr {[mean $tile_times] + $latency}]
  dict lappend rows "top registers, least" [tcl::mathfunc::min {*}$top]
  dict lappend rows "top registers, most" [tcl::mathfunc::max {*}$top]
  dict lappend rows "top registers, mean" [mean $top]
  dict lappend rows "skew across both levels" [expr {[tcl::mathfunc::max {*}$reached] - [tcl::mathfunc::min {*}$reached]}]
  foreach clock $other_clocks {
    set arrivals [lmap pin [register_pins $clock] {clock_arrival $pin $scene}]
    dict lappend rows "$clock registers, least" [tcl::mathfunc::min {*}$arrivals]
    dict lappend rows "$clock registers, most" [tcl::mathfunc::max {*}$arrivals]
  }
}
lappend lines "" [format "%-36s %9s %9s" "figure (ps)" {*}$::env(FLOW_CORNERS)]
dict for {figure values} $rows {
  lappend lines [format "%-36s %s" $figure [join [lmap value $values {format %9.1f $value}] " "]]
}
lappend lines "" "registers of $tree_clock on the top: [llength $register_pins]"
set handle [open $reports/4_cts_clock.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
report_clock_skew -setup -digits 1 >> $reports/4_cts_clock.rpt

flow_connect_supplies
flow_check_supplies
flow_reports 4_cts
flow_save 4_cts
