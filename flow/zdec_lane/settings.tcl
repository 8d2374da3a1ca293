set design zdec_lane
set threads 8

# floorplan
set target_utilization 0.60
set utilization_tolerance 1.0
# placed and routed area of cells and taps over the synthesized cells' (scan twins counted): 1.051 placed
# and 1.088 routed at commit b60fd6b; the core is sized for their mean, so that both stages measure 60%
set cell_growth 1.069
# the outline's spine bound fixes the lane's height, so the lane grows in width
set core_rows 447
set core_margin 1.08
set site_width 0.054
set row_height 0.270
set halo 2.0
set bank_channel 6.0
set tap_distance 25

# staging by the input pins, tile banks flush with the south edge in pairs facing their channel
set staging_master sram2p_128x64
set bank_master sram2p_64x64
set staging_facing E
set bank_facing {E W E W}

# grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# pins on the north edge, as shares of its length
set pin_layers {M4 M5}
set pin_groups {
  input   {0.04 0.40} {in_valid in_last in_data* out_credit}
  control {0.42 0.58} {clk rst_n scan_en scan_in* scan_out*}
  output  {0.60 0.96} {out_valid out_last out_error out_index* out_data* in_credit}
}

# scan, with the area of the scan twins counted in the core size
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set sync_pattern {sync[^.]*\.stage[12]\M}
set scan_chains {clk {0 1 2 3}}
set chain_band 10.0

# placement; deposit array flops keep a site free on each side for the read port muxes
set place_density 0.68
set deposit_pattern {*u_deposit.*}
set deposit_padding 1
set max_fanout 24
set setup_margin 10
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# spare islands on a grid over the core, clear of the SRAMs and of the tile-bank channels and their mouths
set spare_units {}
set spare_grid {4 5}
set spare_keepouts {}
set spare_clearance 4.0
set spare_unit_reach 20.0

# routing; an M1 wire that crosses a pin's arm at a cell's via 0 breaks V0.M1.AUX.3, which the router
# does not check, so signal wires start on M2
set bottom_layer M2
set signal_layers M2-M5
set clock_layers M2-M5
set top_layer M5

# decap in fF, a quarter of it beside the clock cells
set decap_target 16950
set decap_clock_share 0.25
set decap_reach 3.0

set image_width 1000
