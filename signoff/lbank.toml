# Line-buffer bank partition
include = "signoff/lbank.limits.toml"
design = "designs/lbank.json"
patience = 3

[files]
synth = "build/lbank/results/1_synth.v"
odb = "build/lbank/results/6_final.odb"
gds = "build/lbank/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbank_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
mode = "func"
