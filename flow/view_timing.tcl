# Clevedon-CDE port timing of the views

set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set results $build/view_timing
file mkdir $results

# Port groups: name, clock, direction, budget in ps, ports
set groups {
    spec_*     clk      in  450  {spec_valid spec_sof spec_data[*]}
    res_ready  clk      in  500  {res_ready}
    res_*      clk      out 500  {res_valid res_data[*]}
    ring_in_*  ring_clk in  4000 {ring_in_valid ring_in_sop ring_in_data[*]}
    ring_out_* ring_clk out 4000 {ring_out_valid ring_out_sop ring_out_data[*]}
}

# Open the layout with the sign-off constraints, or the model in a wrapper
# The constraints are read before the tree flag is set, so that no port delay takes a reference register.
if {$side eq "layout"} {
    set corners [list $corner]
    source $::env(FLOW_DIR)/setup.tcl
    read_db $build/final/$::env(DESIGN).odb
    read_spef $build/final/$::env(DESIGN)_$corner.spef
    read_sdc $::env(SDC_FILE)
    source $platform/setRC.tcl
} else {
    set_thread_count $::env(THREADS)
    set pvt [dict get {slow SS fast FF} $corner]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $build/views/$::env(DESIGN).lef
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${pvt}_nldm_*.lib.gz]
    read_liberty $build/views/$::env(DESIGN)_$corner.lib
    read_verilog $::env(FLOW_DIR)/view_wrapper.v
    link_design $::env(DESIGN)_wrapper

    # Give the wrapper the clocks, drivers and loads of the block's own constraints
    create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_uncertainty -setup 30 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_load 4 [all_inputs]
    set_load 4 [all_outputs]

    # Derate cell and wire delays by 5% either way, as the chip does
    # The model's clock-to-output arcs carry no derate of their own, while its setup and hold checks
    # carry the block's, and a delay derate leaves the checks alone.
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}
set_propagated_clock [all_clocks]

# Count each budget from the clock edge at the block's clock port
foreach {name clock direction budget ports} $groups {
    set pins [get_ports $ports]
    if {$direction eq "in"} {
        set_input_delay -clock $clock -max $budget $pins
        set_input_delay -clock $clock -min 0 $pins
    } else {
        set_output_delay -clock $clock -max $budget $pins
        set_output_delay -clock $clock -min 0 $pins
    }
}

# Find the worst path to or from each end of a group's ports
proc group_paths {direction ports side} {
    set ends [expr {$direction eq "in" ? "-from" : "-to"}]
    find_timing_paths $ends [get_ports $ports] -path_delay $side -group_path_count 100000 -endpoint_path_count 1
}

proc worst {paths} {
    set found [lindex $paths 0]
    foreach path $paths { if {[get_property $path slack] < [get_property $found slack]} { set found $path } }
    return $found
}

# Measure each group against the clock edge at the port
# An input's setup figure is how long before the edge its data must reach the driver, so a negative one
# allows data after the edge, and its hold figure how long after the edge the data must stay. An output's
# figures are its latest and earliest change after the edge.
set figures {}
foreach {name clock direction budget ports} $groups {
    set period [get_property [get_clocks $clock] period]
    set setup [worst [group_paths $direction $ports max]]
    set hold [worst [group_paths $direction $ports min]]
    if {$direction eq "in"} {
        dict set figures $name setup [expr {$period - 30 - $budget - [get_property $setup slack]}]
        dict set figures $name hold [expr {-[get_property $hold slack] - 8}]
    } else {
        dict set figures $name latest [get_property $setup arrival]
        dict set figures $name earliest [get_property $hold arrival]
    }
    puts "$name $corner [dict get $figures $name]"
}

