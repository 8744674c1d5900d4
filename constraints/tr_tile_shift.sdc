# clk in shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift holds the scan enable high, which selects SI on every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets as in functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# chain ends
set_input_delay {*}$outside -max 450 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# functional ports
set broadcast [get_ports {win_* phs_* tile_index* cfg_*}]
set_input_delay {*}$outside -max 450 $broadcast
set_input_delay {*}$outside -min 0 $broadcast
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set results [get_ports {sym_* ted_*}]
set_output_delay {*}$outside -max 500 $results
set_output_delay {*}$outside -min 0 $results
