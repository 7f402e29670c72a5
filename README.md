# Lluta-TRG

Lluta-TRG is the two-channel math trigger of an oscilloscope acquisition
ASIC, in IHP SG13G2. It takes two ADC channels as eight signed 8-bit
samples per channel per clock, delays and rotates each channel to a
programmed integer delay, interpolates every sample to a programmed
fractional phase with six-tap filters, forms A minus B or A times B,
compares the result against hysteresis thresholds and qualifies edges and
pulse widths, inside or outside a width range (`MODE[5]`). It makes eight
trigger decisions per clock, locates the first trigger of each word to
1/64 sample and returns the 16-bit math waveform.

It comes as two tops on one partition build. `lluta_trg` delays each
channel by up to 254 words in 256-word delay lines and runs `clk_smp` at
150 MHz (6.666 ns). `lluta_trg_deep` delays by up to 510 words in 512-word
delay lines and runs `clk_smp` at 133 MHz (7.5 ns), because the kit's
512-word RAM reads in 6.62 ns. Both hold four copies of the hardened
partition `trg_lane` and 20 SRAMs: four two-port delay-line RAMs of their
own and sixteen single-port coefficient SRAMs inside the partitions. They
have the same ports, top pins, die and partition row, and the clock trees
are balanced with each delay-line RAM clocked about 1.1 ns early.

![Release 2.0's routed lluta_trg: four partitions along the north, delay-line SRAMs in the south-west of the strip, spare groups ringed](runs/lluta_trg_routed.png)

The derivative's routed layout, with its four RAMs in one row along the
south edge, is in `runs/lluta_trg_deep_routed.png`.

## Status

Release 2.1 is commit `2b363f4`, and it is signed off at all three levels.
It adds `lluta_trg_deep` beside release 2.0's `lluta_trg`. One RTL source
serves both tops: the derivative takes its depth package, its 512-word RAM
wrapper and its top from `rtl/deep/` through its own file list
(`rtl/rtl_deep.f`), and `lluta_trg` elaborates exactly as before. At this
head `lluta_trg`'s and `trg_lane`'s synthesized netlists and final DEFs
are those of release 2.0 (`f926d7c`) byte for byte, and their GDS files
hold the same layout (`runs/release_2_1.rst`, section Base against release
2.0).

Its release run (run 36, `runs/release_2_1.rst`) cloned the commit with an
empty `build/` and ran one uninterrupted `make signoff` in 89 min 13 s,
exit 0: SIGNOFF PASS at `trg_lane` (29 checks), `lluta_trg` (30) and
`lluta_trg_deep` (30), with every own check of both tops passing. The
release bars (`signoff run --release`) then passed at all three levels,
and `make handoff` and `make check-views` passed on the views of all three,
the derivative's at 7.5 ns. The commits after `2b363f4` change documents,
run records and the view read-back script, and no build step.

Release 2.0 is commit `f926d7c` (`runs/release_2_0.rst`). Releases 1.0 to
1.3 are the first 133 MHz grade, each at its commit and signed off against
that grade's limits: release 1.3 `dfc8741`, release 1.2 `3a20611`, release
1.1 `8e732d5` and release 1.0 `8e292a4` (`runs/release_1_*.rst`).

### `lluta_trg_deep` (release 2.1, runs 35 and 36)

| Figure | Target | Measured |
| --- | --- | --- |
| `clk_smp` period | 7.5 ns in every constraint of the derivative | 7.5 ns in its design file, both modes' constraints, the bench recipe and every one-period bound |
| Function | 512 words, `D` 0 to 510, 511 refused, the base's fields unchanged | as specified; `DELAY_A` and `DELAY_B` bit 11 holds `D[8]` (`doc/interface.rst`) |
| Throughput, trigger latency | 8, at most 21 at every `D` | 8, 20.25 (run `workload`, with delays up to 510) |
| Setup and hold, both modes, every corner | at least 0 | +0.491 / +0.072 ns; flat with the partition +0.491 / +0.057 ns (`make check-flat-timing`) |
| RAM offsets | at most 1.5 ns each, listed with paths and hold | 1.129 to 1.146 ns at the slow corner, read setup +0.854 ns, hold beside at the fast corner +0.285 ns (`doc/clock_offsets.rst`) |
| Insertion, skew | at most 5.1 ns, 0.8 ns | 3.87 (`clk_smp`) / 4.02 (`clk_ring`) ns, 0.13 ns |
| Top's routed cell area | at most 375,000 um2, the growth derived | 358,803 um2 (`doc/floorplan.rst`, section Deep-delay top) |
| Power at the workload, with the partitions | at most 140 mW, by group | 138.49 mW (`make check-targets` lists it by group) |
| Hold-buffer share | at most 3.3% | 2.68% (9,605 of 358,803 um2) |
| IR drop | at most 1.5% per level, 3% in all | 0.17% at the top, 0.28% with the partition |
| Spare pool | within 200 um, at most 3% | 52 groups within 184.0 um, 1.81% of the cell area |
| Die, top pins, partitions, SRAMs | as release 2.0, 20 SRAMs | the same die and all 476 pin shapes (`make check-top-pins`), the same partition build, 20 SRAMs |

### `lluta_trg` (release 2.0, run 34; signed off again in run 36 with the same figures)

| Figure | Target | Measured |
| --- | --- | --- |
| `clk_smp` period | 6.666 ns in every constraint | 6.666 ns |
| Setup and hold, both modes, every corner | at least 0 | +0.845 / +0.044 ns top, +0.181 / +0.041 ns partition, +0.329 / +0.046 ns flat |
| Throughput, trigger latency | 8, at most 21 | 8.000, 20.125 |
| Power at the workload, partition / top with partitions | at most 17.5 / 140 mW | 16.15 / 133.31 mW |
| Routed cell area, partition / top | at most 212,500 / 345,000 um2 | 201,371 / 325,213 um2 |
| Hold-buffer share, partition / top | at most 3.3% | 0.60% / 2.72% |
| Partition utilization | 52% at the floorplan, placed inside the derived window | 52%, 54.7% placed inside 51% to 56% |
| Insertion, skew, offsets | at most 5.1 and 2.7 ns, 0.8 ns, 1.5 ns each | 3.97 / 4.22 ns top, 2.25 / 2.19 ns partition; 0.24 and 0.13 ns; 1.05 ns (RAMs) and 0.96 ns (banks) |
| IR drop | 3% in all, 1.5% per level | 0.17% top, 0.12% partition, 0.28% in all |
| Spare pool | within 200 um, at most 3% | 184.3 um and 187.9 um, 2.66% and 2.36% |

| Target of the specification | `lluta_trg` | `lluta_trg_deep` |
| --- | --- | --- |
| Sample bus in, outputs, ring | met in both modes and at every corner | met in both modes and at every corner |
| Hold buffers under 10% of cell area per level | 2.72% top, 0.60% partition | 2.68% top, the same partition |
| Outline at 2:1, at most 5,388,000 um2 | 5,387,337 um2 at 1.9997 | the same die |
| Layers | as specified | as specified |
| Function sign-off: bench, coverage, mutants | pass, coverage 100% | pass, coverage 100% of lines and branches, mutants 29 of 30 and 17 of 20 |

## Closed and open

Closed in release 2.1: the derivative's limits in `signoff/`, its
specification and register bit, one RTL source for both tops with the
base's netlists and DEFs unchanged, the model with the depth as a
parameter and one testbench for both tops (`make bench-deep`), the trial
with its path lists (`runs/deep_trial.rst`), the RAM row floorplan and the
growth derived in `doc/floorplan.rst`, the derivative's layout, offsets,
spare pool and sign-off figures, the own checks on the derivative (`make
own-checks-deep`), its hand-off views (`make handoff-deep`) and the review
cases H1 to H7 (`doc/design_review.rst`).

Open:

- The bench does not check that the blanking after a decrease of `D` is
  no longer than needed, and a fault in the 512-bit history's reset barely
  shows at the ports, because the blanking covers the history's refill.
- The bench has no run with `rst_smp_n` asserted during an apply
  (`doc/interface.rst`, section Requests that meet). Its window for an
  implied apply's load ends 48 `clk_smp` cycles after the pin rises (320 ns
  in `lluta_trg`, 360 ns in `lluta_trg_deep`), six to seven `clk_ring`
  cycles. An implied apply that waits for such an apply's handshake to end
  may load later than that, so a run of that case may need the window
  widened first.
