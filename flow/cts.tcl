# Clevedon-CDE clock tree and repair

set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
open_stage scan_stitch

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAMs' clock pins off the clock nets
# The tree builder would give the macros a tree of their own, clocked well before the registers, so
# they join the register tree once it is built.
set clock_ports {clk ring_clk}
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $clock_ports} {
                lappend macro_clocks $iterm [$bterm getName]
                $iterm disconnect
            }
        }
    }
}
puts "took [expr {[llength $macro_clocks] / 2}] SRAM clock pins off the clock nets"

# Put each SRAM clock gate beside its macro's clock pin, and take the pin off the gate's output
# The gate stays on its clock net, so that the tree builder balances it with the registers and sees its
# input load. The macro pin goes back on the gate's output once the tree is built.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set macro_pin ""
    foreach iterm [$gated_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
    }
    if {$macro_pin eq ""} continue
    lassign [$macro_pin getAvgXY] ok pin_x pin_y
    $inst setLocation $pin_x $pin_y
    $inst setPlacementStatus PLACED
    $macro_pin disconnect
    dict set macro_gates $inst [list $macro_pin $gated_net]
    puts [format "%s beside %s/%s" [$inst getName] [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName]]
}

# Put a buffer on every data port, as sign-off asks
buffer_ports

# Place each clock gate at the centre of its registers
# The gate is then the root of a compact branch, and the trunk above it is balanced against the free branches.
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $macro_gates $inst]} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
    }
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    $inst setPlacementStatus PLACED
    lappend gates $inst
    puts [format "%-45s %5d registers, placed at %.1f, %.1f um" [$inst getName] $loads \
        [ord::dbu_to_microns [expr {$sum_x / $loads}]] [ord::dbu_to_microns [expr {$sum_y / $loads}]]]
}
fence_free_cells
detailed_placement
estimate_parasitics -placement

# Build the trees of clk and ring_clk
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# Put the gated SRAM clock pins back on their gates
dict for {inst found} $macro_gates {
    lassign $found macro_pin gated_net
    $macro_pin connect $gated_net
}

# Find the port that clocks a net through the tree's buffers, or nothing behind a clock gate
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Collect the leaf buffers of the free branches, which drive registers
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [clock_source $net]
    if {$source ne ""} { dict set leaves $net [list $source [$driver getInst]] }
}

# Hang each ungated SRAM clock pin on the register tree
# A macro's clock pin loads a leaf as much as its 30 registers do, so it gets a buffer of its own, fed
# from the same net as the nearest leaf buffer of its clock and of that buffer's size.
set count 0
foreach {iterm port} $macro_clocks {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set best ""
    dict for {net found} $leaves {
        lassign $found source driver
        if {$source ne $port} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf buffer of $port for [[$iterm getInst] getName]" }
    set buffer [odb::dbInst_create $block [$best getMaster] macro_clock_buffer_$count]
    set net [odb::dbNet_create $block macro_clock_net_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on its own buffer, fed beside %s %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr count
}
global_connect
fence_free_cells
detailed_placement
estimate_parasitics -placement

# Time the tree
follow_tree

# Hold each clock's insertion delay to the slot's
# A top level balances its trees to the registers' mean arrival, and the tree builder lands some 10 ps
# either side of it from one netlist to the next. So the root buffer and the buffers under it are
# resized, and delay buffers go ahead of the root, until the estimates of the mean at both corners are
# nearest their targets. Routing and extraction take a steady amount off those estimates, which
# CLOCK_ROUTE_OFFSET gives. A change at the root moves every register of the clock alike, so a sample
# of them follows it.
proc sample_means {pins} {
    set means {}
    foreach corner {slow fast} {
        set total 0.0
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            regexp {\(\S+ \^\) r ([-\d.e]+):([-\d.e]+)} $text -> early late
            set total [expr {$total + ($early + $late) / 2}]
        }
        lappend means [expr {$total / [llength $pins]}]
    }
    return $means
}

proc full_means {clock} {
    set found [::clock_arrival::sinks $clock]
    list [::clock_arrival::mean [dict get $found slow]] [::clock_arrival::mean [dict get $found fast]]
}

proc root_buffer {block clock} {
    set inst [$block findInst clkbuf_0_$clock]
    if {$inst eq "NULL"} { error "no root buffer clkbuf_0_$clock" }
    return $inst
}

proc children {inst} {
    set found {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [string match BUF* [[$load getMaster] getName]]} { lappend found $load }
    }
    return $found
}

proc add_root_delay {block clock master count} {
    set port_net [$block findNet $clock]
    lassign [[root_buffer $block $clock] getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_root_delay_${clock}_$count]
    set net [odb::dbNet_create $block clock_root_delay_net_${clock}_$count]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] { $iterm disconnect; $iterm connect $net }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_root_delay {block clock buffer} {
    set port_net [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm Y] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $port_net }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

