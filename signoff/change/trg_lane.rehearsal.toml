include = "signoff/trg_lane.limits.toml"
design = "designs/trg_lane.json"

[timing]
max_fanout = 8
max_slew_ns = 1.0

# The change judged, which -D change=NAME sets to another one
[vars]
change = "rehearsal"

# The rehearsal has no RTL patch, so the base's netlist stands
[files]
synth = "build/synth/trg_lane/synth.v"
def = "build/trg_lane/change/$change/final.def"
gds = "build/trg_lane/change/$change/final.gds"

[frozen]
start = "build/trg_lane/7_finish/trg_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic"]
layers = ["TopVia1", "TopMetal1"]
except = ["spare_02_dff"]
reason = "a metal-only change routes its nets on Metal1 to Metal5 and leaves the supply pins on TopMetal1 as they are; the rehearsal moves the spare flip-flop's D to a functional net, and that flip-flop reaches only the next scan input, so equiv and rtl judge that no port, compared register or macro pin changes"

# Release 2.0 targets: power at the top's workload and routed cell area
[[goal]]
figure = "power_mw"
max = 17.5

[[goal]]
figure = "cell_area_um2"
max = 212500

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trg_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_lane.shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets
[[timing.port]]
name = ["win_*", "cfg_*"]
modes = ["func"]
input_ns = [0.1, 4.5]

[[timing.port]]
name = ["rst_smp_n"]
modes = ["func"]
input_ns = [0.1, 3.8]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["ring_*", "lane_id*", "rst_ring_n"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk_smp", "clk_ring"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the floorplan"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
modes = ["func"]
reason = "the sample side's reset sets the ring node's in-reset flag at once, and two clk_ring stages release it"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan_en holds the registered resets inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_coef_request.request"]
reason = "coefficient write request of the four-phase handshake into clk_smp"

[[crossing]]
scheme = "synchroniser"
from = ["u_coef_loader.acknowledge"]
reason = "acknowledge of the coefficient write back into clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_coef_request.hold_bank", "u_coef_request.hold_entry", "u_coef_request.hold_data"]
reason = "the held write is stable while the synchronized request is high, and the loader reads it only then"

# Lockup latches at the chain ends
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch before scan_out, so that the east neighbour's chain, on its own tree, takes the bit half a cycle later"

# Spare pins
[[allow]]
what = "constant_output"
names = ["lane_spare"]
reason = "spare outputs, tied low inside the partition until a metal-only change drives them"

[[allow]]
what = "unread_input"
names = ["cfg_spare"]
reason = "spare inputs, which reach no register or output until a metal-only change connects them; in the rehearsal cfg_spare[0] feeds its port buffer and a spare buffer whose output stays open"
