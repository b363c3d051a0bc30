RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACRO_MODELS := tb/macros/fakeram7_128x64.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v
CELL_MODELS := tb/cells/ICGx1_ASAP7_75t_L.v

.PHONY: model-test cases-check xcheck bench mutants

model-test:
	python3 -m unittest discover -s model -t . -v 2>&1 | tail -n 4

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 tests/gen_cases.py --out build/cases
	diff -r -q tests/cases build/cases

build/xcheck/bfc_rtl.v: $(RTL_FILES)
	mkdir -p build/xcheck
	yosys -q -l build/xcheck/yosys.log -p "read_verilog -lib $(CELL_MODELS) $(MACRO_MODELS); read_slang $(RTL_FILES); hierarchy -top bfc; proc; opt_clean; write_verilog -noattr $@"

xcheck: build/xcheck/bfc_rtl.v
	iverilog -g2012 -o build/xcheck/xcheck.vvp -s bfc_xcheck_tb tb/bfc_xcheck_tb.sv $< $(MACRO_MODELS) $(CELL_MODELS)
	vvp -n build/xcheck/xcheck.vvp +stim=tests/cases/reset.stim | tee build/xcheck/xcheck.log
	grep -q "^XCHECK PASS" build/xcheck/xcheck.log

bench:
	signoff run signoff/bfc.toml --only lock,design,bench --out build/so_bench

mutants:
	signoff run signoff/bfc.toml --only lock,design,bench,mutants --out build/so_mutants
