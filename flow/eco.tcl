# Clevedon-CDE routed timing repair

set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
open_stage route

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_spef $build/route/$::env(DESIGN).spef
follow_tree
report_corners

# Note each net's pins and each cell's master, place and status
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins {}
foreach net [$block getNets] { dict set pins [$net getName] [net_pins $net] }

# Repair setup and hold on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize only new and resized cells
# Cells that kept their master are locked for the legalizer and get their own status back after it.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
fence_free_cells
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $cells $name] 2]
    }
}
check_placement

# Count the cells that were added, resized or moved
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} { incr changed; continue }
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} { incr changed }
}
puts "eco: $changed cells added, resized or moved, [expr {[dict size $cells] + $changed - [llength [$block getInsts]]}] removed"

# Take the wires off every net whose pins changed, and route those nets again
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]} {
        set moved 0
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {[lindex [dict get $cells $inst_name] 1] ne [[$iterm getInst] getLocation]} { set moved 1 }
        }
        if {!$moved} continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
if {$rerouted > 0} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $build/eco/drc.rpt -verbose 1
}

save_stage eco

# Extract and report the repaired timing at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/$::env(DESIGN).spef
read_spef $build/eco/$::env(DESIGN).spef
report_corners
report_clock_slew
report_cell_area
