# Clevedon-CDE floorplan

source $::env(FLOW_DIR)/setup.tcl

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_verilog $build/synth/$::env(DESIGN).v
link_design $::env(DESIGN)
read_timing

# Size the outline on the site and row grid
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {round(ceil($::env(CORE_WIDTH) / $site_width - 1e-6)) * $site_width}]
set core_height [expr {round(ceil($::env(CORE_HEIGHT) / $row_height - 1e-6)) * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the macros in the columns of the data flow
# Each SRAM has its pins on one edge (west in R0), so every pair of columns faces a logic channel:
# strip between the capture memories, term select between the banks, the ring west of the pilot memory.
# The upper banks stand 0.96 um (20 M4 tracks) clear of the lower ones: abutted, their lowest read
# pin sat against the lower bank's edge and the router could not reach it without a short.
foreach {wrapper x y orientation} {
    u_cap_x   0    0     MY
    u_cap_y   39   0     R0
    u_bank2   56   0     MY
    u_bank0   56   42.96 MY
    u_bank3   93   0     R0
    u_bank1   93   42.96 R0
    u_pilot   20   85.5  R0
} {
    set macro [get_cells $wrapper.u_macro]
    place_macro -macro_name [get_full_name $macro] -orientation $orientation \
        -location [list [expr {$margin + $x}] [expr {$margin + $y}]]
}

# Cut the rows around the macros and add taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $::env(TAP_DISTANCE) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

set block [ord::get_db_block]

# Collect the revision code's tie pairs by bit
set pairs {}
foreach inst [$block getInsts] {
    if {![string match u_ring.u_revision.* [$inst getName]]} continue
    if {![regexp {g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
        error "[$inst getName] is no tie of the revision code"
    }
    dict set pairs $bit $side $inst
}
if {[dict size $pairs] != 8 || [llength [concat {*}[dict values $pairs]]] != 32} {
    error "the revision code has [dict size $pairs] bits, not 8 tie pairs"
}

# Fix the pairs beside the ring node's read multiplexer
# Placed with the ties free, the multiplexer ahead of the ring_out_data registers lies around x 1 to
# 6 um and y 102 um of the core, and the cells that read the REVISION bits at y 92 um (bits 4 to 7)
# and 102 to 105 um (bits 0 to 3). Each row holds four pairs side by side.
set lines {}
foreach bits {{4 5 6 7} {0 1 2 3}} {
    lappend lines [concat {*}[lmap bit $bits { list [dict get $pairs $bit high] [dict get $pairs $bit low] }]]
}
find_free_sites
place_group $lines [ord::microns_to_dbu [expr {$margin + 4}]] [ord::microns_to_dbu [expr {$margin + 101}]] \
    [list 0 0 [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]] * LOCKED
foreach inst [concat {*}$lines] {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set_dont_touch [get_nets [[$iterm getNet] getName]] }
    }
}
set box [[lindex $lines 0 0] getBBox]
puts [format "revision code: 16 ties fixed at x %.3f, y %.3f um" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]

# Check that each macro lies in the core and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    puts [format "%-18s %-4s x %7.3f .. %7.3f  y %7.3f .. %7.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

save_stage floorplan
