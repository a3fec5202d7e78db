# Clevedon-CDE build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# The flow runs on 8 threads, synthesis included.
THREADS := 8

include flow/config.mk

export THREADS
export FLOW_DIR := $(CURDIR)/flow
export FLOW_BUILD := $(CURDIR)/build/flow
export SDC_FILE := $(CURDIR)/constraints/cde_func.sdc

json = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))')
RTL := $(call json,["files"])
BENCH := $(wildcard tb/macros/*.sv) $(call json,["bench"]["files"])
BENCH_TOP := $(call json,["bench"]["top"])
SDC := constraints/cde_func.sdc constraints/cde_shift.sdc constraints/cde_common.sdc /opt/signoff/sdc.tcl

comma := ,
space := $(subst ,, )

include tools/tools.mk

.PHONY: synth floorplan place image check cts route eco final views signoff FORCE
synth: $(FLOW_BUILD)/synth/$(DESIGN).v
floorplan: $(FLOW_BUILD)/pdn/$(DESIGN).odb
place: $(FLOW_BUILD)/report.txt
image: $(FLOW_BUILD)/$(DESIGN).png
cts: $(FLOW_BUILD)/cts/$(DESIGN).odb
route: $(FLOW_BUILD)/route/$(DESIGN).odb
eco: $(FLOW_BUILD)/eco/$(DESIGN).odb
final: $(FLOW_BUILD)/final/$(DESIGN).gds $(FLOW_BUILD)/final/$(DESIGN).png
check: $(FLOW_BUILD)/scan_stitch/$(DESIGN).odb
	python3 flow/check_floorplan.py $(FLOW_BUILD)

# Rewrite a stage's record of its inputs only when their content or the settings change, so that each
# stage reruns on a change of content and not of time stamps.
hash = mkdir -p $(@D) && { sha256sum $(1); echo "THREADS=$(THREADS)"; } > $@.new && \
    { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# Synthesis
$(FLOW_BUILD)/synth/inputs.sha: FORCE
	@$(call hash,$(RTL) design.json tools/synth.tcl flow/config.mk $(SDC))

$(FLOW_BUILD)/synth/$(DESIGN).v: $(FLOW_BUILD)/synth/inputs.sha
	time $(SYNTHESIS) $(@D) $(SDC_FILE) $(RTL) 2>&1 | tee $(@D)/synth.log

# Layout stages, each from the database of the one before
define stage
$(FLOW_BUILD)/$(1)/inputs.sha: FORCE | $(2)
	@$$(call hash,flow/$(1).tcl flow/setup.tcl flow/config.mk $(SDC) $(2))

$(FLOW_BUILD)/$(1)/$(DESIGN).odb: $(FLOW_BUILD)/$(1)/inputs.sha | $(2)
	time $(LAYOUT) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/$(1).log
endef

odb = $(FLOW_BUILD)/$(1)/$(DESIGN).odb
$(eval $(call stage,floorplan,$(FLOW_BUILD)/synth/$(DESIGN).v))
$(eval $(call stage,pins,$(call odb,floorplan)))
$(eval $(call stage,scan_swap,$(call odb,pins)))
$(eval $(call stage,pdn,$(call odb,scan_swap)))
$(eval $(call stage,slice,$(call odb,pdn)))
$(eval $(call stage,global_place,$(call odb,slice)))
$(eval $(call stage,spares,$(call odb,global_place)))
$(eval $(call stage,scan_stitch,$(call odb,spares)))
$(eval $(call stage,cts,$(call odb,scan_stitch)))
$(eval $(call stage,route,$(call odb,cts)))
$(eval $(call stage,eco,$(call odb,route)))
$(eval $(call stage,final,$(call odb,eco)))

# A stage writes these beside its database. Each rule has a recipe, so that make reads the file's
# time again after the stage has run and remakes what depends on it.
$(FLOW_BUILD)/scan_stitch/$(DESIGN).def $(FLOW_BUILD)/scan_stitch/$(DESIGN).v $(FLOW_BUILD)/scan_stitch/chains.tsv: $(call odb,scan_stitch)
	@test -f $@
FINAL_FILES := $(addprefix $(FLOW_BUILD)/final/$(DESIGN),.def .v _slow.spef _fast.spef)
$(FINAL_FILES): $(call odb,final)
	@test -f $@

# Placed timing and density at the slow corner
$(FLOW_BUILD)/report.sha: FORCE | $(call odb,scan_stitch)
	@$(call hash,flow/report.tcl flow/setup.tcl $(SDC) $(call odb,scan_stitch))

$(FLOW_BUILD)/report.txt: $(FLOW_BUILD)/report.sha | $(call odb,scan_stitch)
	time $(LAYOUT) $(FLOW_DIR)/report.tcl 2>&1 | tee $@

# Layout picture of the placed design
$(FLOW_BUILD)/image.sha: FORCE | $(call odb,scan_stitch)
	@$(call hash,flow/image.tcl $(FLOW_BUILD)/scan_stitch/$(DESIGN).def)

$(FLOW_BUILD)/$(DESIGN).png: $(FLOW_BUILD)/image.sha | $(call odb,scan_stitch)
	IMAGE_DEF=$(FLOW_BUILD)/scan_stitch/$(DESIGN).def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init flow/image.tcl

# Layout picture of the routed design, at half the placed one's resolution
$(FLOW_BUILD)/final/$(DESIGN).png: $(FLOW_BUILD)/final/$(DESIGN).def flow/image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init flow/image.tcl

# GDS of the final layout, merged with the cells' layouts
# The SRAMs have no layout in the kit, so they stay empty cells with their pins.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The technology file finds the LEFs from the DEF's folder, so each layout gets its own beside its DEF: a
# DEF streamed from another folder loses its signal vias, with warnings only.
gds_tech = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
    --lef-files $(GDS_LEFS) --reference-dir $(@D)
gds_stream = GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log

$(FLOW_BUILD)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(call odb,final)
	$(gds_tech)

$(FLOW_BUILD)/final/$(DESIGN).gds: $(FLOW_BUILD)/final/$(DESIGN).def $(FLOW_BUILD)/final/klayout.lyt
	$(gds_stream)

# Hand-off views: layout, netlist and parasitics from the final stage, and the abstract, the timing
# model of each corner and the constraints of each mode written from its database
# The views are written on a fixed number of threads, so that two builds from one database give equal
# files. Each written view starts with the header below in place of its writer's own first line
# (LAYOUT_HEADER); make handoff copies the abstract and the models into views/ unchanged.
VIEWS := $(FLOW_BUILD)/views
VIEW_THREADS := 4
VIEW_COPIES := $(addprefix $(VIEWS)/$(DESIGN),.gds .v _slow.spef _fast.spef)
VIEW_MODELS := $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib
VIEW_SDCS := $(foreach mode,func shift,$(VIEWS)/$(DESIGN)_$(mode).sdc $(VIEWS)/$(DESIGN)_1100_$(mode).sdc)
views: $(VIEW_COPIES) $(VIEWS)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_SDCS)

view_header = Clevedon-CDE $(1), written by make views from the final layout. Do not edit.
handoff_header = Clevedon-CDE $(1), written by make views from the final layout and copied into views/ by make handoff. Do not edit.
view_write = time env THREADS=$(VIEW_THREADS) $(1) $(LAYOUT) $(FLOW_DIR)/$(2) 2>&1 | tee $(3)
view_stamp = sed -i -e '1i $(1)' -e '/$(LAYOUT_HEADER)/d' $@

$(VIEW_COPIES): $(VIEWS)/%: $(FLOW_BUILD)/final/%
	mkdir -p $(@D) && cp $< $@

$(VIEWS)/inputs.sha: FORCE | $(call odb,final)
	@$(call hash,flow/views.tcl flow/abstract.tcl flow/view_sdc.tcl flow/setup.tcl flow/config.mk $(SDC) $(call odb,final))

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/inputs.sha | $(call odb,final)
	$(call view_write,,abstract.tcl,$(VIEWS)/abstract.log)
	$(call view_stamp,# $(call handoff_header,abstract))

# The models' constraints leave out the port drivers, whose cell would count into every arc.
$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D) && sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/inputs.sha $(VIEWS)/sdc/cde_func.sdc $(VIEWS)/sdc/cde_common.sdc | $(FINAL_FILES)
	$(call view_write,VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/sdc/cde_func.sdc,views.tcl,$(VIEWS)/$*.log)
	$(call view_stamp,/* $(call handoff_header,timing model at the $* corner) */)

