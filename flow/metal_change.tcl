# Clevedon-CDE metal change

set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
open_stage start

set block [ord::get_db_block]

proc stop {reason} {
    puts "metal change: FAIL ($reason)"
    exit 1
}

# Read the change
# Each row is an action and its fields, separated by tabs:
#   spare    LABEL  MASTER  UNIT  NEAR   takes the free spare of MASTER in UNIT's control groups nearest to NEAR
#   use      SPARE  MASTER               takes the free spare of that name and master
#   clock    PIN    CLOCK                puts a flop's clock pin on the free-running leaf net of CLOCK nearest to it
#   splice   LABEL                       puts a spare flop into its clock's chain after the nearest member
#   connect  PIN    PIN                  takes one input pin to the net of a driver
#   move     PIN    PIN                  takes every load of the first driver's net to the second driver's net
# A cell is named as in the start layout or by the label of an earlier spare row, and a pin as CELL/PIN.
set widths {spare 5 use 3 clock 3 splice 2 connect 3 move 3}
set list_file $::env(METAL_LIST)
set rows {}
set source [open $list_file]
set line_number 0
while {[gets $source line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split [string trim $line] \t]
    set action [lindex $fields 0]
    if {![dict exists $widths $action]} { stop "$list_file:$line_number: unknown action $action ([join [dict keys $widths] {, }])" }
    if {[llength $fields] != [dict get $widths $action]} {
        stop "$list_file:$line_number: $action takes [expr {[dict get $widths $action] - 1}] fields separated by tabs"
    }
    lappend rows [list $line_number {*}$fields]
}
close $source
if {[llength $rows] == 0} { stop "$list_file lists no change" }

# Find cells by label or by the netlist's name, without the database's escapes
set cells_by_name {}
foreach inst [$block getInsts] { dict set cells_by_name [string map {\\ ""} [$inst getName]] $inst }
set labels {}
proc find_cell {name} {
    if {[dict exists $::labels $name]} { return [dict get $::labels $name] }
    if {![dict exists $::cells_by_name $name]} { stop "$name is no label and no cell of the start layout, and a metal change adds no cell" }
    dict get $::cells_by_name $name
}
proc find_pin {name} {
    set slash [string last / $name]
    if {$slash < 0} { stop "$name names no pin (CELL/PIN)" }
    set inst [find_cell [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { stop "[$inst getName] ([[$inst getMaster] getName]) has no pin [file tail $name]" }
    return $iterm
}
proc pin_name {iterm} { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }
proc loads {net} { lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue } }

# Measure the Manhattan distance between two cells' centres, in um
proc distance {first second} {
    set one [$first getBBox]
    set two [$second getBBox]
    set dx [expr {([$one xMin] + [$one xMax] - [$two xMin] - [$two xMax]) / 2}]
    set dy [expr {([$one yMin] + [$one yMax] - [$two yMin] - [$two yMax]) / 2}]
    ord::dbu_to_microns [expr {abs($dx) + abs($dy)}]
}

# Give the reason why a cell is no free spare, or nothing
# A free spare has every input on its own group's TIELO and an unread output, and no earlier row took it.
set taken {}
proc not_free {inst} {
    set name [$inst getName]
    if {[dict exists $::taken $name]} { return "$name is taken by line [dict get $::taken $name]" }
    if {![regexp {^spare_([a-z]+[0-9]+)_} $name -> group]} { return "$name is no spare" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} { return "[pin_name $iterm] is not on its group's tie" }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [loads $net]] > 0} {
            return "[pin_name $iterm] has loads"
        }
    }
    return ""
}

# Find the clock port behind a clock net, through buffers, inverters and clock gates
# Gives the port's name and 1 when a clock gate stands on the way. Nets already followed are kept.
set clock_sources {}
proc clock_source {net} {
    set start [$net getName]
    if {[dict exists $::clock_sources $start]} { return [dict get $::clock_sources $start] }
    set found [list "" 0]
    set gated 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { set found [list [[lindex [$net getBTerms] 0] getName] $gated]; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input A
        if {[string match ICG* [[$inst getMaster] getName]]} { set input CLK; set gated 1 }
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} break
        set net [$iterm getNet]
    }
    dict set ::clock_sources $start $found
    return $found
}

