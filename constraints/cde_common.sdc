# Clevedon-CDE constraints shared by both modes

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their arcs carry 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Spectra port, from the receive FFT
set spectra [get_ports {spec_valid spec_sof spec_data[*]}]
set_input_delay {*}$clk_arrival -max 450 $spectra
set_input_delay {*}$clk_arrival -min 0 $spectra

# Result port
set_output_delay {*}$clk_arrival -max 500 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$clk_arrival -max 500 [get_ports res_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports res_ready]

# Ring port, 40% of the ring period outside
set ring_budget [expr {0.4 * [get_property [get_clocks ring_clk] period]}]
set_input_delay {*}$ring_arrival -max $ring_budget [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set_output_delay {*}$ring_arrival -max $ring_budget [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]

# Crossings between clk and ring_clk
# Every crossing ends in a synchroniser or in a shadow register that is loaded only after a synchronised
# request, so no hold relation exists. The setup bound of one core period keeps the bits of a word together.
# It also bounds the delay of the start request's fall, which must reach the core well within the ring
# cycle by which the request leads a ring reset of the configuration (specification, Release 2.4).
set core_period [get_property [get_clocks clk] period]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# rst_n and ring_rst_n are asynchronous and enter 3-stage and 2-stage synchronisers, so they have no hold
# relation. One core period bounds the wire to the first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
