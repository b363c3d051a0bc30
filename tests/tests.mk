XCHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_MACROS := tb/macros/fakeram7_128x64.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v
XCHECK_CELLS := tb/cells/ICGx1_ASAP7_75t_L.v

.PHONY: model-test cases-check xcheck internal-check bench-check mutants-check

model-test:
	python3 -m unittest discover -s model -t . -v 2>&1 | tail -n 4

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 tests/gen_cases.py --out build/cases
	diff -r -q tests/cases build/cases

build/xcheck/bfc_rtl.v: $(XCHECK_RTL)
	mkdir -p build/xcheck
	yosys -q -l build/xcheck/yosys.log -p "read_verilog -lib $(XCHECK_CELLS) $(XCHECK_MACROS); read_slang $(XCHECK_RTL); hierarchy -top bfc; proc; opt_clean; write_verilog -noattr $@"

xcheck: build/xcheck/bfc_rtl.v
	iverilog -g2012 -o build/xcheck/xcheck.vvp -s bfc_xcheck_tb tb/bfc_xcheck_tb.sv $< $(XCHECK_MACROS) $(XCHECK_CELLS)
	vvp -n build/xcheck/xcheck.vvp +stim=tests/cases/reset.stim | tee build/xcheck/xcheck.log
	grep -q "^XCHECK PASS" build/xcheck/xcheck.log

# the sign-off bench's runs again, with the rules inside the block that its pins cannot show
INTERNAL_BUILD := build/internal
INTERNAL_RUNS := $(shell python3 -c "import json; print(' '.join(arg.split('=', 1)[1] for arg in json.load(open('design.json'))['bench']['plusargs']))")

# one-beam runs of beams 1 and 2, which the sign-off bench does not list
INTERNAL_RUNS += one_beam1 one_beam2
INTERNAL_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

$(INTERNAL_BUILD)/obj/bfc_internal: tb/bfc_tb.sv tb/bfc_internal_tb.sv $(XCHECK_RTL) $(XCHECK_MACROS) $(XCHECK_CELLS)
	rm -rf $(INTERNAL_BUILD) && mkdir -p $(INTERNAL_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 3 \
	  --Mdir $(INTERNAL_BUILD)/obj --top-module bfc_internal_tb -o bfc_internal \
	  $(XCHECK_CELLS) $(XCHECK_MACROS) $(XCHECK_RTL) tb/bfc_tb.sv tb/bfc_internal_tb.sv > $(INTERNAL_BUILD)/build.log 2>&1

internal-check: $(INTERNAL_BUILD)/obj/bfc_internal
	@status=0; for run in $(INTERNAL_RUNS); do \
	  log=$(INTERNAL_BUILD)/$$run.log; \
	  timeout 60 $< +test=$$run +period_ns=$(INTERNAL_PERIOD) > $$log 2>&1; \
	  if grep -q '^INTERNAL PASS' $$log && grep -q '^BENCH PASS' $$log && ! grep -q 'FAIL' $$log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL"; grep -E '^(internal|INTERNAL|BENCH|mismatch)' $$log | head -n 20; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "INTERNAL CHECK PASS"; else echo "INTERNAL CHECK FAIL"; fi; \
	exit $$status

bench-check:
	signoff run signoff/bfc.toml --only lock,design,bench --out build/so_bench

mutants-check:
	signoff run signoff/bfc.toml --only lock,design,bench,mutants --out build/so_mutants
