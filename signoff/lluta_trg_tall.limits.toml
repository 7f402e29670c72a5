# Lluta-TRG tall top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 18000

[timing]
max_delay_ns = 6.666

# Clocks by mode
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Clock sources
[[timing.port]]
name = ["clk_smp", "clk_ring", "scan_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# Sample bus
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.4, 3.4]

# Math waveform and trigger
[[timing.port]]
name = ["math_*", "trig_*"]
modes = ["func"]
output_ns = [-0.3, 3.0]

# Configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Tester interface in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Throughput and trigger latency from the sustained workload
[[goal]]
figure = "bench_decisions_per_clock"
min = 8.0

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 21

# Outline: four partitions at 52% utilization in two rows facing the strip, die 1:2
[[goal]]
figure = "die_area_um2"
max = 5388000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.49
max = 0.51
