# Clevedon-CDE layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Map the units to highlight groups
# The viewer has eight groups with fixed colours, which the legend repeats, so the reset synchronizer
# shares a group with the sequencer.
set units {
    0 capture {u_capture u_cap_x u_cap_y} #00ff00
    1 strip   {u_strip}                   #ffff00
    2 bcast   {u_bcast}                   #00ffff
    3 lanes   {u_lane_gen}                #ff00ff
    4 peak    {u_peak}                    #ff0000
    5 result  {u_result}                  #008000
    6 ring    {u_ring}                    #800080
    7 seq     {u_seq u_rst_sync}          #0000ff
}

# Find the unit of every named cell
set unit_of {}
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
    set prefix [lindex [split [$inst getName] .] 0]
    regsub {\\?\[.*} $prefix {} prefix
    foreach {group name prefixes color} $units {
        if {$prefix in $prefixes} { dict set unit_of $inst $group; break }
    }
    if {![dict exists $unit_of $inst]} { lappend unnamed $inst }
}
puts "found [dict size $unit_of] cells with a unit prefix and [llength $unnamed] without"

# List the readers and drivers of each unnamed cell
foreach inst $unnamed {
    set readers {}
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[$iterm isOutputSignal] && [$other isInputSignal]} { lappend readers $cell }
            if {[$iterm isInputSignal] && [$other isOutputSignal]} { lappend drivers $cell }
        }
    }
    dict set links fanout $inst [lsort -unique $readers]
    dict set links fanin $inst [lsort -unique $drivers]
}

# Give each unnamed cell the unit that most of its nearest readers belong to, else its drivers
# Flat synthesis numbers the logic cells, so only registers, clock gates and instantiated cells keep
# the prefix of their unit. Logic in front of a memory or a port is left to the drivers' vote, and a
# tie goes to the lower group so that the picture does not change from run to run.
foreach side {fanout fanin} {
    set pending [lmap inst $unnamed { if {[dict exists $unit_of $inst]} continue; set inst }]
    while {1} {
        set found {}
        set waiting {}
        foreach inst $pending {
            set votes {}
            foreach other [dict get $links $side $inst] {
                if {[dict exists $unit_of $other]} { dict incr votes [dict get $unit_of $other] }
            }
            if {[dict size $votes]} {
                set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 -integer $votes]]
                dict set found $inst [lindex $ranked 0]
            } else {
                lappend waiting $inst
            }
        }
        if {![dict size $found]} break
        set unit_of [dict merge $unit_of $found]
        set pending $waiting
    }
    puts "assigned by $side, [llength $pending] cells left"
}

# Colour the cells by unit
# Clock tree, port and repair buffers stay grey, although they carried the vote above.
set counts {}
dict for {inst group} $unit_of {
    set name [$inst getName]
    if {![regexp {^(u_|_\d+_$)} $name]} continue
    gui::highlight_inst $name $group
    dict incr counts $group
}
foreach {group name prefixes color} $units {
    puts [format "%-8s %6d cells" $name [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]]
}

# Mark the clock gates
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx*_ASAP7_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color white -size 14 "\u25c6"
    incr gates
}
puts "marked $gates clock gates"

