# Clevedon-CDE setup endpoints by class

# CLASS_STAGE names the stage's database. A placed stage is timed with ideal clocks and placement
# parasitics, a stage from the tree on with propagated clocks, and the final stage with its own
# parasitics at the slow corner. CLASS_MARGIN_PS sets the second slack bound counted.
source $::env(FLOW_DIR)/setup.tcl
set stage $::env(CLASS_STAGE)
read_db $build/$stage/$::env(DESIGN).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$stage eq "final"} {
    read_spef $build/final/$::env(DESIGN)_slow.spef
} else {
    estimate_parasitics -placement
}
if {$stage ni {global_place scan_stitch}} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

# Classes in order, each a list of patterns on the endpoint
set classes {
    angle       {u_lane_gen*u_lane.angle*}                          "lane phase index"
    slope_phase {u_lane_gen*u_lane.slope\[* u_lane_gen*u_lane.phase*}  "lane slope and phase"
    hold        {u_lane_gen*u_lane.hold*}                           "lane hold"
    slope_next  {u_lane_gen*u_lane.slope_next*}                     "lane slope_next"
    reim        {u_lane_gen*u_lane.re_* u_lane_gen*u_lane.im_*}     "lane Re/Im and products"
    accumulate  {u_lane_gen*u_lane.acc_*}                           "lane accumulator"
    b0          {u_bcast.b0*}                                       "broadcast B0"
    broadcast   {u_bcast.*}                                         "broadcast, other"
    strip       {u_strip.*}                                         "strip"
    head        {u_result.head_*}                                   "result head register"
    result      {u_result.*}                                        "result queue, other"
    gate        {*u_icg/ENA}                                        "clock-gate enables"
    peak        {u_peak.*}                                          "peak search"
    sequencer   {u_seq.*}                                           "sequencer"
    port        {res_* spec_*}                                      "output ports"
}
set margin [expr {[info exists ::env(CLASS_MARGIN_PS)] ? $::env(CLASS_MARGIN_PS) : 91}]

# Count every endpoint under the margin
set keys {}
foreach {key patterns title} $classes {
    lappend keys $key
    dict set titles $key $title
    dict set counts $key {0 0 {}}
}
lappend keys other
dict set titles other other
dict set counts other {0 0 {}}
set others {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set found other
    foreach {key patterns title} $classes {
        foreach pattern $patterns {
            if {[string match $pattern $end]} { set found $key; break }
        }
        if {$found ne "other"} { break }
    }
    lassign [dict get $counts $found] failing under worst
    if {$slack < 0} { incr failing }
    incr under
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    dict set counts $found [list $failing $under $worst]
    if {$found eq "other"} { lappend others $end }
}

# Report the classes
puts [format "\nsetup endpoints at %s, slow corner, clk period %s ps" $stage [get_property [get_clocks clk] period]]
puts [format "%-28s %8s %8s %10s" class failing "<${margin}ps" worst_ps]
foreach key $keys {
    lassign [dict get $counts $key] failing under worst
    if {$under == 0} { continue }
    puts [format "%-28s %8d %8d %10.1f" [dict get $titles $key] $failing $under $worst]
}
if {[llength $others] > 0} { puts "other endpoints: [lrange [lsort $others] 0 19]" }
report_worst_slack -max -digits 1
report_tns -digits 1
