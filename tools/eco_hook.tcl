# laypnr prices a repair step by its area; in the revision's stream cones, with room to spare, setup repair
# stopped 10 to 15 ps short at that price, so each step may cost more area there
set_opt_config -area_per_period 20
