# Tile ports against the routed top: for each port of the tiles, at the one corner in FLOW_CORNERS, on the final
# database and its extracted parasitics, the data arrival at each tile's input pins and the part of the cycle that
# the top takes after each output pin, both from the tile's reference (its clock pin's arrival, midway between early
# and late, plus the tile's mean register arrival from its abstract), the instant that the tile port budgets of the
# specification count from. Inputs give the latest arrival (max paths) and the earliest (min paths); outputs give
# the period less the required time at the pin less the reference (max paths), and how long after the reference the
# top needs the output held (the hold required time at the pin less the reference, min paths). Each figure is the
# worst over the sixteen tiles and the port's bits; a pin that no timed path reaches (scan_en, held by the constraints) is listed
# as untimed.
set ::clock_tree_built 1
source flow/open.tcl
source flow/top/clock.tcl
if {[llength $::env(FLOW_CORNERS)] != 1} {
  utl::error FLW 160 "port_arrivals.tcl takes one corner, FLOW_CORNERS is '$::env(FLOW_CORNERS)'"
}
set scene $::env(FLOW_CORNERS)
flow_open 6_final
set_propagated_clock [all_clocks]
read_spef -corner $scene $::build/6_final.spef
# a report brings timing up to date before paths are read at pins
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set period [get_property [get_clocks clk] period]
set latency [tile_latency $scene]

# worst of the finite values of a property over rise and fall, or "" where no path reaches the pin
proc pin_figure {pin properties pick} {
  set values {}
  foreach property $properties {
    set value [get_property $pin $property]
    if {$value ne "" && [string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {$values eq ""} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

set inputs [dict create]
set outputs [dict create]
set untimed [dict create]
set tiles [get_cells -filter "ref_name == $::env(FLOW_MACRO)"]
if {[llength $tiles] == 0} {
  utl::error FLW 161 "no $::env(FLOW_MACRO) instance in 6_final"
}
foreach tile $tiles {
  set name [get_full_name $tile]
  set reference [expr {[clock_arrival [get_pins $name/clk] $scene] + $latency}]
  foreach pin [get_pins -of_objects $tile] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} continue
    regsub {\[[0-9]+\]$} $port {} port
    if {[get_property $pin direction] eq "input"} {
      set latest [pin_figure $pin {arrival_max_rise arrival_max_fall} max]
      set earliest [pin_figure $pin {arrival_min_rise arrival_min_fall} min]
      if {$latest eq "" || $earliest eq ""} {
        dict incr untimed $port
        continue
      }
      set latest [expr {$latest - $reference}]
      set earliest [expr {$earliest - $reference}]
      if {[dict exists $inputs $port]} {
        lassign [dict get $inputs $port] pins worst_latest worst_earliest
        dict set inputs $port [list [incr pins] [expr {max($worst_latest, $latest)}] [expr {min($worst_earliest, $earliest)}]]
      } else {
        dict set inputs $port [list 1 $latest $earliest]
      }
    } else {
      set arrival [pin_figure $pin {arrival_max_rise arrival_max_fall} max]
      set slack [pin_figure $pin {slack_max_rise slack_max_fall} min]
      set held ""
      foreach rf {rise fall} {
        set early [pin_figure $pin arrival_min_$rf min]
        set margin [pin_figure $pin slack_min_$rf min]
        if {$early ne "" && $margin ne ""} {
          # hold slack is the arrival less the required time
          set needed [expr {$early - $margin - $reference}]
          set held [expr {$held eq "" ? $needed : max($held, $needed)}]
        }
      }
      if {$arrival eq "" || $slack eq "" || $held eq ""} {
        dict incr untimed $port
        continue
      }
      # the time that the top takes after the pin: reference plus period less the required time at the pin
      set taken [expr {$reference + $period - ($arrival + $slack)}]
      if {[dict exists $outputs $port]} {
        lassign [dict get $outputs $port] pins worst worst_held
        dict set outputs $port [list [incr pins] [expr {max($worst, $taken)}] [expr {max($worst_held, $held)}]]
      } else {
        dict set outputs $port [list 1 $taken $held]
      }
    }
  }
}

set lines [list "tile ports against the top at $scene, from 6_final and its extracted parasitics (ps)" \
  [format "tile register arrival %.1f from the abstract, period %.1f" $latency $period] "" \
  [format "%-16s %6s %14s %14s" input pins latest earliest]]
foreach port [lsort [dict keys $inputs]] {
  lassign [dict get $inputs $port] pins latest earliest
  lappend lines [format "%-16s %6d %14.1f %14.1f" $port $pins $latest $earliest]
}
lappend lines "" [format "%-16s %6s %14s %14s" output pins taken held]
foreach port [lsort [dict keys $outputs]] {
  lassign [dict get $outputs $port] pins taken held
  lappend lines [format "%-16s %6d %14.1f %14.1f" $port $pins $taken $held]
}
lappend lines "" [format "%-16s %6s" untimed pins]
dict for {port pins} $untimed {
  lappend lines [format "%-16s %6d" $port $pins]
}
set handle [open $reports/6_port_arrivals_$scene.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
