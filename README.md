# Lluta-TRG

Lluta-TRG is the two-channel math trigger of an oscilloscope acquisition
ASIC, in IHP SG13G2 at 150 MHz. It takes two ADC channels as eight signed
8-bit samples per channel per clock, delays and rotates each channel to a
programmed integer delay, interpolates every sample to a programmed
fractional phase with six-tap filters, forms A minus B or A times B,
compares the result against hysteresis thresholds and qualifies edges and
pulse widths, inside or outside a width range (`MODE[5]`). It makes eight
trigger decisions per clock, locates the first trigger of each word to
1/64 sample and returns the 16-bit math waveform.

The top level `lluta_trg` holds four copies of the hardened partition
`trg_lane`, four two-port delay-line SRAMs of its own and sixteen
single-port coefficient SRAMs inside the partitions. The clock trees are
balanced, with each SRAM clocked about 1.0 ns early.

![Release 2.0's routed top: four partitions along the north, delay-line SRAMs in the south-west of the strip, spare groups ringed](runs/lluta_trg_routed.png)

## Status

Release 2.0 is commit `f926d7c`, and it is signed off. It is the 150 MHz
speed grade (`clk_smp` at 6.666 ns) of release 1.3's function, with
`MODE[5]` folded into the RTL, model and testbench, at the same pipeline
depth, with the same ports, top pins, outline, floorplan, macro places,
`TAPS = 6` and SRAMs. Both levels were synthesized and laid out anew at
6.666 ns, so a chip that holds release 1.3 takes a new set of masks. No RTL
change was needed for the grade: both levels met the period at placement
(`runs/speed_grade.rst`).

Its release run (run 34, `runs/release_2_0.rst`) cloned the commit with an
empty `build/` and ran one uninterrupted `make signoff` in 80 min 7 s, exit 0:
SIGNOFF PASS at `trg_lane` (30 checks) and at `lluta_trg` (31 checks), at
6.666 ns in both modes and at every corner, with every own check passing.
The release bars (`signoff run --release`) then passed at both levels, and
`make handoff` and `make check-views` passed on the views at 6.666 ns.

Releases 1.0 to 1.3 are the 133 MHz grade (`clk_smp` at 7.5 ns), each at
its commit and signed off against the specification of that grade:
release 1.3 `dfc8741` (`runs/release_1_3.rst`), release 1.2 `3a20611`
(`runs/release_1_2.rst`), release 1.1 `8e732d5` (`runs/release_1_1.rst`)
and release 1.0 `8e292a4` (`runs/release_1_0.rst`). Release 1.3 is release
1.2's layout with the metal-only change `width_outside` on the top. Its
commit still builds: a fresh clone of `dfc8741` built its partition, top and
changed top beside release 2.0's run, and `runs/release_2_0.rst` (section
Release 1.3 rebuilt) gives the final DEF and GDS checksums. Its sign-off
needs the 133 MHz limits, which the current sign-off limits in `signoff/`
no longer hold. Release 1.3 can therefore be rebuilt from its commit, but
its sign-off can't be repeated against the current limits.

The figures below come from release 2.0's run (run 34 in `runs/runs.rst`).
`runs/signoff.csv` holds sign-off's recorded figures.

