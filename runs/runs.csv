run,chips_per_cycle,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
channels_partial_50,8,detailed placement,-2.316,-304.7,not run,not kept,not run,not kept,not kept,floorplan_channels.rst
channels_partial_70,8,detailed placement,-13.486,-1758.1,not run,0.100,not run,not kept,not kept,floorplan_channels.rst
channels_none,8,detailed placement,0.238,0.0,not run,0.099,not run,not kept,not kept,floorplan_channels.rst
placement_cpc8_first,8,detailed placement,0.067,0.0,not run,0.099,not run,1541498,42906,placement.rst
placement_cpc8_not_timing_driven,8,detailed placement,-2.654,-229.4,not run,0.099,not run,1550958,42656,placement.rst
placement_cpc8_one_band_no_repair,8,detailed placement,-0.593,-7.6,not run,0.103,not run,1542625,not kept,placement.rst
placement_cpc8_one_band,8,global placement,-0.083,-0.1,not run,0.104,not run,1535394,42160,placement.rst
placement_cpc8_one_band,8,detailed placement,0.302,0.0,not run,0.104,not run,1536858,42500,placement.rst
placement_cpc4_one_band,4,global placement,0.483,0.0,not run,0.103,not run,1518640,41469,placement.rst
placement_cpc4_one_band,4,detailed placement,0.474,0.0,not run,0.103,not run,1522202,41967,placement.rst
placement_cpc8_slices,8,global placement,-0.364,-1.7,not run,0.103,not run,1534320,42184,placement.rst
placement_cpc8_slices,8,detailed placement,0.494,0.0,not run,0.103,not run,1537584,42585,placement.rst
placement_cpc4_slices,4,global placement,0.479,0.0,not run,0.103,not run,1517698,41310,placement.rst
placement_cpc4_slices,4,detailed placement,0.687,0.0,not run,0.103,not run,1522026,41728,placement.rst
placement_cpc8,8,global placement,0.111,0.0,not run,0.091,not run,1536309,42130,placement.rst
placement_cpc8,8,detailed placement,0.279,0.0,not run,0.091,not run,1539384,42492,placement.rst
placement_cpc4,4,global placement,0.159,0.0,not run,0.097,not run,1518792,41282,placement.rst
placement_cpc4,4,detailed placement,0.225,0.0,not run,0.097,not run,1519184,41590,placement.rst
first_pass_working_tree,4,clock tree,0.720,0.0,0.100,not run,not run,1553329,43357,first_full_pass.rst
first_pass_working_tree,4,global route,0.536,0.0,0.100,13 tracks,not run,1583570,48209,first_full_pass.rst
first_pass_working_tree,4,final,0.679,0.0,0.086,13 tracks,0,1583640,48222,first_full_pass.rst
second_pass_e8a4ee9,4,clock tree,0.725,0.0,0.100,not run,not run,1552043,43197,first_full_pass.rst
second_pass_e8a4ee9,4,global route,0.382,0.0,0.100,11 tracks,not run,1582830,48146,first_full_pass.rst
second_pass_e8a4ee9,4,final,0.573,0.0,0.027,11 tracks,0,1582888,48156,first_full_pass.rst
second_pass_e8a4ee9,4,sign-off,0.649,0.0,0.023,11 tracks,0,1582888,48148,first_full_pass.rst
review_fixes_a873fcb_gap200,4,final,0.60,0.0,not reported,13 tracks,0,1587570,48663,review_fixes.rst
review_fixes_gap240_channels180,4,final,0.53,0.0,not reported,3 tracks,0,1589010,49007,review_fixes.rst
review_fixes_gap280,4,final,0.76,0.0,not reported,5 tracks,0,1589970,49208,review_fixes.rst
review_fixes_5c4d4ed_gap240,4,final,0.77,0.0,not reported,5 tracks,0,1585110,48195,review_fixes.rst
review_fixes_5c4d4ed_gap240,4,sign-off (timing only),0.455,0.0,0.048,5 tracks,not run,1585110,48195,review_fixes.rst
review_fixes_gap240_no_diodes,4,final,0.76,0.0,not reported,3 tracks,0,1563910,44623,review_fixes.rst
review_fixes_6446f14_channels160,4,final,0.63,0.0,not reported,92 tracks,0,1562870,44687,review_fixes.rst
review_fixes_6446f14_channels160,4,sign-off (stopped before drc),0.347,0.0,0.051,92 tracks,not run,1562870,44687,review_fixes.rst
review_fixes_6446f14_density058,4,final,0.53,0.0,not reported,15 tracks,0,1563190,44952,review_fixes.rst
review_fixes_6446f14_channels180,4,final,0.56,0.0,not reported,4 tracks,0,1557010,43907,review_fixes.rst
review_fixes_fae4836,4,final,0.56,0.0,not reported,4 tracks,0,1557010,43907,review_fixes.rst
review_fixes_fae4836,4,sign-off,0.522,0.0,0.038,4 tracks,0,1557010,43907,review_fixes.rst
review_fixes_4944a73,4,final,0.49,0.0,not reported,3 tracks,0,1557140,43821,review_fixes.rst
review_fixes_4944a73,4,sign-off,0.525,0.0,0.036,3 tracks,0,1557140,43821,review_fixes.rst
strap_stacks_4944a73_flow,4,final,0.49,0.0,0.00,3 tracks,0,1557140,43824,routing_closure.rst
strap_stacks_two_cuts_seed1,4,final,0.76,0.0,-0.03,0,0,1558850,43895,routing_closure.rst
strap_stacks_two_cuts_seed2,4,final,0.74,0.0,-0.01,0,0,1555800,43707,routing_closure.rst
strap_stacks_two_cuts_seed3,4,final,0.02,0.0,0.06,3 tracks,0,1565760,44764,routing_closure.rst
strap_stacks_two_cuts_seed4,4,final,0.62,0.0,0.04,2 tracks,0,1558080,44103,routing_closure.rst
strap_stacks_two_cuts_seed5,4,final,0.56,0.0,0.08,1 tracks,0,1567210,45280,routing_closure.rst
strap_offset35_seed1,4,final,0.64,0.0,0.06,1 tracks,0,1557930,43907,routing_closure.rst
strap_offset35_aligned_seed1,4,final,0.49,0.0,0.06,0,0,1551050,43236,routing_closure.rst
strap_offset35_aligned_seed2,4,final,0.68,0.0,0.06,0,0,1556350,43940,routing_closure.rst
strap_offset35_aligned_seed3,4,final,0.63,0.0,0.06,2 tracks,0,1561480,44776,routing_closure.rst
strap_offset35_aligned_seed4,4,final,0.53,0.0,0.06,1 tracks,0,1566710,44833,routing_closure.rst
strap_offset35_aligned_seed5,4,final,0.67,0.0,0.01,1 tracks,0,1554560,43621,routing_closure.rst
aligned_seed1,4,final,0.28,0.0,0.01,7 tracks,0,1565040,44769,routing_closure.rst
aligned_seed2,4,final,0.70,0.0,0.04,2 tracks,0,1557540,43768,routing_closure.rst
aligned_seed3,4,final,0.63,0.0,0.05,2 tracks,0,1558840,43663,routing_closure.rst
routed_hold_repair_005,4,final,0.76,0.0,0.10,0,0,1559510,43970,routing_closure.rst
routing_closure_4d3f53b,4,sign-off,0.697,0.0,0.097,0,0,1559510,43970,routing_closure.rst
column_gap260_seed1,4,final,0.73,0.0,0.11,2 tracks,0,1560140,43914,routing_closure.rst
column_gap260_seed2,4,final,0.61,0.0,0.07,2 tracks,0,1565620,44932,routing_closure.rst
column_gap260_seed3,4,final,0.61,0.0,0.05,3 tracks,0,1558200,43922,routing_closure.rst
column_gap260_seed4,4,final,0.50,0.0,0.10,1 tracks,0,1564800,44936,routing_closure.rst
column_gap260_seed5,4,final,0.61,0.0,0.07,5 tracks,0,1554990,43783,routing_closure.rst
gap_mouths_before_seed1,4,final,0.760,0.000,0.099,0,0,1559515,43978,routing_margin.rst
gap_mouths_before_seed2,4,final,0.736,0.000,0.094,0,0,1557490,43903,routing_margin.rst
gap_mouths_before_seed3,4,final,0.016,0.000,0.065,3 tracks,0,1565756,44771,routing_margin.rst
gap_mouths_before_seed4,4,final,0.616,0.000,0.102,2 tracks,0,1559660,44325,routing_margin.rst
gap_mouths_before_seed5,4,final,0.560,0.000,0.079,1 tracks,0,1567210,45288,routing_margin.rst
gap_side_keepout_seed1,4,final,-0.843,-77.112,0.063,0,0,1561917,44167,routing_margin.rst
gap_side_keepout_seed2,4,final,0.677,0.000,0.105,0,0,1561287,44131,routing_margin.rst
gap_side_keepout_seed3,4,final,0.647,0.000,0.106,0,0,1559484,43815,routing_margin.rst
gap_side_keepout_seed4,4,final,0.659,0.000,0.050,0,0,1561409,44565,routing_margin.rst
gap_side_keepout_seed5,4,final,0.481,0.000,0.066,0,0,1562133,44724,routing_margin.rst
signoff_release_2d75aa4,4,signoff,0.217,0.0,0.047,0,0,1561917,44159,routing_margin.rst
gated_seed2,4,final,0.715,0.000,0.088,0,not run,1448666,not kept,power_area.rst
gated_seed3,4,final,0.512,0.000,0.051,0,not run,1449136,not kept,power_area.rst
gated_seed4,4,final,0.472,0.000,0.101,0,not run,1451522,not kept,power_area.rst
gated_seed5,4,final,0.625,0.000,0.101,0,not run,1454922,not kept,power_area.rst
signoff_2b99f42,4,signoff,0.541,0.0,0.117,0,0,1455433,35078,power_area.rst
signoff_4a44ff2,4,signoff,0.541,0.0,0.117,0,0,1455433,35078,release_1_1.rst
signoff_eco_6f89974,4,signoff,0.516,0.0,0.110,0,0,1459450,35234,release_1_2.rst
placement_2_0_cpc8,8,detailed placement,0.742,0.0,not run,0.105,not run,1435735,33341,release_2_0_placement.rst
placement_2_0_cpc4,4,detailed placement,0.710,0.0,not run,0.105,not run,1416310,32219,release_2_0_placement.rst
draw_2_0_seed1,8,global route,0.548,0.0,0.100,1,not run,not kept,not kept,release_2_0.rst
draw_2_0_seed2,8,global route,0.505,0.0,0.092,1,not run,not kept,not kept,release_2_0.rst
draw_2_0_seed3,8,global route,0.445,0.0,0.102,1,not run,not kept,not kept,release_2_0.rst
draw_2_0_seed1_routed,8,signoff slack,0.445,0.0,0.106,not kept,0,1471631,not kept,release_2_0.rst
draw_2_0_seed3_routed,8,signoff slack,0.477,0.0,0.102,not kept,0,1468212,not kept,release_2_0.rst
signoff_2_0_8081c3d,8,signoff,0.500,0.0,0.105,1,0,1474347,35822,release_2_0.rst
draw_2_1_seed1,8,global route,0.510,0.0,0.103,2,not run,not kept,not kept,release_2_1.rst
draw_2_1_seed2,8,global route,0.658,0.0,0.089,1,not run,not kept,not kept,release_2_1.rst
draw_2_1_seed3,8,global route,0.679,0.0,0.100,4,not run,not kept,not kept,release_2_1.rst
draw_2_1_seed1_placement_chain_order,8,global route,0.477,0.0,0.100,2,not run,not kept,not kept,release_2_1.rst
draw_2_1_seed2_placement_chain_order,8,global route,0.692,0.0,0.078,2,not run,not kept,not kept,release_2_1.rst
draw_2_1_seed3_placement_chain_order,8,global route,0.700,0.0,0.101,5,not run,not kept,not kept,release_2_1.rst
spares_flop_in_every_cluster_seed2,8,signoff,0.598,0.0,0.116,2,0,1486934,not kept,release_2_1.rst
signoff_2_1_working_copy_d5fe4a2,8,signoff,0.710,0.0,0.120,1,0,1483482,36343,release_2_1.rst
signoff_2_1_54c1ce0,8,signoff,0.710,0.0,0.120,1,0,1483482,36343,release_2_1.rst
spare_eco_rehearsal_7dc05ab,8,signoff partial,0.710,0.0,0.120,not kept,0,1483482,36343,release_2_1.rst
eco_2_2_route_neighbours_free,8,metal eco route,not run,not run,not run,not kept,0,1483482,36343,release_2_2.rst
eco_2_2_route_held_first_mapping,8,metal eco route (stopped: DRT-0073),not run,not run,not run,not kept,not run,1483482,36343,release_2_2.rst
eco_2_2_route_held_open_pins,8,metal eco route,not run,not run,not run,not kept,0,1483482,36343,release_2_2.rst
signoff_eco_2_2_working_copy_after_47073fe,8,signoff partial,0.708,0.0,0.120,not kept,not run,1483482,36343,release_2_2.rst
signoff_eco_2_2_working_copy_after_782fee2,8,signoff partial,not run,not run,not run,not kept,0,not run,not run,release_2_2.rst
signoff_2_1_rebuilt_f22893b,8,signoff,0.710,0.0,0.120,not kept,0,1483482,36343,release_2_2.rst
signoff_eco_2_2_f22893b,8,signoff,0.708,0.0,0.120,not kept,0,1483482,36343,release_2_2.rst
frozen_layers_trial_8ec7d35,8,signoff partial (frozen: Metal1 73 changes),not run,not run,not run,not kept,not run,1483482,36343,release_2_2.rst
signoff_eco_2_2_8ec7d35,8,signoff,0.708,0.0,0.120,not kept,0,1483482,36343,release_2_2.rst
signoff_2_3_8d6ebc8,8,signoff,0.658,0.0,0.111,not kept,0,1481693,36283,release_2_3.rst
