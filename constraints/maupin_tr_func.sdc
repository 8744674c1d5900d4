# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock trees
# Every pin of both trees is held to the 60 ps that sign-off allows at the register clock pins, at every corner, so
# that the slow corner's tree slew does not add to its insertion delay and skew.
set_max_transition -clock_path 60 [all_clocks]

# data pins
# The tile's timing model carries no pin limits, so the top's nets into the tiles were held to nothing: on the
# layout of fec5ce1, 336 tile input pins read over 320 ps at SS (worst 1.26 ns). Every pin gets the library's
# 320 ps, the tiles' pins included.
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls, left free while the flow places and repairs so that their nets are buffered
if {![info exists ::flow_scan_free]} {
  # functional mode holds the scan enable low, so every clock gate follows its own enable
  set_case_analysis 0 [get_ports scan_en]
  # functional mode holds scan_mode low, so rst_n reaches the compute domain only through its synchronizer
  set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set sample_ports [get_ports {smp_valid smp_data*}]
set symbol_ports [get_ports {sym_valid* sym_data*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_load 2 $sample_ports
set_load 10 $symbol_ports
set_load 5 [concat $ahb_inputs $ahb_outputs]
set_load 5 [get_ports {clk hclk rst_n hresetn scan_en scan_mode scan_in* scan_out*}]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# samples and symbols
set_input_delay {*}$compute -max 380 $sample_ports
set_input_delay {*}$compute -min 0 $sample_ports
set_output_delay {*}$compute -max 425 $symbol_ports
set_output_delay {*}$compute -min 0 $symbol_ports

# ahb-lite slave
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# scan chains, chain 17 on hclk
# the compute chains cross the die to reach the south edge, and their ports carry nothing while scan_en is low,
# so they get 100 ps of the cycle outside instead of the sample and symbol budgets
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend compute_scan_in [get_ports "scan_in\[$chain\]"]
  lappend compute_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$compute -max 100 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 100 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[17]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[17]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[17]}]

# test controls in the flow
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$compute -max 300 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$compute -min 0 [get_ports {scan_en scan_mode}]
  # both are static while the clocks run, so the flow only buffers their nets and repairs no timing from them
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# compute reset
# rst_n asserts asynchronously at the synchronizer's two flops, and their capture register takes the assertion on one
# clk edge for every copy of the compute reset; the port's paths are bounded to one compute cycle
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# removal at the synchronizer is left out because rst_n releases through two flops
set_false_path -hold -from [get_ports rst_n]

# register handshake between hclk and clk
set fabric_words [get_cells {u_ahb_slave.request*_reg}]
set compute_words [get_cells {compute_reset_n_reg u_reg_block.acknowledge_reg u_reg_block.u_request_sync.stage_2_reg u_reg_block.read_data*_reg}]
# the request and its held address and data settle within one compute cycle, before the request has passed its two-stage synchronizer
set_max_delay 941 -ignore_clock_latency -from $fabric_words -to [get_clocks clk]
# the held words change only while the request is low, so a hold check at the compute side has no meaning
set_false_path -hold -from $fabric_words -to [get_clocks clk]
# the acknowledge, the read word and the compute reset flag settle within one compute cycle, before their hclk synchronizers pass them on
set_max_delay 941 -ignore_clock_latency -from $compute_words -to [get_clocks hclk]
# the read word changes only while the acknowledge is low, so a hold check at the fabric side has no meaning
set_false_path -hold -from $compute_words -to [get_clocks hclk]
