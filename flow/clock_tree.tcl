# Clock tree procedures shared by the tile's and the top's flows

# clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene && [string match "*(clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {$times eq ""} {
    utl::error FLW 78 "no propagated clock reaches [get_full_name $pin] at $scene"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock drivers whose sinks see more than the given slew at any corner loaded, each taken one size up until it
# meets it or has no larger size, and left to the legalizer; returns the count and the report lines
proc size_clock_drivers {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {BUF {x2 x3 x4 x5 x6f x8 x10 x12 x12f x16f x24} ICG {x2 x3 x4 x5 x6p67DC x8DC}}
  set resized 0
  set lines [list [format "%-40s %-24s %-24s %9s %9s" net from to before after]]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver eq "NULL" || $sinks eq ""} continue
    set slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
    if {$slew <= $limit} continue
    set first [[$driver getMaster] getName]
    if {![regexp {^(BUF|ICG)(x[0-9a-zA-Z]+)_(.*)$} $first -> family size suffix]} continue
    set before $slew
    set ladder [dict get $sizes $family]
    set untouchable [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    # A larger size loads the driver's own input net. Where a port drives that net (the clk and hclk entry
    # buffers, driven through the port by the constraints' driving cell) no driver can be sized to mend it, so a
    # step that takes the input over the limit, and over where it stood, is undone and ends the ladder.
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getBTerms] eq ""} continue
      get_pins "[$driver getName]/[[$iterm getMTerm] getName]"
    }]
    set input_slew [expr {$inputs eq "" ? 0 : [tcl::mathfunc::max {*}[lmap pin $inputs {get_property $pin slew_max}]]}]
    for {set step [expr {[lsearch -exact $ladder $size] + 1}]} {$step > 0 && $step < [llength $ladder] && $slew > $limit} {incr step} {
      set master [$db findMaster $family[lindex $ladder $step]_$suffix]
      if {$master eq "NULL"} continue
      set previous [$driver getMaster]
      $driver swapMaster $master
      if {$inputs ne ""} {
        set input_after [tcl::mathfunc::max {*}[lmap pin $inputs {get_property $pin slew_max}]]
        if {$input_after > $limit && $input_after > $input_slew} {
          $driver swapMaster $previous
          break
        }
      }
      set slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
    }
    $driver setDoNotTouch $untouchable
    if {[[$driver getMaster] getName] ne $first} {
      $driver setPlacementStatus PLACED
      incr resized
    }
    lappend lines [format "%-40s %-24s %-24s %9.1f %9.1f" [$net getName] $first [[$driver getMaster] getName] $before $slew]
  }
  return [list $resized $lines]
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
