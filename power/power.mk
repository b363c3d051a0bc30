POWER_WORK = build/power
POWER_RESULTS = build/flow/results/asap7/bfc/base
POWER_MAKE = $(MAKE) --no-print-directory -f power/power.mk FLOW_HOME=$(FLOW_HOME)

.PHONY: power-synth power-estimate power

# synthesized netlist, pin loads only
power-synth: synth
	$(POWER_MAKE) power-check POWER_STAGE=synth POWER_ODB=$(POWER_RESULTS)/1_synth.odb POWER_PARASITICS=none

# placed database, placement parasitics
power-estimate: place
	$(POWER_MAKE) power-check POWER_STAGE=estimate POWER_ODB=$(POWER_RESULTS)/3_place.odb POWER_PARASITICS=placement

# routed database after the ECO stage, extracted parasitics
POWER_ROUTED = build/flow/results/asap7/bfc/eco

power: eco
	$(POWER_MAKE) power-check POWER_STAGE=routed POWER_ODB=$(POWER_ROUTED)/6_final.odb POWER_PARASITICS=$(POWER_ROUTED)/6_final.spef

ifdef POWER_STAGE
STAGE = $(POWER_WORK)/$(POWER_STAGE)
MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
export POWER_ODB POWER_PARASITICS

.PHONY: power-check
.DELETE_ON_ERROR:

$(STAGE)/bfc.v: $(POWER_ODB)
	mkdir -p $(STAGE)
	echo "read_db $(POWER_ODB); write_verilog $@" | openroad -no_init -no_splash -threads 4 > $(STAGE)/netlist.log 2>&1
	test -s $@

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
	  --trace-underscore --threads 1 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Mdir $(STAGE)/sim $^ > $(STAGE)/verilator.log 2>&1

# verilator keeps dumping after the window, so the dump is cut at its end
$(STAGE)/%.vcd: $(STAGE)/sim/Vpower_tb power/window.py tests/cases/workload.meta tests/cases/%.stim tests/cases/%.expect tests/cases/%.meta
	window=$$(python3 power/window.py tests/cases/$*) || exit 1; \
	echo "$* window $$window"; \
	$(STAGE)/sim/Vpower_tb +test=$* +period_ns=0.9042 +power_from=$${window% *} +power_to=$${window#* } \
	  +power_vcd=$(STAGE)/$*.all.vcd > $(STAGE)/$*.log 2>&1
	grep -qx "BENCH PASS" $(STAGE)/$*.log && ! grep -q "BENCH FAIL" $(STAGE)/$*.log \
	  || { echo "the bench fails on $(STAGE)/bfc.v, see $(STAGE)/$*.log"; exit 1; }
	end=$$(sed -n 's/^power window to cycle [0-9]* at \([0-9]*\) ps$$/\1/p' $(STAGE)/$*.log); \
	test -n "$$end" || { echo "$(STAGE)/$*.log has no window end"; exit 1; }; \
	awk -v end=$$end '/^#[0-9]/ { time = substr($$0, 2) + 0; if (time > end) exit; last = time } { print } \
	  END { if (last != end) print "#" end }' $(STAGE)/$*.all.vcd > $@
	rm $(STAGE)/$*.all.vcd

$(STAGE)/power.rpt: $(STAGE)/workload.vcd $(STAGE)/idle.vcd $(STAGE)/one_beam.vcd power/measure.tcl power/gated_flops.tcl constraints/bfc_func.sdc
	POWER_SDC=constraints/bfc_func.sdc POWER_SCOPE=power_tb/bench/dut \
	POWER_VCDS="full $(STAGE)/workload.vcd idle $(STAGE)/idle.vcd one_beam $(STAGE)/one_beam.vcd" \
	  openroad -no_init -no_splash -threads 4 -exit power/measure.tcl > $(STAGE)/measure.log 2>&1
	mv $(STAGE)/measure.log $@

power-check: $(STAGE)/power.rpt
	python3 power/ratios.py $<
endif
