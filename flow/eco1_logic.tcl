# Clevedon-CDE ECO 1: equal-peak flag and REVISION logic

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_START)
read_timing

set db [ord::get_db]
set block [ord::get_db_block]

# Note the start's cells, places and net pins
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
set start_pins {}
foreach net [$block getNets] { dict set start_pins [$net getName] [net_pins $net] }

# Index the registers by their RTL names
# Synthesis names a register's cell after its RTL bit with a suffix such as $_DFFE_PP_.
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] "" name
    dict set registers $name $inst
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name" }
    dict get $::registers $name
}
proc qn {name} { [[register $name] findITerm QN] getNet }
proc d_net {name} { [[register $name] findITerm D] getNet }

# Find a copy of a net, behind buffers or pairs of inverters, to take an ECO gate's input from
# A reset or done flop drives only its first, small buffers, which carry it to every unit. One more
# load there slows every path through them, so a new gate takes the copy with the most loads (the
# strongest driver) among those driven within 20 um of a register beside it, else the nearest.
proc distance {inst x y} {
    lassign [$inst getLocation] other_x other_y
    expr {abs($other_x - $x) + abs($other_y - $y)}
}
proc tap {net near} {
    lassign [[register $near] getLocation] x y
    set reach [expr {round(20 / [ord::dbu_to_microns 1])}]
    set copies {}
    set front [list $net 0]
    while {[llength $front]} {
        set next {}
        foreach {copy inverted} $front {
            if {!$inverted} {
                lappend copies [list $copy [llength [$copy getITerms]] [distance [[$copy getFirstOutput] getInst] $x $y]]
            }
            foreach iterm [$copy getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} { lappend next [[$inst findITerm Y] getNet] $inverted }
                if {[string match INV* $master]} { lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}] }
            }
        }
        set front $next
    }
    set best [lindex [lsort -integer -index 2 $copies] 0]
    foreach copy $copies {
        if {[lindex $copy 2] > $reach} continue
        if {[lindex $copy 1] > [lindex $best 1] || [lindex $best 2] > $reach} { set best $copy }
    }
    lassign $best copy loads gap
    puts "eco: [$net getName] taken from [$copy getName] ([expr {$loads - 1}] loads, [format %.1f [ord::dbu_to_microns $gap]] um from $near)"
    return $copy
}

# Add a cell, its inputs on the given nets and its output on a new net named after it
set added {}
proc cell {master name inputs {output Y}} {
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_L] $name]
    if {$inst eq "NULL"} { error "cannot add $name ($master)" }
    dict for {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $net eq "NULL" || $net eq ""} { error "$name/$pin has no pin or net" }
        $iterm connect $net
    }
    set net [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm $output] connect $net
    lappend ::added $inst
    return $net
}

# Move a register's D pin onto a new net
proc redrive {name net} {
    set iterm [[register $name] findITerm D]
    $iterm disconnect
    $iterm connect $net
}

