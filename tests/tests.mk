XCHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_MACROS := tb/macros/fakeram7_128x64.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v
XCHECK_CELLS := tb/cells/ICGx1_ASAP7_75t_L.v

.PHONY: model-test cases-check xcheck bench-check mutants-check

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

bench-check:
	signoff run signoff/bfc.toml --only lock,design,bench --out build/so_bench

mutants-check:
	signoff run signoff/bfc.toml --only lock,design,bench,mutants --out build/so_mutants