| Figure | Release 1.3 (133 MHz, run 31) | Target | Release 2.0 (150 MHz, run 34) |
| --- | --- | --- | --- |
| `clk_smp` period in every constraint | 7.5 ns | 6.666 ns | 6.666 ns in `design.json`, both modes' constraints of both levels, the bench recipe and every one-period bound |
| Setup and hold, both modes, every corner | +0.517 / +0.068 ns top, +0.341 / +0.043 ns partition | at least 0 | +0.845 / +0.044 ns top, +0.181 / +0.041 ns partition, +0.329 / +0.046 ns flat (`make check-flat-timing`) |
| Throughput, trigger latency | 8, 20.25 | 8, at most 21, no added stage | 8.000, 20.125 (run `workload`), no stage added |
| Power at the workload, partition / top with partitions | 14.36 / 119.24 mW | at most 17.5 / 140 mW, by group | 16.15 / 133.31 mW; the top's own 68.71 mW and four partitions give 133.29 mW (`make check-targets`) |
| Routed cell area, partition / top | 202,373 / 328,550 um2 | at most 212,500 / 345,000 um2 | 201,371 / 325,213 um2 |
| Hold-buffer share, partition / top | 0.84% / 2.84% | at most 3.3% | 0.60% / 2.72% |
| Partition utilization | 52.0% at the floorplan | 52% at the floorplan, placed inside the derived window | 52% at the floorplan, 54.7% placed inside 51% to 56% (`doc/floorplan.rst`, section Placed window), 55.4% routed |
| Outline, top pins, `TAPS`, SRAMs | as release 1.2 | unchanged | unchanged; `make check-top-pins` finds the die and all 476 pin shapes as in release 1.3 |
| Insertion, skew, offsets | 3.82 / 4.14 and 2.24 ns, 0.22 ns, at most 0.97 ns | at most 5.1 and 2.7 ns, 0.8 ns, 1.5 ns each, listed | 3.97 (`clk_smp`) / 4.22 (`clk_ring`) ns top, 2.25 / 2.19 ns partition; skew 0.24 and 0.13 ns among the registers; offsets 1.05 ns (delay-line RAMs) and 0.96 ns (banks), listed in `doc/clock_offsets.rst` |
| Spare pool | within 200 um, at most 3% | the same rules | within 184.3 um at the top and 187.9 um in the partition, 2.66% and 2.36% of the cell area |