# Find the driver pin behind a net, through buffers and inverters
proc source_pin {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Read the release's scan chains
# A splice takes its member from this record and writes the revision's own beside the layout.
set chain_members {}
set chain_clocks {}
set record [open $::env(METAL_CHAINS)]
while {[gets $record line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] chain position name clock
    dict lappend chain_members $chain $name
    dict set chain_clocks $chain $clock
}
close $record
puts "metal change: [dict size $chain_members] chains in $::env(METAL_CHAINS)"

# Check every row before the first edit
# Every spare is found and taken here, and every clock leaf and splice is chosen, so that a list with
# a fault changes nothing.
set flop_clocks {}
set plans {}
set connected {}
proc claim_input {iterm line_number} {
    set name [pin_name $iterm]
    if {[dict exists $::connected $name]} { stop "line $line_number connects $name, which line [dict get $::connected $name] connects" }
    dict set ::connected $name $line_number
}
foreach row $rows {
    set line_number [lindex $row 0]
    set action [lindex $row 1]
    switch -- $action {
        spare {
            lassign [lrange $row 2 end] label master unit near
            if {[dict exists $labels $label] || [dict exists $cells_by_name $label]} { stop "line $line_number: label $label names a cell already" }
            set anchor [find_cell $near]
            set best ""
            foreach name [dict keys $cells_by_name spare_${unit}\[01\]_*] {
                set inst [dict get $cells_by_name $name]
                if {[[$inst getMaster] getName] ne $master || [not_free $inst] ne ""} continue
                set gap [distance $inst $anchor]
                if {$best eq "" || $gap < [lindex $best 0] || ($gap == [lindex $best 0] && $name < [lindex $best 1])} {
                    set best [list $gap $name $inst]
                }
            }
            if {$best eq ""} { stop "line $line_number: no free $master is left in ${unit}0 or ${unit}1" }
            lassign $best gap name inst
            dict set labels $label $inst
            dict set taken $name $line_number
            puts [format "metal change: %s is %s (%s), %.2f um from %s" $label $name $master $gap $near]
        }
        use {
            lassign [lrange $row 2 end] name master
            set inst [find_cell $name]
            set found [[$inst getMaster] getName]
            if {$found ne $master} { stop "$name is a $found, and $master would need a new cell or a resize" }
            set reason [not_free $inst]
            if {$reason ne ""} { stop "$reason, so $name is not a free spare" }
            dict set taken [$inst getName] $line_number
            puts "metal change: takes spare $name ($master)"
        }
        clock {
            lassign [lrange $row 2 end] pin clock
            set iterm [find_pin $pin]
            set flop [$iterm getInst]
            if {![$iterm isClocked]} { stop "$pin is no clock pin" }
            if {![dict exists $taken [$flop getName]]} { stop "line $line_number: [$flop getName] is no spare taken by an earlier row" }
            claim_input $iterm $line_number

            # Take the leaf of the nearest register on the free-running tree
            # The new register must see every edge, so leaves behind a clock gate are passed over.
            set best ""
            set gated 0
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
                set pin_of_clock [$inst findITerm CLK]
                if {$pin_of_clock eq "NULL" || [set net [$pin_of_clock getNet]] eq "NULL"} continue
                lassign [clock_source $net] port behind_gate
                if {$port ne $clock} continue
                if {$behind_gate} { incr gated; continue }
                set gap [distance $inst $flop]
                if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst $net] }
            }
            if {$best eq ""} { stop "line $line_number: no register on the free-running tree of $clock" }
            lassign $best gap register net
            dict set flop_clocks [$flop getName] $clock
            dict set plans $line_number $net
            set driver [[$net getFirstOutput] getInst]
            puts [format "metal change: %s takes leaf %s of %s (driver %s, %.2f um away), from its register %s, %.2f um away; %d gated registers passed over" \
                $pin [$net getName] $clock [$driver getName] [distance $driver $flop] [$register getName] $gap $gated]
        }
        splice {
            set label [lindex $row 2]
            set flop [find_cell $label]
            set name [$flop getName]
            if {![dict exists $taken $name] || ![string match SDFH* [[$flop getMaster] getName]]} { stop "line $line_number: $label is no spare flop taken by an earlier row" }
            if {![dict exists $flop_clocks $name]} { stop "line $line_number: $label has no clock row before its splice" }
            set clock [dict get $flop_clocks $name]
            foreach pin {SI SE} { claim_input [$flop findITerm $pin] $line_number }

            # Take the nearest member of a chain on the same clock
            set best ""
            dict for {chain members} $chain_members {
                if {[dict get $chain_clocks $chain] ne $clock} continue
                foreach member_name $members {
                    set member [$block findInst $member_name]
                    if {$member eq "NULL"} { stop "chain $chain lists $member_name, which is not in the start layout" }
                    set gap [distance $member $flop]
                    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $chain $member] }
                }
            }
            if {$best eq ""} { stop "line $line_number: no chain on $clock" }
            lassign $best gap chain member
            set members [dict get $chain_members $chain]
            set index [lsearch -exact $members [$member getName]]

            # Find the pin that the member's scan output feeds: its successor's SI, or the scan_out port's buffer
            if {$index == [llength $members] - 1} {
                set port [$block findBTerm "scan_out\[$chain\]"]
                set driver [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? "NULL" : [[$port getNet] getFirstOutput]}]
                if {$driver eq "NULL" || [set next [[$driver getInst] findITerm A]] eq "NULL"} {
                    stop "scan_out\[$chain\] has no buffer whose input the splice can take"
                }
                set after "scan_out\[$chain\] through [[$driver getInst] getName]"
            } else {
                set next [[$block findInst [lindex $members $index+1]] findITerm SI]
                set after [lindex $members $index+1]
            }
            set output [source_pin [$next getNet]]
            if {$output eq "NULL" || [$output getInst] ne $member || [[$output getMTerm] getName] ne "QN"} {
                stop "[pin_name $next] is not fed from [$member getName]/QN as chain $chain lists it"
            }
            claim_input $next $line_number
            dict set chain_members $chain [linsert $members $index+1 $name]
            dict set plans $line_number [list $member $next]
            puts [format "metal change: %s goes into chain %d (%s) after %s, %.2f um away, and before %s" \
                $label $chain $clock [$member getName] $gap $after]
        }
        move {
            lassign [lrange $row 2 end] first second
            set from [find_pin $first]
            set net [$from getNet]
            if {![$from isOutputSignal]} { stop "$first is no output" }
            if {$net eq "NULL"} { stop "$first drives no net" }
            if {[llength [$net getBTerms]] > 0} { stop "[$net getName] reaches a port, whose net stays" }
            if {[llength [loads $net]] == 0} { stop "$first has no load to move" }
            if {![[find_pin $second] isOutputSignal]} { stop "$second is no output" }
            foreach iterm [loads $net] { claim_input $iterm $line_number }
        }
        connect {
            lassign [lrange $row 2 end] first second
            set load [find_pin $first]
            if {![$load isInputSignal]} { stop "$first is no input" }
            if {![[find_pin $second] isOutputSignal]} { stop "$second is no output" }
            claim_input $load $line_number
        }
    }
}

