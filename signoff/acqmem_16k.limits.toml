# Acquisition memory manager, 16,384-sample derivative: the specification's limits
# Six 512x64 ring SRAMs in place of 256x64; clocks, uncertainty, port budgets, modes,
# layers, IR drop and throughput are those of the 140 MHz part; the outline is its own.

kind = "block"
kit  = "ihp-sg13g2"

# planned size: about 33,500 cells as placed, held here as a ceiling of twice that
cells = 67000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "lane_clk"
modes          = ["func"]
period_ns      = 7.1428
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "link_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "lane_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "link_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.30]

# ---------------------------------------------------------------- port budgets, functional mode
[[timing.port]]
name     = ["adc_*"]
modes    = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name      = ["trig_in", "trig_out"]
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = ["link_dn_*", "link_up_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# test ports that the functional mode still times, such as the scan outputs
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

# ---------------------------------------------------------------- port budgets, scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------- drivers and loads
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------- throughput and trigger latency, from the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min    = 16.0

[[goal]]
figure = "bench_link_words_per_cycle"
min    = 0.9

[[goal]]
figure = "bench_trigger_latency_cycles"
max    = 5

# bounding box of the L-shaped outline, 2502 x 1798 um, from 46% utilization of the frozen netlist as placed
[[goal]]
figure = "die_area_um2"
max    = 4498596
