set threads 7

# floorplan; the repaired read paths of the tile banks crowd the mouths of the 6 um channels between
# facing banks, so the channels are widened inside the same core
set bank_channel 7.5

# routing; an M1 wire that crosses a pin's arm at the cell's via 0 breaks V0.M1.AUX.3, which the router
# does not check, and the wider channels leave M2 to M5 room for every signal
set bottom_layer M2

# decap in fF for the grade's switched charge
set decap_target 17670
set decap_clock_share 0.27