- The bench's timing windows are wider than the plan's cycle counts. It
  accepts `STATUS[0]` falling 3.5 to 12.5 `clk_ring` periods after node 0
  takes an `APPLY` frame, where the plan (section Configuration apply)
  gives the seventh cycle. It does not check the five-cycle bound on an
  implied apply that starts on the third edge. It does not check directly
  that the valid words after a restarted blanking draw only on samples
  taken after the load: it checks their values against the latest load's
  settings, and it checks that their source words are valid.
- Sign-off's mutant check leaves survivors that change no port: in the
  partition's bank logic and `u_lane0`'s sample-reset stage 2, at both
  tops. The partition test `make check-bank-reads` fails on a patch of
  each (`runs/mutants.rst`, `runs/bank_reads.rst`).
- Sign-off's `rtl` check of the partition rests 360 of its 5,010 compare
  points on random simulation. The equivalence checker's proof of the same
  netlist is complete (`make equiv-lane-final`).
- The scan capture check samples the clock phases up to 5.7 ns, so the last
  1.8 ns of the derivative's 7.5 ns period is not sampled.
  `make report-hold-untimed` covers the base levels only.
- Metal density and fill are left to the chip, and the kit's density rules
  were not run (`doc/integration.rst`).
- The change stage's rehearsal is not part of `make signoff` and was not run
  on the derivative (`doc/metal_change.rst`).
- The four-state check of the RTL takes each bank's primed flag from RTL
  semantics. The gate-level four-state run covers the spare flip-flops'
  reset only.

