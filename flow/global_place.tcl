# Clevedon-CDE global placement

source $::env(FLOW_DIR)/setup.tcl
open_stage slice

set block [ord::get_db_block]
set margin $::env(CORE_MARGIN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fence the units that the plan puts at the ends of the die
# The ring node sits west of the pilot memory beside its pins, and the peak search and result queue
# east of lane 0 under the result pins.
set core_box [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core_box dx]]
set core_height [ord::dbu_to_microns [$core_box dy]]
foreach {name prefixes x0 y0 x1 y1} [list \
    ring        {u_ring}          0                      85 20           $core_height \
    peak_result {u_peak u_result} $::env(SLICE_X_END)    0  $core_width  $core_height \
] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu [expr {$value + $margin}] }]
    set group [odb::dbGroup_create $region $name]
    set cells [unit_cells $prefixes]
    foreach inst $cells { $group addInst $inst }
    puts "fenced [llength $cells] cells of $prefixes in $name"
}

# Add the cells that serve the fenced units
fence_free_cells

# Place around the fixed slice registers, weighting the late nets
# The placer judges congestion by global routes, so it gets the router's capacities.
adjust_routing_layers
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage global_place
