# Clevedon-CDE global placement

source $::env(FLOW_DIR)/setup.tcl
open_stage slice

set block [ord::get_db_block]
set margin $::env(CORE_MARGIN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Gather a unit's flops and the logic that feeds only them
# Logic cells have no hierarchical names after flat synthesis, so a gate joins the unit when every
# reader of its output already belongs to it.
proc unit_cells {prefixes} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes { if {[string match $prefix.* $name]} { dict set members $inst 1 } }
    }
    set front [dict keys $members]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [set cell [$driver getInst]] eq "NULL"} continue
                set master [$cell getMaster]
                if {[dict exists $members $cell] || [$master isSequential] || [$master isBlock]} continue
                set owned 1
                foreach output [$cell getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} { set owned 0 }
                    }
                    if {[llength [[$output getNet] getBTerms]]} { set owned 0 }
                }
                if {$owned} { dict set members $cell 1; lappend next $cell }
            }
        }
        set front $next
    }
    return [dict keys $members]
}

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
