include = "signoff/lluta_trg_deep.limits.toml"
design = "designs/lluta_trg_deep.json"

# The kit's extra DRC rules run on one core and take over an hour on a die
# of 5.4 mm2, so every tool's time-out is tripled.
patience = 3

# Timing views of the routed partition. Before the layout has written
# them, run --early with -D lane_slow= -D lane_typical= -D lane_fast= to
# leave the partition's paths unjudged.
[vars]
lane_slow = "build/trg_lane/final/views/trg_lane_slow.lib"
lane_typical = "build/trg_lane/final/views/trg_lane_typ.lib"
lane_fast = "build/trg_lane/final/views/trg_lane_fast.lib"

[timing]
max_fanout = 8
max_slew_ns = 1.0

[files]
synth = "build/synth/lluta_trg_deep/synth.v"
def = "build/lluta_trg_deep/final.def"
gds = "build/lluta_trg_deep/final.gds"


# Release 2.1 targets of the deep-delay top: power at the workload, the
# four partitions included, and cell area
[[goal]]
figure = "power_mw"
max = 140

[[goal]]
figure = "cell_area_um2"
max = 375000

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lluta_trg_deep.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lluta_trg_deep.shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "trg_lane"
lef = "build/trg_lane/final/views/trg_lane.lef"
gds = "build/trg_lane/final/views/trg_lane.gds"
lib = { slow = "$lane_slow", typical = "$lane_typical", fast = "$lane_fast" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_ring_n"]
modes = ["func"]
reason = "both resets assert at once and are released by two-stage reset synchronizers on their own clocks, rst_smp_n also into ring node 0's in-reset flag on clk_ring"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_ring_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive in shift, and scan_en holds the synchronized resets inactive"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_smp_reset.stage2"]
to = ["u_lane*.rst_smp_n"]
modes = ["func"]
reason = "the synchronized clk_smp reset enters each partition's reset synchronizer on clk_ring, which sets the in-reset flag at once and releases it after two clk_ring edges; the partition's own run checks that synchronizer, which this level does not see"

[[crossing]]
scheme = "static"
from = ["scan_in[7]"]
reason = "capture select, set by the tester while scan_en is high and held while the clock controllers sample it"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_registers.request"]
reason = "apply request of the four-phase handshake into clk_smp"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_shadow.acknowledge", "u_config_shadow.loaded"]
reason = "apply acknowledge and shadow-loaded flag back into clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.transfer"]
reason = "the transfer register holds still while the synchronized request is high, and the shadow loads it only then"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "scan_in*" = 0, "scan_lockup_*/RESET_B" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the floorplan, so lockup latches and not the scan inputs drive u_lane0's chain inputs; with the latches held in reset and the scan inputs at 0 both netlists give those pins 0, which the partitions ignore while scan_en is low"

# Lockup latches where each chain leaves the top's tree for u_lane0
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch before it enters u_lane0, open while the clock is low"

# Free functional clocks of the clock controllers in shift
[[timing.clock]]
name = ["clk_smp"]
modes = ["shift"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_ring"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]
