source flow/open.tcl

flow_read_lefs
flow_read_libraries
read_verilog $build/1_synth.v
link_design $top
flow_read_sdc
flow_setup_timing

# scan flops
# DFFHQN has no scan twin of its own, so each flop is rebuilt as the SDFH of its size under the same name
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $name] && ![string match DFFHQNx* $name]} {
    utl::error FLW 10 "[$inst getName] is a $name, which has no scan flop to replace it"
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $name -> size tag]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# square core at the starting utilization of the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set row_height 0.270
set rows [expr {int(ceil(sqrt($cell_area / $::env(FLOW_UTILIZATION)) / $row_height))}]
set core_side [expr {$rows * $row_height}]
set margin $::env(FLOW_CORE_MARGIN)
set die_side [expr {$core_side + 2 * $margin}]
puts [format "cell area %.1f um2, core %.3f um, die %.3f um" $cell_area $core_side $die_side]
initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
flow_set_layers

# one tie cell for each load
repair_tie_fanout TIELOx1_ASAP7_75t_$::env(FLOW_TAG)/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$::env(FLOW_TAG)/H

# taps and end caps by the platform's script (25 um)
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_$::env(FLOW_TAG)
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

set handle [open $reports/2_1_floorplan_summary.rpt w]
puts $handle [format "scan flops   %d" $swapped]
puts $handle [format "cell area    %.1f um2" $cell_area]
puts $handle [format "core         %.3f x %.3f um" $core_side $core_side]
puts $handle [format "die          %.3f x %.3f um" $die_side $die_side]
puts $handle [format "utilization  %.2f %%" [expr {100.0 * $cell_area / ($core_side * $core_side)}]]
close $handle

flow_save 2_1_floorplan
