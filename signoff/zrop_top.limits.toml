# Mollendo-ZROP top level: metadata cache, crossbar, L2 arbiter, APB and the four slices
kind = "block"
kit = "asap7"
# planned size corrected at first synthesis to about 53,000 cells
cells = 106000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0

[timing]
max_delay_ns = 0.9433

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9433
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["north*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lanes"
min = 4
max = 8

[[goal]]
figure = "qp_per_kcycle_per_lane"
value = "bench_qp_per_kcycle / bench_lanes"
min = 475

[[goal]]
figure = "die_area_um2"
max = 117189
