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

Release 1.3 is commit `dfc8741`, and it is signed off. It is release 1.2's
layout with one metal-only change on the top, `width_outside`
(`eco/width_outside/`), which adds the trigger setting `MODE[5]`: with the
pulse qualifier on, a closing pulse hits where its width lies outside
`WIDTH`'s range (`doc/plan.rst`, section Release 1.3 change;
`doc/interface.rst`). `rtl/`, `tb/`, `model/` and `tests/cases/` hold
release 1.2, which make still rebuilds byte for byte; `rtl.patch` gives the
RTL, model and testbench of release 1.3 to a patched copy beside the
checkout. The partition, its views, the top's ports, outline and every
limit are release 1.2's. The change connects 30 spare cells of 11 groups,
adds, removes, moves or resizes no cell, and differs from release 1.2 only
on Metal1 to Metal5 and Via1 to Via4, the masks to order.

Its release run (run 31, `runs/release_1_3.rst`) cloned the commit with an
empty `build/` and ran one uninterrupted `make signoff` in 138 min 2 s:
SIGNOFF PASS at `trg_lane` (30 checks), at release 1.2's `lluta_trg` (31
checks), at the partition under the patched bench (`trg_lane.width_outside`,
30 checks) and at the change (`lluta_trg.width_outside`, 32
checks, its `[frozen]` table included), with every own check passing on
both tops. The release bars (`signoff run --release`) then passed on all
three, and `make handoff HANDOFF_CHANGE=width_outside` and `make
check-views HANDOFF_CHANGE=width_outside` passed on the changed top's
views. The commits after `dfc8741` change only documents, run records, the picture of the changed top and `.ci/run`, and no build step.

