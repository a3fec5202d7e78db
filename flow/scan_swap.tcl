# Clevedon-CDE scan flops

source $::env(FLOW_DIR)/setup.tcl
open_stage pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same size and threshold
# SDFH has extra pins (SE, SI), so the master can't be swapped in place: the flop is made anew under
# its own name. SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan flop for $master" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops to scan flops"

# Check that no plain flop remains
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}

save_stage scan_swap
