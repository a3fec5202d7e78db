# Clevedon-CDE ECO 1: route the touched nets

set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
open_stage logic

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
adjust_routing_layers

# Route the touched nets globally around the routed ones
# Each touched net loses its old wires and has its pins connected again, which marks it for the
# incremental router. Every other net keeps its wires.
global_route -start_incremental
set touched [open $build/logic/touched.txt]
set nets {}
while {[gets $touched name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "touched net $name is gone" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend nets $net
}
close $touched
puts "eco: [llength $nets] nets to route"
global_route -end_incremental -verbose -congestion_report_file $build/logic/congestion.rpt

# Route in detail
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $build/logic/drc.rpt -verbose 1
check_antennas

# Save the routes before extraction, which drops the router's patches
save_stage route

# Extract and report the routed timing at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/$::env(DESIGN).spef
read_spef $build/route/$::env(DESIGN).spef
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
