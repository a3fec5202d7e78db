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
