# Clevedon-CDE stage set-up

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# Read each corner: LVT and SLVT cells, the RVT clock gate and the SRAM views
# Stages from the clock tree on set corners to {slow fast} before this file. The SRAM views are
# typical only, so both corners read the same ones.
if {![info exists corners]} { set corners {slow} }
if {[llength $corners] > 1} { define_corners {*}$corners }
set libs $platform/lib/NLDM
foreach corner $corners {
    set pvt [dict get {slow SS fast FF} $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT} {
        foreach lib [glob $libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${pvt}_nldm_*.lib.gz] { read_liberty {*}$scope $lib }
        read_liberty {*}$scope $libs/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    read_liberty {*}$scope $libs/asap7sc7p5t_SEQ_RVT_${pvt}_nldm_220123.lib
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} { read_liberty {*}$scope $libs/$macro.lib }
}

# Open a stage's database with the functional constraints
proc open_stage {stage} {
    read_db $::build/$stage/$::env(DESIGN).odb
    read_timing
}

proc read_timing {} {
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Time a built tree
# With the flag set, the SDC propagates the clocks and counts the port budgets from the registers'
# mean arrival, so parasitics must be in place first. scan_en is then left free, so that repair sees
# the shift paths (SE high, every clock gate open) together with the functional ones.
proc follow_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
}

# Report the worst and total negative slack of setup and hold at each corner
proc report_corners {} {
    foreach corner $::corners {
        set line "timing $corner"
        foreach {check side} {setup max hold min} {
            set worst ""
            foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            set total 0
            foreach end [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set total [expr {$total + [get_property $end slack]}]
            }
            append line [format " %s_wns %.1f %s_tns %.1f" $check $worst $check $total]
        }
        puts $line
    }
}

# Report the worst slew at the registers' clock pins, macros included
proc report_clock_slew {} {
    set worst 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    puts [format "clock slew %.1f ps at %s" $worst $where]
}

# Report the area of the standard cells, without taps and fillers
proc report_cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts [format "cell area %.1f um2" $area]
}

# Hold back the share of each layer's tracks that global routing leaves to the detailed router
# A stage's own shares follow the common ones and replace them on their layers.
proc adjust_routing_layers {{stage_adjustment {}}} {
    foreach {layers adjustment} [concat $::env(ROUTING_ADJUSTMENT) $stage_adjustment] {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

# Find the group whose region a macro pin touches
proc edge_group {iterm} {
    set pin [$iterm getBBox]
    foreach group [[ord::get_db_block] getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
                return $group
            }
        }
    }
    return NULL
}

# Put the free cells that serve a fenced unit into its group
# A region keeps out every cell outside its group, so the port buffers, clock buffers, repair
# buffers and output inverters of the ring node would be legalized beyond the pilot memory, whose
# pins face the ring, and their nets would cross the memory on M6. A free cell joins the group that
# holds more than half of the pins that drive it and that it drives. A macro pin counts for the
# group whose region it touches, and registers stay with their units.
proc fence_free_cells {} {
    set block [ord::get_db_block]
    set front {}
    foreach group [$block getGroups] { lappend front {*}[$group getInsts] }
    foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend front $inst } }
    set joined 0
    while {[llength $front]} {
        # Take the free cells on the nets of the last members
        set candidates {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {[[$other getInst] getGroup] eq "NULL"} { dict set candidates [$other getInst] 1 }
                }
            }
        }

        # Count the groups of the pins that drive each candidate and that it drives
        set front {}
        foreach inst [dict keys $candidates] {
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
            if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
            set counts {}
            set total 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    set others [$net getITerms]
                } else {
                    set others [list [$net getFirstOutput]]
                }
                foreach other $others {
                    if {$other eq "NULL"} continue
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    if {[[$cell getMaster] isBlock]} {
                        set group [edge_group $other]
                    } else {
                        set group [$cell getGroup]
                    }
                    if {$group ne "NULL"} { dict incr counts [$group getName] }
                    incr total
                }
            }
            dict for {name count} $counts {
                if {2 * $count > $total} {
                    [$block findGroup $name] addInst $inst
                    lappend front $inst
                    incr joined
                }
            }
        }
    }
    puts "fences: $joined free cells joined the groups of their neighbours"
}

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

