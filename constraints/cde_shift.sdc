# Clevedon-CDE scan shift mode
set_units -time ps -capacitance fF

# Clocks
# Both clocks shift at 100 MHz from the tester.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cde_common.sdc]

# Scan ports
# The tester reaches the scan pins through the chip's west-edge wiring, as the ring does, so each scan
# port takes the ring's share of 40% of the 10 ns shift period outside (4000 ps, 0 ps early). That leaves
# 6000 ps for up to 250 um of wire and buffers between a pin and its chain end, some 300 ps at SS, and
# keeps the remainder for tester skew. Chains 0 to 7 shift on clk and chain 8 on ring_clk.
foreach {clock ports} {clk {0 1 2 3 4 5 6 7} ring_clk {8}} {
    set arrival [at_mean_arrival $clock]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set inputs [get_ports [lmap i $ports {string cat scan_in\[ $i \]}]]
    set outputs [get_ports [lmap i $ports {string cat scan_out\[ $i \]}]]
    set_input_delay {*}$arrival -max $budget $inputs
    set_input_delay {*}$arrival -min 0 $inputs
    set_output_delay {*}$arrival -max $budget $outputs
    set_output_delay {*}$arrival -min 0 $outputs
}
