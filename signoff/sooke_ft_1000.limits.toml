# Sooke-FT 1,000 MHz speed grade sign-off limits, from the specification
# The grade tapes out after test-chip correlation, so hold uncertainty and
# signal transition are the next stepping's
kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
max_slew_ns = 0.090

# Clocks: 1,000 MHz core, 500 MHz AXI4-Lite, 200 MHz scan shift
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, from the mean clock arrival at the registers; the neighbours'
# launch and wire times are those of the 940 MHz part
[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.480]

[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.480]

[[timing.port]]
name      = "lrn_*"
modes     = ["func"]
input_ns  = [0.0, 0.585]
output_ns = [0.0, 0.585]
load_ff   = 10

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.064]
output_ns = [0.0, 1.064]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.480]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"

# Macro power of the 940 MHz part scaled to 1,000 MHz
[power]
macro_mw.fakeram_256x128    = 1.60
macro_mw.fakeregfile_128x64 = 0.96

# Throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_slot_use_ppm"
min    = 1000000

[[goal]]
figure = "bench_latency_cycles"
max    = 8

# Outline of the 940 MHz part: 210.60 x 140.40 um
[[goal]]
figure = "die_area_um2"
min    = 29500
max    = 29600
