run,netlist,lanes,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,cells
placement_lanes32,rtl,32,detailed placement,-1.265,-27.22,-0.59,0.100,not run,2007711,59.8,128905
placement_lanes32_pipelined,rtl,32,detailed placement,-0.38,-0.67,-0.63,0.0988,not run,1945036,59.8,121168
placement_lanes16,rtl,16,detailed placement,0.00,0.00,-0.57,0.0996,not run,1730805,59.7,109215
routed_lanes16,rtl,16,sign-off,0.417,0.00,0.100,0 (11 gcell edges over the reduced capacity),0,1742506,61.2,94603
routed_lanes16_packed_before_hold_eco,rtl,16,routed ECO (flow's own extraction),0.22,0.00,-0.03,0,0,not recorded,not recorded,95312
routed_lanes16_packed,rtl,16,sign-off,0.418,0.00,0.094,0,0,1763655,61.5,95304
placement_350feb0,rtl,16,detailed placement,-0.28,-0.75,-0.60,not run,not run,1940495,65.4,112432
routed_350feb0,rtl,16,sign-off slack and electrical,-0.221,-0.58,0.087,0,0 after the tie join,2009607,66.9,112432
routed_d76ab8f,rtl,16,sign-off slack and electrical,-0.568,-1.70,0.111,0,0,not recorded,not recorded,112432
region_d76ab8f,rtl,16,global route,not run,not run,not run,851 nets over the channel edge,not run,not recorded,not recorded,112432
eco_setup_d76ab8f,rtl,16,sign-off slack and electrical,-0.217,-0.32,0.111,0,0,not recorded,not recorded,112432
routed_8ac285d,rtl,16,sign-off,0.381,0.00,0.108,0,0,2023194,67.2,112210
routed_gates_6fd71d5,rtl,16,sign-off slack and electrical,0.268,0.00,0.099,0,0,not recorded,not recorded,90130
routed_e68ce87,rtl,16,sign-off (rtl check stopped on arrays with several write clocks),0.167,0.00,0.103,0,0,1779100,61.8,86467
routed_04cb784,rtl,16,sign-off,0.451,0.00,0.079,0,0,1770100,61.6,86467
eco_1_2_90d44a9,rtl,16,sign-off,0.451,0.00,0.079,0,0,1770101,61.6,87677
trees_00d5d10,rtl,16,sign-off slack and electrical,0.256,0.00,0.077,0 short edges,0,not recorded,not recorded,87677
spares_a6174b1,rtl,16,sign-off,0.124,0.00,0.053,0 short edges,0,1810380,62.5,87677
release_2_0_95c99ad,rtl,16,sign-off,0.245,0.00,0.109,0 short edges (2311 tracks over the reduced capacity),0,1800430,62.3,87677
release_2_0_a264018,rtl,16,sign-off (clean build; the --release run in release_2_0.rst),0.245,0.00,0.109,0 short edges (2311 tracks over the reduced capacity),0,1800430,62.3,87677
