# Clevedon-CDE stage set-up

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# Read the slow corner: LVT and SLVT cells, the RVT clock gate and the SRAM views
set libs $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach lib [glob $libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz] { read_liberty $lib }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} { read_liberty $libs/$macro.lib }

# Open a stage's database with the functional constraints
proc open_stage {stage} {
    read_db $::build/$stage/$::env(DESIGN).odb
    read_timing
}

proc read_timing {} {
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Save a stage as database and DEF
proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::env(DESIGN).odb
    write_def $::build/$stage/$::env(DESIGN).def
    puts "saved $stage"
}
