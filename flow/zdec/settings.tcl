set design zdec
set threads 8

# floorplan: an L, the northeast quarter belongs to the host interface
set die_width 640.0
set die_height 320.0
set notch {320.0 160.0 640.0 320.0}
set site_width 0.054
set row_height 0.270
set lane_x_step 0.432
set lane_halo 1.0
set max_channel 12.0
set merge_column {320.0 420.0}

# the hub holds the link senders
set hub {320.0 100.0 420.0 160.0}

# the corner west of the hub and below the upper lane row is kept free for the buffers and wires of a
# revision with the output stream on the notch's west wall
set wall_corner {314.0 100.0 320.0 197.1}
set hub_patterns {u_dispatch.u_link_credit.*}

# lane rows as {name first count x_from x_to y orientation}
set lane_rows {
  west_upper 0 3   0.0 320.0 top MX
  west_lower 3 3   0.0 320.0 0.0 R0
  east       6 2 420.0 640.0 0.0 R0
}

# pins, each list from the south or west end of its edge; the clock pin sits at the middle of the
# spine, where its trunk starts, and the ECO revision moves the output stream to the notch's west wall,
# below the upper lane row
set west_pins {s_axis_* clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_en scan_in* scan_out*}
set south_pins {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tid* m_axis_tuser* m_axis_tdata*}
set notch_wall_pins $south_pins
set clock_pin clk
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
# the lower lane row's top and the upper row's foot, as the floorplan places them
set spine {122.85 197.10}
set pin_order pins/zdec_base.pins

# scan
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set sync_pattern {sync[^.]*\.stage[12]\M}
set scan_chains {clk {32 33 34} pclk {35}}
set chain_band 10.0

# routing and grid
set signal_layers M2-M7
set clock_layers M2-M7
set top_layer M7
set tap_distance 25
set rail_strap {M5 0.12 0.072 5.4 1.5}
set m6_strap {0.288 0.096 10.8 2.0}
set m7_strap {0.544 0.128 21.6 4.0}
set via_cut_pitch {0.08 0.08}

# decap in fF, a quarter of it beside the clock cells
set decap_target 84500
set decap_clock_share 0.26
set decap_reach 3.0

# grid over the lanes
# offsets count from each lane's foot, so the lower row keeps the core's phase
set lane_m6_strap {0.288 0.096 2.7 2.0}

# placement and timing
set place_density 0.60
set max_fanout 24
set setup_margin 10
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# spare islands beside the units, each on its unit's clock, and a grid over the rows between the lanes
set spare_units {
  apb           u_control.u_apb_regs.*               pclk
  settings_pclk u_control.u_settings_sender.*        pclk
  snapshot_pclk u_control.u_apb_regs.*snap*          pclk
  settings_clk  u_control.u_settings_receiver.*      clk
  snapshot_clk  u_control.u_snapshot.*               clk
  counters      u_control.u_counters.*               clk
  input         u_dispatch.u_input_slice.*           clk
  parser        u_dispatch.u_chunk_parser.*          clk
  cutter        u_dispatch.u_block_cutter.*          clk
  links         u_dispatch.u_link_credit.*           clk
  merge         u_collect.u_output_merge.*           clk
  output        u_collect.u_output_slice.*           clk
}
set spare_grid {8 4}
set spare_keepouts [list $wall_corner $notch]
set spare_clearance 2.0
set spare_unit_reach 30.0

set image_width 2400

# clock: a trunk from the pin along the spine and under the notch, a branch to each lane as it passes,
# and the register tree tapped from the trunk near the hub
set trunk_buffer BUFx16f_ASAP7_75t_SL
set branch_buffer BUFx8_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL
set trunk_step 120.0
set branch_offset 4.0
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set max_skew 25
set lane_arrival_tolerance 8
set clock_route_lag 13.0
set corners {ss ff}
set clock_wire_layer M5
set hold_margin 5
set slew_margin 10
