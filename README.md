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

Release 1.0 is commit `8e292a4`. The design is signed off: one
uninterrupted `make signoff` from a fresh clone of that commit, with an
empty `build/`, ended SIGNOFF PASS at `trg_lane` (30 checks) and at
`lluta_trg` (31 checks, with the kit's main and extra DRC rules, the
outline goals and the partition's own run judged), and every own check
passed. The release bars of `signoff run --release` passed at both levels
and `make handoff` built every view from the same databases
(`runs/release_1_0.rst`). The RTL is frozen at commit `dec0c3a`
(`runs/rtl_freeze.rst`).

Every figure below comes from that release run (run 20 in
`runs/runs.rst`), commit `8e292a4`. `runs/signoff.csv` holds sign-off's
recorded figures.

| Target | Specification | Measured |
| --- | --- | --- |
| Setup at slow (1.08 V, 125 C), 5% OCV, 225 ps | slack at least 0 at 7.5 ns | +0.922 ns top, +0.179 ns partition |
| Hold at fast (1.32 V, -40 C), 50 ps | slack at least 0 | +0.080 ns top, +0.063 ns partition |
| Flat timing across the hierarchy | slack at least 0 | +0.875 ns setup, +0.059 ns hold (`make check-flat-timing`) |
| Sample bus in, outputs, ring | 3.4/0.4 ns, 3.0/0.3 ns, 20/20 ns | met in both modes and at every corner |
| Insertion delay | at most 5.1 ns top, 2.7 ns partition | 3.65 ns (`clk_smp`), 4.16 ns (`clk_ring`) top; 2.21 ns partition |
| Skew without offset | at most 0.8 ns | 0.35 ns top, 0.09 ns partition |
| Scheduled offsets | at most 1.5 ns each, listed | RAMs 1.00 ns ahead (top), banks 1.00 ns ahead (partition), `doc/clock_offsets.rst` |
| Hold buffers | under 10% of cell area per level | 5.95% top (20,655 of 347,158 um2), 1.57% partition (3,250 of 206,642 um2) |
| Outline | partition at most 899,000 um2, top at most 5,388,000 um2 at 2:1 | 898,932 um2; 5,387,299 um2 at 1.9997 |
| Partition utilization | 52% | 52.0% at the floorplan, 56.0% routed |
| Channels between partitions | at most 30 um | 20.16 um channels and gutters |
| Layers | partition Metal1 to Metal5, grid on Metal5 and TopMetal1; top to TopMetal1, power on TopMetal2 | as specified |
| Static IR drop | 3% in all, 1.5% per level | 0.15% top, 0.09% partition, 0.24% in all |
| Throughput | 8 decisions per clock | 8.000 (run `workload`) |
| Trigger latency | at most 21 cycles | 20.125 (run `workload`) |
| Size | about 69,000 placed cells, 24,000 unique | 78,469 placed (4 x 14,662 + 19,821); synthesis 10,474 partition and 10,009 top |
| Function sign-off | bench, coverage, mutants | pass at both levels, coverage 100% of lines and branches, one surviving mutant at each level (`runs/mutants.rst`) |

## Closed and open

Closed in this release: both levels' whole sign-off with the outline goals
and the top's whole DRC deck, the hold-buffer share with one definition
(`doc/floorplan.rst`, section Hold buffers), the equivalence of both final
netlists with the RTL (`runs/equiv_top.rst`), the hand-off views with their
read-back check (`runs/handoff_views.rst`), and the worst paths and margins
of each level (`runs/closure.rst`).

Open:

- Two mutants survive, one at each level, because no rule at the ports can
  see them: bank 3's enable stuck at 1 and `u_lane0`'s sample-reset stage 2
  without its asynchronous reset. The specification states both cases and
  why (`runs/mutants.rst`).
- The partition is 56.0% utilized after routing against the planned 52%.
  Of the 4.0 points added after the floorplan, tie cells give 1.6, repair
  buffers 1.1, port buffers 0.5, the clock tree 0.5 and hold cells 0.4.
  Shared ties (the setting `tie_loads`, off in release 1.0 and now 8 at
  both levels) brought a rebuild to 54.7% and the top's cell area down by
  6%, with sign-off's slack and limits and the equivalence proofs kept
  (`runs/cell_classes.rst`).
- Metal density and fill are left to the chip, and the kit's density rules
  were not run (`doc/integration.rst`).
- Sign-off's `rtl` check of the partition rests 360 of its 4,888 compare
  points on random simulation. The equivalence checker's proof of the same
  netlist is complete (`runs/equiv_top.rst`).

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | specification: function, pipeline, validity, apply, resets, clocks and test |
| `doc/interface.rst` | ports, ring frames, registers, and the outcome of requests that meet |
| `doc/floorplan.rst` | floorplan, pins, power grid and clock plan, with the sizes derived |
| `doc/clock_offsets.rst` | every scheduled clock offset with its paths, and the hold-buffer area |
| `doc/integration.rst` | how to place, connect, time and verify the block in the chip |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/runs.rst` | table of the layout runs, and one record per run that decided something |
| `runs/release_1_0.rst` | the release run |
| `runs/own_checks.rst` | the project's own checks and how each was seen to fail |
| `runs/cell_classes.rst` | placed cells of both levels by class, the partition's growth and what the limits can spare |
| `tools/README.rst` | tool versions and which tool runs each step |

## Running it

The machine needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its
flow scripts in `$FLOW_HOME`, Verilator, KLayout, Magic and Netgen, the
installed sign-off command `signoff`, and the in-house synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`. Only `signoff` signs the design off. `build/` is created
by the first make call; on a development machine it can be a link to a
folder under `/var/cache`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: installs its packages and runs `make ci` (about 8 minutes) |
| `make ci` | function sign-off with coverage and mutants at both levels, synthesis, partition placement with its equivalence and floorplan checks, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of each, and the own checks (about an hour, most of it the top's sign-off with its DRC) |
| `make handoff` | GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists with and without supply pins, and stand-alone SDC for each mode and corner, in `build/handoff/<level>/` |
| `make check-views` | reads the hand-off back and holds the top's Liberty to its routed timing within 20 ps |
| `make bench` | the twelve testbench runs in Verilator (`make bench-sim` in the simulator) |
| `make own-checks` | four-state simulation, the partition's bank reads against release 1.0 (`runs/bank_reads.rst`), scan flush and capture, layout targets, flat timing, equivalence of both final netlists, hold cells by mode and the SRAM paths beside the offsets |
| `make report-cell-classes` | placed cells and their area by class at every stage of both levels, against the synthesized netlists |
| `make recover-area` | area recovery steps on a copy of a finished level, routed again and timed (`RECOVER_LEVEL`, `RECOVER_STEP`) |

Stages are redone when the content of their inputs changes. Each sign-off
run writes to its own folder under `build/signoff`.
