# Clevedon-CDE power grid

source $::env(FLOW_DIR)/setup.tcl
open_stage scan_swap

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the M9 straps as the block's power pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 10.5 -pitch 25 -offset 5.0

# The chip's bumps lie on a 50 um grid for each rail, VDD and VSS 25 um apart. Three M9 straps of each
# rail sit under each bump column, at x = 12.5 + 50k um (VDD) and 37.5 + 50k um (VSS) and 5 um either
# side. One 1.6 um strap let the drop at the pilot memory, 45 um from the nearest bump row, exceed 3%
# on VSS, and 2 um is the widest that M8 and M9 allow.
foreach {net centre} {VDD 12.5 VSS 37.5} {
    foreach side {-5 0 5} {
        add_pdn_stripe -grid core -layer M9 -nets $net -width 2.0 -pitch 50 \
            -offset [expr {$centre + $side - $::env(CORE_MARGIN)}]
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias at the tool's default pitch break the cut spacing rules between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 rails to the core's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

# Build the grid and check that each net is one piece
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
