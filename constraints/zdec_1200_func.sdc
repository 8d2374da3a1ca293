create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_apb [at_mean_arrival pclk]

# input stream
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -max 360 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# output stream
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tid* m_axis_tuser*}]
set_input_delay {*}$outside -max 380 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 380 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# apb
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside_apb -max 4500 $apb_inputs
set_input_delay {*}$outside_apb -min 0 $apb_inputs
set_output_delay {*}$outside_apb -max 4500 $apb_outputs
set_output_delay {*}$outside_apb -min 0 $apb_outputs

# scan ports carry nothing in functional mode, so the outside keeps only 50 ps of the period
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 50 [get_ports $scan_core_in]
set_input_delay {*}$outside -min 0 [get_ports $scan_core_in]
set_output_delay {*}$outside -max 50 [get_ports $scan_core_out]
set_output_delay {*}$outside -min 0 [get_ports $scan_core_out]
set_input_delay {*}$outside_apb -max 50 [get_ports {scan_in[35]}]
set_input_delay {*}$outside_apb -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$outside_apb -max 50 [get_ports {scan_out[35]}]
set_output_delay {*}$outside_apb -min 0 [get_ports {scan_out[35]}]

# resets, asynchronous into their synchronizers
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$outside_apb 0 [get_ports presetn]
# an asynchronous reset has no fixed phase, so it is bounded by the clk period with hold left out
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous and meet only in handshakes, so each crossing is bounded by the clk period with hold left out
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# the counter snapshot holds from its acknowledge until the next request, so its read path to the apb outputs gets the pclk period, as a pclk register would
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_ports {prdata* pslverr}]
