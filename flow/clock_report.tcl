# Clevedon-CDE clock tree figures

set corner $::env(CLOCK_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
read_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Count the tree's cells by tracing each clock port through buffers, inverters and clock gates
set buffers 0
set gates 0
set front [list [$block findNet clk] [$block findNet ring_clk]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                incr gates
                lappend next [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                incr buffers
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set front $next
}
puts [format "clock tree %s: %d buffers and inverters, %d clock gates" $corner $buffers $gates]

# Report the insertion delay at each SRAM clock pin, midway between early and late
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set slew [get_property $pin slew_max_rise]
        puts [format "insertion %s macro %-22s %7.1f ps (early %6.1f, late %6.1f), slew %5.1f ps" \
            $corner [get_full_name $pin] [expr {($early + $late) / 2}] $early $late $slew]
    }
}

# Report the worst hold and setup slack at each SRAM's inputs
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set line [format "macro inputs %s %-16s" $corner [$inst getName]]
    foreach {check side} {hold min setup max} {
        set path [lindex [find_timing_paths -to $inputs -path_delay $side -group_path_count 1] 0]
        append line [format " %s %6.1f ps" $check [get_property $path slack]]
    }
    puts $line
}

# Report the mean insertion delay of the port registers and of all registers of each clock
set inputs [get_ports {spec_* res_ready ring_in_* scan_in*}]
set outputs [get_ports {res_valid res_data* ring_out_* scan_out*}]
set at_ports {}
foreach pin [get_fanout -from $inputs -endpoints_only] { dict set at_ports [get_full_name [$pin instance]] 1 }
foreach pin [get_fanin -to $outputs -startpoints_only] { dict set at_ports [get_full_name [$pin instance]] 1 }
foreach clock {clk ring_clk} {
    set pins [lindex [::clock_arrival::sinks $clock] 1]
    set ports {}
    dict for {pin time} $pins {
        if {[dict exists $at_ports [get_full_name [$pin instance]]]} { dict set ports $pin $time }
    }
    set times [dict values $ports]
    puts [format "insertion %s %-8s port registers %4d, mean %6.1f ps, from %6.1f to %6.1f; all registers %5d, mean %6.1f ps" \
        $corner $clock [llength $times] [::clock_arrival::mean $ports] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [dict size $pins] [::clock_arrival::mean $pins]]
}
