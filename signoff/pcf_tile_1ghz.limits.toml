# Derwent-PCF, 1 GHz grade: the filter tile, pcf_tile.
# The grade keeps release 1.1's function, outline and supply; the core clock
# runs at 1.0 GHz and the AXI4-Lite clock, divided by two, at 500 MHz.
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000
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

# the outline of release 1.1's tile, so that the top's floorplan stays
[[goal]]
figure = "die_area_um2"
min = 7960
max = 7975