proc worse {errors} { tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }] }

set root_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
foreach {clock slow_target fast_target} $::env(CLOCK_INSERTION) {
    lassign [dict get $::env(CLOCK_ROUTE_OFFSET) $clock] slow_offset fast_offset
    set targets [list [expr {$slow_target + $slow_offset}] [expr {$fast_target + $fast_offset}]]
    set pins [dict get [::clock_arrival::sinks $clock] slow]
    set full [full_means $clock]
    set sample {}
    set step [expr {max(1, [dict size $pins] / 128)}]
    set index 0
    foreach pin [dict keys $pins] { if {[incr index] % $step == 0} { lappend sample $pin } }
    set base [sample_means $sample]
    set errors [lmap value $full target $targets { expr {$value - $target} }]
    puts [format "insertion %-8s estimate %6.1f / %6.1f ps at SS / FF, target %6.1f / %6.1f ps, off %+5.1f / %+5.1f ps; %d of %d registers sampled" \
        $clock {*}$full {*}$targets {*}$errors [llength $sample] [dict size $pins]]

    # Take the best move while one brings the worse corner nearer
    set count 0
    while {[worse $errors] > 1.0 && $count < 4} {
        set root [root_buffer $block $clock]
        set moves {}
        foreach size $root_sizes { lappend moves [list root $size] }
        foreach size $root_sizes { lappend moves [list branch $size] }
        foreach cell $delay_cells { lappend moves [list delay $cell] }
        set best ""
        foreach move $moves {
            lassign $move kind master
            set undo {}
            switch $kind {
                root {
                    lappend undo $root [[$root getMaster] getName]
                    $root swapMaster [[ord::get_db] findMaster $master]
                }
                branch {
                    foreach child [children $root] {
                        lappend undo $child [[$child getMaster] getName]
                        $child swapMaster [[ord::get_db] findMaster $master]
                    }
                }
                delay {
                    set added [add_root_delay $block $clock $master $count]
                    estimate_parasitics -placement
                }
            }
            set trial [lmap now [sample_means $sample] was $base error $errors { expr {$now - $was + $error} }]
            if {$best eq "" || [worse $trial] < [worse [lindex $best 0]]} { set best [list $trial $move] }
            foreach {inst master} $undo { $inst swapMaster [[ord::get_db] findMaster $master] }
            if {$kind eq "delay"} { remove_root_delay $block $clock $added; estimate_parasitics -placement }
        }
        if {[worse [lindex $best 0]] >= [worse $errors] - 0.5} break
        lassign [lindex $best 1] kind master
        switch $kind {
            root { $root swapMaster [[ord::get_db] findMaster $master] }
            branch { foreach child [children $root] { $child swapMaster [[ord::get_db] findMaster $master] } }
            delay { set_dont_touch [get_cells [[add_root_delay $block $clock $master $count] getName]] }
        }
        estimate_parasitics -placement
        set base [sample_means $sample]
        set errors [lindex $best 0]
        puts [format "insertion %-8s %s %s: off %+5.1f / %+5.1f ps" $clock $kind $master {*}$errors]
        incr count
    }
    set full [full_means $clock]
    puts [format "insertion %-8s estimate %6.1f / %6.1f ps, off the targets by %+5.1f / %+5.1f ps" $clock {*}$full \
        {*}[lmap value $full target $targets { expr {$value - $target} }]]
}
fence_free_cells
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# Report how far the port registers lie from the mean arrival of each clock
proc report_port_skew {} {
    set inputs [get_ports {spec_* res_ready ring_in_* scan_in*}]
    set outputs [get_ports {res_valid res_data* ring_out_* scan_out*}]
    set at_ports {}
    foreach pin [get_fanout -from $inputs -endpoints_only] { dict set at_ports [get_full_name [$pin instance]] 1 }
    foreach pin [get_fanin -to $outputs -startpoints_only] { dict set at_ports [get_full_name [$pin instance]] 1 }
    foreach clock {clk ring_clk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set mean [::clock_arrival::mean $pins]
            set worst 0
            set count 0
            dict for {pin time} $pins {
                if {![dict exists $at_ports [get_full_name [$pin instance]]]} continue
                incr count
                if {abs($time - $mean) >= abs($worst)} {
                    set worst [expr {$time - $mean}]
                    set where [get_full_name $pin]
                }
            }
            puts [format "port skew %-8s %-5s mean %6.1f ps, %4d port registers, worst %+6.1f ps at %s" \
                $clock $corner $mean $count $worst $where]
        }
    }
}
report_port_skew

# Repair limits, setup and hold at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
fence_free_cells
detailed_placement
check_placement
estimate_parasitics -placement

report_corners
report_clock_slew
report_cell_area
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_port_skew
report_design_area

save_stage cts
