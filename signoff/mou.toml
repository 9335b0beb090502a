include = "signoff/mou.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S

# Scan ports have no budget in the specification. They are timed like the
# fill bus on clk, and at half the period on pclk.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Shift mode keeps the functional delays on every port, which is tighter than
# the 10 ns shift clock needs.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# TEST

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement, so the RTL ties the chain outputs low"
