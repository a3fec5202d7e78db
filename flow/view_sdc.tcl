# Clevedon-CDE constraints of one mode

# The constraints are read at the slow corner, after the tree, so that the port budgets are written
# against the registers that give the mean clock arrival there.
source $::env(FLOW_DIR)/setup.tcl
read_db $build/final/$::env(DESIGN).odb
read_spef $build/final/$::env(DESIGN)_slow.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# Write the constraints
set constraints $build/views/$::env(VIEW_NAME).sdc
write_sdc -no_timestamp $constraints
puts "wrote $constraints"
