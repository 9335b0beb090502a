patience = 4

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
  ["M9", 4.167, 2.151],
  ["M9", 4.167, 6.151],
  ["M9", 4.167, 92.000],
  ["M9", 4.167, 96.000],
  ["M9", 4.167, 100.000],
  ["M9", 4.167, 104.000],
  ["M9", 4.167, 108.000],
  ["M9", 54.171, 42.000],
  ["M9", 54.171, 46.000],
  ["M9", 54.171, 50.000],
  ["M9", 54.171, 54.000],
  ["M9", 54.171, 58.000],
  ["M9", 48.615, 42.000],
  ["M9", 48.615, 46.000],
  ["M9", 48.615, 50.000],
  ["M9", 48.615, 54.000],
  ["M9", 48.615, 58.000],
  ["M9", 43.059, 42.000],
  ["M9", 43.059, 46.000],
  ["M9", 43.059, 50.000],
  ["M9", 43.059, 54.000],
  ["M9", 43.059, 58.000],
  ["M9", 104.175, 2.151],
  ["M9", 104.175, 6.151],
  ["M9", 98.619, 2.151],
  ["M9", 98.619, 6.151],
  ["M9", 93.063, 2.151],
  ["M9", 93.063, 6.151],
  ["M9", 104.175, 92.000],
  ["M9", 104.175, 96.000],
  ["M9", 104.175, 100.000],
  ["M9", 104.175, 104.000],
  ["M9", 104.175, 108.000],
  ["M9", 98.619, 92.000],
  ["M9", 98.619, 96.000],
  ["M9", 98.619, 100.000],
  ["M9", 98.619, 104.000],
  ["M9", 98.619, 108.000],
  ["M9", 93.063, 92.000],
  ["M9", 93.063, 96.000],
  ["M9", 93.063, 100.000],
  ["M9", 93.063, 104.000],
  ["M9", 93.063, 108.000],
  ["M9", 154.179, 42.000],
  ["M9", 154.179, 46.000],
  ["M9", 154.179, 50.000],
  ["M9", 154.179, 54.000],
  ["M9", 154.179, 58.000],
  ["M9", 148.623, 42.000],
  ["M9", 148.623, 46.000],
  ["M9", 148.623, 50.000],
  ["M9", 148.623, 54.000],
  ["M9", 148.623, 58.000],
  ["M9", 143.067, 42.000],
  ["M9", 143.067, 46.000],
  ["M9", 143.067, 50.000],
  ["M9", 143.067, 54.000],
  ["M9", 143.067, 58.000],
  ["M9", 204.183, 2.151],
  ["M9", 204.183, 6.151],
  ["M9", 198.627, 2.151],
  ["M9", 198.627, 6.151],
  ["M9", 193.071, 2.151],
  ["M9", 193.071, 6.151],
  ["M9", 204.183, 92.000],
  ["M9", 204.183, 96.000],
  ["M9", 204.183, 100.000],
  ["M9", 204.183, 104.000],
  ["M9", 204.183, 108.000],
  ["M9", 198.627, 92.000],
  ["M9", 198.627, 96.000],
  ["M9", 198.627, 100.000],
  ["M9", 198.627, 104.000],
  ["M9", 198.627, 108.000],
  ["M9", 193.071, 92.000],
  ["M9", 193.071, 96.000],
  ["M9", 193.071, 100.000],
  ["M9", 193.071, 104.000],
  ["M9", 193.071, 108.000],
  ["M9", 243.075, 42.000],
  ["M9", 243.075, 46.000],
  ["M9", 243.075, 50.000],
  ["M9", 243.075, 54.000],
  ["M9", 243.075, 58.000],
]
sources.VSS = [
  ["M9", 6.945, 42.000],
  ["M9", 6.945, 46.000],
  ["M9", 6.945, 50.000],
  ["M9", 6.945, 54.000],
  ["M9", 6.945, 58.000],
  ["M9", 56.949, 2.151],
  ["M9", 56.949, 6.151],
  ["M9", 51.393, 2.151],
  ["M9", 51.393, 6.151],
  ["M9", 45.837, 2.151],
  ["M9", 45.837, 6.151],
  ["M9", 56.949, 92.000],
  ["M9", 56.949, 96.000],
  ["M9", 56.949, 100.000],
  ["M9", 56.949, 104.000],
  ["M9", 56.949, 108.000],
  ["M9", 51.393, 92.000],
  ["M9", 51.393, 96.000],
  ["M9", 51.393, 100.000],
  ["M9", 51.393, 104.000],
  ["M9", 51.393, 108.000],
  ["M9", 45.837, 92.000],
  ["M9", 45.837, 96.000],
  ["M9", 45.837, 100.000],
  ["M9", 45.837, 104.000],
  ["M9", 45.837, 108.000],
  ["M9", 106.953, 42.000],
  ["M9", 106.953, 46.000],
  ["M9", 106.953, 50.000],
  ["M9", 106.953, 54.000],
  ["M9", 106.953, 58.000],
  ["M9", 101.397, 42.000],
  ["M9", 101.397, 46.000],
  ["M9", 101.397, 50.000],
  ["M9", 101.397, 54.000],
  ["M9", 101.397, 58.000],
  ["M9", 95.841, 42.000],
  ["M9", 95.841, 46.000],
  ["M9", 95.841, 50.000],
  ["M9", 95.841, 54.000],
  ["M9", 95.841, 58.000],
  ["M9", 156.957, 2.151],
  ["M9", 156.957, 6.151],
  ["M9", 151.401, 2.151],
  ["M9", 151.401, 6.151],
  ["M9", 145.845, 2.151],
  ["M9", 145.845, 6.151],
  ["M9", 156.957, 92.000],
  ["M9", 156.957, 96.000],
  ["M9", 156.957, 100.000],
  ["M9", 156.957, 104.000],
  ["M9", 156.957, 108.000],
  ["M9", 151.401, 92.000],
  ["M9", 151.401, 96.000],
  ["M9", 151.401, 100.000],
  ["M9", 151.401, 104.000],
  ["M9", 151.401, 108.000],
  ["M9", 145.845, 92.000],
  ["M9", 145.845, 96.000],
  ["M9", 145.845, 100.000],
  ["M9", 145.845, 104.000],
  ["M9", 145.845, 108.000],
  ["M9", 206.961, 42.000],
  ["M9", 206.961, 46.000],
  ["M9", 206.961, 50.000],
  ["M9", 206.961, 54.000],
  ["M9", 206.961, 58.000],
  ["M9", 201.405, 42.000],
  ["M9", 201.405, 46.000],
  ["M9", 201.405, 50.000],
  ["M9", 201.405, 54.000],
  ["M9", 201.405, 58.000],
  ["M9", 195.849, 42.000],
  ["M9", 195.849, 46.000],
  ["M9", 195.849, 50.000],
  ["M9", 195.849, 54.000],
  ["M9", 195.849, 58.000],
  ["M9", 245.853, 2.151],
  ["M9", 245.853, 6.151],
  ["M9", 245.853, 92.000],
  ["M9", 245.853, 96.000],
  ["M9", 245.853, 100.000],
  ["M9", 245.853, 104.000],
  ["M9", 245.853, 108.000],
]
