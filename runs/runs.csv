run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
banks_abutted,b28077a,route,,,,291,7,
bank_gap,b28077a,route,31.9,0.0,9.1,222,0,
port_buffers,b28077a,cts,31.5,0.0,10.0,,,
port_buffers,b28077a,route,35.1,0.0,6.8,368,0,
port_buffers,b28077a,eco,37.8,0.0,10.2,,0,
port_buffers,b28077a,final,37.8,0.0,10.2,,0,8816.1
port_buffers,b28077a,signoff_partial,39.3,0.0,9.9,,0,8816.1
sram_clock_buffers,b28077a,cts,23.0,0.0,10.0,,,8659.8
sram_clock_buffers,b28077a,route,24.7,0.0,9.2,426,0,8750.4
sram_clock_buffers,b28077a,eco,21.4,0.0,10.1,,0,8827.9
sram_clock_buffers,b28077a,final,21.4,0.0,10.1,,0,8827.9
sram_clock_buffers,b28077a,signoff,31.8,0.0,9.8,,0,8827.9
lanes_9,b28077a,cts,28.6,0.0,10.0,,,9483.8
lanes_9,b28077a,route,13.0,0.0,4.9,412,0,9661.2
lanes_9,b28077a,eco,12.6,0.0,10.0,,0,9745.0
lanes_9,b28077a,final,12.6,0.0,10.0,,0,9745.0
outline_53,1efaffd,final,24.9,0.0,10.0,,0,9632.3
outline_53,1efaffd,signoff,32.8,0.0,8.4,,0,9632.3
grid_m9,4b2e346,cts,23.6,0.0,10.0,,,9424.4
grid_m9,4b2e346,route,30.4,0.0,7.6,160,0,9520.2
grid_m9,4b2e346,eco,30.4,0.0,10.2,,0,9611.0
grid_m9,4b2e346,final,30.4,0.0,10.2,,0,9611.0
grid_m9,4b2e346,signoff,36.6,0.0,9.7,,0,9611.0
fence_members,a10c7cc,cts,27.6,0.0,10.0,,,9455.8
fence_members,a10c7cc,route,25.8,0.0,7.2,1,0,9545.0
fence_members,a10c7cc,eco,30.5,0.0,10.0,,0,9611.8
fence_members,a10c7cc,final,30.5,0.0,10.0,,0,9611.8
fence_members,a10c7cc,signoff_partial,31.6,0.0,9.4,,0,9611.8
fence_members,a10c7cc,signoff,31.6,0.0,9.4,,0,9611.8
release_1_0,5d88175,signoff,31.6,0.0,9.4,,0,9611.8
power_gates,cc5734b,cts,27.2,0.0,10.0,,,9565.0
power_gates,cc5734b,route,31.0,0.0,8.5,1,0,9668.3
power_gates,cc5734b,final,31.0,0.0,10.1,,0,9745.2
power_gates,cc5734b,signoff,37.4,0.0,9.5,1,0,9745.2
signoff_03,34b3673,signoff,37.4,0.0,9.5,1,0,9745.2
release_1_1,f09cbb3,signoff,37.4,0.0,9.5,1,0,9745.2
eco1_first,f06506f,eco_route,31.1,0.0,2.4,0,0,9754.8
eco1_first,f06506f,eco_final,31.1,0.0,10.2,,0,9755.1
eco1_a,f06506f,signoff,37.4,0.0,9.8,0,0,9755.1
eco1_tap,8b4496e,eco_route,31.0,0.0,2.4,0,0,9754.8
eco1_tap,8b4496e,eco_final,31.0,0.0,10.2,,0,9755.0
eco1_b,8b4496e,signoff,37.4,0.0,9.8,0,0,9755.0
release_1_2,1a9a9e4,signoff,37.4,0.0,9.8,0,0,9755.0
merged_909,ebf152a,cts,22.5,0.0,10.0,,,9629.2
merged_909,ebf152a,final,16.3,0.0,10.0,1,0,9853.2
merged_909,ebf152a,signoff,19.0,0.0,9.5,,,9853.2
rtl_a,165df63,final,34.3,0.0,,,,9751
rtl_b,096dbfc,final,21.1,0.0,,,,9806
rtl_c,8f15b17,final,35.0,0.0,,,,9989
rtl_d,f2cd649,final,17.4,0.0,,,,10365
rtl_x,f2cd649,final,17.2,0.0,,,,9911
rtl_e,0ceccb9,final,28.4,0.0,,,,10327
sram_gates,b1b915a,final,30.0,0.0,10.2,1,0,9797.2
chains_by_gate,a12dbef,final,27.5,0.0,10.0,2,0,9694.9
m6_held,8f4fb51,final,29.1,0.0,10.1,0,0,9697.9
m6_held,8f4fb51,signoff,37.3,,9.3,0,0,9697.9
release_2_0_a,4e5c175,final,16.8,0.0,10.1,0,0,10139.0
release_2_0_a,4e5c175,signoff,21.7,0.0,9.8,0,0,10235.7
release_2_0_b,07fdc10,signoff,21.7,0.0,9.8,0,0,10235.7
release_2_0_b_1000,07fdc10,signoff,112.7,0.0,9.8,0,0,10235.7
merged_909_1000,c779abf,signoff,110.0,0.0,9.5,,,
release_2_0_density_64,7a7ee91,final,16.9,0.0,10.2,0,0,10186.7
r21_no_d_a,34c168b,final,16.8,0.0,10.1,0,0,9812.1
r21_no_d_a,34c168b,signoff,22.8,0.0,9.4,,,
r21_no_d_b,34c168b,final,26.8,0.0,10.3,0,0,9792.8
r21_no_cd_a,66ea3aa,final,17.0,0.0,10.3,0,0,9598.2
r21_no_cd_a,66ea3aa,signoff,26.4,0.0,9.6,,,
r21_no_cd_b,66ea3aa,final,20.5,0.0,10.1,0,0,9602.0
r21_root_tuned,b7b17f7,final,37.4,0.0,10.1,0,0,9650.2
r21_hold_gates,a33c84e,final,32.4,0.0,10.3,0,0,9627.6
r21_hold_gates,a33c84e,signoff,34.1,0.0,10.0,,,9627.6
release_2_1_a,a33c84e,signoff,34.1,0.0,10.0,0,0,9627.6
release_2_1_a_1000,a33c84e,signoff,125.1,0.0,10.0,0,0,9627.6
r22_revision_only,7c996e7,final,14.6,0.0,10.3,,,9611.4
r22_spares,d9de874,final,20.1,0.0,10.2,0,0,9668.6
release_2_2_a,ce3981b,signoff,27.7,0.0,9.8,0,0,9668.6
release_2_2_a_1000,ccd7802,signoff,118.7,0.0,9.8,0,0,9668.6
metal1_a,ccd7802,signoff,118.7,0.0,9.8,,0,9668.6
metal1_b,fd7af75,signoff,118.7,0.0,9.8,,0,9668.6
release_2_2_clean,fd7af75,signoff,27.7,0.0,9.8,0,0,9668.6
release_2_2_clean_1000,fd7af75,signoff,118.7,0.0,9.8,0,0,9668.6
rev1_function,59a4d9f,signoff,,,,,,
metal_rev1_first,ab5130e,metal change,,,,,,
metal_rev1_b,731fcef,metal change,20.1,0.0,10.2,0,0,
rev1_1100_a,efd4492,signoff,27.7,0.0,9.8,0,0,9668.6
rev1_1000_a,5bfc7d0,signoff,118.7,0.0,9.8,0,0,9668.6
rev1_vs_2_2,5bfc7d0,signoff equiv,,,,,,
rev1_1100_release,5fbaefa,signoff release,27.7,0.0,9.8,0,0,9668.6
rev1_1000_release,14ef008,signoff release,118.7,0.0,9.8,0,0,9668.6
release_2_3_clean,14ef008,signoff,27.7,0.0,9.8,0,0,9668.6
release_2_3_clean_1000,14ef008,signoff,118.7,0.0,9.8,0,0,9668.6
metal_rev2_first,13227b5,signoff logic,,,,,,
metal_rev2_nor,13227b5,metal change,,,,,,
metal_rev2_c,670748f,metal change,20.1,0.0,10.2,0,0,
rev2_1100_cov,6de623a,signoff,27.7,0.0,9.8,0,0,9668.6
rev2_1100_a,61666df,signoff,27.7,0.0,9.8,0,0,9668.6
rev2_1000_a,61666df,signoff,118.7,0.0,9.8,0,0,9668.6
release_2_4_clean,143ce9a,signoff,27.7,0.0,9.8,0,0,9668.6
release_2_4_clean_1000,143ce9a,signoff,118.7,0.0,9.8,0,0,9668.6
rev2_1100_release,ecbb56f,signoff release,27.7,0.0,9.8,0,0,9668.6
rev2_1000_release,ecbb56f,signoff release,118.7,0.0,9.8,0,0,9668.6
late_handshake_1100,1e18dc3,signoff,27.7,0.0,9.8,0,0,9668.6
late_handshake_1000,1e18dc3,signoff,118.7,0.0,9.8,0,0,9668.6
