# Clevedon-CDE timing model of one corner

# Each corner's model is written in a session of its own, since a session with several corners gives
# every model the slow clock-to-output.
set corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/setup.tcl
read_db $build/final/$::env(DESIGN).odb
read_spef $build/final/$::env(DESIGN)_$::env(VIEW_CORNER).spef

# Read the functional constraints without the port drivers
# A driving cell at the clock port would count into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# Write the model
set model $build/views/$::env(DESIGN)_$::env(VIEW_CORNER).lib
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) $model
puts "wrote $model"

# Report the worst paths that the model was made from
report_checks -path_delay min_max -format end -group_path_count 3
