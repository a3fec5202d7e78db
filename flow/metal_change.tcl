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
# Each row is an action and two names, separated by tabs:
#   use      SPARE  MASTER   takes a free spare of that master
#   move     PIN    PIN      takes every load of the first driver's net to the second driver's net
#   connect  PIN    PIN      takes one input pin to the net of a driver
set list_file $::env(METAL_LIST)
set rows {}
set source [open $list_file]
set line_number 0
while {[gets $source line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split [string trim $line] \t]
    if {[llength $fields] != 3} { stop "$list_file:$line_number: expected three fields separated by tabs" }
    lappend rows [list $line_number {*}$fields]
}
close $source
if {[llength $rows] == 0} { stop "$list_file lists no change" }

# Find cells and pins by the netlist's names, without the database's escapes
set cells_by_name {}
foreach inst [$block getInsts] { dict set cells_by_name [string map {\\ ""} [$inst getName]] $inst }
proc find_cell {name} {
    if {![dict exists $::cells_by_name $name]} { stop "$name is not in the start layout, and a metal change adds no cell" }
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

# Check every row before the first edit
# A spare must be there with its master, every input on a tie and its output unread, so that no cell
# is added or resized and no spare is taken twice.
foreach row $rows {
    lassign $row line_number action first second
    switch -- $action {
        use {
            set inst [find_cell $first]
            set master [[$inst getMaster] getName]
            if {$master ne $second} { stop "$first is a $master, and $second would need a new cell or a resize" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                        stop "[pin_name $iterm] is not on a tie, so $first is not a free spare"
                    }
                } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [loads $net]] > 0} {
                    stop "[pin_name $iterm] has loads, so $first is not a free spare"
                }
            }
            puts "metal change: takes spare $first ($master)"
        }
        move {
            set from [find_pin $first]
            set net [$from getNet]
            if {![$from isOutputSignal]} { stop "$first is no output" }
            if {$net eq "NULL"} { stop "$first drives no net" }
            if {[llength [$net getBTerms]] > 0} { stop "[$net getName] reaches a port, whose net stays" }
            if {[llength [loads $net]] == 0} { stop "$first has no load to move" }
            if {![[find_pin $second] isOutputSignal]} { stop "$second is no output" }
        }
        connect {
            if {![[find_pin $first] isInputSignal]} { stop "$first is no input" }
            if {![[find_pin $second] isOutputSignal]} { stop "$second is no output" }
        }
        default { stop "$list_file:$line_number: unknown action $action (use, move or connect)" }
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
    lassign $row line_number action first second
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

# Route the touched nets around the others
# Each touched net loses its wires and has its pins connected again, which marks it for the
# incremental global route. Every other net keeps its wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
adjust_routing_layers $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
foreach name $touched_names {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach iterm [$net getITerms] { connect_pin $iterm $net }
}
global_route -end_incremental -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $build/layout/drc.rpt -verbose 1
check_antennas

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
