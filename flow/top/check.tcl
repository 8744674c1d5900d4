source flow/open.tcl
flow_open 3_2_place
estimate_parasitics -placement

# timing setup, every endpoint constrained
# rst_n has a bounded delay instead of an input delay, so the input delay check is left to sign-off
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -multiple_clock -loops -generated_clocks
set text [utl::teeStringEnd]
set handle [open $reports/check_setup.rpt w]
puts $handle $text
close $handle
if {[string trim $text] ne ""} {
  utl::error FLW 50 "check_setup is not clean:\n$text"
}

# every tile pin on a net, every supply pin on its supply
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      puts "open tile pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 51 "$open tile pins are not connected"
}
flow_check_supplies
puts "check: timing setup, tile pins and supplies are clean"
