kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0

# core clock at 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sample fetch port
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# descriptor port
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# result port
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# timebase chain
[[timing.port]]
name = ["timebase_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# 4096-point transform from compute start
[[goal]]
figure = "bench_max_compute4096_cycles"
max = 6400

# square outline at 53% utilization: 192.24 um core (712 rows), 196.56 um die
[[goal]]
figure = "die_area_um2"
max = 38700

# square outline, height equal to width
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 0.99
max = 1.01

# workload power at the typical corner, at the core clock
[[goal]]
figure = "power_mw"
max = 50.0
