# Tool commands of the Clevedon-CDE build

# Synthesis: the script takes the output folder, the SDC and the sources
SYNTHESIS = gatesyn tools/synth.tcl

# Layout: the flow's Tcl holds OpenROAD commands, which this tool runs
LAYOUT = laypnr -exit

# The first line that the layout tool writes into its views, which names it; the hand-off views
# carry the project's header instead
LAYOUT_HEADER = ^\(\# \|\/\* \)generated-by:

# Equivalence of the placed netlist with the RTL, scan held off
EQUIV_DIR = $(FLOW_BUILD)/equiv
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach kind,AO INVBUF OA SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib.gz)) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equiv
equiv: $(FLOW_BUILD)/scan_stitch/$(DESIGN).v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL)
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[8:0\] scan_out;/ wire [8:0] unread_scan_out;/' \
	    -e 's/\.Y(scan_out\[/.Y(unread_scan_out[/' $< > $(EQUIV_DIR)/in/net.v
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk', 'ring_clk']" \
	    "control_rule: off" "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: 1200" \
	    > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

# Simulation of the testbench on the RTL, one run for each entry of the bench's plusargs
# The RTL instantiates the kit's clock gate, whose model comes from the platform's sequential cells.
# SIM_ARGS can add options, such as a random start state:
#   make sim SIM_ARGS="--two-state=random:7 --two-state-module cde"
SIM_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: sim
sim:
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	    while read -r args; do echo "== $$args"; \
	    poppy sim --top $(BENCH_TOP) --seed 1 $(SIM_ARGS) $(SIM_CELLS) $(RTL) $(BENCH) $$args || exit 1; done

# Four-state simulation of a check's bench in signoff/checks: the bench's top follows, then its sources and plusargs
CHECK_SIMULATION = poppy sim --seed 1 --threads 1 --build-threads 4 -nospecify --top

# The same on one thread for its build as well, for runs that go four side by side
SIDE_SIMULATION = poppy sim --seed 1 --threads 1 --build-threads 1 -nospecify --top

# Wiring check that the metal change sources after routing: opens, dead ends and rings, by laypnr's
# check_wiring
WIRING_CHECK = $(CURDIR)/tools/wiring_check.tcl
