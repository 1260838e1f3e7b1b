kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk_lhc"]
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 16.6334
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_ro"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.5]

[[timing.port]]
name = ["coin_*"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["acc_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["ro_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_event_interval_cycles"
max = 120

[[goal]]
figure = "bench_hits_per_event"
min = 24

[[goal]]
figure = "bench_events_lost"
max = 0

[[goal]]
figure = "die_area_um2"
max = 5346000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"
