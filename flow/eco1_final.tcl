# Clevedon-CDE ECO 1: fill and final database

set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
open_stage repair

set block [ord::get_db_block]

# Fill the rows
# Only the plain fillers are used: the decap cells draw M1 that the routed wires may not clear.
filler_placement $::env(FILL_CELLS)
check_placement

# Connect the supplies of the fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

# Save the final database and netlist
save_stage final
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL*] $build/final/$::env(DESIGN).v

# Extract and write the parasitics of each corner
# The kit has one set of extraction rules, so both files hold the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners { write_spef $build/final/$::env(DESIGN)_$corner.spef }

# Report the final timing at each corner
foreach corner $corners { read_spef -corner $corner $build/final/$::env(DESIGN)_$corner.spef }
follow_tree
report_corners
report_clock_slew
report_cell_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
