create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift holds the enable high
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAM views are typical only, so they take a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sram2p_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sram2p_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at the tester budget
set inputs [get_ports {rst_n in_valid in_last in_data* in_credit scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 $outputs
set_output_delay {*}$outside -min 0 $outputs
