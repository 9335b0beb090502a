include = ["signoff/mou_error_capture.limits.toml", "signoff/mou_common.toml"]
design = "eco/error_capture/design.json"

[files]
synth = "build/error_capture/results/1_synth.v"
odb = "build/error_capture/results/6_final.odb"
gds = "build/error_capture/results/6_final.gds"

# ECO
# The change is entered into the finished release database. Release cells keep
# their places, the clock tree keeps its cells and places, and nothing is drawn
# on the supply-only layers. Fill and decap cells are not compared: those in
# the new cells' windows give way and the space is filled again.
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
  "ec_*",
  "u_scoreboard.error_id*",
  "u_response*.align_tag_reg*",
  "u_response*.error_tag*",
  "u_issue.g_launch*.launch_mask*",
  "u_issue.mask_error_*",
  "u_apb.capture_clear*",
  "u_error_capture.*",
]
reason = "the new logic (ec_* and the registers of the patched RTL) is added on the clock tree's leaves: its flops and clock gates are new sinks of the clk tree"

# GOALS
# Bounds on the change, from the second trial (runs/error_capture_eco.rst):
# 815 cells added, none moved, 3,574 nets routed again. Cells added leave
# room for the repair that the trial lacked (hold buffers on the new scan
# inputs, slew buffers); nets routed again are bounded at the trial's count.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3600
