# Reading the shift constraints for the shift-mode hold repair (eco_shift.tcl) and its summary
# (eco_shift_summary.tcl).
#
# The shift constraints hold scan_en high at its port, and OpenSTA passes no clock through a clock gate whose test
# enable is held, so the registers behind the gates would have no clock and the port budgets no reference. As the
# flat timing script does, the case analysis moves from the port to the scan flops' SE pins, and the constraints are
# read from a copy without the port's.

# the shift constraints with the scan enable held at the scan flops, not at its port
proc read_shift_sdc {} {
  set handle [open $::env(FLOW_SDC)]
  set lines [split [read $handle] \n]
  close $handle
  set pattern {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$}
  set kept [lsearch -all -inline -not -regexp $lines $pattern]
  if {[llength $kept] != [llength $lines] - 1} {
    utl::error FLW 150 "$::env(FLOW_SDC) holds [expr {[llength $lines] - [llength $kept]}] lines of set_case_analysis 1 on scan_en, not one"
  }
  set copy $::reports/$::env(FLOW_ECO_TO)_held.sdc
  set handle [open $copy w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  set held [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name==SE"]
  if {[llength $held] == 0} {
    utl::error FLW 151 "no scan flop has an SE pin"
  }
  set_case_analysis 1 $held
  set ::env(FLOW_SDC) $copy
  flow_read_sdc
  return [llength $held]
}