# Find the net that selects the new value of a hold-or-load register
# Each best_* register of the peak search loads when a hypothesis is taken. Its D comes from an
# AO32 whose B2 input is that select, behind buffers only, so the net ahead of the buffers is take.
proc load_select {name} {
    set driver [[[d_net $name] getFirstOutput] getInst]
    if {![string match AO32* [[$driver getMaster] getName]]} { error "$name: D not driven by an AO32" }
    set net [[$driver findITerm B2] getNet]
    while {[string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    return $net
}
set take [load_select u_peak.best_slope\[0\]]
foreach name {u_peak.best_slope[19] u_peak.best_index[0] u_peak.best_magnitude[27]} {
    if {[load_select $name] ne $take} { error "$name does not load on [$take getName]" }
}
puts "eco: take is [$take getName]"

# Peak search: compare the new magnitude with the best's
set differ {}
for {set bit 0} {$bit < 28} {incr bit} {
    lappend differ [cell XOR2x1 eco1_peak_differ_$bit \
        [list A [qn u_peak.magnitude\[$bit\]] B [qn u_peak.best_magnitude\[$bit\]]]]
}
set any {}
for {set bit 0} {$bit < 28} {incr bit 4} {
    lassign [lrange $differ $bit [expr {$bit + 3}]] a b c d
    lappend any [cell OR4x1 eco1_peak_any_$bit [list A $a B $b C $c D $d]]
}
set low_any [cell OR4x1 eco1_peak_any_low [list A [lindex $any 0] B [lindex $any 1] C [lindex $any 2] D [lindex $any 3]]]
set high_any [cell OR3x1 eco1_peak_any_high [list A [lindex $any 4] B [lindex $any 5] C [lindex $any 6]]]
set same [cell NOR2x1 eco1_peak_same [list A $low_any B $high_any]]

# Peak search: an in-range hypothesis, not the right neighbour of a taken one
# in_range is index < 512 in a CD sweep and index < 64 in a DGD sweep.
set index_low [cell AND3x1 eco1_peak_index_low \
    [list A [qn u_peak.index\[8\]] B [qn u_peak.index\[7\]] C [qn u_peak.index\[6\]]]]
set in_range [cell OA21x2 eco1_peak_in_range \
    [list A1 [qn u_seq.sweep_dgd] A2 $index_low B [qn u_peak.index\[9\]]]]
set valid [cell INVx1 eco1_peak_valid [list A [qn u_peak.valid_stage\[4\]]]]
set equal_set [cell AND4x1 eco1_peak_equal_set \
    [list A $valid B $in_range C [qn u_peak.right_pending] D $same]]

# Peak search: the equal register, cleared by take and set by an equal magnitude
# It joins the peak search's gated clock at the nearest of the search's registers.
set equal [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {u_peak.equal$_DFFE_PP_}]
set equal_n [odb::dbNet_create $block u_peak.equal_n]
[$equal findITerm QN] connect $equal_n
lappend added $equal
dict set registers u_peak.equal $equal
set equal_q [cell INVx1 eco1_equal [list A $equal_n]]
set keep_or_set [cell NOR2x1 eco1_peak_keep_or_set [list A $equal_q B $equal_set]]
[$equal findITerm D] connect [cell NOR2x1 eco1_peak_equal_next [list A $take B $keep_or_set]]

# Result queue: each entry's bit 28 loads EQUAL when the best record is written to it
# The entry loaded 0 there in release 1.1, so EQUAL is ORed into its old next state.
set pointer1 [cell INVx1 eco1_result_pointer1 [list A [qn u_result.write_pointer\[1\]]]]
set pointer0 [cell INVx1 eco1_result_pointer0 [list A [qn u_result.write_pointer\[0\]]]]
set done_n [tap [qn u_peak.done] u_result.write_pointer\[0\]]
foreach entry {0 1 2 3} {
    set bit [expr {64 * $entry + 28}]
    set high [expr {$entry & 2 ? [qn u_result.write_pointer\[1\]] : $pointer1}]
    set low [expr {$entry & 1 ? [qn u_result.write_pointer\[0\]] : $pointer0}]
    set write [cell NOR3x1 eco1_result_write_$entry [list A $done_n B $high C $low]]
    redrive u_result.entry_data\[$bit\] [cell AO21x1 eco1_result_entry_$entry \
        [list A1 $write A2 $equal_q B [d_net u_result.entry_data\[$bit\]]]]
}

# Result queue: the run records' best bit 28, CD record 0 and DGD record 2
set dgd [cell INVx1 eco1_result_dgd [list A [qn u_seq.sweep_dgd]]]
foreach {record select} [list 0 $dgd 2 [qn u_seq.sweep_dgd]] {
    set bit [expr {64 * $record + 28}]
    set load [cell NOR2x1 eco1_result_run_load_$record [list A $done_n B $select]]
    redrive u_result.run_records\[$bit\] [cell AO21x1 eco1_result_run_$record \
        [list A1 $load A2 $equal_q B [d_net u_result.run_records\[$bit\]]]]
}

# Result queue: the head register's bit 28 takes EQUAL with the best record
# The best record loads when the head is empty, or when the last record leaves (filled = 1 and
# res_ready while out of reset). Only res_ready arrives late, so it enters at the last gate.
set ready_buffer [[lindex [[[$block findBTerm res_ready] getNet] getITerms] 0] getInst]
if {![string match BUF* [[$ready_buffer getMaster] getName]]} { error "res_ready has no input buffer" }
set ready [[$ready_buffer findITerm Y] getNet]
set last_equal [cell NOR3x1 eco1_result_last_equal \
    [list A $equal_n B [tap [qn u_rst_sync.stage\[2\]] u_result.filled\[0\]] C [qn u_result.filled\[0\]]]]
set last [cell AND3x1 eco1_result_last \
    [list A $last_equal B [qn u_result.filled\[2\]] C [qn u_result.filled\[1\]]]]
set empty [cell AND2x2 eco1_result_empty [list A $equal_q B [qn u_result.head_valid]]]
redrive u_result.head_data\[28\] [cell AO211x2 eco1_result_head \
    [list A1 $ready A2 $last B $empty C [d_net u_result.head_data\[28\]]]]

# Ring: REVISION reads 1 at 0x14
# The output register loads read_value when a read's payload flit passes, out of reset, and
# release 1.1's read_value[0] is 0 at 0x14, so the read of REVISION is ORed into bit 0.
set passing [cell NOR3x1 eco1_ring_passing \
    [list A [qn u_ring.header_taken] B [qn u_ring.in_valid] C [qn u_ring.access_active]]]
set read_high [cell AND4x1 eco1_ring_read_high \
    [list A [qn u_ring.in_sop] B [qn u_ring.access_write] C [qn u_ring.access_address\[7\]] D [qn u_ring.access_address\[6\]]]]
set read_low [cell AND4x1 eco1_ring_read_low \
    [list A [qn u_ring.access_address\[5\]] B [qn u_ring.access_address\[3\]] C [qn u_ring.access_address\[1\]] D [qn u_ring.access_address\[0\]]]]
set read_set [cell NOR3x1 eco1_ring_read_set \
    [list A [qn u_ring.access_address\[4\]] B [qn u_ring.access_address\[2\]] C [tap [qn u_ring.u_rst_sync.stage\[1\]] u_ring.access_address\[4\]]]]
set revision [cell AND4x1 eco1_ring_revision [list A $passing B $read_high C $read_low D $read_set]]
redrive u_ring.ring_out_data\[0\] [cell OR2x2 eco1_ring_out0 [list A $revision B [d_net u_ring.ring_out_data\[0\]]]]


# Place each new cell beside its drivers and loads
# A cell starts at the mean place of the cells that drive its inputs and of those that its output
# drives, over three passes so that chains of new cells settle. The legalizer then moves only the
# new cells into free sites, with every start cell locked.
foreach pass {1 2 3} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set others [expr {[$iterm isOutputSignal] ? [$net getITerms] : [list [$net getFirstOutput]]}]
            foreach other $others {
                if {$other eq "NULL" || [$other getInst] eq $inst} continue
                if {[[$other getInst] getPlacementStatus] eq "NONE"} continue
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} { error "[$inst getName] has no placed neighbour" }
}

set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
fence_free_cells
detailed_placement
dict for {inst status} $statuses { $inst setPlacementStatus $status }
check_placement

# Put the equal register on the peak search's clock, at the leaf of its nearest register
lassign [$equal getLocation] equal_x equal_y
set nearest ""
dict for {name inst} $registers {
    if {![string match u_peak.* $name] || $inst eq $equal} continue
    if {$nearest eq "" || [distance $inst $equal_x $equal_y] < [distance $nearest $equal_x $equal_y]} { set nearest $inst }
}
[$equal findITerm CLK] connect [[$nearest findITerm CLK] getNet]
puts "eco: equal clocked by [[[$nearest findITerm CLK] getNet] getName], beside [$nearest getName]"

# Splice the equal register into the clk chain that passes nearest it
# It goes between that chain's nearest member and the next, takes the member's scan enable, and
# drives the next member's SI. Only the shortest clk chains are taken, so that the eight stay within
# one flop of each other. The stitch record gains the register at its place.
set chains {}
set record [open $::env(ECO_CHAINS)]
while {[gets $record line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] chain position name clock
    dict lappend chains $chain [list $name $clock]
}
close $record
set shortest ""
dict for {chain members} $chains {
    if {[lindex $members 0 1] ne "clk"} continue
    if {$shortest eq "" || [llength $members] < $shortest} { set shortest [llength $members] }
}
set best ""
set nearest_any ""
dict for {chain members} $chains {
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
        lassign [lindex $members $position] name clock
        if {$clock ne "clk"} continue
        set member [$block findInst $name]
        set gap [distance $member $equal_x $equal_y]
        if {$nearest_any eq "" || $gap < [lindex $nearest_any 0]} { set nearest_any [list $gap $chain] }
        if {[llength $members] > $shortest} continue
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $chain $position] }
    }
}
puts [format "eco: nearest clk chain %d passes %.1f um away" [lindex $nearest_any 1] [ord::dbu_to_microns [lindex $nearest_any 0]]]
lassign $best gap chain position
set member [$block findInst [lindex [dict get $chains $chain] $position 0]]
set next [$block findInst [lindex [dict get $chains $chain] [expr {$position + 1}] 0]]
set link [[$next findITerm SI] getNet]
set source $link
while {[[$source getFirstOutput] getInst] ne $member} {
    set driver [[$source getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} { error "[$next getName]/SI is not driven by [$member getName]" }
    set source [[$driver findITerm A] getNet]
}
[$next findITerm SI] disconnect
[$next findITerm SI] connect $equal_n
[$equal findITerm SI] connect $link
[$equal findITerm SE] connect [[$member findITerm SE] getNet]
dict set chains $chain [linsert [dict get $chains $chain] [expr {$position + 1}] [list [$equal getName] clk]]
puts "eco: equal spliced into chain $chain after [$member getName] ([format %.1f [ord::dbu_to_microns $gap]] um away)"

file mkdir $build/logic
set record [open $build/logic/chains.tsv w]
puts $record "# chain\tposition\tinstance\tclock"
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        puts $record "$chain\t$position\t[lindex $member 0]\t[lindex $member 1]"
        incr position
    }
}
close $record

# Connect the supplies of the new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Count the cells and nets that changed
set moved 0
dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lindex $start 1] ne [$inst getLocation]} { incr moved }
}
set touched [open $build/logic/touched.txt w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    puts $touched $name
    incr count
}
close $touched
puts "eco: [llength $added] cells added, $moved start cells moved or removed, $count nets touched"

save_stage logic
