# Clevedon-CDE spare cells

source $::env(FLOW_DIR)/setup.tcl
open_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]

# Cells of a group: name, master, count in a grid group and in a control group
# A name with %d is numbered from 0.
set kinds {
    sdfh%d SDFHx1  1 2
    xor%d  XOR2x2  1 4
    xnor%d XNOR2x2 1 4
    nand%d NAND2x1 2 3
    nor%d  NOR2x1  2 3
    ao22   AO22x1  1 1
    oa21   OA21x2  1 1
    ao32   AO32x1  0 1
    ao211  AO211x2 0 1
    inv%d  INVx1   1 2
    buf4   BUFx4   1 1
    tielo  TIELOx1 1 1
    tiehi  TIEHIx1 1 1
}

# Make a group's cells and tie every input low
# The cells are split into two rows of about equal width, with the ties in the middle of the lower.
# The flops stay free of dont_touch, which would stop the tree builder, and their clock, data and scan
# pins sit on the tie like every gate input, so they are no sinks of the tree.
proc make_group {group class} {
    global db block kinds
    set cells {}
    foreach {name master grid control} $kinds {
        set count [expr {$class eq "grid" ? $grid : $control}]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] spare_${group}_[format $name $index]]
            if {$inst eq "NULL"} { error "spare_${group}_[format $name $index] could not be made" }
            lappend cells $inst
        }
    }
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    set ties {}
    foreach inst $cells {
        switch -glob [[$inst getMaster] getName] {
            TIELO* { [$inst findITerm L] connect $low; lappend ties $inst }
            TIEHI* { [$inst findITerm H] connect $high; lappend ties $inst }
            default { foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { $iterm connect $low } } }
        }
    }
    set_dont_touch [get_cells [lmap inst $cells { if {[string match SDFH* [[$inst getMaster] getName]]} continue; $inst getName }]]
    set_dont_touch [get_nets [list [$low getName] [$high getName]]]

    set gates [lmap inst $cells { if {$inst in $ties} continue; set inst }]
    set total 0
    foreach inst $gates { incr total [[$inst getMaster] getWidth] }
    set lines {}
    set line {}
    set width 0
    foreach inst $gates {
        if {![llength $lines] && 2 * $width >= $total} {
            lappend lines $line
            set line {}
            set width 0
        }
        lappend line $inst
        incr width [[$inst getMaster] getWidth]
    }
    lappend lines $line
    set first [lindex $lines 0]
    set middle [expr {[llength $first] / 2}]
    lset lines 0 [concat [lrange $first 0 $middle-1] $ties [lrange $first $middle end]]
    return $lines
}

# Place a group, join the region that holds it, and note where each cell went
proc set_group {group lines x y box region} {
    global block record
    set found [place_group $lines $x $y $box $region FIRM]
    if {$found ne ""} {
        foreach inst [concat {*}$lines] { [$block findGroup $found] addInst $inst }
    }
    set sum_x 0
    set sum_y 0
    foreach inst [concat {*}$lines] {
        lassign [$inst getLocation] cell_x cell_y
        incr sum_x $cell_x
        incr sum_y $cell_y
        puts $record [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] $group \
            [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y] [$inst getOrient]]
    }
    set cells [llength [concat {*}$lines]]
    set centre_x [expr {$sum_x / $cells}]
    set centre_y [expr {$sum_y / $cells}]
    puts [format "%-8s %2d cells in %d rows at %7.2f, %6.2f um, %5.2f um from %7.2f, %6.2f%s" $group $cells \
        [llength $lines] [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] \
        [ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {$found eq "" ? "" : " in $found"}]]
}

file mkdir $build/spares
set record [open $build/spares/spares.tsv w]
puts $record "# instance\tmaster\tgroup\tx_um\ty_um\torientation"
find_free_sites

# Control groups: two in each control unit, at the centroids of its halves
# A unit's placed cells are cut in two along the longer side of their bounding box. A fenced unit
# counts only the cells in its region, since cells that timing-driven placement added on the unit's
# nets can lie far outside it. Each group stays inside the box of the unit's named cells and, for a
# fenced unit, inside its region.
foreach {unit prefix region} {seq u_seq "" ring u_ring ring result u_result peak_result peak u_peak peak_result strip u_strip ""} {
    set points {}
    set x0 ""
    foreach inst [unit_cells $prefix] {
        set group [$inst getGroup]
        if {$region ne "" && ($group eq "NULL" || [$group getName] ne $region)} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {![string match $prefix.* [$inst getName]]} continue
        if {$x0 eq ""} { lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1 }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    puts [format "%s: %d cells over %.1f x %.1f um, cut along %s; named cells in x %.1f .. %.1f, y %.1f .. %.1f um" \
        $prefix [llength $points] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [lindex {x y} $axis] \
        {*}[lmap value [list $x0 $x1 $y0 $y1] { ord::dbu_to_microns $value }]]
    set index 0
    foreach part [list [lrange $points 0 $half-1] [lrange $points $half end]] {
        set sum_x 0
        set sum_y 0
        foreach point $part { incr sum_x [lindex $point 0]; incr sum_y [lindex $point 1] }
        set group $unit$index
        set_group $group [make_group $group control] [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}] \
            [list $x0 $y0 $x1 $y1] $region
        incr index
    }
}

# Grid groups: 8 columns by 6 rows over the core, each at its cell's centre
set core [$block getCoreArea]
for {set column 0} {$column < 8} {incr column} {
    for {set row 0} {$row < 6} {incr row} {
        set x [expr {[$core xMin] + (2 * $column + 1) * [$core dx] / 16}]
        set y [expr {[$core yMin] + (2 * $row + 1) * [$core dy] / 12}]
        set_group grid$column$row [make_group grid$column$row grid] $x $y \
            [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] *
    }
}
close $record

# Check the count of spare flops, which the scan stitch leaves out
set flops 0
set cells 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr cells
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
if {$flops != $::env(SPARE_FLOPS)} { error "$flops spare flops, planned $::env(SPARE_FLOPS)" }
puts "placed $cells spare cells, $flops of them flops"

# Connect the supplies of the new cells
global_connect
save_stage spares
