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

Release 1.2 is commit `3a20611`, and it is signed off. Its release run
(run 29, `runs/release_1_2.rst`) cloned the commit with an empty `build/`
and ran one uninterrupted `make signoff` in 78 min 54 s: SIGNOFF PASS at
`trg_lane` (30 checks) and then at `lluta_trg` (31 checks, the kit's main
and extra DRC rules included), with every own check passing. The release
bars (`signoff run --release`) then passed at both levels, and `make
handoff` and `make check-views` passed. The commits after `3a20611` change
only documents, run records, the tool notes and the top's rehearsal change
file, and add a report (`make clock-path-top`) that reads a finished top
and changes no build step.

Release 1.1 is commit `8e732d5` (`runs/release_1_1.rst`), and release 1.0
is commit `8e292a4` (`runs/release_1_0.rst`). Both
were built again to GDS (`make final-lane final-top`) from fresh clones of
their commits after release 1.2's run, and each level's final DEF came out
the same to the byte as in the earlier fresh-clone build of that commit.

Release 1.2 keeps release 1.1's function, top-level ports, outline,
floorplan, clocks, offsets and limits, and prepares the block for changes
in the metal layers alone:

- Both levels carry groups of spare cells, placed by the flow after global
  placement so that every placed cell lies within 200 um of a spare of each
  kind (`doc/floorplan.rst`, section Spare cells). The spare flip-flops are
  on their clock trees and scan chains.
- The partition has spare pins `cfg_spare[3:0]` and `lane_spare[1:0]` on
  its south edge, tied at both levels (`doc/interface.rst`,
  `runs/rtl_freeze.rst`).
- A scripted stage makes a metal-only change on a routed level, with a
  sign-off configuration of its own that freezes the base layers
  (`doc/metal_change.rst`). It was rehearsed on a copy of each of release
  1.2's levels with a change that keeps the function, and both copies were
  signed off (`runs/eco_rehearsal.rst`). The rehearsal is not released.

The figures below come from release 1.2's run (run 29 in `runs/runs.rst`).
`runs/signoff.csv` holds sign-off's recorded figures.

| Release target | Release 1.1 | Target | Release 1.2 |
| --- | --- | --- | --- |
| Spare pool, `trg_lane` | none | every placed cell within 200 um of a spare of each kind, at most 3% of cell area | 38 groups, farthest cell 180.6 um, 2.35% |
| Spare pool, `lluta_trg` | none | the same | 69 groups, farthest cell 184.3 um, 2.64% |
| Spare partition pins | none | `cfg_spare[3:0]` in, `lane_spare[1:0]` out, south edge | as specified |
| Power at the workload, `trg_lane` | 13.33 mW | at most 18 mW | 13.54 mW |
| Power at the workload, `lluta_trg` with its partitions | 112.23 mW | at most 125 mW | 114.19 mW |
| Top cell area | 315,263 um2 | at most 337,600 um2 | 328,550 um2 |
| Top hold-buffer share | 2.66% | at most 3.3% | 2.84% |

| Target | Specification | Measured |
| --- | --- | --- |
| Setup at slow (1.08 V, 125 C), 5% OCV, 225 ps | slack at least 0 at 7.5 ns | +1.212 ns top, +0.341 ns partition |
| Hold at fast (1.32 V, -40 C), 50 ps | slack at least 0 | +0.068 ns top, +0.043 ns partition |
| Flat timing across the hierarchy | slack at least 0 | +1.042 ns setup, +0.065 ns hold (`make check-flat-timing`) |
| Sample bus in, outputs, ring | 3.4/0.4 ns, 3.0/0.3 ns, 20/20 ns | met in both modes and at every corner |
| Insertion delay | at most 5.1 ns top, 2.7 ns partition | 3.82 ns (`clk_smp`), 4.14 ns (`clk_ring`) top; 2.24 ns partition |
| Skew without offset | at most 0.8 ns | 0.22 ns top, 0.19 ns partition |
| Scheduled offsets | at most 1.5 ns each, listed | RAMs 0.97 ns ahead (top), banks 0.87 to 0.92 ns ahead (partition), `doc/clock_offsets.rst` |
| Hold buffers | under 10% of cell area per level | 2.84% top (9,317 of 328,550 um2), 0.84% partition (1,693 of 202,373 um2) |
| Outline | partition at most 899,000 um2, top at most 5,388,000 um2 at 2:1 | 898,932 um2; 5,387,299 um2 at 1.9997 |
| Partition utilization | 52% | 52.0% at the floorplan, 54.9% placed, 55.5% routed |
| Channels between partitions | at most 30 um | 20.16 um channels and gutters |
| Layers | partition Metal1 to Metal5, grid on Metal5 and TopMetal1; top to TopMetal1, power on TopMetal2 | as specified |
| Static IR drop | 3% in all, 1.5% per level | 0.14% top, 0.07% partition, 0.21% in all |
| Throughput | 8 decisions per clock | 8.000 (run `workload`) |
| Trigger latency | at most 21 cycles | 20.125 (run `workload`) |
| Size | about 69,000 placed cells, 24,000 unique | 71,311 placed (4 x 13,579 + 16,995), spares and their ties included; synthesis 10,758 partition and 9,987 top |
| Function sign-off | bench, coverage, mutants | pass at both levels, coverage 100% of lines and branches; survivors listed in `runs/mutants.rst` |

## Closed and open

