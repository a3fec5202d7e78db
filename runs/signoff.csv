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
