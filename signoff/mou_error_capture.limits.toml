kind = "block"
kit = "asap7"
cells = 96000                      # planned size; synthesis may reach 1.5 times it

[limits]
ir_drop_pct = 2.4                  # 3% at 1.25 times peak power; static drop is linear in current

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# PORT BUDGETS

[[timing.port]]
name = ["req*", "tok*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ch*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS

[[goal]]
figure = "die_area_um2"            # 250.00 x 116.64 um, the outline at 53% starting utilization
max = 29160

[[goal]]
figure = "macro_area_um2"          # twelve 128x64 two-port macros
min = 3370

[[goal]]
figure = "bench_issue_rate"        # issues a cycle, workload run
min = 3.95

[[goal]]
figure = "bench_response_rate"     # responses a cycle, workload run
min = 3.95

[[goal]]
figure = "bench_token_turnaround_cycles"
max = 5

[[goal]]
figure = "bench_load_latency_cycles"
max = 7
