# usage: sta -no_init -exit scripts/flat_timing.tcl, one session for each corner and mode, as scripts/flat_timing.py runs it
source [file join [file dirname [info script]] flat_design.tcl]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set report_path [setting FLAT_REPORT]
set ideal [setting FLAT_IDEAL 0]
need_file [setting FLAT_SDC]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves its registers untimed in shift,
# so the enable is held on the scan flops' SE pins instead of on its port. That is done before the SDC is read: the
# SDC's port budgets count from the register nearest the clock's mean arrival, measured as the SDC is read, and with
# the port held the gated registers had no clock then, so the budgets counted from an ungated register (hclk's
# u_ahb_slave.state[0]_reg, 66.9 ps at FF against 94 to 109 ps at the gated slave registers in the seventh closure
# run), which sign-off does not do. The SDC is read from a copy without its case analysis on the port.
set held [setting FLAT_HELD_ENABLE none]
set sdc $::env(FLAT_SDC)
if {$held ne "none"} {
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set pattern "^\\s*set_case_analysis\\s+1\\s+\\\[get_ports\\s+\\{?$held\\}?\\\]\\s*$"
  set kept [lsearch -all -inline -not -regexp $lines $pattern]
  if {[llength $kept] != [llength $lines] - 1} {
    puts "flat_timing: $sdc holds [expr {[llength $lines] - [llength $kept]}] lines of set_case_analysis 1 on port $held, not one"
    exit 1
  }
  set sdc [file rootname $report_path]_held.sdc
  set handle [open $sdc w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name==SE"]
}

# constraints, with the clocks propagated once a tree is built
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

set report [open $report_path w]
puts $report "session corner $corner mode $mode top $top tiles $tiles ideal $ideal held $held"

# parasitic coverage
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "flat_timing: report_parasitic_annotation gave no counts"
  exit 1
}

# a driver without parasitics counts only where its net has loads, since extraction skips unused inputs
if {$unannotated > 0 || $partial > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set unloaded 0
  set section ""
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {[string match "Found*" $name]} {
      set section [expr {[string match "*partially*" $name] ? "partial" : "unannotated"}]
      continue
    }
    if {$name eq "" || $section ne "unannotated"} continue
    # a port's net carries the port's name, a pin's net is found through the pin
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      continue
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      incr unloaded
    }
  }
  set unannotated [expr {max(0, $unannotated - $unloaded)}]
  set handle [open [file rootname $report_path]_unannotated.rpt w]
  puts $handle $listing
  puts $handle "$unloaded of them drive no load"
  close $handle
}
puts $report "annotation unannotated $unannotated partial $partial"

# slack and the worst paths
foreach {side name} {max setup min hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $report [format "%s_wns_ps %.2f" $name $wns]
  puts $report [format "%s_tns_ps %.2f" $name $tns]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > [file rootname $report_path]_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > [file rootname $report_path]_hold.rpt

# clock tree: every pin reached from a clock source through wires, buffers, inverters and gates
proc clock_network {} {
  set found [dict create]
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend frontier $source
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      set name [get_full_name $pin]
      if {[dict exists $found $name]} continue
      dict set found $name $pin
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] in {wire combinational}} {
            set to [$edge to_pin]
            if {[sta::is_clock $to]} {
              lappend next $to
            }
          }
        }
        $edges finish
      }
    }
    set frontier $next
  }
  return $found
}

set network [clock_network]
set worst_slew -1
set worst_pin ""
set sinks 0
foreach {name pin} $network {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
puts $report [format "clock_slew pins %d worst_ps %.2f at %s" [dict size $network] $worst_slew $worst_pin]

# arrival of the active edge at each register of a clock, midway between early and late
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set count 0
  set unreached 0
  set low ""
  set high ""
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e12 || abs($late) > 1e12} {
      incr unreached
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    incr count
    if {$low eq "" || $arrival < [lindex $low 0]} {
      set low [list $arrival [get_full_name $pin]]
    }
    if {$high eq "" || $arrival > [lindex $high 0]} {
      set high [list $arrival [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    puts $report "clock_arrival $clock_name registers 0 unreached $unreached"
    continue
  }
  puts $report [format "clock_arrival %s registers %d unreached %d earliest_ps %.2f at %s latest_ps %.2f at %s" \
    $clock_name $count $unreached [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]]
}
puts $report "end"
close $report
