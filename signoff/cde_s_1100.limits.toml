# Clevedon-CDE square-slot derivative limits, 1.1 GHz grade: the hand-off sheet's targets with the core clock at 1.1 GHz, in a square outline of the same area

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM estimates scaled with the clock from the hand-off sheet's 4, 2.5 and 1 mW at 1.0 GHz
[power]
workload = "+test=workload +case=workload"
mode = "func"
macro_mw.fakeram_256x128 = 4.4
macro_mw.fakeram_256x64 = 2.75
macro_mw.fakeregfile_64x64 = 1.1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Neighbours' port delays as the hand-off sheet gives them, in absolute time
[[timing.port]]
name = "spec_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "cd_sweep_overhead_cycles"
value = "bench_cd_sweep_cycles - 256 * bench_cd_passes"
max = 116

[[goal]]
figure = "dgd_sweep_overhead_cycles"
value = "bench_dgd_sweep_cycles - 256 * bench_dgd_passes"
max = 116

# Same square slot as the 1.0 GHz grade
[[goal]]
figure = "die_area_um2"
min = 28677
max = 28678

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 0.95
max = 1.05

# The 1.0 GHz goal at the same energy per cycle
[[goal]]
figure = "power_mw"
max = 66.0

# Cell area as sign-off counts it, taps and fillers included, 4% under release 2.0's 10,236 um2
[[goal]]
figure = "cell_area_um2"
max = 9800
