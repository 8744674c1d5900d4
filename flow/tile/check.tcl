source flow/open.tcl
flow_open 3_1_global_place
estimate_parasitics -placement

# timing setup, every endpoint constrained
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set text [utl::teeStringEnd]
set handle [open $reports/check_setup.rpt w]
puts $handle $text
close $handle
if {[string trim $text] ne ""} {
  utl::error FLW 40 "check_setup is not clean:\n$text"
}

# supply pins, logically, since cells are not on their rows before legalization
flow_check_supplies
puts "check: timing setup and supplies are clean"
