# Slice limits
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 1.5
fakeregfile_128x64 = 0.8
fakeram7_64x256 = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# Outline fixed at RTL freeze: 175.7 x 141.0 um, from 62% utilization
[[goal]]
figure = "die_area_um2"
max = 24800
