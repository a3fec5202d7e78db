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

.PHONY: synth floorplan place image check FORCE
synth: $(FLOW_BUILD)/synth/$(DESIGN).v
floorplan: $(FLOW_BUILD)/pdn/$(DESIGN).odb
place: $(FLOW_BUILD)/report.txt
image: $(FLOW_BUILD)/$(DESIGN).png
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
$(eval $(call stage,scan_stitch,$(call odb,global_place)))

$(FLOW_BUILD)/scan_stitch/$(DESIGN).def $(FLOW_BUILD)/scan_stitch/$(DESIGN).v: $(call odb,scan_stitch)

# Placed timing and density at the slow corner
$(FLOW_BUILD)/report.sha: FORCE | $(call odb,scan_stitch)
	@$(call hash,flow/report.tcl flow/setup.tcl $(SDC) $(call odb,scan_stitch))

$(FLOW_BUILD)/report.txt: $(FLOW_BUILD)/report.sha | $(call odb,scan_stitch)
	time $(LAYOUT) $(FLOW_DIR)/report.tcl 2>&1 | tee $@

# Layout picture of the placed design
$(FLOW_BUILD)/image.sha: FORCE | $(call odb,scan_stitch)
	@$(call hash,flow/image.tcl $(FLOW_BUILD)/scan_stitch/$(DESIGN).def)

$(FLOW_BUILD)/$(DESIGN).png: $(FLOW_BUILD)/image.sha | $(call odb,scan_stitch)
	IMAGE_DEF=$(FLOW_BUILD)/scan_stitch/$(DESIGN).def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/image.tcl
