# Gather coalescing unit, top level
include = "signoff/gcu.limits.toml"
design = "designs/gcu.json"
patience = 6

[files]
synth = "build/flow/gcu/results/asap7/gcu/base/1_2_yosys.v"
odb = "build/flow/gcu/results/asap7/gcu/base/6_final.odb"
gds = "build/flow/gcu/results/asap7/gcu/base/6_final.gds"

# Ports that the specification's table leaves out, in functional mode. rst_n takes the L2 budget of
# the core's vector domain; scan ports are timed in shift mode and take 40% of the cycle here.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift mode keeps the functional budgets on every port at the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
