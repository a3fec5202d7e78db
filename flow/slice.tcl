# Clevedon-CDE bit-slice placement

source $::env(FLOW_DIR)/setup.tcl
open_stage pdn

set block [ord::get_db_block]

# Scripted registers in pipeline order: name pattern, column, width of their words
# A pattern's first capture is the group or lane number. Bit n of a register is its last index modulo
# the word width, so bit n of every word sits in slice n. B0 and B1 hold 16-bit products, which the
# lanes widen to 17 bits.
set scripted {
    {^u_bcast\.b0$}                                               broadcast 16
    {^u_bcast\.g_group\[(\d+)\]\.b1$}                              group     16
    {^u_lane_gen\[(\d+)\]\.u_lane\.(re_cos|re_sin|im_cos|im_sin)$} lane      17
    {^u_lane_gen\[(\d+)\]\.u_lane\.(re_bin|im_bin)$}                lane      17
    {^u_lane_gen\[(\d+)\]\.u_lane\.(re_pair|im_pair)$}              lane      18
    {^u_lane_gen\[(\d+)\]\.u_lane\.(re_sum|im_sum)$}                lane      19
    {^u_lane_gen\[(\d+)\]\.u_lane\.(acc_i|acc_q|hold)$}             lane      28
}

# Collect the scripted flops by column
# Register names are as synthesis keeps them, such as u_lane_gen[3].u_lane.re_bin[2][16]$_DFF_P_, with
# the brackets escaped in the database.
set lanes 0
set columns {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*\.[A-Za-z_]\w*)((?:\[\d+\])+)\$_} $name -> register indexes]} continue
    set index [lindex [regexp -all -inline {\d+} $indexes] end]
    set rank 0
    foreach {pattern kind width} $scripted {
        if {[regexp $pattern $register -> number]} {
            set column [expr {$kind eq "broadcast" ? $kind : "$kind$number"}]
            if {$kind eq "lane"} { set lanes [expr {max($lanes, $number + 1)}] }
            dict lappend columns $column [list $rank $index [expr {$index % $width}] $inst]
            break
        }
        incr rank
    }
}
if {$lanes == 0} { error "no lane registers found" }
set groups [expr {($lanes + 3) / 4}]

# Order the columns west to east
# Lanes run from LANES-1 beside the broadcast column down to 0 beside the peak unit, and each group's
# B1 copy sits in the middle of its own four lanes.
set order {broadcast}
for {set group [expr {$groups - 1}]} {$group >= 0} {incr group -1} {
    set members {}
    for {set lane [expr {min(4 * $group + 3, $lanes - 1)}]} {$lane >= 4 * $group} {incr lane -1} { lappend members lane$lane }
    set half [expr {([llength $members] + 1) / 2}]
    lappend order {*}[lrange $members 0 $half-1] group$group {*}[lrange $members $half end]
}
foreach column $order {
    if {![dict exists $columns $column]} { error "column $column has no scripted registers" }
}

