name,figure,value
cde,bench_cd_passes,57
cde,bench_cd_sweep_cycles,14633
cde,bench_dgd_passes,8
cde,bench_dgd_sweep_cycles,2115
cde,cd_sweep_overhead_cycles,41
cde,cell_area_um2,9745.24
cde,core_area_um2,27907
cde,dgd_sweep_overhead_cycles,67
cde,die_area_um2,28677.4
cde,die_aspect_ratio,1.98652
cde,excepted_endpoints,1400
cde,exceptions,8
cde,hold_slack_ns,0.009527
cde,max_delays_ns,1
cde,period_ns,1
cde,power_mw,59.278
cde,setup_slack_ns,0.037378
cde,synth_cells,51726
cde,timed_endpoints,53720
cde,wire_length_um,527082
cde_eco1,bench_cd_passes,57
cde_eco1,bench_cd_sweep_cycles,14633
cde_eco1,bench_dgd_passes,8
cde_eco1,bench_dgd_sweep_cycles,2115
cde_eco1,cd_sweep_overhead_cycles,41
cde_eco1,cell_area_um2,9755.03
cde_eco1,core_area_um2,27907
cde_eco1,dgd_sweep_overhead_cycles,67
cde_eco1,die_area_um2,28677.4
cde_eco1,die_aspect_ratio,1.98652
cde_eco1,excepted_endpoints,1400
cde_eco1,exceptions,8
cde_eco1,hold_slack_ns,0.0098
cde_eco1,max_delays_ns,1
cde_eco1,period_ns,1
cde_eco1,power_mw,59.2794
cde_eco1,setup_slack_ns,0.037375
cde_eco1,synth_cells,51801
cde_eco1,timed_endpoints,53724
cde_eco1,wire_length_um,528654