# The constraints of each mode and grade are written as sign-off reads them, port drivers included:
# cde_MODE.sdc at 1.0 GHz and cde_1100_MODE.sdc at 1.1 GHz.
define view_sdc
$(VIEWS)/$(1)_$(2).sdc: $(VIEWS)/inputs.sha | $(FINAL_FILES)
	$$(call view_write,CLK_PERIOD=$(3) VIEW_NAME=$(1)_$(2) VIEW_MODE=$(2) VIEW_SDC=constraints/cde_$(2).sdc,view_sdc.tcl,$(VIEWS)/$(1)_$(2).log)
	$$(call view_stamp,# $$(call view_header,constraints of the $(2) mode of the $(4) grade))
endef
$(foreach mode,func shift,$(eval $(call view_sdc,$(DESIGN),$(mode),1000,1.0 GHz)))
$(foreach mode,func shift,$(eval $(call view_sdc,$(DESIGN)_1100,$(mode),909,1.1 GHz)))

# Committed copies of the abstract and the models, which sign-off compares with those just built
HANDOFF := $(addprefix views/$(DESIGN),.lef _slow.lib _fast.lib)
.PHONY: handoff
handoff: $(HANDOFF)

$(HANDOFF): views/%: $(VIEWS)/%
	mkdir -p $(@D) && cp $< $@

# Port timing of the models in a wrapper beside the layout's own, at each corner
# Not part of the CI script; run it on each layout that is handed off.
VIEW_TIMING := $(FLOW_BUILD)/view_timing
.PHONY: view-timing
view-timing: $(VIEWS)/$(DESIGN).lef $(VIEW_MODELS) | $(FINAL_FILES)
	mkdir -p $(VIEW_TIMING)
	for corner in slow fast; do for side in layout model; do \
	    $(call view_write,VIEW_CORNER=$$corner VIEW_SIDE=$$side,view_timing.tcl,$(VIEW_TIMING)/$${side}_$$corner.log) || exit 1; \
	done; done
	cat $(VIEW_TIMING)/insertion_slow.rst $(VIEW_TIMING)/insertion_fast.rst $(VIEW_TIMING)/ports_slow.rst $(VIEW_TIMING)/ports_fast.rst

# Clock tree figures of a layout, one corner a session: tree cells, the insertion delay at the SRAM
# clock pins and at the port registers, and the slack at the SRAM inputs. CLOCK_LAYOUT names another
# layout's database and parasitics, without their suffixes.
CLOCK_LAYOUT ?= $(FLOW_BUILD)/final/$(DESIGN)
.PHONY: clock-report
clock-report: | $(FINAL_FILES)
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_LAYOUT).odb CLOCK_SPEF=$(CLOCK_LAYOUT)_$$corner.spef \
	    $(LAYOUT) $(FLOW_DIR)/clock_report.tcl > $(FLOW_BUILD)/clock_report_$$corner.log 2>&1 || exit 1; \
	    grep -E '^(clock tree|insertion|macro inputs)' $(FLOW_BUILD)/clock_report_$$corner.log; done

# Clock arrival of every port register at SS against the mean of all registers of its clock, with
# the gate and depth ahead of each, and the clock paths of the earliest and latest. CLOCK_LAYOUT picks
# the layout as for clock-report, and PORT_SKEW_SPEF other parasitics, such as sign-off's own. The
# database is not rebuilt, so a missing one fails.
PORT_SKEW_SPEF ?= $(CLOCK_LAYOUT)_slow.spef
PORT_SKEW_LOG ?= $(FLOW_BUILD)/port_skew_slow.log
.PHONY: port-skew
port-skew:
	mkdir -p $(dir $(PORT_SKEW_LOG))
	CLOCK_CORNER=slow CLOCK_DB=$(CLOCK_LAYOUT).odb CLOCK_SPEF=$(PORT_SKEW_SPEF) \
	    $(LAYOUT) $(FLOW_DIR)/port_skew.tcl > $(PORT_SKEW_LOG) 2>&1
	grep -E '^(clock|path|  )' $(PORT_SKEW_LOG)

# Whole sign-off runs of both speed grades of a metal revision on its one layout, built from release
# 2.2's through the revisions before it, followed by the checks that sign-off does not make on it
# All three always run, one sign-off at a time, and the target fails if any does. METAL_CHANGE picks
# the revision (metal revision 2 by default). make signoff-base does the same for release 2.2's own
# layout.
signoff: check metal-synth metal-layout rev-views
	@status=0; signoff run signoff/cde_$(METAL_CHANGE)_1100.toml $(SIGNOFF_ARGS) || status=1; \
	    signoff run signoff/cde_$(METAL_CHANGE).toml $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory rev-checks || status=1; exit $$status

# The 1.1 GHz grade's design file, which differs from design.json only in the core period
.PHONY: grades
grades:
	python3 signoff/checks/grades.py

# Checks of the targets that sign-off does not measure, on the latest outputs of the flow
CHECKS := scan_shift x_after_reset slvt_ratio slice_sites abstract insertion spares
.PHONY: checks $(CHECKS)

checks:
	@failed=""; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	    if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "all checks passed"

# CHECK_ARGS can name another input, such as a netlist or a DEF of your own.
scan_shift x_after_reset:
	SIMULATION="$(CHECK_SIMULATION)" python3 signoff/checks/$@.py $(CHECK_ARGS)

slvt_ratio slice_sites spares:
	python3 signoff/checks/$@.py $(CHECK_ARGS)

# The abstract of make views against release 1.2's, which holds the block's slot
abstract:
	python3 flow/check_abstract.py $(CHECK_ARGS)

# The registers' mean clock arrival against release 2.0's, which a top level balances to
insertion: $(if $(CHECK_ARGS),,clock-report)
	python3 signoff/checks/insertion.py $(CHECK_ARGS)

# Every own check on a bad input made from the latest outputs, which it must fail
# A check counts only when it prints its own FAIL line, so that a crash or a missing tool is not taken
# for a catch. The runs keep their logs in build/checks/bad, apart from those of make checks.
BAD := $(CURDIR)/build/checks/bad
BAD_CHECKS := floorplan_pins floorplan_macro scan_shift x_after_reset slvt_ratio slice_sites prove_queue prove_gate_open clocks \
    ready grades
