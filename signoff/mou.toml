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

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["ch0_req_tag[7]", "ch0_req_tag[8]", "ch0_req_tag[9]", "ch1_req_tag[7]", "ch1_req_tag[8]", "ch1_req_tag[9]", "ch2_req_tag[7]", "ch2_req_tag[8]", "ch2_req_tag[9]", "ch3_req_tag[7]", "ch3_req_tag[8]", "ch3_req_tag[9]"]
reason = "the upper three tag bits are driven 0 and must come back 0, so a response with them set is dropped and recorded"

# CROSSINGS
# Every crossing sits in u_apb, apart from the two reset pins. The handshake is
# four-phase on levels, and each word is loaded only on a synchronized level.

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.config_request"]
reason = "request and acknowledge levels of the configuration and readback handshake, and the core's request for the configuration after rst_n, each through two plain flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.command_word", "u_apb.snapshot"]
reason = "held words: command_word is stable while request is high and snapshot while acknowledge is high, and each is loaded through a clock gate enabled by the synchronized level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each entering only the first plain flop of its own clock's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers' second stages are on the chains, so the synchronized resets shift scan data and no functional reset is expected"

# POWER
# The peak workload is the mixed phase of the workload run: all eight ports
# issuing loads and stores at full channel rate with the fill bus carrying
# random data.

