FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK ?= build/flow
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
FLOW_SDC_SOURCE = constraints/bfc_flow.sdc
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

RESULTS = $(WORK)/results/asap7/bfc/base
LOGS = $(WORK)/logs/asap7/bfc/base
CHECK_ODB ?= 3_place.odb
INPUTS = $(WORK)/inputs
STAMPS = $(WORK)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	FLOW_RTL='$(addprefix $(INPUTS)/,$(RTL_FILES))' FLOW_SDC=$(INPUTS)/$(FLOW_SDC_SOURCE)

# a stage reruns when the content of its inputs changes, not their dates
SYNTH_INPUTS = $(wildcard design.json) $(RTL_FILES) $(wildcard constraints/*.sdc) flow/config.mk
FLOORPLAN_INPUTS = flow/setup.tcl flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/rail_stacks.tcl
PLACE_INPUTS = flow/pins.tcl flow/global_place.tcl flow/detail_place.tcl flow/scan_stitch.tcl flow/report_place.tcl

define restamp
	@sha256sum $(2) > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; then rm $(STAMPS)/$(1).new; \
	else echo "$(1) inputs changed"; rm -f $(3); mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; fi
endef

.PHONY: inputs synth floorplan place ci-place cts route finish check-floorplan early clean

inputs:
	@mkdir -p $(STAMPS)
	@for file in $(RTL_FILES) $(FLOW_SDC_SOURCE); do \
	  mkdir -p $(INPUTS)/$$(dirname $$file); \
	  cmp -s $$file $(INPUTS)/$$file || cp $$file $(INPUTS)/$$file; \
	done
	$(call restamp,synth,$(SYNTH_INPUTS),$(RESULTS)/1_*)
	$(call restamp,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_*)
	$(call restamp,place,$(PLACE_INPUTS),$(RESULTS)/3_*)

synth floorplan place cts route finish: inputs
	$(ORFS) $@

ci-place: inputs
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	grep -q '^ci: all checks passed' $(LOGS)/ci_checks.log

check-floorplan: inputs
	$(ORFS) $(RESULTS)/$(CHECK_ODB)
	$(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CHECK_ODB)
	grep -q '^check: floorplan and scan targets met' $(LOGS)/check_floorplan.log

early: place
	signoff run signoff/bfc.toml --early $(RESULTS)/3_place.odb

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(INPUTS) $(STAMPS)