# Note the used spares' inputs that no row moves off the tie
dict for {name line_number} $taken {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $connected [pin_name $iterm]]} {
            puts "metal change: [pin_name $iterm] stays on its tie"
        }
    }
}

# Note each cell's master, place, orientation and status, each net's pins and each net's wiring
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc net_pins {net} { lsort [lmap iterm [$net getITerms] { pin_name $iterm }] }
proc net_wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set path {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend path [$wire getOpcode $index] [$wire getCoord $index]
    }
    return $path
}
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [cell_state $inst] }
set start_pins {}
set start_wiring {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
    dict set start_wiring [$net getName] [net_wiring $net]
}
puts "metal change: [dict size $start_cells] cells and [dict size $start_pins] nets in the start layout"

# Connect a pin to a net, with dont_touch lifted from the pin's cell and both nets for the edit
# The revision ties and the spare gates are dont_touch, and the database refuses to connect to them.
set touched {}
proc connect_pin {iterm net} {
    set old [$iterm getNet]
    set objects [list [$iterm getInst] $net]
    if {$old ne "NULL"} { lappend objects $old }
    set kept [lmap object $objects { $object isDoNotTouch }]
    foreach object $objects { $object setDoNotTouch 0 }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach object $objects flag $kept { $object setDoNotTouch $flag }
    if {$old ne "NULL"} { dict set ::touched [$old getName] $old }
    dict set ::touched [$net getName] $net
}

# Give the net that a driver pin drives, made for an open output
# A net named exactly like a cell is refused by sign-off's netlist reader, so the name has a suffix.
proc driven_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_out
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} { stop "cannot make net $name" }
        connect_pin $iterm $net
    }
    return $net
}