bad_run_floorplan_pins := python3 flow/check_floorplan.py $(BAD)/flow_pins
bad_line_floorplan_pins := ^FAIL north pins spec_valid
bad_run_floorplan_macro := python3 flow/check_floorplan.py $(BAD)/flow_macro
bad_line_floorplan_macro := ^FAIL u_bank1.u_macro pins face logic
bad_run_scan_shift := python3 signoff/checks/scan_shift.py $(BAD)/stitched_crossed.v
bad_line_scan_shift := ^scan_shift: FAIL \([0-9] of 9 chains
bad_run_x_after_reset := python3 signoff/checks/x_after_reset.py --source $(BAD)/rtl/cde_ring.sv
bad_line_x_after_reset := ^x_after_reset: FAIL \([0-9]+ unknown output samples
bad_run_slvt_ratio := python3 signoff/checks/slvt_ratio.py $(BAD)/final_slvt.def
bad_line_slvt_ratio := ^slvt_ratio: FAIL \(SLVT
bad_run_slice_sites := python3 signoff/checks/slice_sites.py $(BAD)/final_slice_moved.def
bad_line_slice_sites := ^slice_sites: FAIL \([0-9]+ of [0-9]+ registers
BAD_CHECKS += abstract insertion
bad_run_insertion := python3 signoff/checks/insertion.py $(BAD)/clock_report_late.log
bad_line_insertion := ^insertion: FAIL \(3 of 4 means
bad_run_abstract := python3 flow/check_abstract.py $(BAD)/cde_pin_moved.lef
bad_line_abstract := ^abstract: FAIL \(1 difference from
bad_run_prove_queue := tests/mutants/prove_queue.sh tests/mutants/cde_result_room1.patch
bad_line_prove_queue := ^prove_queue: FAIL \(rule PASS, equal outputs FAIL\)
BAD_CHECKS += prove_strip lag_check
bad_run_prove_strip := tests/mutants/prove_strip.sh tests/mutants/cde_strip_keep_first.patch
bad_line_prove_strip := ^prove_strip: FAIL \(equal outputs FAIL\)
bad_lag_rtl := $(subst rtl/cde_seq.sv,$(BAD)/lag/cde_seq.sv,$(RTL))
bad_run_lag_check := mkdir -p $(BAD)/lag && patch -s -o - rtl/cde_seq.sv tests/mutants/cde_seq_lag_start.patch \
    > $(BAD)/lag/cde_seq.sv && $(MAKE) --no-print-directory lag-check LAG_RTL="$(bad_lag_rtl)" LAG_BUILD=$(BAD)/lag
bad_line_lag_check := ^lag check: FAIL at
bad_run_prove_gate_open := tests/mutants/prove_gate_open.sh result tests/mutants/cde_result_enable_short.patch
bad_line_prove_gate_open := ^prove_gate_open: FAIL \(cde_result with
bad_run_clocks := python3 tb/clocks.py --cells $(SIM_CELLS) --work build/checks/bad/clocks \
    --patch tests/mutants/cde_peak_gate_open.patch
bad_line_clocks := ^clocks: FAIL \([0-9] of [0-9] runs failed
bad_run_grades := python3 signoff/checks/grades.py design.json $(BAD)/design_1100.json
bad_line_grades := ^grades: FAIL \(keys that differ besides the core period: bench
bad_run_ready := python3 tb/ready.py --cells $(SIM_CELLS) --work build/checks/bad/ready \
    --patch tests/mutants/cde_result_write_take.patch
bad_line_ready := ^ready: FAIL \([0-9] of [0-9] runs failed
BAD_CHECKS += prove_gate_open_lane
bad_run_prove_gate_open_lane := tests/mutants/prove_gate_open.sh lane tests/mutants/cde_lane_hold_enable_short.patch
bad_line_prove_gate_open_lane := ^prove_gate_open: FAIL \(cde_lane with
BAD_CHECKS += spares spares_wiring
bad_run_spares := python3 signoff/checks/spares.py $(BAD)/final_spares_moved.def
bad_line_spares := ^spares: FAIL \([0-9] of [0-9] checks failed: .*control groups in their units
bad_run_spares_wiring := python3 signoff/checks/spares.py $(BAD)/final_spares_rewired.def
bad_line_spares_wiring := ^spares: FAIL \([0-9] of [0-9] checks failed: .*inputs on their own ties
BAD_CHECKS += revision
bad_run_revision := $(MAKE) --no-print-directory revision REVISION=$(BAD)/revision \
    REVISION_RTL="$(patsubst rtl/cde_revision.sv,$(BAD)/revision/cde_revision.sv,$(RTL))"
bad_line_revision := ^BENCH FAIL REVISION reads [0-9a-f]{4}, expected
BAD_CHECKS += abort
bad_run_abort := $(MAKE) --no-print-directory abort ABORT=$(BAD)/abort ABORT_RTL="$(RTL)"
bad_line_abort := ^BENCH FAIL .*: the last run was not copied, ERROR reads 0000, expected 0004$$
BAD_CHECKS += abort_restart abort_restart_late
bad_run_abort_restart := $(MAKE) --no-print-directory metal-src METAL_CHANGE=rev1 && rm -rf $(BAD)/restart && \
    mkdir -p $(BAD)/restart && cp -r build/rev1/src/rtl $(BAD)/restart/rtl && \
    patch -s -p1 -d $(BAD)/restart -i $(CURDIR)/tests/mutants/cde_ring_abort_hold_without_final.patch && \
    $(MAKE) --no-print-directory abort ABORT=$(BAD)/restart ABORT_RTL="$(addprefix $(BAD)/restart/,$(RTL))" \
    ABORT_ARGS=+part=restart
bad_line_abort_restart := ^BENCH FAIL restart with START delayed [0-9] ring cycles: the new start.s last request was cancelled, ERROR reads 0000, expected 0004$$
bad_run_abort_restart_late := $(MAKE) --no-print-directory abort ABORT=$(BAD)/restart_late \
    ABORT_ARGS="+part=restart +restart_first=2"
bad_line_abort_restart_late := ^BENCH FAIL restart: busy was never shown rising during the acknowledge of the copy$$
BAD_CHECKS += late_handshake
bad_run_late_handshake = $(call late_fault_run,$(BAD)/late_handshake)
bad_line_late_handshake = $(late_fault_line)
BAD_CHECKS += ring_reset
bad_run_ring_reset := $(MAKE) --no-print-directory ring-reset RING_RESET=$(BAD)/ring_reset RING_RESET_RTL="$(RTL)"
bad_line_ring_reset := ^BENCH FAIL [0-9]+ of [0-9]+ phases ran the start with other configuration values \(first phase [0-9]+, .*, CD and DGD slopes 0, as the defaults give\)$$

BAD_CHECKS += metal_change
bad_run_metal_change := mkdir -p $(BAD)/metal/start && ln -sfn $(call odb,final) $(BAD)/metal/start/$(DESIGN).odb && \
    printf 'use\t%s\t%s\n' 'u_ring.u_revision.g_bit[4].u_low' TIEHIx1_ASAP7_75t_L > $(BAD)/metal/resize.tsv && \
    env THREADS=4 FLOW_BUILD=$(BAD)/metal METAL_LIST=$(BAD)/metal/resize.tsv METAL_CHAINS=$(FLOW_BUILD)/scan_stitch/chains.tsv \
    $(LAYOUT) $(FLOW_DIR)/metal_change.tcl
bad_line_metal_change := ^metal change: FAIL \(u_ring.u_revision.g_bit\[4\].u_low is a TIELOx1_ASAP7_75t_L, and TIEHIx1
BAD_CHECKS += prove_abort
bad_run_prove_abort := PROOF_WORK=$(BAD)/abort tests/abort/prove_abort.sh rtl/cde_ring.sv
bad_line_prove_abort := ^prove_abort: FAIL \(rtl/cde_ring.sv: abort_rule fails in cycle [0-9]+\)
BAD_CHECKS += abort_mutants abort_mutants_run
bad_abort_mutants = $(MAKE) --no-print-directory metal-src METAL_CHANGE=rev1 && SIMULATION="$(1)" \
    python3 tests/mutants/abort_mutants.py --cells $(SIM_CELLS) --work $(BAD)/$(2) tests/mutants/cde_ring_error_clear_wins.patch
bad_run_abort_mutants := $(call bad_abort_mutants,$(SIDE_SIMULATION),abort_mutants)
bad_line_abort_mutants := ^abort_mutants: FAIL \(cde_ring_error_clear_wins is missed by both benches
bad_run_abort_mutants_run := $(call bad_abort_mutants,false,abort_mutants_run)
bad_line_abort_mutants_run := ^abort_mutants: FAIL \(30 runs could not run\)

# The checks that read a metal change's records, on metal revision 1's layout with a wrong record: the
# release's chains, none of the used spares, and the used flop's D on its tie
BAD_METAL := $(CURDIR)/build/rev1/layout
BAD_CHECKS += metal_scan_shift metal_floorplan metal_spares
bad_run_metal_scan_shift := python3 signoff/checks/scan_shift.py $(BAD_METAL)/$(DESIGN).v
bad_line_metal_scan_shift := ^scan_shift: FAIL \(spare flops off their ties and on no chain of the record: spare_
bad_run_metal_floorplan := python3 flow/check_floorplan.py $(FLOW_BUILD) --placed $(BAD_METAL)/$(DESIGN).def
bad_line_metal_floorplan := ^FAIL spare flops out of the chains: .* on a chain without a record of their use
bad_run_metal_spares := sed -E '/\tSDFH[^\t]*\t[^\t]*\tD\t/s/[^\t]*$$/spare_ring0_low/' $(BAD_METAL)/spares_used.tsv \
    > $(BAD)/spares_used_tied.tsv && python3 signoff/checks/spares.py $(BAD_METAL)/$(DESIGN).def \
    --netlist $(BAD_METAL)/$(DESIGN).v --used $(BAD)/spares_used_tied.tsv
bad_line_metal_spares := ^spares: FAIL \([0-9] of [0-9] checks failed: used spares as recorded

.PHONY: checks-bad
checks-bad:
	python3 signoff/checks/bad_inputs.py $(BAD)
	@export SIMULATION="$(CHECK_SIMULATION)" CHECK_WORK=$(BAD); passed=""; other=""; \
	$(foreach check,$(BAD_CHECKS),echo "== $(check) on its bad input"; \
	    if $(bad_run_$(check)) 2>&1 | tee $(BAD)/$(check).log; then passed="$$passed $(check)"; \
	    elif ! grep -Eq '$(bad_line_$(check))' $(BAD)/$(check).log; then other="$$other $(check)"; fi;) \
	[ -z "$$passed" ] || echo "passed a bad input:$$passed"; \
	[ -z "$$other" ] || echo "failed without the expected FAIL line:$$other"; \
	[ -z "$$passed$$other" ] && echo "every check failed on its bad input"

# Clock check on the RTL, one run for each entry of its sign-off bench
.PHONY: clocks
clocks:
	SIMULATION="$(CHECK_SIMULATION)" python3 tb/clocks.py --cells $(SIM_CELLS)

# Ready patterns on the result port on the RTL, one run for each entry of their sign-off bench
# READY_PATCH runs them on a copy of the RTL with that patch applied, and READY_BENCH=1 runs the main
# bench on that copy first.
.PHONY: ready
ready:
	SIMULATION="$(CHECK_SIMULATION)" python3 tb/ready.py --cells $(SIM_CELLS) \
	    $(if $(READY_PATCH),--work build/ready/patched --patch $(READY_PATCH)) $(if $(READY_BENCH),--bench)

# Stuck-open clock gate mutants, each of which the clock check must catch and name
# GATE_BENCH=1 also runs the main bench on each, which must pass, since a gate held open changes
# nothing but power.
GATE_MUTANTS := $(sort $(wildcard tests/mutants/*_gate_open.patch))
.PHONY: gate-mutants
gate-mutants:
	SIMULATION="$(CHECK_SIMULATION)" python3 tb/clocks.py --cells $(SIM_CELLS) --work build/mutants/gates \
	    $(if $(GATE_BENCH),--bench) --mutants $(GATE_MUTANTS)

# Proofs that the result queue, peak search and lane hold gates held open change no output, that
# the result-queue and strip mutants of the control draw change no output of the block, and that
# ABORT follows its rule in metal revision 1's ring node
# Each proof works in a folder of its own, so make -j runs them side by side.
PROOFS := proof-gate-result proof-gate-peak proof-gate-lane proof-queue proof-strip lag-check proof-abort
.PHONY: proof $(PROOFS)
proof: $(PROOFS)

proof-gate-result proof-gate-peak proof-gate-lane:
	tests/mutants/prove_gate_open.sh $(@:proof-gate-%=%)

proof-queue:
	tests/mutants/prove_queue.sh tests/mutants/cde_result_104.patch

proof-strip:
	tests/mutants/prove_strip.sh tests/mutants/cde_strip_110.patch

# The ring node of the patched copy that make metal-src writes for the metal revision
proof-abort:
	$(MAKE) --no-print-directory metal-src
	tests/abort/prove_abort.sh $(METAL_DIR)/src/rtl/cde_ring.sv

# Mutants of metal revision 1's new ABORT logic on the patched copy, each run on the main bench's 12
# entries, the ABORT bench's three parts and the ABORT proof, four runs at a time on one thread each
# The target fails on a run that cannot run and on a mutant that both benches miss unless ABORT's rule
# still holds on it.
ABORT_MUTANTS := $(sort $(wildcard tests/mutants/cde_ring_abort_*.patch))
.PHONY: abort-mutants
abort-mutants:
	$(MAKE) --no-print-directory metal-src
	SIMULATION="$(SIDE_SIMULATION)" python3 tests/mutants/abort_mutants.py --cells $(SIM_CELLS) \
	    --source $(METAL_DIR)/src --work build/mutants/abort $(ABORT_MUTANTS)

# The strip proof's input protocol, checked in every run of the main bench: a new lag code finds the
# strip idle. LAG_RTL can name another copy of the RTL. A run fails without the bench's pass line or
# the check's count.
LAG_BUILD := $(CURDIR)/build/lag_check
LAG_RTL ?= $(RTL)
.PHONY: lag-check
lag-check:
	mkdir -p $(LAG_BUILD)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(LAG_BUILD)/runs.txt
	@failed=0; runs=0; while read -r args; do runs=$$((runs + 1)); log=$(LAG_BUILD)/run$$runs.log; \
	    echo "== lag check run $$runs: $$args"; \
	    $(CHECK_SIMULATION) $(BENCH_TOP) $(SIM_CELLS) $(LAG_RTL) $(BENCH) tests/mutants/cde_lag_check.sv $$args \
	        > $$log 2>&1 || true; \
	    grep '^lag check' $$log || true; \
	    if grep -q 'BENCH PASS' $$log && grep -Eq '^lag check: [0-9]+ new lag codes, 0 with the strip busy' $$log; \
	    then :; else failed=$$((failed + 1)); echo "run $$runs failed, see $$log"; fi; \
	done < $(LAG_BUILD)/runs.txt; \
	if [ $$runs = 0 ] || [ $$failed != 0 ]; then echo "lag check: FAIL ($$failed of $$runs runs failed)"; exit 1; fi; \
	echo "lag check: PASS (a new lag code found the strip idle in all $$runs runs)"

# Clock enable shares of the workload run, from a probe bound into the RTL beside the bench
POWER_BUILD := $(CURDIR)/build/power
POWER_RUN := +test=workload +case=workload
.PHONY: power-shares
power-shares:
	mkdir -p $(POWER_BUILD) && rm -f $(POWER_BUILD)/workload.log $(POWER_BUILD)/shares.tsv
	$(CHECK_SIMULATION) $(BENCH_TOP) $(SIM_CELLS) $(RTL) $(BENCH) tests/power/cde_power_probe.sv $(POWER_RUN) \
	    2>&1 | tee $(POWER_BUILD)/workload.log
	python3 tests/power/shares.py $(POWER_BUILD)/workload.log $(POWER_BUILD)/shares.tsv

# Power of the release by class and unit, and the savings expected from the enable shares
RELEASE_SIGNOFF ?= $(CURDIR)/build/signoff/cde
.PHONY: power-breakdown
power-breakdown: power-shares
	python3 tests/power/breakdown.py --signoff $(RELEASE_SIGNOFF) --shares $(POWER_BUILD)/shares.tsv \
	    | tee $(POWER_BUILD)/breakdown.txt

# Layout picture for the README, copied from the final stage
.PHONY: picture
picture: doc/layout.png
doc/layout.png: $(FLOW_BUILD)/final/$(DESIGN).png
	cp $< $@

# REVISION read on the RTL, or on the gate netlist that REVISION_NETLIST names
# REVISION_RTL can name an older release's RTL instead, which must fail. The netlist's LVT and SLVT
# cells are mapped onto the kit's RVT models, which have the same functions. REVISION_ARGS passes
# plusargs to the bench, such as +metal_revision=1 for the copy that make metal-src patches.
.PHONY: revision
REVISION := $(CURDIR)/build/revision
REVISION_RTL ?= $(RTL)
REVISION_ARGS ?=
REVISION_BENCH := $(wildcard tb/macros/*.sv) tb/cde_revision_tb.sv
REVISION_MODELS = $(sort $(wildcard $(dir $(SIM_CELLS))asap7sc7p5t_*_RVT_TT_*.v))

revision:
	mkdir -p $(REVISION) && rm -f $(REVISION)/revision.log
ifeq ($(REVISION_NETLIST),)
	$(CHECK_SIMULATION) cde_revision_tb $(SIM_CELLS) $(REVISION_RTL) $(REVISION_BENCH) $(REVISION_ARGS) 2>&1 \
	    | tee $(REVISION)/revision.log
else
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(REVISION_NETLIST) > $(REVISION)/netlist.v
	$(CHECK_SIMULATION) cde_revision_tb $(REVISION_MODELS) $(REVISION)/netlist.v $(REVISION_BENCH) \
	    $(REVISION_ARGS) 2>&1 | tee $(REVISION)/revision.log
endif
	@tail -n 1 $(REVISION)/revision.log | grep -qx 'BENCH PASS'

# ABORT bench of metal revision 1's rule on the metal revision's patched copy, which make metal-src
# builds, or on the gate netlist that ABORT_NETLIST names
# ABORT_RTL can name release 2.2's RTL instead, which must fail. The netlist's LVT and SLVT cells are
# mapped onto the kit's RVT models. ABORT_ARGS passes plusargs to the bench, such as +part=core,
# +part=ring, +part=restart or +period_ns=0.909.
.PHONY: abort
ABORT := $(CURDIR)/build/abort
ABORT_RTL ?= $(addprefix $(METAL_DIR)/src/,$(RTL))
ABORT_ARGS ?=
ABORT_BENCH := $(wildcard tb/macros/*.sv) tb/cde_abort_tb.sv

abort:
	mkdir -p $(ABORT) && rm -f $(ABORT)/abort.log
ifeq ($(ABORT_NETLIST),)
	$(if $(filter file,$(origin ABORT_RTL)),$(MAKE) --no-print-directory metal-src)
	$(CHECK_SIMULATION) cde_abort_tb $(SIM_CELLS) $(ABORT_RTL) $(ABORT_BENCH) $(ABORT_ARGS) 2>&1 \
	    | tee $(ABORT)/abort.log
else
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(ABORT_NETLIST) > $(ABORT)/netlist.v
	$(CHECK_SIMULATION) cde_abort_tb $(REVISION_MODELS) $(ABORT)/netlist.v $(ABORT_BENCH) $(ABORT_ARGS) 2>&1 \
	    | tee $(ABORT)/abort.log
endif
	@tail -n 1 $(ABORT)/abort.log | grep -qx 'BENCH PASS'

# Ring reset against a start that is pending when the core leaves reset, on the RTL of metal revision
# 2's patched copy, which make metal-src builds with METAL_CHANGE=rev2, or on the gate netlist that
# RING_RESET_NETLIST names
# RING_RESET_RTL can name release 2.2's RTL or metal revision 1's copy instead, which must fail. The
# netlist's LVT and SLVT cells are mapped onto the kit's RVT models. RING_RESET_ARGS passes plusargs
# to the bench, such as +period_ns=0.909 or the sweep's +sweep_first_ns, +sweep_last_ns and
# +sweep_step_ns.
.PHONY: ring-reset
RING_RESET := $(CURDIR)/build/ring_reset
RING_RESET_RTL ?= $(addprefix build/rev2/src/,$(RTL))
RING_RESET_ARGS ?=
RING_RESET_BENCH := $(wildcard tb/macros/*.sv) tb/cde_ring_reset_tb.sv

ring-reset:
	mkdir -p $(RING_RESET) && rm -f $(RING_RESET)/ring_reset.log
ifeq ($(RING_RESET_NETLIST),)
	$(if $(filter file,$(origin RING_RESET_RTL)),$(MAKE) --no-print-directory metal-src METAL_CHANGE=rev2)
	$(CHECK_SIMULATION) cde_ring_reset_tb $(SIM_CELLS) $(RING_RESET_RTL) $(RING_RESET_BENCH) $(RING_RESET_ARGS) \
	    2>&1 | tee $(RING_RESET)/ring_reset.log
else
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(RING_RESET_NETLIST) > $(RING_RESET)/netlist.v
	$(CHECK_SIMULATION) cde_ring_reset_tb $(REVISION_MODELS) $(RING_RESET)/netlist.v $(RING_RESET_BENCH) \
	    $(RING_RESET_ARGS) 2>&1 | tee $(RING_RESET)/ring_reset.log
endif
	@tail -n 1 $(RING_RESET)/ring_reset.log | grep -qx 'BENCH PASS'

# The late-handshake runs of the main bench, one for each entry of their sign-off bench, on the RTL or
# on the copy that LATE_RTL names
# LATE_PROBE=1 binds a probe into the sequencer that prints where run 2's strip ends against the
# sequencer's return from its wait at run 1's end. LATE_ARGS adds plusargs such as +period_ns=0.909.
.PHONY: late-handshake late-handshake-fault
LATE := $(CURDIR)/build/late_handshake
LATE_RTL ?= $(RTL)
LATE_ARGS ?=
LATE_CHECK := tb/cde_late_handshake.sv

late-handshake:
	mkdir -p $(LATE)
	@python3 -c 'import tomllib; config = tomllib.load(open("signoff/cde_block.toml", "rb")); \
	    print("\n".join(args for entry in config["extra_bench"] if "$(LATE_CHECK)" in entry["files"] \
	    for args in entry["plusargs"]))' > $(LATE)/runs.txt
	@failed=0; runs=0; while read -r args; do runs=$$((runs + 1)); log=$(LATE)/run$$runs.log; \
	    echo "== late handshake run $$runs: $$args"; \
	    $(CHECK_SIMULATION) $(BENCH_TOP) $(SIM_CELLS) $(LATE_RTL) $(BENCH) $(LATE_CHECK) \
	        $(if $(LATE_PROBE),tb/cde_strip_probe.sv) $$args $(LATE_ARGS) > $$log 2>&1 || true; \
	    grep -E '^(BENCH|strip probe)' $$log || true; \
	    tail -n 1 $$log | grep -qx 'BENCH PASS' || failed=$$((failed + 1)); \
	done < $(LATE)/runs.txt; \
	if [ $$runs = 0 ] || [ $$failed != 0 ]; then echo "late handshake: FAIL ($$failed of $$runs runs failed)"; exit 1; fi; \
	echo "late handshake: PASS ($$runs runs)"

# The same runs on a copy whose sequencer clears the strip's ready outside the state that waits for
# it, which must fail with run 2's records missing. make checks-bad runs it as well.
LATE_FAULT := $(CURDIR)/build/late_handshake_fault
late_fault_run = mkdir -p $(1) && patch -s -o - rtl/cde_seq.sv tests/mutants/cde_seq_ready_clear.patch > $(1)/cde_seq.sv && \
    $(MAKE) --no-print-directory late-handshake LATE=$(1) LATE_RTL="$(subst rtl/cde_seq.sv,$(1)/cde_seq.sv,$(RTL))"
late_fault_line := ^BENCH FAIL workload: 8 of 12 records arrived within

late-handshake-fault:
	@if $(call late_fault_run,$(LATE_FAULT)) > $(LATE_FAULT).log 2>&1; then cat $(LATE_FAULT).log; \
	    echo "late handshake fault: FAIL (every run passed on the faulty sequencer)"; exit 1; fi
	@cat $(LATE_FAULT).log; if grep -Eq '$(late_fault_line)' $(LATE_FAULT).log; then \
	    echo "late handshake fault: PASS (runs failed with run 2's records missing)"; else \
	    echo "late handshake fault: FAIL (no run failed with run 2's records missing)"; exit 1; fi

# Setup endpoints of a stage by class, at the slow corner, as CLASS_STAGE names it (default: cts)
CLASS_STAGE ?= cts
.PHONY: slack-classes
slack-classes:
	CLASS_STAGE=$(CLASS_STAGE) $(LAYOUT) $(FLOW_DIR)/slack_classes.tcl > $(FLOW_BUILD)/classes_$(CLASS_STAGE).log 2>&1
	sed -n '/^setup endpoints/,$$p' $(FLOW_BUILD)/classes_$(CLASS_STAGE).log

# Metal change on the final layout of the release before it
# METAL_CHANGE names the change. eco/NAME.tsv lists its connections, and eco/NAME.patch changes the
# RTL, and the model where the change shows there, in a copy under build/NAME. The patch holds every
# earlier revision's change as well, so it applies to rtl/. The copy's synthesis is the reference of
# the change's equivalence checks, and the release's sources stay as they are. make signoff signs off
# the default change, metal revision 2 (eco/rev2.*), at both grades.
METAL_CHANGE ?= rev2
METAL_DIR := build/$(METAL_CHANGE)
METAL := $(CURDIR)/$(METAL_DIR)
METAL_SOURCES := $(RTL) model/cde_model.py model/test_model.py
METAL_RTL := $(addprefix $(METAL)/src/,$(RTL))
METAL_LAYOUT := $(METAL)/layout/$(DESIGN)
METAL_RECORDS := $(METAL)/layout/chains.tsv $(METAL)/layout/spares_used.tsv
METAL_FILES := $(addprefix $(METAL_LAYOUT),.def .v _slow.spef _fast.spef) $(METAL_RECORDS)

# A metal change runs on 4 threads, beside other work. The setting is private, so that a release
# layout built on the way keeps the flow's own, and the recipes pass it on themselves, since the
# environment keeps the exported value.
$(METAL)/%: private THREADS := 4

.PHONY: metal-src metal-synth metal-dry metal-layout
metal-src: $(METAL)/src/applied
metal-synth: $(METAL)/synth/$(DESIGN).v
metal-layout: $(METAL_LAYOUT).gds $(METAL_LAYOUT).png $(METAL_FILES)

# Each revision's number, release and start: release 2.2's final layout for metal revision 1, and the
# revision before it for a later one, whose layout is built on the way
METAL_NUMBER_rev1 := 1
METAL_RELEASE_rev1 := 2.3
METAL_NUMBER_rev2 := 2
METAL_RELEASE_rev2 := 2.4
METAL_BASE_rev2 := rev1
METAL_NUMBER := $(METAL_NUMBER_$(METAL_CHANGE))
METAL_RELEASE := $(METAL_RELEASE_$(METAL_CHANGE))
METAL_BASE := $(METAL_BASE_$(METAL_CHANGE))

# Patched copy of the sources, with a design file that names it
$(METAL)/src.sha: FORCE
	@$(call hash,$(METAL_SOURCES) design.json design_1100.json eco/$(METAL_CHANGE).patch)

$(METAL)/src/applied: $(METAL)/src.sha
	rm -rf $(METAL)/src && mkdir -p $(METAL)/src && cp --parents $(METAL_SOURCES) $(METAL)/src
	patch -p1 -d $(METAL)/src < eco/$(METAL_CHANGE).patch
	for grade in design design_1100; do python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = ["$(METAL_DIR)/src/" + name for name in design["files"]]; \
	    design["model"] = "$(METAL_DIR)/src/" + design["model"]; json.dump(design, sys.stdout, indent=2)' \
	    $$grade.json > $(METAL)/src/$$grade.json || exit 1; done
	cp $< $@

$(METAL_RTL): $(METAL)/src/applied
	@test -f $@

# Synthesis of the patched copy with the release's settings
$(METAL)/synth/inputs.sha: FORCE | $(METAL)/src/applied
	@$(call hash,$(METAL)/src/applied tools/synth.tcl flow/config.mk $(SDC))

$(METAL)/synth/$(DESIGN).v: $(METAL)/synth/inputs.sha
	time env THREADS=$(THREADS) $(SYNTHESIS) $(@D) $(SDC_FILE) $(METAL_RTL) 2>&1 | tee $(@D)/synth.log

# Scratch copy of the start's final database, fill included, which the change starts from
# It must be the released one, so its final DEF and netlist are held to the recorded hashes first. A
# later revision also takes the chain record and used spares of the revision before it.
ifeq ($(METAL_BASE),)
METAL_CHAINS := $(FLOW_BUILD)/scan_stitch/chains.tsv
METAL_USED :=
$(METAL)/start/$(DESIGN).odb: $(call odb,final) | $(FINAL_FILES)
	sha256sum --strict -c eco/release_2_2.sha256
	mkdir -p $(@D) && cp $< $@
else
METAL_BASE_LAYOUT := $(CURDIR)/build/$(METAL_BASE)/layout
METAL_CHAINS := $(METAL_BASE_LAYOUT)/chains.tsv
METAL_USED := $(METAL_BASE_LAYOUT)/spares_used.tsv
$(METAL)/start/$(DESIGN).odb: FORCE
	$(MAKE) --no-print-directory metal-layout METAL_CHANGE=$(METAL_BASE)
	sha256sum --strict -c eco/release_$(subst .,_,$(METAL_RELEASE_$(METAL_BASE))).sha256
	mkdir -p $(@D) && cp $(METAL_BASE_LAYOUT)/$(DESIGN).odb $@.new && \
	    { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
endif

# The change on the copy: connections, routing of the touched nets, database, DEF, netlist,
# parasitics of both corners, and the change's chain record and used spares
# The stage splices spare flops into the release's chains and reports them in shift mode.
metal_stage = env THREADS=$(THREADS) FLOW_BUILD=$(METAL) METAL_LIST=eco/$(METAL_CHANGE).tsv \
    METAL_CHAINS=$(METAL_CHAINS) METAL_USED=$(METAL_USED) SHIFT_SDC_FILE=$(CURDIR)/constraints/cde_shift.sdc \
    WIRING_CHECK=$(WIRING_CHECK)

$(METAL)/layout/inputs.sha: FORCE | $(METAL)/start/$(DESIGN).odb
	@$(call hash,flow/metal_change.tcl flow/setup.tcl flow/config.mk $(SDC) eco/$(METAL_CHANGE).tsv \
	    $(METAL_CHAINS) $(METAL_USED) $(WIRING_CHECK) $(METAL)/start/$(DESIGN).odb)

$(METAL_LAYOUT).odb: $(METAL)/layout/inputs.sha | $(METAL)/start/$(DESIGN).odb
	time $(metal_stage) $(LAYOUT) $(FLOW_DIR)/metal_change.tcl 2>&1 | tee $(METAL)/layout/metal_change.log

# Dry run of the change: every row checked and every connection made, the touched nets listed as the
# bound of nets_rerouted, and no routing or database written
metal-dry: private THREADS := 4
metal-dry: | $(METAL)/start/$(DESIGN).odb
	mkdir -p $(METAL)/layout
	$(metal_stage) METAL_DRY=1 $(LAYOUT) $(FLOW_DIR)/metal_change.tcl 2>&1 | tee $(METAL)/layout/metal_dry.log

$(METAL_FILES): $(METAL_LAYOUT).odb
	@test -f $@

$(METAL)/layout/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(METAL_LAYOUT).odb
	$(gds_tech)

$(METAL_LAYOUT).gds: $(METAL_LAYOUT).def $(METAL)/layout/klayout.lyt
	$(gds_stream)

# Picture of the change's layout with its used spares marked, and a close-up of them
$(METAL_LAYOUT).png: $(METAL_LAYOUT).def $(METAL)/layout/spares_used.tsv flow/image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 IMAGE_USED=$(METAL)/layout/spares_used.tsv \
	    IMAGE_CLOSE_UP=$(METAL_LAYOUT)_spares.png IMAGE_NETS=$(METAL)/layout/touched.txt QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init flow/image.tcl

# The release's scan shift, floorplan and spare checks on the change's netlist and layout, with its
# chain record and used spares
METAL_CHECKS := metal-scan-shift metal-floorplan metal-spares
.PHONY: metal-checks $(METAL_CHECKS)
metal-checks:
	@failed=""; for check in $(METAL_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	    if [ -n "$$failed" ]; then echo "metal checks failed:$$failed"; exit 1; fi; echo "all metal checks passed"

metal-scan-shift:
	SIMULATION="$(CHECK_SIMULATION)" CHECK_WORK=$(METAL)/checks python3 signoff/checks/scan_shift.py $(METAL_LAYOUT).v \
	    --chains $(METAL)/layout/chains.tsv

metal-floorplan:
	python3 flow/check_floorplan.py $(FLOW_BUILD) --placed $(METAL_LAYOUT).def --used $(METAL)/layout/spares_used.tsv

metal-spares:
	python3 signoff/checks/spares.py $(METAL_LAYOUT).def --netlist $(METAL_LAYOUT).v --used $(METAL)/layout/spares_used.tsv

# Metal revisions of release 2.2 (release 2.3 and 2.4)
# make signoff builds release 2.2's layout, holds its final DEF and netlist to the hashes recorded in
# eco/release_2_2.sha256, applies each revision in turn up to METAL_CHANGE, holding each start to its
# recorded hashes, and signs off both grades of the revision, then runs every own check on it. make
# signoff-base signs off release 2.2's own layout as before.
.PHONY: base-hashes rev-views rev-handoff rev-clock-report rev-port-skew rev-checks signoff-base
base-hashes: | $(FINAL_FILES)
	sha256sum --strict -c eco/release_2_2.sha256

# Hand-off views of the revision, written by the release's view scripts from the change's layout
# The scripts read FLOW_BUILD/final, which is the change's layout folder.
REV_VIEWS := $(METAL)/views
REV_VIEW_COPIES := $(addprefix $(REV_VIEWS)/$(DESIGN),.gds .v _slow.spef _fast.spef)
REV_VIEW_MODELS := $(REV_VIEWS)/$(DESIGN)_slow.lib $(REV_VIEWS)/$(DESIGN)_fast.lib
REV_VIEW_SDCS := $(foreach mode,func shift,$(REV_VIEWS)/$(DESIGN)_$(mode).sdc $(REV_VIEWS)/$(DESIGN)_1100_$(mode).sdc)
rev_header = Clevedon-CDE metal revision $(METAL_NUMBER) (release $(METAL_RELEASE)), $(1), written by make rev-views from the layout of the metal change. Do not edit.
rev-views: $(REV_VIEW_COPIES) $(REV_VIEWS)/$(DESIGN).lef $(REV_VIEW_MODELS) $(REV_VIEW_SDCS)

$(METAL)/final: | $(METAL_LAYOUT).odb
	ln -sfn layout $@

$(REV_VIEW_COPIES): $(REV_VIEWS)/%: $(METAL)/layout/%
	mkdir -p $(@D) && cp $< $@

$(REV_VIEWS)/inputs.sha: FORCE | $(METAL_LAYOUT).odb
	@$(call hash,flow/views.tcl flow/abstract.tcl flow/view_sdc.tcl flow/setup.tcl flow/config.mk $(SDC) $(METAL_LAYOUT).odb)

$(REV_VIEWS)/$(DESIGN).lef: $(REV_VIEWS)/inputs.sha | $(METAL)/final
	$(call view_write,FLOW_BUILD=$(METAL),abstract.tcl,$(REV_VIEWS)/abstract.log)
	$(call view_stamp,# $(call rev_header,abstract))

$(REV_VIEWS)/$(DESIGN)_%.lib: $(REV_VIEWS)/inputs.sha $(VIEWS)/sdc/cde_func.sdc $(VIEWS)/sdc/cde_common.sdc | $(METAL)/final $(METAL_FILES)
	$(call view_write,FLOW_BUILD=$(METAL) VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/sdc/cde_func.sdc,views.tcl,$(REV_VIEWS)/$*.log)
	$(call view_stamp,/* $(call rev_header,timing model at the $* corner) */)

define rev_view_sdc
$(REV_VIEWS)/$(1)_$(2).sdc: $(REV_VIEWS)/inputs.sha | $(METAL)/final $(METAL_FILES)
	$$(call view_write,FLOW_BUILD=$(METAL) CLK_PERIOD=$(3) VIEW_NAME=$(1)_$(2) VIEW_MODE=$(2) VIEW_SDC=constraints/cde_$(2).sdc,view_sdc.tcl,$(REV_VIEWS)/$(1)_$(2).log)
	$$(call view_stamp,# $$(call rev_header,constraints of the $(2) mode of the $(4) grade))
endef
$(foreach mode,func shift,$(eval $(call rev_view_sdc,$(DESIGN),$(mode),1000,1.0 GHz)))
$(foreach mode,func shift,$(eval $(call rev_view_sdc,$(DESIGN)_1100,$(mode),909,1.1 GHz)))

# Committed copies of the revision's abstract and models, which its sign-off compares with those built
REV_HANDOFF := $(addprefix views/$(METAL_CHANGE)/$(DESIGN),.lef _slow.lib _fast.lib)
rev-handoff: $(REV_HANDOFF)
$(REV_HANDOFF): views/$(METAL_CHANGE)/%: $(REV_VIEWS)/%
	mkdir -p $(@D) && cp $< $@

# Clock tree figures and port-register arrivals of the revision, one corner a session
rev-clock-report: | $(METAL_FILES)
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(METAL_LAYOUT).odb CLOCK_SPEF=$(METAL_LAYOUT)_$$corner.spef \
	    $(LAYOUT) $(FLOW_DIR)/clock_report.tcl > $(METAL)/clock_report_$$corner.log 2>&1 || exit 1; \
	    grep -E '^(clock tree|insertion|macro inputs)' $(METAL)/clock_report_$$corner.log; done

rev-port-skew: | $(METAL_FILES)
	$(MAKE) --no-print-directory port-skew CLOCK_LAYOUT=$(METAL_LAYOUT) PORT_SKEW_LOG=$(METAL)/port_skew_slow.log

# Every own check on the revision: the change's scan shift, floorplan and spare checks, the reset
# check on the patched copy, SLVT share and slice sites of its layout, its abstract and insertion
# delays, the ABORT and REVISION benches on its netlist at both grades' periods, the ABORT proof and
# mutants, the late-handshake runs on the patched copy, and the checks of the revision's own rule
REV_CHECKS := metal-checks rev-x-after-reset rev-slvt rev-slice rev-abstract rev-insertion \
    rev-abort-netlist rev-revision-netlist proof-abort rev-revision-rtl abort rev-clocks rev-ready rev-late-handshake \
    abort-mutants \
    $(REV_CHECKS_$(METAL_CHANGE))

# Metal revision 2 adds the ring reset bench on its copy and on its netlist at both grades' periods
REV_CHECKS_rev2 := rev-ring-reset-rtl rev-ring-reset-netlist
.PHONY: rev-ring-reset-rtl rev-ring-reset-netlist
rev-ring-reset-rtl:
	for period in 1.0 0.909; do $(MAKE) --no-print-directory ring-reset RING_RESET=$(METAL)/ring_reset_rtl_$$period \
	    RING_RESET_ARGS=+period_ns=$$period || exit 1; done

rev-ring-reset-netlist: | $(METAL_FILES)
	for period in 1.0 0.909; do $(MAKE) --no-print-directory ring-reset RING_RESET=$(METAL)/ring_reset_$$period \
	    RING_RESET_NETLIST=$(METAL_LAYOUT).v RING_RESET_ARGS=+period_ns=$$period || exit 1; done
.PHONY: $(filter rev-%,$(REV_CHECKS))
rev-checks:
	@failed=""; for check in $(REV_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	    if [ -n "$$failed" ]; then echo "revision checks failed:$$failed"; exit 1; fi; echo "all revision checks passed"

rev-x-after-reset: | $(METAL)/src/applied
	SIMULATION="$(CHECK_SIMULATION)" python3 signoff/checks/x_after_reset.py \
	    $(foreach file,$(shell sed -n 's|^+++ b/||p' eco/$(METAL_CHANGE).patch),--source $(METAL)/src/$(file))

rev-slvt: | $(METAL_FILES)
	python3 signoff/checks/slvt_ratio.py $(METAL_LAYOUT).def

rev-slice: | $(METAL_FILES)
	python3 signoff/checks/slice_sites.py $(METAL_LAYOUT).def

rev-abstract: $(REV_VIEWS)/$(DESIGN).lef
	python3 flow/check_abstract.py $<

rev-insertion: rev-clock-report
	python3 signoff/checks/insertion.py $(METAL)/clock_report_slow.log $(METAL)/clock_report_fast.log

rev-abort-netlist: | $(METAL_FILES)
	for period in 1.0 0.909; do $(MAKE) --no-print-directory abort ABORT=$(METAL)/abort_$$period \
	    ABORT_NETLIST=$(METAL_LAYOUT).v ABORT_ARGS=+period_ns=$$period || exit 1; done

rev-revision-netlist: | $(METAL_FILES)
	$(MAKE) --no-print-directory revision REVISION=$(METAL)/revision REVISION_NETLIST=$(METAL_LAYOUT).v \
	    REVISION_ARGS=+metal_revision=$(METAL_NUMBER)

signoff-base: final views check
	@status=0; signoff run signoff/cde_1100.toml $(SIGNOFF_ARGS) || status=1; \
	    signoff run signoff/cde.toml $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory checks || status=1; exit $$status

# Checks of the patched copy's RTL, which CI runs: the REVISION read, the ABORT bench, the clock check,
# the ready patterns and the late-handshake runs
.PHONY: rev-rtl-checks rev-revision-rtl rev-clocks rev-ready rev-late-handshake
rev-rtl-checks: rev-revision-rtl abort rev-clocks rev-ready rev-late-handshake

rev-late-handshake: $(METAL)/src/applied
	$(MAKE) --no-print-directory late-handshake LATE=$(METAL)/late_handshake LATE_RTL="$(METAL_RTL)"

rev-revision-rtl: $(METAL)/src/applied
	$(MAKE) --no-print-directory revision REVISION=$(METAL)/revision_rtl REVISION_RTL="$(METAL_RTL)" \
	    REVISION_ARGS=+metal_revision=$(METAL_NUMBER)

rev-clocks:
	SIMULATION="$(CHECK_SIMULATION)" python3 tb/clocks.py --cells $(SIM_CELLS) --work $(METAL)/clocks \
	    --patch eco/$(METAL_CHANGE).patch

rev-ready:
	$(MAKE) --no-print-directory ready READY_PATCH=eco/$(METAL_CHANGE).patch

# Pictures of the revision for the README: the layout with its used spares marked, and a close-up
.PHONY: rev-picture
rev-picture: doc/layout_$(METAL_CHANGE).png doc/$(METAL_CHANGE)_spares.png
$(METAL_LAYOUT)_spares.png: $(METAL_LAYOUT).png
	@test -f $@
doc/layout_$(METAL_CHANGE).png: $(METAL_LAYOUT).png
	cp $< $@
doc/$(METAL_CHANGE)_spares.png: $(METAL_LAYOUT)_spares.png
	cp $< $@