### At this head

Commit `207317b` changes the specification where requests meet, and the
testbench. Its `apply` run now checks the restarted blanking after a
second load on both tops (`runs/own_checks.rst`, section Testbench against
faults of the RTL). One `make signoff` of `207317b` in a fresh clone with
an empty `build/` (run 38, 69 min, exit 0) gave SIGNOFF PASS at `trg_lane`
(30 checks), `lluta_trg` (31) and `lluta_trg_deep` (31), with every own
check of both tops passing. Its six synthesized netlists and final DEFs
have run 36's md5 sums. Run 37, on `58c82af` with the earlier bench, gave
the same results. `bash .ci/run` passed on a clean clone of `207317b` in
12 min 15 s. The commits after `207317b` change documents and run records
only, and no sign-off run was made on them. The release bars and hand-off
were not run again.
`signoff/lluta_trg_tall.limits.toml` stands with the other limits, but no
`lluta_trg_tall` level is built yet.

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
| `runs/release_2_1.rst` | release 2.1: the base against release 2.0, `lluta_trg` against `lluta_trg_deep`, the derivative's worst paths and its release run |
| `runs/deep_trial.rst` | the derivative's trial: synthesis by unit, paths by unit and stage at placement, and the decision to freeze its RTL |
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
| `bash .ci/run` | the test command: installs its packages and runs `make ci` (9 min 57 s on a clean clone of this machine with an empty HOME, 13 min 27 s beside sign-off runs) |
| `make ci` | function sign-off with the lock, design, bench, coverage and mutants at all three levels side by side, the bank read test and the four-state check, synthesis, partition placement with its equivalence and floorplan checks, early sign-off of every level |
| `make signoff` | every level from RTL to GDS, the whole sign-off of each and the own checks of both tops; the two tops build and sign off side by side after the partition, each into `build/signoff/make_<top>.log` (89 min in the release 2.1 run) |
| `make handoff` | GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists with and without supply pins, and stand-alone SDC for each mode and corner (6.666 ns for `lluta_trg`, 7.5 ns for `lluta_trg_deep`), in `build/handoff/<level>/`; `make handoff-deep` the derivative's alone; with `HANDOFF_CHANGE=NAME` the top's views are those of a metal-only change |
| `make check-views` | reads the hand-off back and holds the top's Liberty to its routed timing within 20 ps (give the same `HANDOFF_CHANGE`) |
| `make bench`, `make bench-deep` | the twelve testbench runs in Verilator on `lluta_trg` at 6.666 ns or on `lluta_trg_deep` at 7.5 ns (`make bench-sim` runs the base's in the simulator) |
| `make own-checks` | the top's pins against release 1.3's, four-state simulation of the RTL and of the spare flip-flops in both final netlists, the partition's bank reads against release 1.0 (`runs/bank_reads.rst`), scan flush and capture with the proof of the shift exception, layout targets with the top's 3.3% hold share and the spare pool's reach and share, flat timing, equivalence of both final netlists, hold cells by mode, the SRAM paths beside the offsets, the flow's hold slack against sign-off's and the cells by class |
| `make own-checks-deep` | the same own checks on `lluta_trg_deep` with the base partition, each run to its end, results in `build/checks/lluta_trg_deep/results.txt` |
| `make own-checks-change CHANGE=NAME` | the same own checks on a changed top with the base partition, the RTL ones against the change's patched copy, with the spares that the change used (`doc/metal_change.rst`, `runs/width_outside.rst`) |
| `make check-bench-faults`, `make check-bench-faults-deep` | applies each fault of `tests/cases/width_outside_*.patch`, or of `tests/cases/deep_*.patch` with the derivative's bench, to a copy of the RTL and requires the testbench to fail on it |
| `make report-unit-paths`, `make report-unit-paths-deep` | the worst setup path into each unit and stage of a level's stage database, and its 20 worst endpoints (`UNIT_STAGE`, `4_place` by default) |
| `make report-unit-areas` | each unit whose size follows the delay-line depth, synthesized alone at 256 and 512 words |
| `make clock-path-top` | each cell from a clock port to a partition's clock pin at the top, with its arrival and place, in `build/lluta_trg/clock/path_slow.rpt` |
| `make report-cell-classes` | placed cells and their area by class at every stage of both levels, against the synthesized netlists |
| `make change-lane`, `make change-top` | a metal-only change of a routed level from `eco/CHANGE/` (`CHANGE=rehearsal` at this head), and `make signoff-change-lane`, `signoff-change-top` its sign-off; `make change-synth`, `change-bench`, `change-cuts-top`, `change-masks-top` and `picture-change-top` a functional change's patched copy, its bench, the candidate cuts, the mask report and the picture (`doc/metal_change.rst`) |
| `make recover-area` | area recovery steps on a copy of a finished level, routed again and timed (`RECOVER_LEVEL`, `RECOVER_STEP`) |

Stages are redone when the content of their inputs changes. Each sign-off
run writes to its own folder under `build/signoff`.
