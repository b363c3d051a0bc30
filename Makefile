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

# PRE_GLOBAL_ROUTE_TCL and PRE_GLOBAL_PLACE_SKIP_IO_TCL are given here rather than in
# flow/config.mk, whose every edit reruns synthesis through the content stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	PRE_GLOBAL_ROUTE_TCL=flow/global_route_prepare.tcl PRE_GLOBAL_PLACE_SKIP_IO_TCL=flow/regions.tcl \
	FLOW_RTL='$(addprefix $(INPUTS)/,$(RTL_FILES))' FLOW_SDC=$(INPUTS)/$(FLOW_SDC_SOURCE)

# a stage reruns when the content of its inputs changes, not their dates
SYNTH_INPUTS = $(wildcard design.json) $(RTL_FILES) $(wildcard constraints/*.sdc) flow/config.mk
FLOORPLAN_INPUTS = flow/setup.tcl flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/rail_stacks.tcl
PLACE_INPUTS = flow/regions.tcl flow/pins.tcl flow/global_place.tcl flow/detail_place.tcl flow/scan_stitch.tcl flow/report_place.tcl
CTS_INPUTS = flow/setup.tcl flow/cts_prepare.tcl flow/cts.tcl flow/timing_figures.tcl
ROUTE_INPUTS = flow/global_route_prepare.tcl flow/global_route.tcl flow/detail_route.tcl flow/timing_figures.tcl
FINISH_INPUTS = flow/final.tcl flow/final_report.tcl flow/timing_figures.tcl

define restamp
	@sha256sum $(2) > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; then rm $(STAMPS)/$(1).new; \
	else echo "$(1) inputs changed"; rm -f $(3); mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; fi
endef

.PHONY: inputs synth floorplan place ci-place cts route finish eco views check-views scan-flush check-floorplan check-final early clean

inputs:
	@mkdir -p $(STAMPS)
	@for file in $(RTL_FILES) $(FLOW_SDC_SOURCE); do \
	  mkdir -p $(INPUTS)/$$(dirname $$file); \
	  cmp -s $$file $(INPUTS)/$$file || cp $$file $(INPUTS)/$$file; \
	done
	$(call restamp,synth,$(SYNTH_INPUTS),$(RESULTS)/1_*)
	$(call restamp,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_*)
	$(call restamp,place,$(PLACE_INPUTS),$(RESULTS)/3_*)
	$(call restamp,cts,$(CTS_INPUTS),$(RESULTS)/4_*)
	$(call restamp,route,$(ROUTE_INPUTS),$(RESULTS)/5_*)
	$(call restamp,finish,$(FINISH_INPUTS),$(RESULTS)/6_*)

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

# the same targets, with the SLVT share and the chains through their hold buffers, on the final database
check-final: eco
	$(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final CHECK_ODB=../eco/6_final.odb
	grep -q '^check: floorplan and scan targets met' $(LOGS)/check_final.log

# timing repair on the routed database, written as a variant of its own
ECO_RESULTS = $(WORK)/results/asap7/bfc/eco
# the hold margin that the routed block keeps (ps), derived in the specification's Timing budget
ECO_HOLD_MARGIN ?= 1

eco: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/eco.tcl flow/timing_figures.tcl
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_final.*
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_RESULTS_DIR=$(abspath $(ECO_RESULTS)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

# the variant's own log folder, which its GDS step writes into (tee failed without it)
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(WORK)/logs/asap7/bfc/eco $(WORK)/reports/asap7/bfc/eco
	$(ORFS) FLOW_VARIANT=eco do-gds

# hand-off views of the final database; views and check-views read only that database, so they
# rebuild no stage, and make signoff runs the ECO stage ahead of them
VIEWS ?= build/views
FINAL = $(ECO_RESULTS)/6_final
VIEW_RUN = $(ORFS) run ECO_RESULTS_DIR=$(abspath $(ECO_RESULTS)) VIEWS_DIR=$(abspath $(VIEWS))

views:
	@for suffix in odb spef v gds; do test -s $(FINAL).$$suffix || { echo "views: FAIL, no $(FINAL).$$suffix"; exit 1; }; done
	@mkdir -p $(VIEWS)
	cp $(FINAL).gds $(VIEWS)/bfc.gds
	cp $(FINAL).v $(VIEWS)/bfc.v
	cp $(FINAL).spef $(VIEWS)/bfc.spef
	for mode in func shift; do \
	  $(VIEW_RUN) RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$mode VIEW_MODE=$$mode || exit 1; \
	  grep -q '^create_clock' $(VIEWS)/bfc_$${mode}_block.sdc || exit 1; \
	done
	$(VIEW_RUN) RUN_SCRIPT=flow/abstract.tcl RUN_LOG_NAME_STEM=abstract
	for view in func_slow func_fast shift_slow shift_fast; do \
	  mode=$${view%_*}; corner=$${view#*_}; name=bfc_$$corner; \
	  if [ $$mode != func ]; then name=bfc_$$view; fi; \
	  $(VIEW_RUN) RUN_SCRIPT=flow/timing_model.tcl RUN_LOG_NAME_STEM=timing_model_$$view VIEW_MODE=$$mode VIEW_CORNER=$$corner || exit 1; \
	  python3 flow/liberty_arcs.py $(VIEWS)/$$name.model.lib $(VIEWS)/$$name.arcs $(VIEWS)/$$name.lib || exit 1; \
	done
	for corner in slow typical fast; do \
	  $(VIEW_RUN) RUN_SCRIPT=flow/parent_budgets.tcl RUN_LOG_NAME_STEM=parent_budgets_$$corner VIEW_CORNER=$$corner || exit 1; \
	done
	ls -l $(VIEWS)

# the views against the final database: each timing model against flat timing in a parent, and the
# outline, pins and obstructions of LEF and GDS; CHECK_VIEWS names another set of views
CHECK_VIEWS ?= $(VIEWS)
CHECK_WORK = $(WORK)/check_views
CHECK_TOLERANCE_PS ?= 5

# each timing model in a small parent, one register of the kit on the far side of every port, and
# the same parent timed flat with the block's netlist and SPEF; every port path's setup and hold
# slack must agree within CHECK_TOLERANCE_PS
PARENT_WORK = $(WORK)/check_parent

check-views:
	@for suffix in odb spef v; do test -s $(FINAL).$$suffix || { echo "check-views: FAIL, no $(FINAL).$$suffix"; exit 1; }; done
	@mkdir -p $(PARENT_WORK)
	rm -f $(PARENT_WORK)/*
	python3 flow/parent_netlist.py $(FINAL).v --verilog $(PARENT_WORK)/parent.v --ports $(PARENT_WORK)/ports.txt
	python3 flow/parent_spef.py $(FINAL).spef --ports $(PARENT_WORK)/ports.txt --out $(PARENT_WORK)/parent.spef
	for run in func_slow func_fast shift_slow shift_fast; do \
	  mode=$${run%_*}; corner=$${run#*_}; name=bfc_$$corner; \
	  if [ $$mode != func ]; then name=bfc_$$run; fi; \
	  for timing in model flat; do \
	    PARENT_MODE=$$mode PARENT_CORNER=$$corner PARENT_TIMING=$$timing PARENT_MODEL=$(CHECK_VIEWS)/$$name.lib \
	    PARENT_DIR=$(abspath $(PARENT_WORK)) BLOCK_NETLIST=$(FINAL).v BLOCK_SPEF=$(FINAL).spef FLOW_HOME=$(FLOW_HOME) \
	      sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/check_parent.tcl > $(PARENT_WORK)/$${run}_$$timing.log 2>&1 \
	      || { grep -v '^Warning' $(PARENT_WORK)/$${run}_$$timing.log | tail -5; exit 1; }; \
	  done; \
	done
	python3 flow/check_parent.py --work $(PARENT_WORK) --tolerance $(CHECK_TOLERANCE_PS)
	@mkdir -p $(CHECK_WORK)
	rm -f $(CHECK_WORK)/*
	$(ORFS) run RUN_SCRIPT=flow/check_views.tcl RUN_LOG_NAME_STEM=check_views \
	  ECO_RESULTS_DIR=$(abspath $(ECO_RESULTS)) CHECK_DIR=$(abspath $(CHECK_WORK))
	$(PYTHON_EXE) flow/check_views.py --views $(CHECK_VIEWS) --block $(CHECK_WORK) \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# scan shift through every chain of the final netlist
SCAN_NETLIST ?= $(ECO_RESULTS)/6_final.v
SCAN_BUILD = $(WORK)/scan_flush
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

scan-flush:
	@mkdir -p $(SCAN_BUILD)
	test -s $(SCAN_NETLIST)
	python3 tests/scan_flush/wrappers.py --out $(SCAN_BUILD)/cells.v --skip ICGx1_ASAP7_75t_L $(CELL_MODELS)
	iverilog -g2012 -o $(SCAN_BUILD)/scan_flush.vvp -s bfc_scan_tb tb/bfc_scan_tb.sv $(SCAN_NETLIST) \
	  $(SCAN_BUILD)/cells.v $(CELL_MODELS) tb/cells/*.v tb/macros/*.v
	vvp -n $(SCAN_BUILD)/scan_flush.vvp +flops=$$(grep -c '^ *SDFHx1_ASAP7_75t_L ' $(SCAN_NETLIST)) | tee $(SCAN_BUILD)/scan_flush.log
	grep -q '^SCAN FLUSH PASS' $(SCAN_BUILD)/scan_flush.log

early: place
	signoff run signoff/bfc.toml --early $(RESULTS)/3_place.odb

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(INPUTS) $(STAMPS)

include tests/tests.mk
include power/power.mk

.PHONY: ci signoff picture

# the test command of the README: everything CI runs
ci:
	tests/ci.sh

# a clean rebuild to GDS, the project's own scripts, then the whole sign-off, whose figures go to
# runs/signoff.csv; a failing own script stops neither the others nor the sign-off, but fails the target.
# Once the ECO stage is built, the views and the own scripts run beside the sign-off, each with its log
# in $(ENDING); -o eco keeps them from rebuilding or restamping any stage while they run side by side
OWN_CHECKS = check-views check-final scan-flush xcheck internal-check power
ENDING = $(WORK)/ending

signoff: eco
	@mkdir -p $(ENDING)
	@rm -f $(ENDING)/*.log $(ENDING)/*.status
	@for check in $(OWN_CHECKS); do \
	  if [ $$check = check-views ]; then targets="views check-views"; else targets=$$check; fi; \
	  ( status=PASS; for target in $$targets; do \
	      $(MAKE) --no-print-directory -o eco $$target >> $(ENDING)/$$check.log 2>&1 || { status=FAIL; break; }; \
	    done; echo $$status > $(ENDING)/$$check.status ) & \
	done; \
	status=0; signoff run signoff/bfc.toml --record || status=1; \
	wait; \
	for check in $(OWN_CHECKS); do \
	  echo "make signoff: $$check $$(cat $(ENDING)/$$check.status 2>/dev/null || echo FAIL), log $(ENDING)/$$check.log"; \
	  grep -qx PASS $(ENDING)/$$check.status 2>/dev/null || { tail -5 $(ENDING)/$$check.log; status=1; }; \
	done; \
	exit $$status

PICTURE_STAGE ?= 3_place
PICTURE_ODB ?= $(RESULTS)/$(PICTURE_STAGE).odb
PICTURE = build/picture/$(basename $(notdir $(PICTURE_ODB)))
picture:
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(PICTURE).txt \
	  openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl > $(PICTURE).log 2>&1 \
	  || { grep -v '^\[WARNING' $(PICTURE).log | tail -5; exit 1; }
	PICTURE_BOXES=$(PICTURE).txt PICTURE_PNG=$(PICTURE).png $(PYTHON_EXE) flow/picture.py
	@grep '^picture:' $(PICTURE).log
	@echo "picture: $(PICTURE).png, $$(stat -c %s $(PICTURE).png) bytes"

# figures for the top level from the final database and the sign-off's report, one corner a session;
# it reads the files as they lie, so no stage is rebuilt
INTEGRATION = build/integration
INTEGRATION_RESULTS ?= $(ECO_RESULTS)
INTEGRATION_SIGNOFF ?= build/signoff/bfc

.PHONY: integration
integration:
	@mkdir -p $(INTEGRATION)
	for part in layout clock_slow clock_typical clock_fast shift_slow shift_typical shift_fast; do \
	  INTEGRATION_PART=$${part%_*} INTEGRATION_CORNER=$${part#*_} INTEGRATION_FIGURES=$(INTEGRATION)/$$part.txt \
	  INTEGRATION_ODB=$(INTEGRATION_RESULTS)/6_final.odb INTEGRATION_SPEF=$(INTEGRATION_RESULTS)/6_final.spef \
	  INTEGRATION_LIBS=$(INTEGRATION)/lib FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/integration_figures.tcl > $(INTEGRATION)/$$part.log 2>&1 \
	    || { grep -v '^\[WARNING' $(INTEGRATION)/$$part.log | tail -5; exit 1; }; \
	done
	python3 flow/integration_tables.py --figures $(INTEGRATION) --signoff $(INTEGRATION_SIGNOFF) --out $(INTEGRATION)

# clock arrival by unit and clock gate, and the hold buffers by class with their share of make power's
# full load, from the final database, one corner a session; it reads the files as they lie, so no
# stage is rebuilt
CLOCK_REPORT = build/clock_report
CLOCK_REPORT_RESULTS ?= $(ECO_RESULTS)
CLOCK_REPORT_POWER ?= build/power/routed/instances

.PHONY: clock-report
clock-report:
	@for file in $(CLOCK_REPORT_RESULTS)/6_final.odb $(CLOCK_REPORT_RESULTS)/6_final.spef \
	  $(CLOCK_REPORT_POWER)/full.steady.tsv $(CLOCK_REPORT_POWER)/full.merge.tsv; do \
	  test -s $$file || { echo "clock-report: FAIL, no $$file"; exit 1; }; \
	done
	@mkdir -p $(CLOCK_REPORT)
	rm -f $(CLOCK_REPORT)/*.tsv $(CLOCK_REPORT)/*.txt $(CLOCK_REPORT)/*.log
	for corner in slow typical fast; do \
	  CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_ODB=$(CLOCK_REPORT_RESULTS)/6_final.odb \
	  CLOCK_REPORT_SPEF=$(CLOCK_REPORT_RESULTS)/6_final.spef CLOCK_REPORT_OUT=$(CLOCK_REPORT) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/clock_report.tcl > $(CLOCK_REPORT)/$$corner.log 2>&1 \
	    || { grep -v '^\[WARNING' $(CLOCK_REPORT)/$$corner.log | tail -5; echo "clock-report: FAIL at the $$corner corner"; exit 1; }; \
	done
	python3 flow/clock_report.py --figures $(CLOCK_REPORT) --power $(CLOCK_REPORT_POWER) \
	  --database $(CLOCK_REPORT_RESULTS)/6_final.odb --out $(CLOCK_REPORT)

# hold slack at every register and macro input of two databases at one corner, and how far it moved
# between them; the first is read with placement parasitics, the second with its SPEF
HOLD_EARLY ?= $(RESULTS)/4_cts.odb
HOLD_LATE ?= $(ECO_RESULTS)/6_final
HOLD_WORK = build/hold_movement
HOLD_CORNER ?= fast

.PHONY: hold-movement
hold-movement:
	@test -s $(HOLD_EARLY) && test -s $(HOLD_LATE).odb && test -s $(HOLD_LATE).spef \
	  || { echo "hold movement: FAIL, no $(HOLD_EARLY) or $(HOLD_LATE).odb and .spef"; exit 1; }
	@mkdir -p $(HOLD_WORK)
	$(ORFS) run RUN_SCRIPT=flow/hold_slack.tcl RUN_LOG_NAME_STEM=hold_early HOLD_CORNER=$(HOLD_CORNER) \
	  HOLD_ODB=$(abspath $(HOLD_EARLY)) HOLD_SPEF= HOLD_OUT=$(abspath $(HOLD_WORK))/early_$(HOLD_CORNER).txt
	$(ORFS) run RUN_SCRIPT=flow/hold_slack.tcl RUN_LOG_NAME_STEM=hold_late HOLD_CORNER=$(HOLD_CORNER) \
	  HOLD_ODB=$(abspath $(HOLD_LATE)).odb HOLD_SPEF=$(abspath $(HOLD_LATE)).spef \
	  HOLD_OUT=$(abspath $(HOLD_WORK))/late_$(HOLD_CORNER).txt
	python3 flow/hold_movement.py $(HOLD_WORK)/early_$(HOLD_CORNER).txt $(HOLD_WORK)/late_$(HOLD_CORNER).txt
