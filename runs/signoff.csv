name,figure,value
cde,bench_cd_passes,57
cde,bench_cd_sweep_cycles,14634
cde,bench_dgd_passes,8
cde,bench_dgd_sweep_cycles,2117
cde,cd_sweep_overhead_cycles,42
cde,cell_area_um2,9668.64
cde,core_area_um2,27907
cde,dgd_sweep_overhead_cycles,69
cde,die_area_um2,28677.4
cde,die_aspect_ratio,1.98652
cde,excepted_endpoints,1400
cde,exceptions,8
cde,hold_slack_ns,0.009767
cde,max_delays_ns,11
cde,period_ns,1
cde,power_mw,58.598
cde,setup_slack_ns,0.118738
cde,synth_cells,49352
cde,timed_endpoints,54858
cde,wire_length_um,519033
cde_1100,bench_cd_passes,57
cde_1100,bench_cd_sweep_cycles,14634
cde_1100,bench_dgd_passes,8
cde_1100,bench_dgd_sweep_cycles,2117
cde_1100,cd_sweep_overhead_cycles,42
cde_1100,cell_area_um2,9668.64
cde_1100,core_area_um2,27907
cde_1100,dgd_sweep_overhead_cycles,69
cde_1100,die_area_um2,28677.4
cde_1100,die_aspect_ratio,1.98652
cde_1100,excepted_endpoints,1400
cde_1100,exceptions,8
cde_1100,hold_slack_ns,0.009767
cde_1100,max_delays_ns,10.909
cde_1100,period_ns,0.909
cde_1100,power_mw,63.8299
cde_1100,setup_slack_ns,0.027739
cde_1100,synth_cells,49352
cde_1100,timed_endpoints,54858
cde_1100,wire_length_um,519033
cde_metal1,bench_cd_passes,57
cde_metal1,bench_cd_sweep_cycles,14634
cde_metal1,bench_dgd_passes,8
cde_metal1,bench_dgd_sweep_cycles,2117
cde_metal1,cd_sweep_overhead_cycles,42
cde_metal1,cell_area_um2,9668.64
cde_metal1,core_area_um2,27907
cde_metal1,dgd_sweep_overhead_cycles,69
cde_metal1,die_area_um2,28677.4
cde_metal1,die_aspect_ratio,1.98652
cde_metal1,excepted_endpoints,1400
cde_metal1,exceptions,8
cde_metal1,hold_slack_ns,0.009767
cde_metal1,max_delays_ns,11
cde_metal1,period_ns,1
cde_metal1,power_mw,58.598
cde_metal1,setup_slack_ns,0.118738
cde_metal1,synth_cells,49588
cde_metal1,timed_endpoints,54858
cde_metal1,wire_length_um,519033
cde_rev1,bench_cd_passes,57
cde_rev1,bench_cd_sweep_cycles,14634
cde_rev1,bench_dgd_passes,8
cde_rev1,bench_dgd_sweep_cycles,2117
cde_rev1,cd_sweep_overhead_cycles,42
cde_rev1,cell_area_um2,9668.64
cde_rev1,core_area_um2,27907
cde_rev1,dgd_sweep_overhead_cycles,69
cde_rev1,die_area_um2,28677.4
cde_rev1,die_aspect_ratio,1.98652
cde_rev1,excepted_endpoints,1400
cde_rev1,exceptions,8
cde_rev1,hold_slack_ns,0.009767
cde_rev1,max_delays_ns,11
cde_rev1,period_ns,1
cde_rev1,power_mw,58.5982
cde_rev1,setup_slack_ns,0.118739
cde_rev1,synth_cells,49536
cde_rev1,timed_endpoints,54862
cde_rev1,wire_length_um,519189
cde_rev1_1100,bench_cd_passes,57
cde_rev1_1100,bench_cd_sweep_cycles,14634
cde_rev1_1100,bench_dgd_passes,8
cde_rev1_1100,bench_dgd_sweep_cycles,2117
cde_rev1_1100,cd_sweep_overhead_cycles,42
cde_rev1_1100,cell_area_um2,9668.64
cde_rev1_1100,core_area_um2,27907
cde_rev1_1100,dgd_sweep_overhead_cycles,69
cde_rev1_1100,die_area_um2,28677.4
cde_rev1_1100,die_aspect_ratio,1.98652
cde_rev1_1100,excepted_endpoints,1400
cde_rev1_1100,exceptions,8
cde_rev1_1100,hold_slack_ns,0.009767
cde_rev1_1100,max_delays_ns,10.909
cde_rev1_1100,period_ns,0.909
cde_rev1_1100,power_mw,63.8301
cde_rev1_1100,setup_slack_ns,0.027738
cde_rev1_1100,synth_cells,49536
cde_rev1_1100,timed_endpoints,54862
cde_rev1_1100,wire_length_um,519189
cde_rev2,bench_cd_passes,57
cde_rev2,bench_cd_sweep_cycles,14634
cde_rev2,bench_dgd_passes,8
cde_rev2,bench_dgd_sweep_cycles,2117
cde_rev2,cd_sweep_overhead_cycles,42
cde_rev2,cell_area_um2,9668.64
cde_rev2,core_area_um2,27907
cde_rev2,dgd_sweep_overhead_cycles,69
cde_rev2,die_area_um2,28677.4
cde_rev2,die_aspect_ratio,1.98652
cde_rev2,excepted_endpoints,1400
cde_rev2,exceptions,8
cde_rev2,hold_slack_ns,0.009767
cde_rev2,max_delays_ns,11
cde_rev2,period_ns,1
cde_rev2,power_mw,58.5982
cde_rev2,setup_slack_ns,0.118739
cde_rev2,synth_cells,49281
cde_rev2,timed_endpoints,54862
cde_rev2,wire_length_um,519235
cde_rev2_1100,bench_cd_passes,57
cde_rev2_1100,bench_cd_sweep_cycles,14634
cde_rev2_1100,bench_dgd_passes,8
cde_rev2_1100,bench_dgd_sweep_cycles,2117
cde_rev2_1100,cd_sweep_overhead_cycles,42
cde_rev2_1100,cell_area_um2,9668.64
cde_rev2_1100,core_area_um2,27907
cde_rev2_1100,dgd_sweep_overhead_cycles,69
cde_rev2_1100,die_area_um2,28677.4
cde_rev2_1100,die_aspect_ratio,1.98652
cde_rev2_1100,excepted_endpoints,1400
cde_rev2_1100,exceptions,8
cde_rev2_1100,hold_slack_ns,0.009767
cde_rev2_1100,max_delays_ns,10.909
cde_rev2_1100,period_ns,0.909
cde_rev2_1100,power_mw,63.8301
cde_rev2_1100,setup_slack_ns,0.027739
cde_rev2_1100,synth_cells,49281
cde_rev2_1100,timed_endpoints,54862
cde_rev2_1100,wire_length_um,519235
