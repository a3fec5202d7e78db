# Clevedon-CDE port-register clock arrivals

set corner $::env(CLOCK_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
read_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Read the parasitics again, because the SDC's loads reach a net's delay only through a fresh read
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]

# Take the pins named in CLOCK_DETACH off their nets, for a what-if
# The database is never written. The wire to a detached pin keeps its capacitance, so only the
# pin's own load is removed.
if {[info exists ::env(CLOCK_DETACH)]} {
    foreach name $::env(CLOCK_DETACH) {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        puts "detached $name from [[$iterm getNet] getName]"
        $iterm disconnect
    }
}

# Find the port registers as the flow's clock tree stage does
set inputs [get_ports {spec_* res_ready ring_in_* scan_in*}]
set outputs [get_ports {res_valid res_data* ring_out_* scan_out*}]
set at_ports {}
foreach pin [get_fanout -from $inputs -endpoints_only] { dict set at_ports [get_full_name [$pin instance]] 1 }
foreach pin [get_fanin -to $outputs -startpoints_only] { dict set at_ports [get_full_name [$pin instance]] 1 }

proc midway {name} {
    set pin [get_pins $name]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Walk from a clock net back to the clock port through buffers and clock gates
# Each stage is "instance master input_arrival output_arrival fanout", arrivals midway in ps.
proc net_path {net} {
    set key [$net getName]
    if {[info exists ::paths($key)]} { return $::paths($key) }
    if {[llength [$net getBTerms]]} { return [set ::paths($key) {}] }
    set output [$net getFirstOutput]
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set name [$driver getName]
    set stage [list $name $master [midway $name/$input] [midway $name/[[$output getMTerm] getName]] \
        [expr {[llength [$net getITerms]] - 1}]]
    set ::paths($key) [concat [net_path [[$driver findITerm $input] getNet]] [list $stage]]
}

proc clock_path {pin} { net_path [[sta::sta_to_db_pin $pin] getNet] }

# Name the clock gate ahead of a register, or "none"
proc gate_of {stages} {
    set found none
    foreach stage $stages {
        if {[string match ICG* [lindex $stage 1]]} { set found [lindex $stage 0] }
    }
    return $found
}

# Report every port register of each clock against the mean of all its registers
foreach clock {clk ring_clk} {
    # Leave out the SRAM clock pins, which this tool's sinks keep and sign-off's do not
    set pins [dict filter [lindex [::clock_arrival::sinks $clock] 1] script {pin time} {
        expr {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
    }]
    set mean [::clock_arrival::mean $pins]
    puts [format "clock %s %s: %d registers, mean %.2f ps" $clock $corner [dict size $pins] $mean]

    set groups {}
    dict for {pin time} $pins {
        set inst [get_full_name [$pin instance]]
        set stages [clock_path $pin]
        dict lappend groups [list [gate_of $stages] [llength $stages]] [expr {$time - $mean}]
        if {![dict exists $at_ports $inst]} continue
        set leaf [lindex $stages end]
        puts [format "port register %s %-45s %7.2f ps %+6.2f ps  depth %d  gate %s  leaf %s (%d)" $clock \
            [get_full_name $pin] $time [expr {$time - $mean}] [llength $stages] [gate_of $stages] \
            [lindex $leaf 0] [lindex $leaf 4]]
        lappend port_times($clock) [list $time [get_full_name $pin] $pin]
    }

    # Summarize all registers by the gate ahead and the number of stages from the port
    dict for {key offsets} $groups {
        puts [format "group %s %-58s depth %2d  %5d registers, offset from %+6.2f to %+6.2f, mean %+6.2f ps" \
            $clock [lindex $key 0] [lindex $key 1] [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
            [tcl::mathfunc::max {*}$offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
    }

    # List the tree cells above the port registers' leaf buffers, by depth
    set above {}
    foreach entry $port_times($clock) {
        set stages [clock_path [lindex $entry 2]]
        set depth 0
        foreach stage [lrange $stages 0 end-1] {
            incr depth
            dict set above [lindex $stage 0] [list $depth {*}$stage]
        }
    }
    foreach entry [lsort -integer -index 0 [lsort -index 1 [dict values $above]]] {
        lassign $entry depth name master at_input at_output fanout
        lassign [[$block findInst $name] getLocation] x y
        puts [format "branch %s %d %-55s %-22s at %6.1f, %5.1f um  in %7.2f  out %7.2f ps  fanout %d" $clock $depth $name \
            $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $at_input $at_output $fanout]
    }

    # Show the clock paths of the earliest and latest port registers
    set ranked [lsort -real -index 0 $port_times($clock)]
    foreach {label entry} [list earliest [lindex $ranked 0] latest [lindex $ranked end]] {
        lassign $entry time name pin
        puts [format "path %s %s %s at %.2f ps (%+.2f)" $clock $label $name $time [expr {$time - $mean}]]
        foreach stage [clock_path $pin] {
            lassign $stage stage_name master at_input at_output fanout
            puts [format "  %-55s %-22s in %7.2f  out %7.2f ps  fanout %d" $stage_name $master $at_input $at_output $fanout]
        }

        # Show the loads and slews on the same clock path, late, as a hold check's capture side
        report_checks -path_delay min -to [get_pins [get_full_name [$pin instance]]/D] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 2
    }
}
