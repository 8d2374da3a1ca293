run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
first_synthesis,zdec_lane,synthesis,2 (estimate),not reported,not run,not run,not run,5395.7,0e1624a
first_synthesis,zdec,synthesis,-3 (estimate),not reported,not run,not run,not run,8486.9,56f943b
first_placement,zdec_lane,detail_place,59.8,0,3.7 (ideal clock),not run,not run,4486.7,023e2c3
first_placement,zdec,detail_place,-177.4,-2310.8,not run,not run,not run,11329.0,023e2c3
second_placement,zdec,detail_place,79.5,0,24.7 (ideal clock),not run,not run,11613.2,bd66de5
third_placement,zdec,detail_place,79.1,0,not reported,not run,not run,11398.2,2991972
lane_route,zdec_lane,final,36.7 (flow) / 43.7 (sign-off),0,4.9 (FF),0,0 (router),not reported,b7e2df0
top_route,zdec,final,104.7 (flow),0,6.5 (FF),1 (repaired route),0 (router),12556.6,0e42707
lane_pin_vias,zdec_lane,final,36.7 (flow) / 43.6 (sign-off),0,5.0 (FF) / 5.3 (sign-off),0,0 (router); 0 sign-off,not reported,dee9d37
lane_utilization,zdec_lane,final,29.6 (flow) / 37.0 (sign-off),0,4.8 (FF flow) / 4.7 (sign-off),0,0 (router); 0 sign-off,4549.3,53089e9
top_clock_repair,zdec,final,102.2 (flow),0,8.1 (FF),0 (repaired route),0 (router),not reported,465df62
top_grid,zdec,final,94.4 (flow),0,7.7 (FF),2 (repaired route),0 (router),not reported,a30506c
eco,zdec_eco,final,20.3 (flow),0,7.7 (FF),not reported (incremental),0 (router),not reported,1fa9e3d
eco_wall_guard,zdec_eco,final,17.2 (sign-off; flow 19.4),0,7.6 (FF sign-off),not reported (incremental),0 (router); 0 at the wall (wall check); sign-off routing pass,11155.3,8ec66d3
release_1_0,zdec,final,120.4 (sign-off),0,8.6 (FF sign-off),not reported,0 sign-off (423 windows),10958.7,50fd053
release_1_0,zdec_eco,final,32.8 (sign-off),0,9.6 (FF sign-off),not reported (incremental),0 sign-off (423 windows); 0 at the wall (wall check),10998.4,50fd053
grade_1200_before,zdec_lane,final (release 1.0 layout at 833 ps),-82.0 (sign-off),-25640,4.7 (FF sign-off),not rerouted,not drawn,not reported,0a5597b
grade_1200_before,zdec,final (release 1.0 layout at 833 ps),1.4 (sign-off; lane view min_period -41.5),0,8.6 (FF sign-off),not rerouted,not drawn,not reported,0a5597b
grade_1200_before,flat,final (release 1.0 layout at 833 ps),-89.4 (flat),-241566,4.8 (FF flat),not rerouted,not drawn,not reported,0a5597b
grade_1200_a,zdec_lane,global route,not reached,not reached,not reached,1 at every M2 adjustment (6 um channels),not reached,not reported,36244a9
grade_1200_a,zdec_lane,final,27.8 (sign-off; flow 23.1),0,8.8 (FF sign-off),0,1 sign-off (V0.M1.AUX.3; 36 windows),4628.9,092dc79
grade_1200_b,zdec_lane,final,33.1 (sign-off; flow 25.3),0,4.0 (FF sign-off),0,0 sign-off (36 windows),4590.2,6d56e80
grade_1200_b,zdec,final,33.9 (flow),0,6.5 (FF flow),0,0 (router),not reported,6d56e80
grade_1200_b,flat,final,25.3 (flat),0,6.5 (FF flat),0,not drawn,not reported,6d56e80
release_1_1_a,zdec_lane_1200,final,33.1 (sign-off),0,4.0 (FF sign-off),0,0 sign-off (36 windows),4590.2,0dfebd8
release_1_1_a,zdec_1200,final,42.1 (sign-off),0,6.3 (FF sign-off),0,0 sign-off (378 windows); ir 1.585% VDD fails,11059.6,0dfebd8
grade_1200_grid,zdec_1200,final,14.6 (flow),0,7.0 (FF flow),0,0 (router); ir 1.426% VDD (sign-off ir only),not reported,f4e96cb
release_1_1_grade,zdec_lane_1200,final,33.1 (sign-off),0,4.0 (FF sign-off),0,0 sign-off (36 windows),4590.2,f4e96cb
release_1_1_grade,zdec_1200,final,20.0 (sign-off),0,6.8 (FF sign-off),0,0 sign-off (377 windows),11090.4,f4e96cb
release_1_1_grade,flat,final,16.9 (flat),0,7.0 (FF flat),0,not drawn,not reported,f4e96cb
release_1_1,zdec_lane,final,37.0 (sign-off),0,4.7 (FF sign-off),0,0 sign-off (36 windows),4549.3,4831209
release_1_1,zdec,final,120.4 (sign-off),0,8.6 (FF sign-off),0,0 sign-off (423 windows),10958.7,4831209
release_1_1,zdec_eco,final,32.8 (sign-off),0,9.6 (FF sign-off),not reported (incremental),0 sign-off (423 windows),10998.4,4831209
release_1_1,zdec_lane_1200,final,33.1 (sign-off),0,4.0 (FF sign-off),0,0 sign-off (36 windows),4590.2,4831209
release_1_1,zdec_1200,final,20.0 (sign-off),0,6.8 (FF sign-off),0,0 sign-off (423 windows),11090.4,4831209
release_1_1,flat,final,16.9 (flat),0,7.0 (FF flat),0,not drawn,not reported,4831209
spares_decap,zdec_lane,final,35.7 (sign-off),0,6.3 (FF sign-off),0,0 sign-off (36 windows),not reported,3ee9747
spares_decap,zdec_lane_1200,final,35.9 (sign-off),0,5.5 (FF sign-off),0,0 sign-off (36 windows),not reported,3ee9747
spares_decap,zdec,final,66.5 (flow),0,6.9 (FF flow),0,0 router,not reported,3ee9747
spares_decap,zdec_1200,final,48.6 (sign-off),0,7.1 (FF sign-off),0,0 sign-off (423 windows),not reported,3ee9747
spares_decap,zdec_eco,final,34.9 (flow),0,7.6 (FF flow),not reported (incremental),0 router,not reported,3ee9747
meco,zdec_meco,final,66.3 (flow),0,6.9 (FF flow),not reported (incremental),0 router,not reported,3ee9747
release_1_2,zdec_lane,final,35.7 (sign-off),0,6.3 (FF sign-off),0,0 sign-off (36 windows),4583.8,7f8ea0c
release_1_2,zdec,final,69.9 (sign-off),0,6.9 (FF sign-off),0,0 sign-off (378 windows),11172.5,7f8ea0c
release_1_2,zdec_eco,final,37.8 (sign-off),0,7.9 (FF sign-off),not reported (incremental),0 sign-off (380 windows),11157.7,7f8ea0c
release_1_2,flat,final,29.0 (flat),0,5.1 (FF flat),0,not drawn,not reported,7f8ea0c
release_1_2,flat_eco,final,16.3 (flat),0,6.4 (FF flat),0,not drawn,not reported,7f8ea0c
release_1_2,zdec_lane_1200,final,35.9 (sign-off),0,5.5 (FF sign-off),0,0 sign-off (36 windows),4625.2,7f8ea0c
release_1_2,zdec_1200,final,48.6 (sign-off),0,7.1 (FF sign-off),0,0 sign-off (380 windows),11160.8,7f8ea0c
release_1_2,flat_1200,final,29.9 (flat),0,5.5 (FF flat),0,not drawn,not reported,7f8ea0c
release_1_2,zdec_meco,final,69.7 (sign-off),0,6.9 (FF sign-off),not reported (incremental),0 sign-off (378 windows),11172.5,7f8ea0c
release_1_2,flat_meco,final,29.0 (flat),0,4.4 (FF flat),0,not drawn,not reported,7f8ea0c
mended_tops,zdec_1200,final,-7.6 (flow),not reported,2.6 (FF flow),0,0 router,not reported,8b01ac2 (working tree)
mended_tops,zdec_eco,final,19.8 (flow),0,0.6 (FF flow),not reported (incremental),0 router,not reported,41ba2d0
mended_tops,flat_eco,final,21.3 (flat),0,-3.7 (FF flat),0,not drawn,not reported,41ba2d0
mended_tops,zdec_lane,final,35.7 (sign-off),0,6.3 (FF sign-off),0,0 sign-off (79 windows over 5 draws),4583.8,41ba2d0
mended_tops,zdec_lane_1200,final,35.9 (sign-off),0,5.5 (FF sign-off),0,0 sign-off (36 windows),4625.2,41ba2d0
mended_tops,zdec,final,104.2 (sign-off),0,5.8 (FF sign-off),0,0 sign-off (623 windows over 3 draws),11152.4,41ba2d0
mended_tops,flat,final,29.0 (flat),0,5.9 (FF flat),0,not drawn,not reported,41ba2d0
mended_tops,zdec_1200,final,47.9 (sign-off),0,7.2 (FF sign-off),0,0 sign-off (378 windows),11180.9,41ba2d0
mended_tops,flat_1200,final,29.9 (flat),0,4.3 (FF flat),0,not drawn,not reported,41ba2d0
mended_tops,zdec_eco,final,18.4 (sign-off),0,10.5 (FF sign-off),not reported (incremental),0 sign-off (381 windows),11247.2,6f39b2b
mended_tops,flat_eco,final,21.6 (flat),0,6.4 (FF flat),0,not drawn,not reported,6f39b2b
mended_tops,zdec_meco,final,104.1 (sign-off),0,5.8 (FF sign-off),not reported (incremental),0 sign-off (380 windows),11152.4,9f1ba24
mended_tops,flat_meco,final,29.0 (flat),0,5.9 (FF flat),0,not drawn,not reported,9f1ba24
