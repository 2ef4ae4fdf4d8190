# Gather coalescing unit, top level
include = "signoff/gcu.limits.toml"
design = "designs/gcu.json"
patience = 6

[files]
synth = "build/flow/gcu/results/asap7/gcu/base/1_2_yosys.v"
odb = "build/flow/gcu/results/asap7/gcu/base/6_final.odb"
gds = "build/flow/gcu/results/asap7/gcu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "lbank"
lef = "build/flow/lbank/views/lbank.lef"
gds = "build/flow/lbank/results/asap7/lbank/base/6_final.gds"
lib = { slow = "build/flow/lbank/views/lbank_slow.lib", typical = "build/flow/lbank/views/lbank_typical.lib", fast = "build/flow/lbank/views/lbank_fast.lib" }

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
mode = "func"