![Release 1.3's top: the 11 spare groups that the change uses ringed in yellow, the others in white](runs/lluta_trg_width_outside.png)

Release 1.2 is commit `3a20611` (`runs/release_1_2.rst`), release 1.1
`8e732d5` (`runs/release_1_1.rst`) and release 1.0 `8e292a4`
(`runs/release_1_0.rst`). Release 1.2's levels are rebuilt in every
release 1.3 run, and release 1.3's run gave the same figures as release
1.2's run 29.

The figures below come from release 1.3's run (run 31 in `runs/runs.rst`).
`runs/signoff.csv` holds sign-off's recorded figures.

| Release 1.3 target | Release 1.2 (run 29) | Target | Release 1.3 |
| --- | --- | --- | --- |
| Cells added, removed, moved or resized | - | none | none (16,995 placed at the top, as before) |
| Changed masks | - | Metal1 to Metal5 and Via1 to Via4 at most | Metal1 to Metal5 and Via1 to Via4 (`make change-masks-top`) |
| Setup and hold, both modes, every corner | +1.212 / +0.068 ns | at least 0 | +0.517 / +0.068 ns; each new path's slack in `runs/width_outside.rst` |
| Power at the workload, top with partitions | 114.19 mW | at most 125 mW | 119.24 mW, at the patched workload with random `MODE` |
| Top cell area, hold share | 328,550 um2, 2.84% | unchanged, at most 3.3% | 328,550 um2, 2.84% |
| Throughput, latency | 8, 20.125 | 8, at most 21, in the patched bench | 8.000, 20.250 (run `workload`) |
| Every specification target | met | met | met, below |

| Target | Specification | Measured in release 1.3 |
| --- | --- | --- |
| Setup at slow (1.08 V, 125 C), 5% OCV, 225 ps | slack at least 0 at 7.5 ns | +0.517 ns top, +0.341 ns partition |
| Hold at fast (1.32 V, -40 C), 50 ps | slack at least 0 | +0.068 ns top, +0.043 ns partition |
| Flat timing across the hierarchy | slack at least 0 | +0.517 ns setup, +0.065 ns hold (`make check-flat-timing-change`) |
| Sample bus in, outputs, ring | 3.4/0.4 ns, 3.0/0.3 ns, 20/20 ns | met in both modes and at every corner |
| Insertion delay | at most 5.1 ns top, 2.7 ns partition | 3.82 ns (`clk_smp`), 4.14 ns (`clk_ring`) top in release 1.2; the change moves one ring flip-flop between two leaves and adds no sink; 2.24 ns partition |
| Skew without offset | at most 0.8 ns | met in sign-off's `clocks` check of the change |
| Scheduled offsets | at most 1.5 ns each, listed | as in release 1.2 (`doc/clock_offsets.rst`) |
| Hold buffers | under 10% of cell area per level | 2.84% top (9,317 of 328,550 um2), 0.84% partition |
| Outline | partition at most 899,000 um2, top at most 5,388,000 um2 at 2:1 | 898,932 um2; 5,387,299 um2 at 1.9997 |
| Layers | partition Metal1 to Metal5, grid on Metal5 and TopMetal1; top to TopMetal1, power on TopMetal2 | as specified; the change routes on Metal1 to Metal5 |
| Static IR drop | 3% in all, 1.5% per level | 0.15% top, 0.07% partition (0.08% under the patched bench), 0.22% in all |
| Throughput | 8 decisions per clock | 8.000 (run `workload`, patched bench) |
| Trigger latency | at most 21 cycles | 20.250 (run `workload`, patched bench, random `MODE`) |
| Function sign-off | bench, coverage, mutants | pass at both levels and on the change, coverage 100% of lines and branches; survivors listed in `runs/mutants.rst` |

## Closed and open

Closed in release 1.3: `MODE[5]` (`width_outside`) as a metal-only change
of release 1.2's routed top, with its patched RTL, model and testbench
cases, its change file on 30 spares, routing held to Metal1 to Metal5, a
layer-by-layer mask report, the spare transfer copy's crossing constraint,
a sign-off configuration that freezes release 1.2's ports, pins, outline,
placement, base layers, clock tree and the four upper layers, the project's
own checks on the changed top (`make own-checks-change`), hand-off and
read-back of the changed top's views, and the review cases E1 to E5
(`doc/design_review.rst`). Release 1.2 closed the spare pool, the spare
partition pins and the metal-only change stage; release 1.1 the bank reads
on change, the shift-mode timing of the scan flip-flops' data pins, the
flow's extraction and hold margins, and the cells by class.

Open:

- Both spare flip-flops on `clk_ring` are used, so a later change that
  needs a ring register has none. The free XOR2, XNOR2, MUX2 and `buf_4`
  now reach the edge qualifier's area from 430 to 480 um, against 184 um
  before (`doc/floorplan.rst`, section Spares used by release 1.3).
- The spare flip-flops of `clk_ring` stood on the transfer register's gated
  clock, so `MODE[5]`'s flip-flop had its clock pin moved to a free leaf
  of the ring's tree; the `[frozen]` clock tree lists that one pin as its
  exception.
- The in-word compares went to the nearest spare groups, against the
  review's suggestion (E4) of the farther ones, because they carry the
  top's worst path; the top's setup slack fell from +1.212 to +0.517 ns
  (`runs/width_outside.rst`).
- The patched workload, with random `MODE`, draws more power than release
  1.2's: 14.36 mW in each partition and 119.24 mW at the top. The
  partition's run under the patched bench has a record row of its own
  (`trg_lane.width_outside`).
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
| `runs/width_outside.rst` | the change `width_outside`: cuts, spares, layers, masks, figures and its own checks |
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
| `bash .ci/run` | the test command: installs its packages and runs `make ci` (11 to 14 minutes on a clean clone of this machine with an empty HOME, beside sign-off runs) |
| `make ci` | function sign-off with coverage and mutants at both levels, the bank read test and the four-state check, the patched copy's testbench (`make change-bench`), synthesis, partition placement with its equivalence and floorplan checks, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of each and the own checks, then release 1.3's change: the patched copy, the partition's run under the patched bench, the change, its sign-off, its masks and the own checks of the changed top (138 min in the release 1.3 run, most of it the sign-off of the two tops with their DRC) |
| `make handoff` | GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists with and without supply pins, and stand-alone SDC for each mode and corner, in `build/handoff/<level>/`; with `HANDOFF_CHANGE=width_outside` the top's views are release 1.3's |
| `make check-views` | reads the hand-off back and holds the top's Liberty to its routed timing within 20 ps (give the same `HANDOFF_CHANGE`) |
| `make bench` | the twelve testbench runs in Verilator (`make bench-sim` in the simulator) |
| `make own-checks` | four-state simulation of the RTL and of the spare flip-flops in both final netlists, the partition's bank reads against release 1.0 (`runs/bank_reads.rst`), scan flush and capture with the proof of the shift exception, layout targets with the top's 3.3% hold share and the spare pool's reach and share, flat timing, equivalence of both final netlists, hold cells by mode, the SRAM paths beside the offsets, the flow's hold slack against sign-off's and the cells by class |
| `make own-checks-change CHANGE=NAME` | the same own checks on a changed top with the base partition, the RTL ones against the change's patched copy, with the spares that the change used (`doc/metal_change.rst`, `runs/width_outside.rst`) |
| `make clock-path-top` | each cell from a clock port to a partition's clock pin at the top, with its arrival and place, in `build/lluta_trg/clock/path_slow.rpt` |
| `make report-cell-classes` | placed cells and their area by class at every stage of both levels, against the synthesized netlists |
| `make change-lane`, `make change-top` | a metal-only change of a routed level from `eco/CHANGE/` (`CHANGE=width_outside` or `rehearsal`), and `make signoff-change-lane`, `signoff-change-top` its sign-off; `make change-synth`, `change-bench`, `change-cuts-top`, `change-masks-top` and `picture-change-top` the patched copy, its bench, the candidate cuts, the mask report and the picture (`doc/metal_change.rst`) |
| `make recover-area` | area recovery steps on a copy of a finished level, routed again and timed (`RECOVER_LEVEL`, `RECOVER_STEP`) |

Stages are redone when the content of their inputs changes. Each sign-off
run writes to its own folder under `build/signoff`.