# Cut the span c..d out of a list of free intervals {x0 x1 region}
proc cut_span {intervals c d} {
    set pieces {}
    foreach interval $intervals {
        lassign $interval a b region
        if {$d <= $a || $c >= $b} { lappend pieces $interval; continue }
        if {$c > $a} { lappend pieces [list $a $c $region] }
        if {$d < $b} { lappend pieces [list $d $b $region] }
    }
    return $pieces
}

# Find the free sites of every row, in database units
# ::free_sites maps each row's height to its free intervals {x0 x1 region}, after the rows' cuts around
# the macros and every fixed or firm cell. An interval inside an exclusive region carries its name, so
# that a group of cells never straddles a region's edge.
proc find_free_sites {} {
    set block [ord::get_db_block]
    set ::free_sites {}
    set ::row_orient {}
    set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::free_sites [$box yMin] [list [$box xMin] [$box xMax] {}]
        dict set ::row_orient [$box yMin] [$row getOrient]
    }
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            dict for {y intervals} $::free_sites {
                if {$y < [$box yMin] || $y >= [$box yMax]} continue
                set pieces {}
                foreach interval $intervals {
                    lassign $interval a b name
                    set low [expr {max($a, [$box xMin])}]
                    set high [expr {min($b, [$box xMax])}]
                    if {$high <= $low} { lappend pieces $interval; continue }
                    if {$low > $a} { lappend pieces [list $a $low $name] }
                    lappend pieces [list $low $high [$region getName]]
                    if {$high < $b} { lappend pieces [list $high $b $name] }
                }
                dict set ::free_sites $y $pieces
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
        take_sites $inst
    }
}

proc take_sites {inst} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
        if {[dict exists $::free_sites $y]} {
            dict set ::free_sites $y [cut_span [dict get $::free_sites $y] [$box xMin] [$box xMax]]
        }
    }
}

# Place a group of cells side by side in one or more rows, at the free sites nearest to a point
# Lines holds the cells of each row from west to east. The group keeps inside the box {x0 y0 x1 y1}
# and inside one region, the one named or any ("*"), and the name of that region ("" for none) is
# returned.
proc place_group {lines x y box region status} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set height [$site getHeight]
    set origin [[$block getCoreArea] xMin]
    set width 0
    foreach line $lines {
        set line_width 0
        foreach inst $line { incr line_width [[$inst getMaster] getWidth] }
        set width [expr {max($width, $line_width)}]
    }
    lassign $box box_x0 box_y0 box_x1 box_y1
    set count [llength $lines]
    set best ""
    foreach bottom [lsort -integer [dict keys $::free_sites]] {
        set top [expr {$bottom + $count * $height}]
        if {$bottom < $box_y0 || $top > $box_y1} continue
        set spans [dict get $::free_sites $bottom]
        for {set line 1} {$line < $count} {incr line} {
            set above [expr {$bottom + $line * $height}]
            if {![dict exists $::free_sites $above]} { set spans {}; break }
            set shared {}
            foreach first $spans {
                lassign $first a b name
                foreach second [dict get $::free_sites $above] {
                    lassign $second c d other
                    if {$other ne $name} continue
                    if {min($b, $d) > max($a, $c)} { lappend shared [list [expr {max($a, $c)}] [expr {min($b, $d)}] $name] }
                }
            }
            set spans $shared
        }
        foreach span $spans {
            lassign $span a b name
            if {$region ne "*" && $name ne $region} continue
            set a [expr {max($a, $box_x0)}]
            set b [expr {min($b, $box_x1)}]
            set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
            set left [expr {$origin + int(ceil(double($left - $origin) / $site_width)) * $site_width}]
            if {$left + $width > $b} { set left [expr {$left - $site_width}] }
            if {$left < $a} continue
            set cost [expr {abs($left + $width / 2 - $x) + abs(($bottom + $top) / 2 - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $left $bottom $name] }
        }
    }
    if {$best eq ""} { error "no free sites for [llength [concat {*}$lines]] cells near [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um" }

    # Set the cells down and take their sites
    lassign $best cost left bottom name
    set row $bottom
    foreach line $lines {
        set cursor $left
        foreach inst $line {
            $inst setOrient [dict get $::row_orient $row]
            $inst setLocation $cursor $row
            $inst setPlacementStatus $status
            take_sites $inst
            incr cursor [[$inst getMaster] getWidth]
        }
        incr row $height
    }
    return $name
}

# Save a stage as database and DEF
proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::env(DESIGN).odb
    write_def $::build/$stage/$::env(DESIGN).def
    puts "saved $stage"
}