# Size the columns
# Register-only columns get the room of their flops at half density, and the lanes share the rest equally.
set margin $::env(CORE_MARGIN)
set x_start [expr {$margin + $::env(SLICE_X_START)}]
set x_end [expr {$margin + $::env(SLICE_X_END)}]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_bottom}]
set fixed_width 0
foreach column $order {
    if {[string match lane* $column]} continue
    set area 0
    foreach flop [dict get $columns $column] {
        set master [[lindex $flop 3] getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    dict set widths $column [expr {$area / ($core_height * 0.5)}]
    set fixed_width [expr {$fixed_width + [dict get $widths $column]}]
}
set lane_width [expr {($x_end - $x_start - $fixed_width) / $lanes}]
if {$lane_width <= 0} { error "the slice region is too narrow for its register columns" }

# Divide the rows into slices, one for each bit of the widest word
# Each slice takes rows in proportion to its flops, so the few high bits of the accumulators don't
# leave the top of the lanes empty.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_count [expr {round($core_height / $row_height)}]
set bits [tcl::mathfunc::max {*}[lmap {pattern kind width} $scripted { set width }]]
set counts [lrepeat $bits 0]
dict for {column flops} $columns {
    foreach flop $flops { lset counts [lindex $flop 2] [expr {[lindex $counts [lindex $flop 2]] + 1}] }
}
set total [tcl::mathop::+ {*}$counts]
set first_rows {}
set slice_rows {}
set row 0
for {set bit 0} {$bit < $bits} {incr bit} {
    set rows [expr {max(2, int(($row_count - 2 * $bits) * [lindex $counts $bit] / double($total)) + 2)}]
    lappend first_rows $row
    lappend slice_rows $rows
    incr row $rows
}
puts "[llength $order] columns, $bits slices of [tcl::mathfunc::min {*}$slice_rows] to [tcl::mathfunc::max {*}$slice_rows] rows, lanes [format %.2f $lane_width] um wide"

# Cut the span c..d out of a list of free intervals
proc cut {intervals c d} {
    set pieces {}
    foreach interval $intervals {
        lassign $interval a b
        if {$d <= $a + 1e-6 || $c >= $b - 1e-6} { lappend pieces $interval; continue }
        if {$c > $a + 1e-6} { lappend pieces [list $a $c] }
        if {$d < $b - 1e-6} { lappend pieces [list $d $b] }
    }
    return $pieces
}

# Free site intervals in each row, after macros, taps and end caps
foreach row [$block getRows] {
    set y [ord::dbu_to_microns [[$row getBBox] yMin]]
    set key [expr {round(($y - $core_bottom) / $row_height)}]
    dict set row_orient $key [$row getOrient]
    dict lappend free $key [list [ord::dbu_to_microns [[$row getBBox] xMin]] [ord::dbu_to_microns [[$row getBBox] xMax]]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [expr {round(([ord::dbu_to_microns [$box yMin]] - $core_bottom) / $row_height)}]
    dict set free $key [cut [dict get $free $key] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# Take the free site nearest to x in a row, or return nothing
proc take_site {row x width} {
    global free site_width
    set best {}
    foreach interval [dict get $free $row] {
        lassign $interval a b
        if {$b - $a < $width - 1e-6} continue
        set left [expr {min(max($x, $a), $b - $width)}]
        set left [expr {$a + floor(($left - $a) / $site_width + 1e-6) * $site_width}]
        if {$best eq "" || abs($left - $x) < abs($best - $x)} { set best $left }
    }
    if {$best ne ""} { dict set free $row [cut [dict get $free $row] $best [expr {$best + $width}]] }
    return $best
}

# Place each column's bit n in a block of slice n, in pipeline order from west to east
file mkdir $build/slice
set sites [open $build/slice/sites.tsv w]
puts $sites "# instance\tx_um\ty_um\torientation"
set x $x_start
set placed 0
foreach column $order {
    set width [expr {[string match lane* $column] ? $lane_width : [dict get $widths $column]}]
    set flops [lsort -index 0 -integer [lsort -index 1 -integer [dict get $columns $column]]]
    for {set bit 0} {$bit < $bits} {incr bit} {
        set members [lsearch -all -inline -index 2 -exact $flops $bit]
        set rows [lindex $slice_rows $bit]
        set per_row [expr {max(1, ([llength $members] + $rows - 1) / $rows)}]
        set step [expr {$width / $per_row}]
        set position 0
        foreach member $members {
            set inst [lindex $member 3]
            set row [expr {[lindex $first_rows $bit] + $position % $rows}]
            set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
            set target [expr {$x + ($position / $rows + 0.5) * $step - $cell_width / 2}]
            set left [take_site $row $target $cell_width]
            if {$left eq ""} { error "no site left in row $row for [$inst getName]" }
            set y [expr {$core_bottom + $row * $row_height}]
            $inst setOrient [dict get $row_orient $row]
            $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
            $inst setPlacementStatus FIRM
            puts $sites [format "%s\t%.3f\t%.3f\t%s" [$inst getName] $left $y [$inst getOrient]]
            incr position
            incr placed
        }
    }
    puts [format "%-10s x %7.2f .. %7.2f  %5d registers" $column $x [expr {$x + $width}] [llength $flops]]
    set x [expr {$x + $width}]
}
close $sites
puts "placed $placed scripted registers"

save_stage slice
