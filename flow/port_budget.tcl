# Clevedon-CDE timing from the res_ready port, one corner a session

set corners [list $::env(PORT_CORNER)]
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PORT_DB)
read_timing
read_spef $::env(PORT_SPEF)
follow_tree

# Report the worst setup and hold from res_ready and their endpoints
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports res_ready] -path_delay $side -group_path_count 200 -endpoint_path_count 1]
    set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] [get_full_name [get_property $path endpoint]] }]] 0]
    puts [format "res_ready %s %s slack %.1f ps at %s, %d endpoints" $::env(PORT_CORNER) $check [lindex $worst 0] [lindex $worst 1] [llength $paths]]
}
report_checks -from [get_ports res_ready] -to [get_pins {u_result.head_data\[28\]$_DFFE_PP_/D}] -path_delay max -format full
