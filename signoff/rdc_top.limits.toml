# Top-level limits
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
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

[[timing.clock]]
name = "apb_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# Host-side ports
[[timing.port]]
name = ["db_*", "fr_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]

# Packet ports
[[timing.port]]
name = ["pr0_*", "pr1_*", "rsp0_*", "rsp1_*"]
modes = ["func"]
input_ns = [0.0, 0.381]
output_ns = [0.0, 0.381]

# APB, every port in shift and any other port
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and hit latency from the bench
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 2000

[[goal]]
figure = "bench_cpl_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# Outline fixed at RTL freeze: 742.9 x 371.4 um, 2:1, from 62% slice utilization
[[goal]]
figure = "die_area_um2"
max = 276000
