# speed grade of 1.1 GHz: the same slice, outline and targets as gavle_l2, with the core clock at 909 ps.
# The crossbar and memory ports keep their share of the cycle (40% and 50%), since the crossbar and the memory
# controller run on the same core clock. Macro power is the specification's figure at 1.0 GHz scaled with the clock.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.5
macro_mw.fakeram_256x64 = 3.3
macro_mw.fakeram7_64x256 = 5.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_read_hit_latency_cycles"
max = 8

[[goal]]
figure = "bench_xbar_read_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_xbar_write_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_mem_fill_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_mem_victim_beats_per_kcycle"
min = 990

[[goal]]
figure = "die_area_um2"
min = 75000
max = 76100

# the grade fits the slot of the 1.0 GHz slice
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V8"]
reason = "the speed grade keeps the outline, pins and M8 and M9 grid of the 1.0 GHz base, so that its abstract fits the same slot of the chip"