[power]
mode = "func"
from_ns = "mixed_start_ns"
to_ns = "mixed_end_ns"
# Feed points from scripts/bump_sources.tcl on the floorplan database.
sources.VDD = [
  ["M9", 3.460, 2.151],
  ["M9", 3.460, 6.151],
  ["M9", 3.460, 92.000],
  ["M9", 3.460, 96.000],
  ["M9", 3.460, 100.000],
  ["M9", 3.460, 104.000],
  ["M9", 3.460, 108.000],
  ["M9", 53.900, 42.000],
  ["M9", 53.900, 46.000],
  ["M9", 53.900, 50.000],
  ["M9", 53.900, 54.000],
  ["M9", 53.900, 58.000],
  ["M9", 48.700, 42.000],
  ["M9", 48.700, 46.000],
  ["M9", 48.700, 50.000],
  ["M9", 48.700, 54.000],
  ["M9", 48.700, 58.000],
  ["M9", 43.500, 42.000],
  ["M9", 43.500, 46.000],
  ["M9", 43.500, 50.000],
  ["M9", 43.500, 54.000],
  ["M9", 43.500, 58.000],
  ["M9", 103.900, 2.151],
  ["M9", 103.900, 6.151],
  ["M9", 98.700, 2.151],
  ["M9", 98.700, 6.151],
  ["M9", 93.500, 2.151],
  ["M9", 93.500, 6.151],
  ["M9", 103.900, 92.000],
  ["M9", 103.900, 96.000],
  ["M9", 103.900, 100.000],
  ["M9", 103.900, 104.000],
  ["M9", 103.900, 108.000],
  ["M9", 98.700, 92.000],
  ["M9", 98.700, 96.000],
  ["M9", 98.700, 100.000],
  ["M9", 98.700, 104.000],
  ["M9", 98.700, 108.000],
  ["M9", 93.500, 92.000],
  ["M9", 93.500, 96.000],
  ["M9", 93.500, 100.000],
  ["M9", 93.500, 104.000],
  ["M9", 93.500, 108.000],
  ["M9", 153.900, 42.000],
  ["M9", 153.900, 46.000],
  ["M9", 153.900, 50.000],
  ["M9", 153.900, 54.000],
  ["M9", 153.900, 58.000],
  ["M9", 148.700, 42.000],
  ["M9", 148.700, 46.000],
  ["M9", 148.700, 50.000],
  ["M9", 148.700, 54.000],
  ["M9", 148.700, 58.000],
  ["M9", 143.500, 42.000],
  ["M9", 143.500, 46.000],
  ["M9", 143.500, 50.000],
  ["M9", 143.500, 54.000],
  ["M9", 143.500, 58.000],
  ["M9", 203.900, 2.151],
  ["M9", 203.900, 6.151],
  ["M9", 198.700, 2.151],
  ["M9", 198.700, 6.151],
  ["M9", 193.500, 2.151],
  ["M9", 193.500, 6.151],
  ["M9", 203.900, 92.000],
  ["M9", 203.900, 96.000],
  ["M9", 203.900, 100.000],
  ["M9", 203.900, 104.000],
  ["M9", 203.900, 108.000],
  ["M9", 198.700, 92.000],
  ["M9", 198.700, 96.000],
  ["M9", 198.700, 100.000],
  ["M9", 198.700, 104.000],
  ["M9", 198.700, 108.000],
  ["M9", 193.500, 92.000],
  ["M9", 193.500, 96.000],
  ["M9", 193.500, 100.000],
  ["M9", 193.500, 104.000],
  ["M9", 193.500, 108.000],
  ["M9", 243.852, 42.000],
  ["M9", 243.852, 46.000],
  ["M9", 243.852, 50.000],
  ["M9", 243.852, 54.000],
  ["M9", 243.852, 58.000],
]
sources.VSS = [
  ["M9", 6.060, 42.000],
  ["M9", 6.060, 46.000],
  ["M9", 6.060, 50.000],
  ["M9", 6.060, 54.000],
  ["M9", 6.060, 58.000],
  ["M9", 56.500, 2.151],
  ["M9", 56.500, 6.151],
  ["M9", 51.300, 2.151],
  ["M9", 51.300, 6.151],
  ["M9", 46.100, 2.151],
  ["M9", 46.100, 6.151],
  ["M9", 56.500, 92.000],
  ["M9", 56.500, 96.000],
  ["M9", 56.500, 100.000],
  ["M9", 56.500, 104.000],
  ["M9", 56.500, 108.000],
  ["M9", 51.300, 92.000],
  ["M9", 51.300, 96.000],
  ["M9", 51.300, 100.000],
  ["M9", 51.300, 104.000],
  ["M9", 51.300, 108.000],
  ["M9", 46.100, 92.000],
  ["M9", 46.100, 96.000],
  ["M9", 46.100, 100.000],
  ["M9", 46.100, 104.000],
  ["M9", 46.100, 108.000],
  ["M9", 106.500, 42.000],
  ["M9", 106.500, 46.000],
  ["M9", 106.500, 50.000],
  ["M9", 106.500, 54.000],
  ["M9", 106.500, 58.000],
  ["M9", 101.300, 42.000],
  ["M9", 101.300, 46.000],
  ["M9", 101.300, 50.000],
  ["M9", 101.300, 54.000],
  ["M9", 101.300, 58.000],
  ["M9", 96.100, 42.000],
  ["M9", 96.100, 46.000],
  ["M9", 96.100, 50.000],
  ["M9", 96.100, 54.000],
  ["M9", 96.100, 58.000],
  ["M9", 156.500, 2.151],
  ["M9", 156.500, 6.151],
  ["M9", 151.300, 2.151],
  ["M9", 151.300, 6.151],
  ["M9", 146.100, 2.151],
  ["M9", 146.100, 6.151],
  ["M9", 156.500, 92.000],
  ["M9", 156.500, 96.000],
  ["M9", 156.500, 100.000],
  ["M9", 156.500, 104.000],
  ["M9", 156.500, 108.000],
  ["M9", 151.300, 92.000],
  ["M9", 151.300, 96.000],
  ["M9", 151.300, 100.000],
  ["M9", 151.300, 104.000],
  ["M9", 151.300, 108.000],
  ["M9", 146.100, 92.000],
  ["M9", 146.100, 96.000],
  ["M9", 146.100, 100.000],
  ["M9", 146.100, 104.000],
  ["M9", 146.100, 108.000],
  ["M9", 206.500, 42.000],
  ["M9", 206.500, 46.000],
  ["M9", 206.500, 50.000],
  ["M9", 206.500, 54.000],
  ["M9", 206.500, 58.000],
  ["M9", 201.300, 42.000],
  ["M9", 201.300, 46.000],
  ["M9", 201.300, 50.000],
  ["M9", 201.300, 54.000],
  ["M9", 201.300, 58.000],
  ["M9", 196.100, 42.000],
  ["M9", 196.100, 46.000],
  ["M9", 196.100, 50.000],
  ["M9", 196.100, 54.000],
  ["M9", 196.100, 58.000],
  ["M9", 246.452, 2.151],
  ["M9", 246.452, 6.151],
  ["M9", 246.452, 92.000],
  ["M9", 246.452, 96.000],
  ["M9", 246.452, 100.000],
  ["M9", 246.452, 104.000],
  ["M9", 246.452, 108.000],
]
