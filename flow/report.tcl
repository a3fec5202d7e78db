# Clevedon-CDE placed timing and density

source $::env(FLOW_DIR)/setup.tcl
open_stage scan_stitch
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Report constraint gaps
# The first stages of the two reset synchronisers show as unconstrained here, since the flow's timer
# starts no set_max_delay at a port without an input delay. Sign-off's timer bounds them.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# Report timing at the slow corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the 20 worst paths, one line each, then in full
puts [format "\n%-9s %-60s %s" slack_ps startpoint endpoint]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
    puts [format "%9.1f %-60s %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1

# Report the utilization of the core and the share of SLVT cells
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set areas {macro 0 tap 0 cell 0 slvt 0}
set counts {cell 0 slvt 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set kind [expr {[$master isBlock] ? "macro" : [string match TAPCELL* [$master getName]] ? "tap" : "cell"}]
    dict incr areas $kind [expr {round($area * 1e6)}]
    if {$kind eq "cell"} {
        dict incr counts cell
        if {[string match *_SL [$master getName]]} { dict incr counts slvt }
    }
}
dict for {kind area} $areas { dict set areas $kind [expr {$area / 1e6}] }
puts [format "\ncore %.1f um2: cells %.1f, taps %.1f, macros %.1f, utilization %.1f%%" $core_area \
    [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] \
    [expr {100 * ([dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]]
puts [format "%d cells, %.1f%% of them SLVT" [dict get $counts cell] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cell]}]]

# Report the placed density by region of the floorplan, over the room that the macros leave
set margin $::env(CORE_MARGIN)
set core_box [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core_box dx]]
set core_height [ord::dbu_to_microns [$core_box dy]]
set slice_start $::env(SLICE_X_START)
set slice_end $::env(SLICE_X_END)
set regions [list \
    strip        17           0   39           85 \
    term_select  73           0   93           85 \
    upper_band    0          85   $slice_start $core_height \
    lanes        $slice_start 0   $slice_end   $core_height \
    peak_result  $slice_end   0   $core_width  $core_height \
]
foreach {name x0 y0 x1 y1} $regions { dict set used $name 0; dict set blocked $name 0 }
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $margin}]
    set y [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $margin}]
    foreach {name x0 y0 x1 y1} $regions {
        if {[[$inst getMaster] isBlock]} {
            set dx [expr {min($x1, [ord::dbu_to_microns [$box xMax]] - $margin) - max($x0, [ord::dbu_to_microns [$box xMin]] - $margin)}]
            set dy [expr {min($y1, [ord::dbu_to_microns [$box yMax]] - $margin) - max($y0, [ord::dbu_to_microns [$box yMin]] - $margin)}]
            if {$dx > 0 && $dy > 0} { dict set blocked $name [expr {[dict get $blocked $name] + $dx * $dy}] }
        } elseif {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict set used $name [expr {[dict get $used $name] + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
        }
    }
}
puts [format "\n%-12s %-28s %9s %7s" region "x, y (um)" "cells um2" density]
foreach {name x0 y0 x1 y1} $regions {
    set room [expr {($x1 - $x0) * ($y1 - $y0) - [dict get $blocked $name]}]
    puts [format "%-12s %5.1f..%5.1f, %5.1f..%5.1f %9.1f %6.1f%%" $name $x0 $x1 $y0 $y1 [dict get $used $name] \
        [expr {100 * [dict get $used $name] / $room}]]
}
