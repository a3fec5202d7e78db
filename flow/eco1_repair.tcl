# Clevedon-CDE ECO 1: repair the changed endpoints

set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
open_stage route

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
adjust_routing_layers
read_spef $build/route/$::env(DESIGN).spef
follow_tree
report_corners

# Note each net's pins and each cell's place
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set cells {}
foreach inst [$block getInsts] { dict set cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]] }
set pins {}
foreach net [$block getNets] { dict set pins [$net getName] [net_pins $net] }

# Report the endpoints below the margins
puts "endpoints below the hold margin at the fast corner"
report_checks -path_delay min -scenes fast -slack_max $::env(HOLD_MARGIN) -format end -group_path_count 100
puts "endpoints below zero setup slack at the slow corner"
report_checks -path_delay max -scenes slow -slack_max 0 -format end -group_path_count 100

# Pad each endpoint below the hold margin at the fast corner
# Release 1.1's cells keep their masters and places, so each such endpoint gets buffers ahead of its
# pin, one at a time, until it meets the margin. Setup has no endpoint below zero to repair.
global_route -start_incremental
set margin $::env(HOLD_MARGIN)
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    for {set count 0} {$count < 4} {incr count} {
        set slack [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]
        if {$slack >= $margin} break
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -buffer_name eco1_hold -net_name eco1_hold
    }
    puts [format "eco: %s padded with %d buffers, hold slack %.1f ps" $name $count \
        [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]]
    report_checks -to $pin -path_delay max -scenes slow -format end
}

# Legalize only the new buffers
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend added [$inst getName]
    }
}
fence_free_cells
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} { $inst setPlacementStatus [lindex [dict get $cells $name] 1] }
}
check_placement
global_connect
puts "eco: [llength $added] buffers added: $added"

# Route the nets whose pins changed
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
if {$rerouted > 0} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $build/route/repair_drc.rpt -verbose 1
}
check_antennas

save_stage repair

# Extract and report the repaired timing at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/repair/$::env(DESIGN).spef
read_spef $build/repair/$::env(DESIGN).spef
report_corners
report_clock_slew
report_cell_area
foreach corner $corners {
    puts "\n$corner corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
