# Clevedon-CDE scan stitching

source $::env(FLOW_DIR)/setup.tcl
open_stage spares

set db [ord::get_db]
set block [ord::get_db_block]

# Find the net of a port, or make one
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Find the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} break
        set net [$iterm getNet]
    }
    return ""
}

# Sort the scan flops by clock, leaving out the spares
set flops {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spares; continue }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk ring_clk}} { error "[$inst getName] is clocked by '$clock'" }
    dict set domain $inst $clock
    dict lappend flops $clock $inst
}
if {$spares != $::env(SPARE_FLOPS)} { error "$spares spare flops, planned $::env(SPARE_FLOPS)" }
puts "left $spares spare flops out of the chains"

# Walk forward through logic from nets to the flops whose data pins they reach
proc flops_after {nets} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match SDFH* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { dict set found $inst 1 }
                } elseif {![$master isBlock] && ![$master isSequential]} {
                    foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend next [$output getNet] } }
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# Walk back through logic from a net to the flops that drive it
proc flops_before {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen $net] || [set driver [$net getFirstOutput]] eq "NULL"} continue
            dict set seen $net 1
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]]} {
                dict set found $inst 1
            } elseif {![$master isBlock] && ![$master isSequential]} {
                foreach input [$inst getITerms] { if {[$input isInputSignal]} { lappend next [$input getNet] } }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# Mark the first stage of every crossing
# These are the flops that a reset port or a flop of the other clock reaches through logic alone. A
# chain must not end on one, or its scan output would carry a value that can still be settling.
set first_stage {}
foreach port {rst_n ring_rst_n} {
    foreach inst [flops_after [list [[$block findBTerm $port] getNet]]] { dict set first_stage $inst 1 }
}
foreach inst [dict get $flops ring_clk] {
    foreach other [flops_after [list [[$inst findITerm QN] getNet]]] {
        if {[dict get $domain $other] eq "clk"} { dict set first_stage $other 1 }
    }
    foreach other [flops_before [[$inst findITerm D] getNet]] {
        if {[dict get $domain $other] eq "clk"} { dict set first_stage $inst 1 }
    }
}

# Follow each synchroniser through its later stages
# A stage whose output reaches exactly one flop, through buffers and inverters alone, is not the last,
# so that flop is a stage too. Sign-off lets no stage but the last drive a scan output.
proc wire_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend loads {*}[wire_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
set front [dict keys $first_stage]
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set loads [wire_loads [[$inst findITerm QN] getNet]]
        if {[llength $loads] != 1} continue
        set load [[lindex $loads 0] getInst]
        if {[string match SDFH* [[$load getMaster] getName]] && ![dict exists $first_stage $load]} {
            dict set first_stage $load 1
            lappend next $load
        }
    }
    set front $next
}
puts "[dict size $first_stage] flops take a crossing or a reset port, or follow one in its synchroniser"

# Order a set of flops along a U: east along the lower half, back west along the upper half
proc u_order {insts} {
    set points [lmap inst $insts { list $inst {*}[$inst getLocation] }]
    set points [lsort -integer -index 2 $points]
    set half [expr {[llength $points] / 2}]
    set lower [lsort -integer -index 1 [lrange $points 0 $half-1]]
    set upper [lsort -integer -decreasing -index 1 [lrange $points $half end]]
    return [lmap point [concat $lower $upper] { lindex $point 0 }]
}

# Find the clock gate ahead of a pin, or nothing on the free tree
proc clock_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} break
        set net [$iterm getNet]
    }
    return ""
}

# Order a band gate by gate, each gate's flops along a U, and the gates from west to east
# Registers behind different clock gates sit on branches of the tree that part near its root, and a
# shift from one to the other needs hold buffers at the fast corner, so each band takes its gates one
# after another.
proc gate_order {insts} {
    set groups {}
    foreach inst $insts { dict lappend groups [clock_gate [$inst findITerm CLK]] $inst }
    set keyed {}
    dict for {gate members} $groups {
        set sum_x 0
        foreach inst $members { incr sum_x [lindex [$inst getLocation] 0] }
        lappend keyed [list [expr {$sum_x / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -integer -index 0 $keyed] { lappend order {*}[u_order [lindex $group 1]] }
    return $order
}

# Cut the clk flops into balanced bands from south to north, and the ring flops into one chain
set by_height [lsort -integer -index 1 [lmap inst [dict get $flops clk] { list $inst [lindex [$inst getLocation] 1] }]]
set clk_flops [lmap point $by_height { lindex $point 0 }]
set count $::env(SCAN_CHAINS_CLK)
set chains {}
for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $clk_flops] / $count}]
    set last [expr {($chain + 1) * [llength $clk_flops] / $count - 1}]
    lappend chains [gate_order [lrange $clk_flops $first $last]]
}
lappend chains [gate_order [dict get $flops ring_clk]]

# Stitch each chain from scan_in to scan_out
file mkdir $build/scan_stitch
set record [open $build/scan_stitch/chains.tsv w]
puts $record "# chain\tposition\tinstance\tclock"
set chain 0
foreach members $chains {
    # Keep a crossing's first stage off the end of the chain
    set end [expr {[llength $members] - 1}]
    set swap $end
    while {$swap > 0 && [dict exists $first_stage [lindex $members $swap]]} { incr swap -1 }
    set last [lindex $members $end]
    lset members $end [lindex $members $swap]
    lset members $swap $last

    set net [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
        puts $record "$chain\t$position\t[$inst getName]\t[dict get $domain $inst]"
        incr position
    }

    # Drive scan_out through its port buffer, which synthesis tied low
    set out [port_net "scan_out\[$chain\]"]
    set driver [$out getFirstOutput]
    set tie_net "NULL"
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input connect $net
    } else {
        if {$driver ne "NULL"} { set tie_net [$driver getNet]; $driver disconnect }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out${chain}_buffer"]
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
    }

    # Remove the tie cell once nothing reads it, unless it is kept
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![$tie_net isDoNotTouch]} {
        set tie [[$tie_net getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts [format "chain %d: %5d flops on %s, ends at %s" $chain [llength $members] \
        [dict get $domain [lindex $members 0]] [[lindex $members end] getName]]
    incr chain
}
close $record

# Legalize the placement around the fixed slice registers
fence_free_cells
detailed_placement
check_placement

# Connect the supplies of the cells that placement and stitching added
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

save_stage scan_stitch

# Write the netlist for the equivalence check, without the taps, which have no function
write_verilog -remove_cells {TAPCELL*} $build/scan_stitch/$::env(DESIGN).v
