source flow/open.tcl
flow_open 2_3_pdn

global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY)

# scan chain by location, snaking through bands of ten rows
set block [ord::get_db_block]
set band_height [expr {10 * 270 * [$block getDbUnitsPerMicron] / 1000}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set previous [[$block findBTerm scan_in] getNet]
foreach entry $flops {
  set flop [lindex $entry 2]
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}

# scan_out leaves the tie cell of the RTL for the last flop of the chain
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 30 "[$net getName] has no driver"
}
set scan_out [$block findBTerm scan_out]
set output [driver [$scan_out getNet]]
if {[string match BUF* [[[$output getInst] getMaster] getName]]} {
  set input [[$output getInst] findITerm A]
  set tied [$input getNet]
  $input disconnect
  $input connect $previous
} else {
  set tied [$scan_out getNet]
  $scan_out connect $previous
}
set tie [[driver $tied] getInst]
if {![string match TIE* [[$tie getMaster] getName]] || [llength [$tied getITerms]] != 1} {
  utl::error FLW 31 "scan_out was not tied low by a tie cell of its own"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tied
puts "scan chain: [llength $flops] flops"

# port buffers and electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

flow_connect_supplies
flow_check_supplies
flow_reports 3_1_global_place
flow_save 3_1_global_place
