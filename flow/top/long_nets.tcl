# The router takes a layer range for clock nets only, so long nets are marked as clock nets while they are routed
# and restored after it.
proc mark_long_nets {length} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set marked {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$span > $length} {
      $net setSigType CLOCK
      lappend marked $net
    }
  }
  return $marked
}

proc restore_long_nets {nets} {
  foreach net $nets {
    $net setSigType SIGNAL
  }
}
