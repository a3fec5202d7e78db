# Clevedon-CDE ECO 1 picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Highlight the ECO's cells by unit
# The new cells are named eco1_peak_*, eco1_result_*, eco1_ring_* and eco1_hold*, and the new register
# keeps its RTL name. Each also gets a ring in its group's colour, since single cells are small at
# this scale.
set groups {
    0 "peak search"  {^(eco1_peak_|eco1_equal$|u_peak\.equal)} #00ff00
    1 "result queue" {^eco1_result_}                            #ffff00
    2 ring           {^eco1_ring_}                              #00ffff
    3 "hold buffers" {^eco1_hold}                               #ff00ff
}
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {group label pattern color} $groups {
        if {![regexp $pattern $name]} continue
        gui::highlight_inst $name $group
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color $color -size 12 "\u25cb"
        if {$group != 2} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        dict incr counts $group
        break
    }
}
foreach {group label pattern color} $groups { puts [format "%-13s %3d cells" $label [dict get $counts $group]] }

# Show the cells without wires, supplies and fill
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Frame the peak search and result queue cells with a margin
set margin [expr {round(8 / [ord::dbu_to_microns 1])}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]
set die [$block getDieArea]
set x1 [expr {min($x1, [$die xMax])}]
set area [lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]
puts "region $area um"

# Draw the legend under the region
set pixel $::env(IMAGE_RESOLUTION)
lassign $area left bottom right top
set y [expr {$bottom - 12 * $pixel}]
set x $left
foreach {group label pattern color} $groups {
    if {$group == 2} continue
    add_label -position [list $x $y] -anchor "left center" -color $color -size 14 "\u25a0"
    add_label -position [list [expr {$x + 18 * $pixel}] $y] -anchor "left center" -color white -size 14 $label
    set x [expr {$x + ($right - $left) / 3.0}]
}

# Save the picture
file delete -force $::env(IMAGE_FILE)
save_image -area [list $left [expr {$bottom - 24 * $pixel}] $right $top] -resolution $pixel $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} { error "no picture written to $::env(IMAGE_FILE)" }
