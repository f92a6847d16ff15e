# tka: limits of the specification

kind = "block"
kit = "asap7"

# planned size, about 50,000 standard-cell instances
cells = 50000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 1.176

# clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets by interface, functional mode

[[timing.port]]
name = ["cand_*", "bnd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["qry_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# scan shift at 100 MHz

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.0

# throughput of the workload run

[[goal]]
figure = "bench_ingress_cycles_per_beat"
max = 1.02

[[goal]]
figure = "bench_cycles_per_insert"
max = 2.02

[[goal]]
figure = "bench_lanes"
min = 16
max = 32

[[goal]]
figure = "rerank_cycles_times_lanes"
value = "bench_rerank_cycles_per_survivor * bench_lanes"
max = 136

# outline at RTL freeze: bounding box of the L, 256.5 x 171 um

[[goal]]
figure = "die_area_um2"
min = 43861.0
max = 43862.0
