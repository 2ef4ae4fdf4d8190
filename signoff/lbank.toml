# Line-buffer bank partition
include = "signoff/lbank.limits.toml"
design = "designs/lbank.json"
patience = 3

[files]
synth = "build/flow/lbank/results/asap7/lbank/base/1_2_yosys.v"
odb = "build/flow/lbank/results/asap7/lbank/base/6_final.odb"
gds = "build/flow/lbank/results/asap7/lbank/base/6_final.gds"

# Partition budgets: the top takes 60% of the cycle at the boundary and the partition 40%. Inputs keep
# 10% of the cycle as the hold share that the top guarantees. wake drives the root clock gate, whose
# clock pin is early, so the top keeps only 30% of the cycle on it.
[[timing.port]]
name = "wake"
input_pct = [10, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [10, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