# Make the connections
foreach row $rows {
    set line_number [lindex $row 0]
    lassign [lrange $row 1 end] action first second
    switch -- $action {
        move {
            set old [[find_pin $first] getNet]
            set new [driven_net [find_pin $second]]
            set moved [loads $old]
            foreach iterm $moved { connect_pin $iterm $new }
            puts "metal change: [llength $moved] loads from [$old getName] to [$new getName]: [lmap iterm $moved { pin_name $iterm }]"
        }
        connect {
            set load [find_pin $first]
            set old [$load getNet]
            set new [driven_net [find_pin $second]]
            connect_pin $load $new
            puts "metal change: $first from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$new getName]"
        }
        clock {
            set iterm [find_pin $first]
            set old [$iterm getNet]
            connect_pin $iterm [dict get $plans $line_number]
            puts "metal change: $first from [$old getName] to [[$iterm getNet] getName]"
        }
        splice {
            set flop [find_cell $first]
            lassign [dict get $plans $line_number] member next
            set chain_net [$next getNet]
            set flop_output [driven_net [$flop findITerm QN]]
            connect_pin [$flop findITerm SI] $chain_net
            connect_pin $next $flop_output
            connect_pin [$flop findITerm SE] [[$member findITerm SE] getNet]
            puts "metal change: $first/SI on [$chain_net getName], [pin_name $next] on [$flop_output getName],\
                $first/SE on [[[$member findITerm SE] getNet] getName]"
        }
    }
}

# Hold the base layers
# Every start cell keeps its master, place, orientation and status, and no cell comes or goes.
proc check_cells {when} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} {
            lappend changed "$name added"
        } elseif {[dict get $::start_cells $name] ne [cell_state $inst]} {
            lappend changed "$name changed from [dict get $::start_cells $name] to [cell_state $inst]"
        }
    }
    set count [llength [$::block getInsts]]
    if {$count != [dict size $::start_cells]} { lappend changed "$count cells against [dict size $::start_cells]" }
    if {[llength $changed]} { stop "the base layers change $when: [lrange $changed 0 9]" }
    puts "metal change: every cell as in the start layout $when"
}
check_cells "after the connections"

# List the nets whose pins changed
set touched_names [lsort [dict keys $touched]]
foreach name $touched_names {
    set net [dict get $touched $name]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        stop "$name was touched and has its old pins"
    }
    puts "metal change: touched $name: [net_pins $net]"
}
file mkdir $build/layout
set record [open $build/layout/touched.txt w]
puts $record [join $touched_names \n]
close $record

# Write the revision's chains, with each spliced flop after its member
set record [open $build/layout/chains.tsv w]
puts $record "# chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chain_members]] {
    set position 0
    foreach name [dict get $chain_members $chain] {
        puts $record "$chain\t$position\t$name\t[dict get $chain_clocks $chain]"
        incr position
    }
}
close $record
puts "metal change: chain lengths [lmap chain [lsort -integer [dict keys $chain_members]] { llength [dict get $chain_members $chain] }]"

# Read the spares that earlier changes of the start layout used, from their record
set label_of {}
if {[info exists ::env(METAL_USED)] && $::env(METAL_USED) ne ""} {
    set source [open $::env(METAL_USED)]
    while {[gets $source line] >= 0} {
        if {[string match #* $line]} continue
        lassign [split $line \t] name master label
        if {[$block findInst $name] eq "NULL"} { stop "$::env(METAL_USED) lists $name, which is not in the start layout" }
        dict set label_of $name $label
    }
    close $source
    puts "metal change: [dict size $label_of] spares used by earlier changes, from $::env(METAL_USED)"
}

# Write the used spares, earlier changes' included, a line for each signal pin with its present net
set record [open $build/layout/spares_used.tsv w]
puts $record "# instance\tmaster\tlabel\tpin\tnet"
dict for {label inst} $labels { dict set label_of [$inst getName] $label }
foreach name [lsort -unique [concat [dict keys $taken] [dict keys $label_of]]] {
    set inst [$block findInst $name]
    set label [expr {[dict exists $label_of $name] ? [dict get $label_of $name] : "-"}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        puts $record [join [list $name [[$inst getMaster] getName] $label [[$iterm getMTerm] getName] \
            [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
    }
}
close $record
puts "metal change: [dict size $taken] spares used, [llength $touched_names] nets touched"

# Stop before routing on a dry run, so that the touched count can bound nets_rerouted first
if {[info exists ::env(METAL_DRY)] && $::env(METAL_DRY) eq "1"} {
    puts "metal change: dry run, stopped before routing with [llength $touched_names] touched nets"
    exit 0
}

# Route the touched nets around the others
# Each touched net has its pins connected again, which marks it for the incremental global route.
# A net that lost a pin loses its wires, and one that only gained pins keeps them and gets a branch.
# Routed anew, a long net that gains one load takes new tracks and can push untouched neighbours
# aside, as the reset and scan_en nets of metal revision 1 did.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
adjust_routing_layers $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
foreach name $touched_names {
    set net [dict get $touched $name]
    set pins [net_pins $net]
    if {![dict exists $start_pins $name]} {
        puts "metal change: $name is new"
    } elseif {[llength [set lost [lmap pin [dict get $start_pins $name] { if {$pin in $pins} continue; set pin }]]]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "metal change: $name lost [llength $lost] pins and is routed anew"
    } else {
        puts "metal change: $name keeps its wires"
    }
    foreach iterm [$net getITerms] { connect_pin $iterm $net }
}
global_route -end_incremental -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $build/layout/drc.rpt -verbose 1
check_antennas

# Check the wiring for opens where the tool set has a check of its own
if {[info exists ::env(WIRING_CHECK)] && $::env(WIRING_CHECK) ne ""} { source $::env(WIRING_CHECK) }

# Check what the router changed
# Only the touched nets may have new wiring, and every cell, fill included, stays.
check_cells "after routing"
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_wiring $name]} {
        if {![dict exists $touched $name]} { stop "$name is new and was not touched" }
        lappend rerouted $name
    } elseif {[dict get $start_wiring $name] ne [net_wiring $net]} {
        lappend rerouted $name
    }
}
set others [lmap name $rerouted { if {[dict exists $touched $name]} continue else { set name } }]
if {[llength $others]} { stop "the router moved the wiring of [llength $others] nets that were not touched: [lrange $others 0 9]" }
foreach name $touched_names {
    set net [dict get $touched $name]
    if {[llength [loads $net]] > 0 && [$net getWire] eq "NULL"} { stop "$name has loads and no wiring" }
}
puts "metal change: [llength $rerouted] nets with new wiring, all of them touched"

# Save the database, netlist and parasitics
save_stage layout
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL*] $build/layout/$::env(DESIGN).v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners { write_spef $build/layout/$::env(DESIGN)_$corner.spef }

# Report the timing at each corner
foreach corner $corners { read_spef -corner $corner $build/layout/$::env(DESIGN)_$corner.spef }
follow_tree
report_corners
report_clock_slew
report_cell_area
foreach corner $corners {
    puts "\n$corner corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Give the worst slack of the paths that a query finds, or "-" where it finds none
proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "" ? "-" : [format %.1f $worst]}
}

