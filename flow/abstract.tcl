# Clevedon-CDE abstract

source $::env(FLOW_DIR)/setup.tcl
read_db $build/final/$::env(DESIGN).odb

# Write the abstract twice, once with every layer in use blocked over the outline and once in detail
set abstract $build/views/$::env(DESIGN).lef
set detailed $build/views/detailed.lef
write_abstract_lef -bloat_occupied_layers $abstract
write_abstract_lef $detailed

# Keep M8 and M9 open outside the block's own shapes
# The chip runs its grid on M8 and M9 over the block and lays its M9 straps onto the power pins, so
# those two layers are blocked only where the block's M8 straps lie. The M9 straps are the pins.
proc obstructions {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\n" $text $start]
    return [list $text $start $end]
}
lassign [obstructions $detailed] detailed_text start end
set strap_rects {}
set layer ""
foreach line [split [string range $detailed_text $start $end] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {$layer eq "M8" && [regexp {^\s*RECT } $line]} { lappend strap_rects $line }
}
if {[llength $strap_rects] == 0} { error "abstract: no M8 strap in the detailed abstract" }

lassign [obstructions $abstract] text start end
set kept {}
set layer ""
foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer] && $layer in {M8 M9}} continue
    if {$layer in {M8 M9}} continue
    lappend kept $line
}
lappend kept "    LAYER M8 ;" {*}$strap_rects
set text "[string range $text 0 [expr {$start - 1}]][join $kept "\n"][string range $text $end end]"
set channel [open $abstract w]
puts -nonewline $channel $text
close $channel
file delete $detailed
puts "wrote $abstract with [llength $strap_rects] M8 straps as obstructions and M9 open"