Closed in release 1.2: the spare pool at both levels with its figures in
`make check-targets`, the spare class in `make report-cell-classes`, the
spare partition pins, the gate-level four-state run of every spare
flip-flop through reset (`make check-four-state-spares`), the metal-only
change stage with its rehearsal at both levels, and the review cases S1 to
S4 of the spare cells (`doc/design_review.rst`), the release run of
`3a20611` with its release bars, hand-off and views, and a top synthesis
that reads no partition view, so that a development build and a fresh
clone give the same top. Release 1.1 closed the
bank reads on change, the shift-mode timing of the scan flip-flops' data
pins, the flow's extraction and hold margins, and the cells by class.

Open:

- Sign-off's mutant check leaves survivors that change no port: five in
  the partition's bank logic, three at the top, and `u_lane0`'s
  sample-reset stage 2 without its asynchronous reset. The sign-off bench
  may not reach inside the design, so it can't see them. The partition
  test `make check-bank-reads` fails on a patch of each
  (`runs/mutants.rst`, `runs/bank_reads.rst`).
- The partition is 55.5% utilized after routing against the planned 52%,
  and 54.9% after placement against the floorplan check's 55% bound. The
  spare cells take 0.54 points of it (`doc/floorplan.rst`).
- The top's `clk_ring` registers arrive 0.42 ns after its `clk_smp`
  registers (0.08 ns in release 1.1), within every limit. `make
  clock-path-top` shows the same cells on the path, placed further apart
  by the tree builder (743 um more wire to `u_lane0`'s pin). Trial builds
  without the ring's spare flip-flops, without spare groups and without
  tie sharing at placement all stay 0.2 to 0.3 ns later than release 1.1,
  so the cause is no single change of the flow, and it was not isolated
  (`doc/clock_offsets.rst`).
- Metal density and fill are left to the chip, and the kit's density rules
  were not run (`doc/integration.rst`).
- Sign-off's `rtl` check of the partition rests 360 of its 5,010 compare
  points on random simulation. The equivalence checker's proof of the same
  netlist is complete (`runs/equiv_top.rst`).
- The four-state check of the RTL takes each bank's primed flag from RTL
  semantics. The gate-level four-state run covers the spare flip-flops'
  reset only.
- A change file names nets that the router's repairs made, so it belongs
  to one build of its level. The change stage writes no partition views,
  so a partition change that the top must see needs a new partition
  release (`doc/metal_change.rst`).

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
| `doc/metal_change.rst` | how to make and sign off a change in the metal layers alone |
| `runs/release_1_2.rst` | the release 1.2 run, with release 1.1 against it |
| `runs/eco_rehearsal.rst` | the metal-only change rehearsed on a copy of each level |
| `runs/width_outside_checks.rst` | the own checks of the change `width_outside` and how each was seen to fail |
| `runs/release_1_1.rst` | the release 1.1 run, with release 1.0 against it |
| `runs/release_1_0.rst` | the release 1.0 run |
| `runs/own_checks.rst` | the project's own checks and how each was seen to fail |
| `runs/cell_classes.rst` | placed cells of both levels by class, the partition's growth and what the limits can spare |
| `runs/extraction.rst` | the flow's extraction against sign-off's, and the hold margins |
| `runs/shift_d_pins.rst` | the scan flip-flops' D pins in shift |
| `runs/bank_reads.rst` | the partition test of the banks' reads |
| `tools/README.rst` | tool versions and which tool runs each step |

## Running it

The machine needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its
flow scripts in `$FLOW_HOME`, Verilator, KLayout, Magic and Netgen, the
system's Python 3 with NumPy and SciPy, which place the spare cells
(`.ci/run` installs them), the installed sign-off command `signoff`, and the in-house synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`. Only `signoff` signs the design off. `build/` is created
by the first make call; on a development machine it can be a link to a
folder under `/var/cache`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: installs its packages and runs `make ci` (about 8 minutes) |
| `make ci` | function sign-off with coverage and mutants at both levels, the bank read test and the four-state check, synthesis, partition placement with its equivalence and floorplan checks, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of each, and the own checks (79 minutes in the release 1.2 run, most of it the top's sign-off with its DRC) |
| `make handoff` | GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists with and without supply pins, and stand-alone SDC for each mode and corner, in `build/handoff/<level>/` |
| `make check-views` | reads the hand-off back and holds the top's Liberty to its routed timing within 20 ps |
| `make bench` | the twelve testbench runs in Verilator (`make bench-sim` in the simulator) |
| `make own-checks` | four-state simulation of the RTL and of the spare flip-flops in both final netlists, the partition's bank reads against release 1.0 (`runs/bank_reads.rst`), scan flush and capture with the proof of the shift exception, layout targets with the top's 3.3% hold share and the spare pool's reach and share, flat timing, equivalence of both final netlists, hold cells by mode, the SRAM paths beside the offsets, the flow's hold slack against sign-off's and the cells by class |
| `make own-checks-change CHANGE=NAME` | the same own checks on a changed top with the base partition, the RTL ones against the change's patched copy, with the spares that the change used (`doc/metal_change.rst`, `runs/width_outside_checks.rst`) |
| `make clock-path-top` | each cell from a clock port to a partition's clock pin at the top, with its arrival and place, in `build/lluta_trg/clock/path_slow.rpt` |
| `make report-cell-classes` | placed cells and their area by class at every stage of both levels, against the synthesized netlists |
| `make change-lane`, `make change-top` | a metal-only change of a routed level from `eco/CHANGE/` (`CHANGE=rehearsal`), and `make signoff-change-lane`, `signoff-change-top` its sign-off (`doc/metal_change.rst`) |
| `make recover-area` | area recovery steps on a copy of a finished level, routed again and timed (`RECOVER_LEVEL`, `RECOVER_STEP`) |

Stages are redone when the content of their inputs changes. Each sign-off
run writes to its own folder under `build/signoff`.
