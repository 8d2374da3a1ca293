create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# lane link, 55% of the period outside the lane (458 of 833 ps)
set link_inputs [get_ports {rst_n in_valid in_last in_data* in_credit}]
set link_outputs [get_ports {out_credit out_valid out_last out_error out_index* out_data*}]
set_input_delay {*}$outside -max 458 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 458 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan ports, idle here and wired like the link
set_input_delay {*}$outside -max 458 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 458 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
