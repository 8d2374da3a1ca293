# laypnr's hold repair also pads ends that already meet the margin, by some hundred buffers in the lane;
# -hold_missed_only keeps it to the ends that miss
set hold_repair_options {-hold_missed_only}
