# clk
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drive and load, every port from or into a buffer of the top
# the abstract's views are written without them, because write_timing_model counts them into every arc and pin
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_inputs]
  set_load 5 [all_outputs]
}

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# window, phase and write bus from the transport and broadcast registers
set broadcast [get_ports {win_* phs_* tile_index* cfg_*}]
set_input_delay {*}$outside -max 450 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# synchronous reset
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# symbols to the east strip, detector sum to the spine
set results [get_ports {sym_* ted_*}]
set_output_delay {*}$outside -max 500 $results
set_output_delay {*}$outside -min 0 $results

# scan_en is held low in functional operation, and the shift mode times it at 10 ns
set_case_analysis 0 [get_ports scan_en]

# scan chain ports
set_input_delay {*}$outside -max 450 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