if {$side eq "layout"} {

    # Keep the figures, with the registers' mean clock arrival, for the model's session
    set ::clock_tree_built 1
    foreach clock {clk ring_clk} { dict set figures $clock mean [mean_clock_arrival $clock] }
    set record [open $results/layout_$corner.tcl w]
    puts $record [list set layout $figures]
    close $record
    puts "wrote $results/layout_$corner.tcl"

    # Collect the port registers of each clock
    set registers {}
    foreach {name clock direction budget ports} $groups {
        foreach path [group_paths $direction $ports max] {
            if {$direction eq "in"} {
                set pin [get_property $path endpoint_clock_pin]
            } else {
                set pin [get_pins [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK]
            }
            dict set registers $clock [get_full_name $pin] $pin
        }
    }

    # Report their insertion delay from the input of the root clock buffer
    # Early and late times carry the derates, and each register's mean lies midway between them, as the
    # budgets take it.
    set rule "======== ====== ========= ======= ======= ======= ======= ============= ========"
    set table [open $results/insertion_$corner.rst w]
    puts $table $rule
    puts $table [format "%-8s %-6s %9s %7s %7s %7s %7s %13s %8s" Clock Corner Registers Early Mean Late Spread \
        "All registers" Root]
    puts $table $rule
    foreach clock {clk ring_clk} {
        set root [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] 0]
        set root_early [get_property $root arrival_min_rise]
        set root_late [get_property $root arrival_max_rise]
        set root_mean [expr {($root_early + $root_late) / 2}]
        set early {}
        set late {}
        set middle {}
        foreach pin [dict values [dict get $registers $clock]] {
            lappend early [expr {[get_property $pin arrival_min_rise] - $root_early}]
            lappend late [expr {[get_property $pin arrival_max_rise] - $root_late}]
            lappend middle [expr {([lindex $early end] + [lindex $late end]) / 2}]
        }
        puts $table [format "%-8s %-6s %9d %7.1f %7.1f %7.1f %7.1f %13.1f %8.1f" $clock $corner [llength $middle] \
            [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
            [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}] \
            [expr {[dict get $figures $clock mean] - $root_mean}] $root_mean]
    }
    puts $table $rule
    close $table
    puts "wrote $results/insertion_$corner.rst"

} else {

    # Compare the model with the layout at this corner
    # Both slacks against the budgets count from the layout's mean clock arrival at its registers, where
    # the chip is to clock its own registers on these ports.
    source $results/layout_$corner.tcl
    proc budget_slacks {values name direction budget period mean} {
        if {$direction eq "in"} {
            return [list [expr {$period - 30 - $budget - [dict get $values $name setup] - $mean}] \
                [expr {$mean - [dict get $values $name hold] - 8}]]
        }
        return [list [expr {$period - 30 - $budget - [dict get $values $name latest] + $mean}] \
            [expr {[dict get $values $name earliest] - $mean - 8}]]
    }
    set rows {}
    foreach {name clock direction budget ports} $groups {
        set period [get_property [get_clocks $clock] period]
        set mean [dict get $layout $clock mean]
        dict for {figure value} [dict get $figures $name] {
            lappend rows [list "$name $figure" $value [dict get $layout $name $figure]]
        }
        set model [budget_slacks $figures $name $direction $budget $period $mean]
        set own [budget_slacks $layout $name $direction $budget $period $mean]
        lappend rows [list "$name setup slack" [lindex $model 0] [lindex $own 0]]
        lappend rows [list "$name hold slack" [lindex $model 1] [lindex $own 1]]
    }

    # Write the table
    set rule "============================ ======== ======== ========"
    set table [open $results/ports_$corner.rst w]
    puts $table $rule
    puts $table [format "%-28s %8s %8s %8s" "Figure ($corner, ps)" Model Layout Change]
    puts $table $rule
    foreach row $rows {
        lassign $row label model own
        puts $table [format "%-28s %8.1f %8.1f %+8.1f" $label $model $own [expr {$model - $own}]]
    }
    puts $table $rule
    close $table
    puts "wrote $results/ports_$corner.rst"
}
