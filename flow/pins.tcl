# Clevedon-CDE pins

source $::env(FLOW_DIR)/setup.tcl
open_stage floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

# Snap a coordinate to the nearest track of a layer in the given direction
proc on_track {layer_name x direction} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set ticks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set best [lindex $ticks 0]
    set target [ord::microns_to_dbu $x]
    foreach tick $ticks { if {abs($tick - $target) < abs($best - $target)} { set best $tick } }
    return [ord::dbu_to_microns $best]
}

# Place the north pins west to east in the neighbours' order
# Spectra bit 64b+32p+16c+n is bin b, polarization p, component c, bit n, so rising bit order is
# bins 0 to 3, X before Y, I before Q, LSB first.
set layer $::env(NORTH_PIN_LAYER)
set pitch $::env(NORTH_PIN_PITCH)
set spectra [list spec_valid spec_sof]
for {set bit 0} {$bit < 256} {incr bit} { lappend spectra "spec_data\[$bit\]" }
set results [list res_ready res_valid]
for {set bit 0} {$bit < 64} {incr bit} { lappend results "res_data\[$bit\]" }
foreach {start names} [list $::env(SPECTRA_PIN_START) $spectra $::env(RESULT_PIN_START) $results] {
    set x [on_track $layer $start x]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $die_top] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    puts [format "north: %s .. %s at x %.3f .. %.3f" [lindex $names 0] [lindex $names end] \
        [on_track $layer $start x] [expr {$x - $pitch}]]
}

# Place the west pins top down, in the upper band beside the ring node
# Neighbouring pins alternate between the two layers, so each layer sees twice the pitch.
set west [list clk rst_n ring_clk ring_rst_n ring_in_valid ring_in_sop]
for {set bit 0} {$bit < 16} {incr bit} { lappend west "ring_in_data\[$bit\]" }
lappend west ring_out_valid ring_out_sop
for {set bit 0} {$bit < 16} {incr bit} { lappend west "ring_out_data\[$bit\]" }
lappend west scan_en
for {set chain 0} {$chain < 9} {incr chain} { lappend west "scan_in\[$chain\]" "scan_out\[$chain\]" }
set layers $::env(WEST_PIN_LAYERS)
set band $::env(WEST_PIN_BAND)
set step [expr {($band - 2.0) / ([llength $west] - 1)}]
set top [expr {$die_top - $::env(CORE_MARGIN) - 1.0}]
for {set index 0} {$index < [llength $west]} {incr index} {
    set name [lindex $west $index]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set y [expr {$top - $index * $step}]
    place_pin -pin_name $name -layer $layer -location [list 0 [on_track $layer $y y]] -force_to_die_boundary
}
puts [format "west: %d pins on %s from y %.3f down to %.3f" [llength $west] $layers $top $y]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

save_stage pins
