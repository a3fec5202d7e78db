# Clevedon-CDE functional mode
set_units -time ps -capacitance fF

# Clocks
# The core period comes from the grade: 1000 ps at 1.0 GHz, 909 ps at 1.1 GHz.
create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cde_common.sdc]

# Scan ports
# The chains carry no data while scan_en is low, but their ports stay timed: they keep the 40% share of
# their chain's clock that the shift mode derives.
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