| Target | Specification | Measured in release 2.0 |
| --- | --- | --- |
| Setup at slow (1.08 V, 125 C), 5% OCV, 225 ps | slack at least 0 at 6.666 ns | +0.845 ns top, +0.181 ns partition |
| Hold at fast (1.32 V, -40 C), 50 ps | slack at least 0 | +0.044 ns top, +0.041 ns partition |
| Flat timing across the hierarchy | slack at least 0 | +0.329 ns setup, +0.046 ns hold |
| Sample bus in, outputs, ring | 3.4/0.4 ns, 3.0/0.3 ns, 20/20 ns | met in both modes and at every corner |
| Insertion delay | at most 5.1 ns top, 2.7 ns partition | 4.22 ns top (`clk_ring`), 2.25 ns partition (`clk_smp`) |
| Skew without offset | at most 0.8 ns | 0.36 ns top, 0.14 ns partition (sign-off's `clocks`) |
| Scheduled offsets | at most 1.5 ns each, listed | 1.05 ns and 0.96 ns at the slow corner (`doc/clock_offsets.rst`) |
| Hold buffers | under 10% of cell area per level | 2.72% top (8,862 of 325,213 um2), 0.60% partition (1,203 of 201,371 um2) |
| Outline | partition at most 899,000 um2, top at most 5,388,000 um2 at 2:1 | 898,932 um2; 5,387,337 um2 at 1.9997 |
| Layers | partition Metal1 to Metal5, grid on Metal5 and TopMetal1; top to TopMetal1, power on TopMetal2 | as specified |
| Static IR drop | 3% in all, 1.5% per level | 0.17% top, 0.12% partition, 0.28% in all |
| Throughput | 8 decisions per clock | 8.000 (run `workload`) |
| Trigger latency | at most 21 cycles | 20.125 (run `workload`) |
| Function sign-off | bench, coverage, mutants | pass at both levels, coverage 100% of lines and branches; survivors listed in `runs/mutants.rst` |

## Closed and open

Closed in release 2.0: `MODE[5]` as part of the RTL, model and testbench,
every constraint and budget at 6.666 ns with each derived budget in
`doc/floorplan.rst`, the partition's placed window derived again from
routing evidence, the 150 MHz trial with its path lists by unit and stage
(`runs/speed_grade.rst`), both levels laid out anew on the release
floorplan with new clock trees, offsets and spare pools, a script that
holds the top's pins to release 1.3's (`make check-top-pins`), the power
sum of the four partitions and the top's own cells with power by group
(`make check-targets`), the release 1.3 faults kept as faults of the RTL
(`make check-bench-faults`), the change stage's rehearsal on both new
layouts (`runs/eco_rehearsal.rst`) and the review cases G1 to G4
(`doc/design_review.rst`).

Open:

- Sign-off's mutant check leaves survivors that change no port: two of the
  whole draw and three of the control draw in the partition's bank logic,
  three of the control draw at the top, and `u_lane0`'s sample-reset stage
  2 without its asynchronous reset. The sign-off bench may not reach inside
  the design, so it can't see them. The partition test `make
  check-bank-reads` fails on a patch of each (`runs/mutants.rst`,
  `runs/bank_reads.rst`).
- Sign-off's `rtl` check of the partition rests 360 of its 5,010 compare
  points on random simulation. The equivalence checker's proof of the same
  netlist is complete (`make equiv-lane-final`).
- Metal density and fill are left to the chip, and the kit's density rules
  were not run (`doc/integration.rst`).
- The change stage's rehearsal is not part of `make signoff`, and a change
  file names nets that the router's repairs made, so it belongs to one
  build of its level (`doc/metal_change.rst`).
- The four-state check of the RTL takes each bank's primed flag from RTL
  semantics. The gate-level four-state run covers the spare flip-flops'
  reset only.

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
| `runs/release_2_0.rst` | the release 2.0 run, with release 1.3 against it, the worst paths and release 1.3 rebuilt |
| `runs/speed_grade.rst` | the 150 MHz trial: paths by unit and stage, budgets and the decision to keep the RTL |
| `runs/release_1_2.rst` | the release 1.2 run, with release 1.1 against it |
| `runs/eco_rehearsal.rst` | the metal-only change rehearsed on a copy of each level |
| `runs/width_outside.rst` | release 1.3's change `width_outside`: cuts, spares, layers, masks, figures and its own checks |
| `runs/release_1_3.rst` | the release 1.3 run, with release 1.2 against it |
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
| `bash .ci/run` | the test command: installs its packages and runs `make ci` (about 14 minutes on a clean clone of this machine with an empty HOME, beside sign-off runs) |
| `make ci` | function sign-off with the lock, design, bench, coverage and mutants at both levels, the bank read test and the four-state check, synthesis, partition placement with its equivalence and floorplan checks, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of each and the own checks (80 min in the release 2.0 run, most of it the top's sign-off with its DRC) |
| `make handoff` | GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists with and without supply pins, and stand-alone SDC for each mode and corner at 6.666 ns, in `build/handoff/<level>/`; with `HANDOFF_CHANGE=NAME` the top's views are those of a metal-only change |
| `make check-views` | reads the hand-off back and holds the top's Liberty to its routed timing within 20 ps (give the same `HANDOFF_CHANGE`) |
| `make bench` | the twelve testbench runs in Verilator (`make bench-sim` in the simulator) |
| `make own-checks` | the top's pins against release 1.3's, four-state simulation of the RTL and of the spare flip-flops in both final netlists, the partition's bank reads against release 1.0 (`runs/bank_reads.rst`), scan flush and capture with the proof of the shift exception, layout targets with the top's 3.3% hold share and the spare pool's reach and share, flat timing, equivalence of both final netlists, hold cells by mode, the SRAM paths beside the offsets, the flow's hold slack against sign-off's and the cells by class |
| `make own-checks-change CHANGE=NAME` | the same own checks on a changed top with the base partition, the RTL ones against the change's patched copy, with the spares that the change used (`doc/metal_change.rst`, `runs/width_outside.rst`) |
| `make check-bench-faults` | applies each fault of `tests/cases/width_outside_*.patch` to a copy of the RTL and requires the testbench to fail on it |
| `make report-unit-paths` | the worst setup path into each unit and stage of a level's stage database (`UNIT_STAGE`, `4_place` by default) |
| `make clock-path-top` | each cell from a clock port to a partition's clock pin at the top, with its arrival and place, in `build/lluta_trg/clock/path_slow.rpt` |
| `make report-cell-classes` | placed cells and their area by class at every stage of both levels, against the synthesized netlists |
| `make change-lane`, `make change-top` | a metal-only change of a routed level from `eco/CHANGE/` (`CHANGE=rehearsal` at this head), and `make signoff-change-lane`, `signoff-change-top` its sign-off; `make change-synth`, `change-bench`, `change-cuts-top`, `change-masks-top` and `picture-change-top` a functional change's patched copy, its bench, the candidate cuts, the mask report and the picture (`doc/metal_change.rst`) |
| `make recover-area` | area recovery steps on a copy of a finished level, routed again and timed (`RECOVER_LEVEL`, `RECOVER_STEP`) |

Stages are redone when the content of their inputs changes. Each sign-off
run writes to its own folder under `build/signoff`.
