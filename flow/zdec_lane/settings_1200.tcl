set threads 7

# floorplan; the repaired read paths of the tile banks crowd the mouths of the 6 um channels between
# facing banks, so the channels are widened inside the same core
set bank_channel 7.5
