set threads 7

# grid over the lanes; at 1.2 GHz the 0.288 um straps dropped 1.59% on VDD at the lanes' pins, above the
# top's 1.5%, and the next width of the M6 width table cuts the resistance along them by 31%
set lane_m6_strap {0.416 0.096 2.7 2.0}

# decap in fF for the grade's switched charge
set decap_target 83850

# the input stream's paths, through the hold buffers that the fast corner asks for, read up to 13 ps worse
# after extraction than at the repaired global route, so repairs keep a wider setup margin here
set setup_margin 25
