# Clevedon-CDE synthesis
# Usage: gatesyn tools/synth.tcl OUTPUT_DIR SDC SOURCES..

lassign $argv output sdc
set sources [lrange $argv 2 end]
set platform $env(PLATFORM_DIR)
set libs $platform/lib/NLDM

set_thread_count $env(THREADS)

# Slow corner, LVT with SLVT
foreach vt {LVT SLVT} {
    read_liberty [glob $libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz] \
        $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The RTL's clock gate instantiates the RVT ICG, so that library is read for it alone.
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $libs/fakeram_256x128.lib $libs/fakeram_256x64.lib $libs/fakeregfile_64x64.lib

set_dont_use $env(DONT_USE_CELLS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef]
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_64x64.lef

# Registers keep their RTL names for scan, slice placement and equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The revision code is built from tie cells, which a metal change can swap (see the wrapper).
read_rtl -top $env(DESIGN) -define CDE_TIE_CELLS {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Leave room for what placement adds: synthesis times cells and wires 5% later than the SDC does.
set_timing_derate -late 1.10

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $output/stages

report_results
report_cell_usage
report_checks -path_count 10 -format end
write_netlist $output/$env(DESIGN).v
