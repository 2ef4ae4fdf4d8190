# Gather coalescing unit, top level
include = "signoff/gcu.limits.toml"
design = "designs/gcu.json"
patience = 6

[files]
synth = "build/gcu/results/1_synth.v"
odb = "build/gcu/results/6_final.odb"
gds = "build/gcu/results/6_final.gds"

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
lef = "build/lbank/views/lbank.lef"
gds = "build/lbank/results/6_final.gds"
lib = { slow = "build/lbank/views/lbank_slow.lib", typical = "build/lbank/views/lbank_typical.lib", fast = "build/lbank/views/lbank_fast.lib" }

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
mode = "func"
