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
set hub_patterns {u_dispatch.u_link_credit.*}

# lane rows as {name first count x_from x_to y orientation}
set lane_rows {
  west_upper 0 3   0.0 320.0 top MX
  west_lower 3 3   0.0 320.0 0.0 R0
  east       6 2 420.0 640.0 0.0 R0
}

# pins: west edge on the spine, output stream under the merge column
set west_pins {s_axis_* psel penable pwrite paddr* pwdata* prdata* pready pslverr clk pclk rst_n presetn scan_en scan_in* scan_out*}
set south_pins {m_axis_*}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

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

# placement and timing
set place_density 0.60
set max_fanout 24
set setup_margin 10
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

set image_width 2400

# clock: a trunk along the spine to the hub, a branch to each lane, and the register trees below the hub
set trunk_buffer BUFx16f_ASAP7_75t_SL
set branch_buffer BUFx8_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL
set trunk_step 120.0
set branch_offset 4.0
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set max_skew 25
set lane_arrival_tolerance 8
set corners {ss ff}
set clock_wire_layer M5
set hold_margin 5
set slew_margin 10
