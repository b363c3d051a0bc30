include = "signoff/bfc.limits.toml"
design = "design.json"
patience = 4

# the final database is the ECO stage's; -D variant=base judges the routed one before it
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/bfc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bfc/$variant/6_final.odb"
gds = "build/flow/results/asap7/bfc/$variant/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/bfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the eight chains are stitched after it, so the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"

[[fault]]
patch = "tests/faults/out_valid_no_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
patch = "tests/faults/lane1_operand_gate_open.patch"
command = "make internal-check"
says = "INTERNAL CHECK FAIL"

[[fault]]
patch = "tests/faults/gain_steps_survive_restart.patch"
command = "make internal-check"
says = "INTERNAL CHECK FAIL"
