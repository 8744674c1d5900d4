# Detailed routing of an ECO round: the nets that eco.tcl changed are routed beside the kept wires, antennas are
# repaired, and the round's report gets its violation and antenna counts. The router runs once a session: when it
# stops on a pin without access (DRT-1231), the wires of that pin's cell are taken off, the database is saved as
# FLOW_ECO_TO_retry and the session exits with code 3, and flow/retry.sh starts a new session from it.
set ::flow_scan_free 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/top/clock.tcl
set retry $::env(FLOW_ECO_TO)_retry
if {[file exists $::build/$retry.odb]} {
  flow_open $retry
} else {
  flow_open $::env(FLOW_ECO_TO)_global_route
}
set_routing_layers -signal $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(FLOW_CLOCK_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER) $::env(FLOW_LAYER_ADJUSTMENT)
if {![grt::have_routes]} {
  utl::error FLW 110 "the database of $::env(FLOW_ECO_TO) holds no global routes"
}
set block [ord::get_db_block]

proc route_violations {text} {
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
  if {$counts eq ""} {
    utl::error FLW 103 "the detailed router printed no violation count"
  }
  return [lindex $counts end]
}

# The router stopped with DRT-1231 on a kept pin whose access a new neighbour had taken, so the wires of that
# cell's nets are taken off as well and the routing starts again in a new session.
proc route_changed {arguments} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return [route_violations $text]
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$pins eq ""} {
    error $message
  }
  foreach {line pin} $pins {
    # the database keeps the escapes of bus brackets in names, as the router prints them
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 108 "the router named $pin, whose cell the database does not hold"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "wires of [$inst getName] taken off after DRT-1231"
  }
  flow_save $::env(FLOW_ECO_TO)_retry
  puts "saved as $::env(FLOW_ECO_TO)_retry for a new routing session"
  exit 3
}

set route_arguments [list -output_drc $reports/$::env(FLOW_ECO_TO)_drc.rpt -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) \
  -save_guide_updates -verbose 1]
set violations [route_changed $route_arguments]
for {set round 0} {$round < $::env(FLOW_ANTENNA_ITERATIONS)} {incr round} {
  if {![repair_antennas]} break
  set violations [route_changed $route_arguments]
}
set antennas [check_antennas -report_file $reports/$::env(FLOW_ECO_TO)_antennas.rpt]
if {![design_is_routed]} {
  utl::error FLW 104 "some nets are not routed after the ECO"
}

connect_supplies_with_tree
flow_check_supplies
set handle [open $reports/$::env(FLOW_ECO_TO)_changes.rpt a]
puts $handle [format "drc          %d" $violations]
puts $handle [format "antennas     %d" $antennas]
puts $handle [format "routing sessions %d" [expr {[info exists ::env(FLOW_RETRY_SESSION)] ? $::env(FLOW_RETRY_SESSION) : 1}]]
close $handle
if {$violations > 0} {
  flow_save $::env(FLOW_ECO_TO)_failed
  utl::error FLW 105 "the ECO's detailed routing left $violations violations, see $reports/$::env(FLOW_ECO_TO)_drc.rpt"
}
if {$antennas > 0} {
  flow_save $::env(FLOW_ECO_TO)_failed
  utl::error FLW 106 "$antennas nets break the antenna rules after the ECO, see $reports/$::env(FLOW_ECO_TO)_antennas.rpt"
}
file delete -force $::build/$retry.odb
flow_save $::env(FLOW_ECO_TO)
