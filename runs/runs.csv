run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
flow_bringup,detailed placement,1.237,0.000,-0.225,0.099,,593337
rtl_first_place,detailed placement,0.537,0.000,-0.557,0.099,,1793120
rtl_ci_e61bb86,detailed placement,0.659,0.000,-0.523,0.099,,1683880
route_first_signoff,sign-off (routed GDS),1.161,0.000,0.080,0,0,1614371
route_second_signoff,sign-off (routed GDS),0.749,0.000,0.078,0,0,1614886
route_final_817d8a0,sign-off (routed GDS),0.749,0.000,0.078,0,0,1614886
route_final_f5dae6d,sign-off (routed GDS),0.860,0.000,0.076,0,0,1619268
second_review_07fd9ae,sign-off (routed GDS),0.668,0.000,0.028,0,0,1639431
release_1_0_ec2e647,sign-off (routed GDS),0.643,0.000,0.074,0,0,1639881
release_1_0_47cc92d_clean,sign-off (routed GDS),0.643,0.000,0.074,0,0,1639881
release_1_0_at_8ns,sign-off timing at 8.0 ns (1.0 layout),-0.052,-0.093,0.074,,,1639881
flow_8ns_1751795,sign-off timing at 8.0 ns,0.654,0.000,0.087,,,
release_1_1_115_c46cf35,sign-off (routed GDS),1.327,0.000,0.078,0,0,1639631
release_1_1_125_e607b02,sign-off (routed GDS),0.632,0.000,0.078,0,0,1639631
release_1_1_44b203d_clean,sign-off (routed GDS),0.632,0.000,0.078,0,0,1639631
spares_trial_insert_decap,sign-off timing at 8.0 ns (trial layout),0.513,0.000,0.065,,,
spares_trial_eco_level,sign-off timing at 8.0 ns (trial layout),0.658,0.000,0.094,,,
release_1_2_115_f2549c8,sign-off (routed GDS),1.373,0.000,0.096,0,0,1650991
release_1_2_125_f2549c8,sign-off (routed GDS),0.678,0.000,0.096,0,0,1650991
release_1_2_029193f_clean,sign-off (routed GDS),0.678,0.000,0.096,0,0,1650991
release_1_3_eco1_115_7437c99,sign-off (routed GDS),0.983,0.000,0.096,0,0,1650991
release_1_3_eco1_125_7437c99,sign-off (routed GDS),0.288,0.000,0.096,0,0,1650991
release_1_3_ec252c1_clean,sign-off (routed GDS),0.288,0.000,0.096,0,0,1650991
release_1_4_baseline_115_484a250,sign-off timing and power (routed GDS),1.388,0.000,0.104,0,,
release_1_4_baseline_125_484a250,sign-off timing and power (routed GDS),0.693,0.000,0.104,0,,
release_1_4_115_45e070f,sign-off (routed GDS),1.462,0.000,0.096,0,0,1613866
release_1_4_125_0ad0997,sign-off (routed GDS),0.767,0.000,0.096,0,0,1613866
release_1_5_reset_tree_4ab31c4,routed GDS and own reset-outputs,-1.489 (reset to outputs),,,0,,
release_1_5_branch_only,routed GDS and own reset-outputs,-3.334 (reset to outputs),,,0,,
release_1_5_branch_bound,routed GDS and own reset-outputs,-0.025 (reset to outputs),,,0,,
release_1_5_115_9968322,sign-off (routed GDS),0.907,0.000,0.074,0,0,1092554
release_1_5_125_9968322,sign-off (routed GDS),0.212,0.000,0.074,0,0,1092554