# Mark each spare group and the revision code at the centre of its cells
set marked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_([a-z]+\d+)_} $name -> group]} {
        set key "spare $group"
    } elseif {[string match u_ring.u_revision.* $name]} {
        set key revision
    } else {
        continue
    }
    set box [$inst getBBox]
    dict lappend marked $key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set markers {spare #ff8000 revision #ffffff}
dict for {key points} $marked {
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
    add_label -position [list $x $y] -anchor center -color [dict get $markers [lindex $key 0]] -size 16 "\u25a0"
}
puts "marked [dict size $marked] spare groups and revision code"

# Mark the spares that a metal change used, from its record
set used {}
if {[info exists ::env(IMAGE_USED)] && $::env(IMAGE_USED) ne ""} {
    set record [open $::env(IMAGE_USED)]
    while {[gets $record line] >= 0} {
        if {[string match #* $line]} continue
        lassign [split $line \t] name master label
        dict set used $name $label
    }
    close $record
    if {[dict size $used]} { lappend markers used #ff80ff }
}
set used_box {}
dict for {name label} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "used spare $name is not in $::env(IMAGE_DEF)" }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color #ff80ff -size 12 "\u25cf"
    lappend used_box [list $x $y]
}
puts "marked [dict size $used] used spares"

# Hide the routing and the physical cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Draw the legend under the die
set die [$block getDieArea]
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]
set pixel $::env(IMAGE_RESOLUTION)
set legend_height [expr {30 * $pixel}]
set gap [expr {18 * $pixel}]
set step [expr {($x1 - $x0) / (7.5 + [llength $markers])}]
set size [expr {[dict size $used] ? 12 : 14}]
set y [expr {$y0 - $legend_height / 2.0}]
set x $x0
foreach {group name prefixes color} $units {
    add_label -position [list $x $y] -anchor "left center" -color $color -size $size "\u25a0"
    add_label -position [list [expr {$x + $gap}] $y] -anchor "left center" -color white -size $size $name
    set x [expr {$x + $step}]
}
add_label -position [list $x $y] -anchor "left center" -color white -size $size "\u25c6"
add_label -position [list [expr {$x + $gap}] $y] -anchor "left center" -color white -size $size "clock gate"
set x [expr {$x + 0.2 * $step}]
foreach {kind color} $markers {
    set x [expr {$x + $step}]
    add_label -position [list $x $y] -anchor "left center" -color $color -size $size \
        [expr {$kind eq "used" ? "\u25cf" : "\u25a0"}]
    add_label -position [list [expr {$x + $gap}] $y] -anchor "left center" -color white -size $size \
        [dict get {spare spares revision revision used "used spares"} $kind]
}

# Save the picture
# The viewer only warns when it cannot write the file, so check for it to fail the make rule.
file delete -force $::env(IMAGE_FILE)
save_image -area [list $x0 [expr {$y0 - $legend_height}] $x1 $y1] -resolution $pixel $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} { error "no picture written to $::env(IMAGE_FILE)" }

# Save a close-up of the used spares, numbered, with the nets that the change touched in yellow
# The numbers are listed west of the die, where the picture is dark.
if {[dict size $used] && [info exists ::env(IMAGE_CLOSE_UP)]} {
    gui::clear_highlights -1
    set touched 0
    if {[info exists ::env(IMAGE_NETS)]} {
        foreach name [split [string trim [read [set record [open $::env(IMAGE_NETS)]]]] \n] {
            select -type Net -name $name -highlight 1
            incr touched
        }
        close $record
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    set xs [lmap point $used_box { lindex $point 0 }]
    set ys [lmap point $used_box { lindex $point 1 }]
    set margin 4.0
    set left [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
    set bottom [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
    set top [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
    set right [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
    set list_x [expr {$x0 - 9.0}]
    set number 0
    foreach point $used_box {name label} $used {
        incr number
        add_label -position [list [lindex $point 0] [expr {[lindex $point 1] + 0.3}]] -anchor "bottom center" \
            -color white -size 12 $number
        add_label -position [list $list_x [expr {$top - 0.6 * $number}]] -anchor "left center" -color white -size 12 \
            "$number $label ($name)"
    }
    add_label -position [list $list_x [expr {$top - 0.6 * ($number + 2)}]] -anchor "left center" -color #ffff00 \
        -size 12 "$touched nets of the change"
    file delete -force $::env(IMAGE_CLOSE_UP)
    save_image -area [list [expr {min($left, $list_x - 0.5)}] $bottom $right $top] -resolution 0.02 $::env(IMAGE_CLOSE_UP)
    if {![file exists $::env(IMAGE_CLOSE_UP)]} { error "no picture written to $::env(IMAGE_CLOSE_UP)" }
    puts "close-up of the used spares with $touched nets"
}
