# Derwent-PCF, 1 GHz grade: the top, pcf_top, with eight pcf_tile copies.
# The grade keeps release 1.1's function, outline, pins and bumps; the core clock
# runs at 1.0 GHz, the AXI4-Lite clock, divided by two, at 500 MHz, and the time
# clock at 250 MHz as before. The stream and AXI4-Lite delays are the MAC's, the
# DMA engine's and the host bridge's, which do not scale with the core clock, so
# they stay as in release 1.1.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram7_64x28 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_time"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# two header windows a program pass: 500 packets in 1,000 core cycles, 500 Mpps
[[goal]]
figure = "bench_packets_per_kcycle"
min = 500

# the outline of release 1.1's top, set by the tiles and the package's bumps
[[goal]]
figure = "die_area_um2"
max = 115250
