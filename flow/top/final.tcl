# functional constraints, with the test controls held as sign-off holds them
set ::clock_tree_built 1
source flow/open.tcl
# the last routing stage
flow_open $::env(FLOW_FINAL_FROM)
set_propagated_clock [all_clocks]

# fill and supplies
filler_placement $::env(FLOW_FILL_CELLS)
check_placement -verbose
flow_connect_supplies
flow_check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# a net named like an instance makes the netlist invalid Verilog, where both share one namespace: the clock
# tree's script names each buffer and the net that it drives alike, so such nets take a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      utl::error FLW 97 "cannot rename net $name, ${name}_net exists"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

flow_save 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# parasitics, one extraction read at both corners
foreach {layer resistance} $::env(FLOW_GRID_LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $build/6_final.spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}

# figures of the routing stages
proc stage_figure {stage name} {
  set handle [open $::reports/${stage}_summary.rpt]
  set text [read $handle]
  close $handle
  # the last of them, from the last round of a stage that runs several
  set values [regexp -all -inline -line "^$name\\s+(\\d+)\\s*\$" $text]
  if {$values eq ""} {
    utl::error FLW 90 "${stage}_summary.rpt gives no $name"
  }
  return [lindex $values end]
}

proc slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc negative_slack {scene side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

set prefix $reports/6_final
set figures [flow_cell_figures]
set antennas [check_antennas -report_file ${prefix}_antennas.rpt]
set lines {}
lappend lines [format "cells        %d" [dict get $figures cells]]
lappend lines [format "flops        %d" [dict get $figures flops]]
lappend lines [format "cell area    %.1f um2" [dict get $figures area]]
dict for {tag count} [dict get $figures vt] {
  lappend lines [format "vt %-2s        %d (%.1f %%)" $tag $count [expr {100.0 * $count / max(1, [dict get $figures cells])}]]
}
# transition at the tiles' clock pins, which the tiles' clock arrival views assume (flow/tile.mk)
set tile_clock_slew 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(FLOW_MACRO)"]] {
  if {[get_property $pin lib_pin_name] eq "clk"} {
    set tile_clock_slew [expr {max($tile_clock_slew, [get_property $pin slew_max])}]
  }
}
lappend lines [format "tile clock pin slew %.1f ps, the tile views assume %s ps at SS" $tile_clock_slew \
  $::env(FLOW_TILE_CLOCK_SLEW_PS)]
lappend lines [format "overflow     %d" [stage_figure 5_1_global_route overflow]]
lappend lines [format "drc          %d" [stage_figure $::env(FLOW_FINAL_FROM) drc]]
lappend lines [format "antennas     %d" $antennas]
foreach scene $::env(FLOW_CORNERS) {
  lappend lines [format "setup wns %-2s %.1f ps" $scene [slack $scene max]]
  lappend lines [format "setup tns %-2s %.1f ps" $scene [negative_slack $scene max]]
  lappend lines [format "hold wns %-2s  %.1f ps" $scene [slack $scene min]]
  lappend lines [format "hold tns %-2s  %.1f ps" $scene [negative_slack $scene min]]
}
set handle [open ${prefix}_summary.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

foreach scene $::env(FLOW_CORNERS) {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1 > ${prefix}_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
report_clock_skew -setup -digits 1 > ${prefix}_clock.rpt
report_clock_skew -hold -digits 1 >> ${prefix}_clock.rpt
report_cell_usage -verbose -file ${prefix}_cells.rpt
source flow/top/net_classes.tcl
report_net_classes ${prefix}_net_classes.rpt
report_design_area
