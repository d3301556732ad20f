# ----------------------------------------------------------------------
# velvetleaf_lsc_1p.limits.toml
# Sign-off limits of the single-port line-buffer derivative
# ----------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 31000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.978
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

[[timing.port]]
name = "raw_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "main_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "fault"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_line_cycles"
max = 960

[[goal]]
figure = "bench_gross_latency_cycles"
max = 12
