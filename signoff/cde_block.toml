# Clevedon-CDE block settings, shared by both speed grades and by every metal change

# Clock check
# This copy of the bench taps every clock gate cell and SRAM macro inside the block. The main bench
# may not reach inside, and the cells and macros keep their names only in the RTL and the mutated
# netlist, which are all that an extra bench runs on.
[[extra_bench]]
top = "cde_tb"
files = ["tb/cde_tb.sv", "tb/cde_clocks.sv"]
plusargs = [
    "+test=workload +case=workload",
    "+test=cases +case=bounds +gaps=30 +ready=random",
    "+test=stall +case=bounds",
    "+test=busy +case=workload",
    "+test=core_reset +case=bounds"
]

# Ready patterns on the result port
# This copy of the bench drives res_ready in five patterns against the records of a case, and a checker
# bound into the result unit counts its records and reservations and checks the room at every
# reservation. On the flattened netlist of a mutant the checker finds no result unit, and only the
# port is judged.
[[extra_bench]]
top = "cde_tb"
files = ["tb/cde_tb.sv", "tb/cde_ready.sv"]
plusargs = [
    "+test=cases +case=bounds +pattern=full",
    "+test=cases +case=peaks +pattern=single",
    "+test=cases +case=workload +pattern=toggle",
    "+test=cases +case=bounds +gaps=30 +pattern=steady",
    "+test=cases +case=lanes +pattern=random"
]

# Late handshake runs
# This copy of the bench holds the ring in reset from run 0's first record until a set number of
# cycles after run 1's last record, so the sequencer waits at run 1's end for run 0's handshake. The
# releases put the end of run 2's strip after, around and well before the sequencer's return.
[[extra_bench]]
top = "cde_tb"
files = ["tb/cde_tb.sv", "tb/cde_late_handshake.sv"]
plusargs = [
    "+test=cases +case=workload +late_release=0",
    "+test=cases +case=workload +late_release=900",
    "+test=cases +case=workload +late_release=910",
    "+test=cases +case=workload +late_release=920",
    "+test=cases +case=workload +late_release=2000"
]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Scan ports, and the data ports while shifting, are timed against the 10 ns shift clock
# with the ring's 40% budget, since the tester drives them like the ring.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "spec_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Supply from the chip's bumps
# Each rail has its bumps on a 50 um grid, with VSS 25 um east of VDD. The M9 straps run under the
# bump columns, VDD at x = 12.5 + 50k um and VSS at x = 37.5 + 50k um, and the bump rows are taken at
# y = 25 and 75 um. Each bump feeds its strap at five points under its 16 um pad.
[power]
sources.VDD = [
    ["M9", 12.5, 18.0], ["M9", 12.5, 21.5], ["M9", 12.5, 25.0], ["M9", 12.5, 28.5], ["M9", 12.5, 32.0],
    ["M9", 62.5, 18.0], ["M9", 62.5, 21.5], ["M9", 62.5, 25.0], ["M9", 62.5, 28.5], ["M9", 62.5, 32.0],
    ["M9", 112.5, 18.0], ["M9", 112.5, 21.5], ["M9", 112.5, 25.0], ["M9", 112.5, 28.5], ["M9", 112.5, 32.0],
    ["M9", 162.5, 18.0], ["M9", 162.5, 21.5], ["M9", 162.5, 25.0], ["M9", 162.5, 28.5], ["M9", 162.5, 32.0],
    ["M9", 212.5, 18.0], ["M9", 212.5, 21.5], ["M9", 212.5, 25.0], ["M9", 212.5, 28.5], ["M9", 212.5, 32.0],
    ["M9", 12.5, 68.0], ["M9", 12.5, 71.5], ["M9", 12.5, 75.0], ["M9", 12.5, 78.5], ["M9", 12.5, 82.0],
    ["M9", 62.5, 68.0], ["M9", 62.5, 71.5], ["M9", 62.5, 75.0], ["M9", 62.5, 78.5], ["M9", 62.5, 82.0],
    ["M9", 112.5, 68.0], ["M9", 112.5, 71.5], ["M9", 112.5, 75.0], ["M9", 112.5, 78.5], ["M9", 112.5, 82.0],
    ["M9", 162.5, 68.0], ["M9", 162.5, 71.5], ["M9", 162.5, 75.0], ["M9", 162.5, 78.5], ["M9", 162.5, 82.0],
    ["M9", 212.5, 68.0], ["M9", 212.5, 71.5], ["M9", 212.5, 75.0], ["M9", 212.5, 78.5], ["M9", 212.5, 82.0]
]
sources.VSS = [
    ["M9", 37.5, 18.0], ["M9", 37.5, 21.5], ["M9", 37.5, 25.0], ["M9", 37.5, 28.5], ["M9", 37.5, 32.0],
    ["M9", 87.5, 18.0], ["M9", 87.5, 21.5], ["M9", 87.5, 25.0], ["M9", 87.5, 28.5], ["M9", 87.5, 32.0],
    ["M9", 137.5, 18.0], ["M9", 137.5, 21.5], ["M9", 137.5, 25.0], ["M9", 137.5, 28.5], ["M9", 137.5, 32.0],
    ["M9", 187.5, 18.0], ["M9", 187.5, 21.5], ["M9", 187.5, 25.0], ["M9", 187.5, 28.5], ["M9", 187.5, 32.0],
    ["M9", 37.5, 68.0], ["M9", 37.5, 71.5], ["M9", 37.5, 75.0], ["M9", 37.5, 78.5], ["M9", 37.5, 82.0],
    ["M9", 87.5, 68.0], ["M9", 87.5, 71.5], ["M9", 87.5, 75.0], ["M9", 87.5, 78.5], ["M9", 87.5, 82.0],
    ["M9", 137.5, 68.0], ["M9", 137.5, 71.5], ["M9", 137.5, 75.0], ["M9", 137.5, 78.5], ["M9", 137.5, 82.0],
    ["M9", 187.5, 68.0], ["M9", 187.5, 71.5], ["M9", 187.5, 75.0], ["M9", 187.5, 78.5], ["M9", 187.5, 82.0],
    ["M9", 237.5, 18.0], ["M9", 237.5, 21.5], ["M9", 237.5, 25.0], ["M9", 237.5, 28.5], ["M9", 237.5, 32.0],
    ["M9", 237.5, 68.0], ["M9", 237.5, 71.5], ["M9", 237.5, 75.0], ["M9", 237.5, 78.5], ["M9", 237.5, 82.0]
]

# Crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage"]
stages = 3
reason = "rst_n is asynchronous and is released through the core's 3-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_rst_sync.stage"]
stages = 2
reason = "ring_rst_n is asynchronous and is released through the ring's 2-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.pending", "u_ring.done_acknowledge"]
to = ["u_seq.u_request_sync.stage", "u_seq.u_acknowledge_sync.stage"]
stages = 3
reason = "the start request and the done acknowledge are levels that the core takes through 3-stage synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.done_request", "u_seq.final_run", "u_seq.busy"]
to = ["u_ring.u_request_sync.stage", "u_ring.u_final_sync.stage", "u_ring.u_busy_sync.stage"]
stages = 2
reason = "the done request, the final level and busy are levels that the ring takes through 2-stage synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_runs", "u_ring.cfg_lag", "u_ring.cfg_cd_start", "u_ring.cfg_cd_step", "u_ring.cfg_dgd_start", "u_ring.cfg_dgd_step"]
to = ["u_seq.last_run", "u_seq.lag_code", "u_seq.cd_start", "u_seq.cd_step", "u_seq.dgd_start", "u_seq.dgd_step"]
reason = "the configuration is held in the ring while a start is pending and copied into the core's shadows when the synchronised request is accepted; from metal revision 2 the request falls a ring cycle before a ring reset changes the configuration, longer than the request's synchroniser delay, while in releases 2.2 and 2.3 a ring reset changes both on one edge"

[[crossing]]
scheme = "qualified"
from = ["u_result.held_records"]
to = ["u_ring.records"]
reason = "the records are held in the core from the done request until the acknowledge, and the ring copies them on the synchronised rising request"
