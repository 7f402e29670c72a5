# Lluta-TRG

Lluta-TRG is the two-channel math trigger of an oscilloscope acquisition
ASIC, in IHP SG13G2 at 133 MHz. It takes two ADC channels as eight signed
8-bit samples per channel per clock, delays and rotates each channel to a
programmed integer delay, interpolates every sample to a programmed
fractional phase with six-tap filters, forms A minus B or A times B,
compares the result against hysteresis thresholds and qualifies edges and
pulse widths. It makes eight trigger decisions per clock, locates the first
trigger of each word to 1/64 sample and returns the 16-bit math waveform.

The top level `lluta_trg` holds four copies of the hardened partition
`trg_lane`, four two-port delay-line SRAMs of its own and sixteen
single-port coefficient SRAMs inside the partitions. The clock trees are
balanced, with each SRAM clocked about 1.0 ns early.

![Routed top level: four partitions along the north, delay-line SRAMs in the south-west of the strip](runs/lluta_trg_routed.png)

## Status

Both levels are routed, streamed to GDS and pass their whole sign-off
runs: the partition ends SIGNOFF PASS with 29 checks, the top SIGNOFF PASS
with 30 (`runs/release_run.rst`, `runs/route_top.rst`), and
`signoff/pending` is empty. The own checks pass. A single `make signoff`
from a clean checkout that passes at every level in one go has not been
made yet: the release run of commit `8ed88e5` passed the partition and
failed the top only on pending rows and recorded figures that its own
results had made out of date, and two own checks read files that a clean
build does not leave. Those files were corrected and the top passed in a
second whole run on the same build. Until one uninterrupted run passes,
the design is not declared signed off. The RTL is frozen at commit
`dec0c3a` (`runs/rtl_freeze.rst`).

Targets of the specification against measured results. "top run" is the
top's second whole run on the clean release build, and "partition run" the
partition's whole run within `make signoff` on that build
(`runs/release_run.rst`); `runs/signoff.csv` holds their figures.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Setup at slow (1.08 V, 125 C), 5% OCV, 225 ps | slack at least 0 at 7.5 ns | +1.326 ns top, +0.179 ns partition | top run, partition run |
| Hold at fast (1.32 V, -40 C), 50 ps | slack at least 0 | +0.030 ns top, +0.063 ns partition | top run, partition run |
| Sample bus in, outputs, ring | 3.4/0.4 ns, 3.0/0.3 ns, 20/20 ns | met in both modes and corners (`slack`, `sdc`) | top run |
| Insertion delay | at most 5.1 ns top, 2.7 ns partition | 3.73 ns (`clk_smp`), 4.22 ns (`clk_ring`) top; 2.21 ns partition | `doc/clock_offsets.rst` |
| Skew without offset | at most 0.8 ns | 0.20 ns top, 0.09 ns partition | top run, partition run |
| Scheduled offsets | at most 1.5 ns each, listed | RAMs 1.05 ns ahead (top), banks 1.00 ns ahead (partition) | `doc/clock_offsets.rst` |
| Hold buffers | under 10% of cell area per level | 2.80% top, 1.57% partition | `make check-targets` on the release build |
| Partition utilization | 52% | 52.0% at the floorplan, 56.0% routed | `doc/floorplan.rst`, run 17 |
| Channels between partitions | at most 30 um | 20.16 um channels and gutters | `make check-targets` |
| Layers | partition Metal1 to Metal5 with grid on Metal5 and TopMetal1; top to TopMetal1, power on TopMetal2 | as specified (`routing`, `check-floorplan`) | top run, partition run |
| Static IR drop | 3% in all, 1.5% per level | 0.15% top, 0.09% partition, 0.24% in all | top run, partition run |
| Throughput | 8 decisions per clock | 8.000 | `make bench`, run `workload` |
| Trigger latency | at most 21 cycles | 20.125 | `make bench`, run `workload` |
| Size | about 69,000 placed cells, 24,000 unique | 78,307 placed (4 x 14,662 + 19,659); synthesis 10,474 partition and 10,009 top | working tree runs 16 and 17, `runs/synthesis_first.rst` |
| Function sign-off | bench, coverage, mutants | pass at both levels; coverage 100% of lines and branches at the top | CI |

Not run in this round: the kit's extra DRC rules and density checks at
the top (`[decks] extra_rules = false` in `signoff/lluta_trg.toml`), and the
in-house equivalence check of the top's final netlist, which the lockup
latches in front of `u_lane0`'s chain inputs keep from a plain comparison
(sign-off's own `equiv` and `rtl` checks pass on that netlist). The
partition's final netlist is proved equal to its RTL by that check.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | specification: function, pipeline, validity, apply, resets, clocks and test |
| `doc/interface.rst` | ports, ring frames, registers, and the outcome of requests that meet |
| `doc/floorplan.rst` | floorplan, pins, power grid and clock plan, with the sizes derived |
| `doc/clock_offsets.rst` | every scheduled clock offset with the paths that need it |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/runs.rst` | table of the layout runs, and one record per run that decided something |
| `runs/own_checks.rst` | the project's own checks and how each was seen to fail |
| `tools/README.rst` | tool versions and which tool runs each step |

## Running it

The machine needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys,
Verilator, KLayout and Magic, the sign-off command `signoff`, and the
in-house synthesis, place-and-route, simulation and equivalence tools named
in `tools/README.rst`. `build/` is created by the first make call; on a
development machine it can be a link to a folder under `/var/cache`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: installs its packages and runs `make ci` |
| `make ci` | function sign-off with coverage and mutants at both levels, synthesis, partition placement with its equivalence and floorplan checks, early sign-off of both levels |
| `make bench` | the eleven testbench runs in Verilator (`make bench-sim` in the simulator) |
| `make synth` | synthesis of both levels |
| `make final-lane`, `make final-top` | each level from its netlist to GDS and views |
| `make signoff` | both levels to GDS, the whole sign-off of each, and the own checks |
| `make own-checks` | four-state simulation, scan flush and capture, layout targets, flat timing |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC gathered in `build/handoff` |

Stages are redone when the content of their inputs changes. Each sign-off
run writes to its own folder under `build/signoff`.