# Report the used spares in functional mode
# Each gate is timed through its output, and each flop at its data and scan inputs and from its clock.
set_case_analysis 0 [get_ports scan_en]
set used_outputs {}
puts "\nused spares in functional mode, worst slack in ps (setup / hold)"
foreach name [lsort [dict keys $taken]] {
    set inst [$block findInst $name]
    set line [format "  %-22s %-20s" $name [[$inst getMaster] getName]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set queries [list "to D" [list -to [get_pins $name/D]] "from CLK" [list -from [get_cells $name]]]
    } else {
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        lappend used_outputs {*}$output
        set queries [list "through [get_property $output name]" [list -through $output]]
    }
    foreach {what query} $queries {
        append line "  $what"
        foreach corner $corners {
            append line " $corner [worst_slack -path_delay max -scenes $corner {*}$query] / [worst_slack -path_delay min -scenes $corner {*}$query]"
        }
    }
    puts $line
}
if {[llength $used_outputs]} {
    foreach corner $corners {
        puts "\nworst paths through the used gates, functional mode, $corner corner"
        report_checks -path_delay max -scenes $corner -through $used_outputs -format full_clock_expanded -fields {slew cap fanout}
        report_checks -path_delay min -scenes $corner -through $used_outputs -format full_clock_expanded -fields {slew cap fanout}
    }
}

# Report the splices in shift mode
# The shift constraints redefine the same clocks and ports and hold scan_en high.
read_sdc $::env(SHIFT_SDC_FILE)
foreach row $rows {
    if {[lindex $row 1] ne "splice"} continue
    set name [[find_cell [lindex $row 2]] getName]
    lassign [dict get $plans [lindex $row 0]] member next
    set into [get_pins $name/SI]
    set out_of [get_pins [pin_name $next]]
    foreach corner $corners {
        puts "\nsplice of $name in shift mode, $corner corner"
        puts "  into $name/SI: setup [worst_slack -path_delay max -scenes $corner -to $into],\
            hold [worst_slack -path_delay min -scenes $corner -to $into] ps"
        puts "  from $name to [pin_name $next]: setup [worst_slack -path_delay max -scenes $corner -from [get_cells $name] -to $out_of],\
            hold [worst_slack -path_delay min -scenes $corner -from [get_cells $name] -to $out_of] ps"
        report_checks -path_delay min -scenes $corner -to $into -format full_clock_expanded
        report_checks -path_delay min -scenes $corner -from [get_cells $name] -to $out_of -format full_clock_expanded
    }
}
