# Clevedon-CDE routing

set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
open_stage cts

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
follow_tree

# Route globally with the capacity that the detailed router needs held back
adjust_routing_layers $::env(ROUTE_ADJUSTMENT)
file mkdir $build/route
# A route without congestion writes no report, so the last run's reports are removed first.
file delete $build/route/congestion.rpt $build/route/congestion_repaired.rpt
global_route -congestion_report_file $build/route/congestion.rpt -verbose

# Repair what the routes' wires break
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
fence_free_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair antennas on the global routes
if {[check_antennas] > 0} { repair_antennas -jumper_only }

# Route in detail
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $build/route/drc.rpt -verbose 1
check_antennas

# Save the routes before extraction, which drops the router's patches
save_stage route

# Extract and report routed timing at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/$::env(DESIGN).spef
read_spef $build/route/$::env(DESIGN).spef
report_corners
report_clock_slew
report_cell_area
foreach corner $corners {
    puts "\n$corner corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
