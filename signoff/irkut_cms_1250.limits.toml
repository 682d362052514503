# 1.25 GHz grade: the same block at a 0.8 ns core clock, with the port delays
# of the 1.0 GHz grade kept in picoseconds and the macros' power scaled with the clock
kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 7.5, fakeram7_64x256 = 3.75 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
optional = true

[[timing.port]]
name = ["aclk_phase"]
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.10]
output_ns = [0.0, 1.10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.00]
output_ns = [0.0, 4.00]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_block_cycles"
max = 2048

# the outline fixed at RTL freeze of the 1.0 GHz grade: 278.37 x 232.20 um of die
[[goal]]
figure = "die_area_um2"
min = 64630
max = 64645
