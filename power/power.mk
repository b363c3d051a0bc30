POWER_WORK = build/power
POWER_RESULTS = build/flow/results/asap7/bfc/base
POWER_THREADS ?= 4
POWER_MAKE = $(MAKE) --no-print-directory -f power/power.mk FLOW_HOME=$(FLOW_HOME) POWER_THREADS=$(POWER_THREADS) \
	POWER_SIGNOFF_REPORT=$(POWER_SIGNOFF_REPORT)

.PHONY: power-synth power-estimate power

# synthesized netlist, pin loads only
power-synth: synth
	$(POWER_MAKE) power-check POWER_STAGE=synth POWER_ODB=$(POWER_RESULTS)/1_synth.odb POWER_PARASITICS=none

# placed database, placement parasitics
power-estimate: place
	$(POWER_MAKE) power-check POWER_STAGE=estimate POWER_ODB=$(POWER_RESULTS)/3_place.odb POWER_PARASITICS=placement

# routed netlist after the ECO stage with its extracted parasitics
# POWER_NETLIST and POWER_SPEF name another pair, and then no flow stage is made
POWER_ROUTED = build/flow/results/asap7/bfc/eco

power: $(if $(POWER_NETLIST),,eco)
	@test -z "$(POWER_NETLIST)" -o -n "$(POWER_SPEF)" || { echo "POWER_NETLIST needs POWER_SPEF"; exit 1; }
	$(POWER_MAKE) power-check POWER_STAGE=routed \
	  POWER_NETLIST=$(or $(POWER_NETLIST),$(POWER_ROUTED)/6_final.v) \
	  POWER_PARASITICS=$(or $(POWER_SPEF),$(POWER_ROUTED)/6_final.spef)

ifdef POWER_STAGE
STAGE = $(POWER_WORK)/$(POWER_STAGE)
MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
export POWER_ODB POWER_NETLIST POWER_PARASITICS

.PHONY: power-check
.DELETE_ON_ERROR:

ifdef POWER_NETLIST
$(STAGE)/bfc.v: $(POWER_NETLIST)
	mkdir -p $(STAGE)
	cp $< $@
else
$(STAGE)/bfc.v: $(POWER_ODB)
	mkdir -p $(STAGE)
	echo "read_db $(POWER_ODB); write_verilog $@" | openroad -no_init -no_splash -threads $(POWER_THREADS) > $(STAGE)/netlist.log 2>&1
	test -s $@
endif

# the kit models are named for the RVT cells, so each flavour gets a renamed copy
$(STAGE)/cells.v: power/cells.v
	mkdir -p $(STAGE)
	for flavour in L SL; do \
	  cat $(MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v \
	      $(MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	      $(MODELS)/empty.v power/cells.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/"; \
	done > $@
	cat $(MODELS)/empty.v >> $@

$(STAGE)/sim/Vpower_tb: $(STAGE)/bfc.v $(STAGE)/cells.v tb/cells/ICGx1_ASAP7_75t_L.v $(wildcard tb/macros/*.v) tb/bfc_tb.sv power/power_tb.sv
	verilator --binary --timing --trace-vcd --timescale 1ns/1ps --top-module power_tb \
	  --trace-underscore --threads 1 --build-jobs $(POWER_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Mdir $(STAGE)/sim $^ > $(STAGE)/verilator.log 2>&1

# a steady window and a merge window of each run, as run.kind (idle has no merge)
# one_beam, one_beam1 and one_beam2 enable beam 0, 1 and 2 alone
POWER_ONE_BEAM = one_beam one_beam1 one_beam2
POWER_WINDOWS = workload.steady workload.merge idle.steady $(foreach run,$(POWER_ONE_BEAM),$(run).steady $(run).merge)
POWER_CASES = $(foreach run,workload idle $(POWER_ONE_BEAM),$(addprefix tests/cases/$(run),.stim .expect .meta))

# verilator keeps dumping after the window, so the dump is cut at its end
$(POWER_WINDOWS:%=$(STAGE)/%.vcd): $(STAGE)/%.vcd: $(STAGE)/sim/Vpower_tb power/window.py $(POWER_CASES)
	run=$(basename $*); kind=$(subst .,,$(suffix $*)); \
	window=$$(python3 power/window.py tests/cases/$$run $$kind) || exit 1; \
	echo "$* window $$window"; \
	$(STAGE)/sim/Vpower_tb +test=$$run +period_ns=0.9042 +power_from=$${window% *} +power_to=$${window#* } \
	  +power_vcd=$(STAGE)/$*.all.vcd > $(STAGE)/$*.log 2>&1
	grep -qx "BENCH PASS" $(STAGE)/$*.log && ! grep -q "BENCH FAIL" $(STAGE)/$*.log \
	  || { echo "the bench fails on $(STAGE)/bfc.v, see $(STAGE)/$*.log"; exit 1; }
	end=$$(sed -n 's/^power window to cycle [0-9]* at \([0-9]*\) ps$$/\1/p' $(STAGE)/$*.log); \
	test -n "$$end" || { echo "$(STAGE)/$*.log has no window end"; exit 1; }; \
	awk -v end=$$end '/^#[0-9]/ { time = substr($$0, 2) + 0; if (time > end) exit; last = time } { print } \
	  END { if (last != end) print "#" end }' $(STAGE)/$*.all.vcd > $@
	rm $(STAGE)/$*.all.vcd

POWER_VCDS = full steady $(STAGE)/workload.steady.vcd full merge $(STAGE)/workload.merge.vcd \
	idle steady $(STAGE)/idle.steady.vcd \
	$(foreach run,$(POWER_ONE_BEAM),$(run) steady $(STAGE)/$(run).steady.vcd $(run) merge $(STAGE)/$(run).merge.vcd)

$(STAGE)/power.rpt: $(POWER_WINDOWS:%=$(STAGE)/%.vcd) power/measure.tcl power/gated_flops.tcl constraints/bfc_func.sdc
	rm -rf $(STAGE)/instances
	POWER_SDC=constraints/bfc_func.sdc POWER_SCOPE=power_tb/bench/dut POWER_VCDS="$(POWER_VCDS)" \
	POWER_INSTANCES=$(STAGE)/instances \
	  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit power/measure.tcl > $(STAGE)/measure.log 2>&1 \
	  || { grep "^Error" $(STAGE)/measure.log; echo "POWER FAIL, see $(STAGE)/measure.log"; exit 1; }
	mv $(STAGE)/measure.log $@

# the sign-off's own figure is compared when its report is given, since one left in build/ may be older
POWER_SIGNOFF_REPORT ?=

power-check: $(STAGE)/power.rpt
	python3 power/ratios.py --report $< --instances $(STAGE)/instances --cases tests/cases \
	  --limits signoff/bfc.limits.toml $(if $(POWER_SIGNOFF_REPORT),--signoff $(POWER_SIGNOFF_REPORT)) --table $(STAGE)/power.rst
endif
