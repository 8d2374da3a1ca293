# the revision's pins, from the pin-order file of the revised floorplan
set eco_pin_order [env_or ECO_PINS pins/zdec_eco.pins]

# setup repair on the stream cones: sizes, buffers and threshold swaps only, so that the logic
# stays provable and no start cell moves
set eco_setup_moves unbuffer,sizeup,buffer,vt_swap

# room between a wall pin's end and the notch's obstruction on its layer, above the end-of-line spacing
set notch_clearance 0.1

# extraction read the input stream's hold up to 9 ps under the global route's estimate, and flat
# timing, which takes the mean clock over the lanes' registers too, 6 ps under that, so the stream's
# ends are held to four times the base's margin
set eco_hold_margin [expr {4 * $hold_margin}]

# decap in the rows above and below each stream cell, over the cell's width, gives way to the repair's
# buffers; 3 um along the rows cleared 29% of the base's decap for no better timing
set decap_clearance 0.0
