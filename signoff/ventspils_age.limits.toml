# Ventspils-AGE limits, from the specification's targets
kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0

# Clocks by mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["tile_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["ahb_*", "hresetn"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput and forward latency, from the testbench
[[goal]]
figure = "bench_gather_cycles"
max    = 1000

[[goal]]
figure = "bench_max_forward_latency_cycles"
max    = 10

# Outline fixed at RTL freeze: the A0 die, 601.884 um x 136.080 um, for 42% utilization
[[goal]]
figure = "die_area_um2"
max    = 81905
