# Lluta-TRG lane partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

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

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at RTL freeze: 52% utilization of the core at the floorplan
[[goal]]
figure = "die_area_um2"
max = 899000
