create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan shift holds the enable high
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_apb [at_mean_arrival pclk]

# every port at the tester budget; the apb ports and the last chain run on pclk
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat rst_n s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tuser m_axis_tready $scan_core_in]]
set core_outputs [get_ports [concat s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tid* m_axis_tuser* $scan_core_out]]
set apb_inputs [get_ports {presetn psel penable pwrite paddr* pwdata* scan_in[35]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[35]}]
set_input_delay {*}$outside -max 4500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$outside_apb -max 4500 $apb_inputs
set_input_delay {*}$outside_apb -min 0 $apb_inputs
set_output_delay {*}$outside_apb -max 4500 $apb_outputs
set_output_delay {*}$outside_apb -min 0 $apb_outputs

# an asynchronous reset has no fixed phase, so it is bounded by the shift period with hold left out
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous and meet only in handshakes, so each crossing is bounded by the shift period with hold left out
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
