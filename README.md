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

Release 1.1 is commit `8e732d5`, and it is signed off: one uninterrupted
`make signoff` from a fresh clone of that commit, with an empty `build/`,
ended SIGNOFF PASS at `trg_lane` (30 checks) and at `lluta_trg` (31 checks,
with the kit's main and extra DRC rules, the outline goals, the release
targets and the partition's own run judged), and every own check passed.
The release bars of `signoff run --release` passed at both levels, and
`make handoff` and `make check-views` rebuilt and read back every view
(`runs/release_1_1.rst`). Release 1.0 is commit `8e292a4`
(`runs/release_1_0.rst`) and still builds from that commit.

Release 1.1 keeps release 1.0's function, ports, floorplan, clocks and
limits, and recovers power and area:

- Each coefficient bank reads only after a reset, a phase change or a
  write, on the same `clk_smp` edge as release 1.0 read the same word, so
  every word's coefficients are unchanged (`doc/plan.rst`, section
  Coefficient loading; `runs/rtl_freeze.rst`, `runs/bank_reads.rst`).
- The shift constraints leave the D pins of the shifting scan flip-flops
  untimed, with a structural proof in `make check-scan`
  (`runs/shift_d_pins.rst`).
- The flow times its routed levels on OpenROAD's extraction, as sign-off
  does, and repairs hold to a margin set from the gap that remains
  (`runs/extraction.rst`).
- Ties are shared among up to eight loads (`runs/cell_classes.rst`).

Every figure below comes from the release 1.1 run (run 25 in
`runs/runs.rst`), commit `8e732d5`. `runs/signoff.csv` holds sign-off's
recorded figures.

| Release target | Release 1.0 | Target | Release 1.1 |
| --- | --- | --- | --- |
| Power at the workload, `trg_lane` | 34.56 mW | at most 18 mW | 13.33 mW |
| Power at the workload, `lluta_trg` with its partitions | 197.28 mW | at most 125 mW | 112.23 mW |
| Top cell area | 347,158 um2 | at most 337,600 um2 | 315,263 um2 |
| Top hold-buffer share | 5.95% | at most 3.3% | 2.66% |

| Target | Specification | Measured |
| --- | --- | --- |
| Setup at slow (1.08 V, 125 C), 5% OCV, 225 ps | slack at least 0 at 7.5 ns | +0.954 ns top, +0.308 ns partition |
| Hold at fast (1.32 V, -40 C), 50 ps | slack at least 0 | +0.073 ns top, +0.041 ns partition |
| Flat timing across the hierarchy | slack at least 0 | +0.802 ns setup, +0.027 ns hold (`make check-flat-timing`) |
| Sample bus in, outputs, ring | 3.4/0.4 ns, 3.0/0.3 ns, 20/20 ns | met in both modes and at every corner |
| Insertion delay | at most 5.1 ns top, 2.7 ns partition | 3.78 ns (`clk_smp`), 3.83 ns (`clk_ring`) top; 2.24 ns partition |
| Skew without offset | at most 0.8 ns | 0.27 ns top, 0.13 ns partition |
| Scheduled offsets | at most 1.5 ns each, listed | RAMs 0.96 ns ahead (top), banks 0.95 to 0.96 ns ahead (partition), `doc/clock_offsets.rst` |
| Hold buffers | under 10% of cell area per level | 2.66% top (8,379 of 315,263 um2), 0.42% partition (820 of 196,501 um2) |
| Outline | partition at most 899,000 um2, top at most 5,388,000 um2 at 2:1 | 898,932 um2; 5,387,299 um2 at 1.9997 |
| Partition utilization | 52% | 52.0% at the floorplan, 54.8% routed |
| Channels between partitions | at most 30 um | 20.16 um channels and gutters |
| Layers | partition Metal1 to Metal5, grid on Metal5 and TopMetal1; top to TopMetal1, power on TopMetal2 | as specified |
| Static IR drop | 3% in all, 1.5% per level | 0.16% top, 0.09% partition, 0.25% in all |
| Throughput | 8 decisions per clock | 8.000 (run `workload`) |
| Trigger latency | at most 21 cycles | 20.125 (run `workload`) |
| Size | about 69,000 placed cells, 24,000 unique | 68,529 placed (4 x 13,140 + 15,969); synthesis 10,709 partition and 10,009 top |
| Function sign-off | bench, coverage, mutants | pass at both levels, coverage 100% of lines and branches; survivors listed in `runs/mutants.rst` |

## Closed and open

Closed in release 1.1: the four release targets above, the bank reads on
change with the partition test that counts every read
(`make check-bank-reads`), the shift-mode timing of the scan flip-flops'
data pins with its proof, the flow's extraction brought to sign-off's with
the hold gap measured by endpoint (`make report-hold-gap`), the placed cells
accounted by class (`make report-cell-classes`), and the review cases P1 to
P4 (`doc/design_review.rst`).

Open:

- Sign-off's mutant check leaves survivors that change no port: five in
  the partition's bank logic, three at the top, and `u_lane0`'s
  sample-reset stage 2 without its asynchronous reset. The sign-off bench
  may not reach inside the design, so it can't see them. The partition
  test `make check-bank-reads` fails on a patch of each
  (`runs/mutants.rst`, `runs/bank_reads.rst`).
- The partition is 54.8% utilized after routing against the planned 52%.
  The registers, the repair buffers that slew, load and setup need, and the
  clock tree bound the rest (`runs/cell_classes.rst`).
- Metal density and fill are left to the chip, and the kit's density rules
  were not run (`doc/integration.rst`).
- Sign-off's `rtl` check of the partition rests 360 of its 5,008 compare
  points on random simulation. The equivalence checker's proof of the same
  netlist is complete (`runs/equiv_top.rst`).
- The four-state check takes the primed flag of each bank from RTL
  semantics, in which an unknown `win_valid` never sets it. A four-state
  run of the gate-level netlist was not made. Sign-off's gate-level runs
  start from random states and from all ones.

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
installed sign-off command `signoff`, and the in-house synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`. Only `signoff` signs the design off. `build/` is created
by the first make call; on a development machine it can be a link to a
folder under `/var/cache`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: installs its packages and runs `make ci` (about 8 minutes) |
| `make ci` | function sign-off with coverage and mutants at both levels, the bank read test and the four-state check, synthesis, partition placement with its equivalence and floorplan checks, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of each, and the own checks (52 minutes in the release 1.1 run, most of it the top's sign-off with its DRC) |
| `make handoff` | GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists with and without supply pins, and stand-alone SDC for each mode and corner, in `build/handoff/<level>/` |
| `make check-views` | reads the hand-off back and holds the top's Liberty to its routed timing within 20 ps |
| `make bench` | the twelve testbench runs in Verilator (`make bench-sim` in the simulator) |
| `make own-checks` | four-state simulation, the partition's bank reads against release 1.0 (`runs/bank_reads.rst`), scan flush and capture with the proof of the shift exception, layout targets with the top's 3.3% hold share, flat timing, equivalence of both final netlists, hold cells by mode, the SRAM paths beside the offsets, the flow's hold slack against sign-off's and the cells by class |
| `make report-cell-classes` | placed cells and their area by class at every stage of both levels, against the synthesized netlists |
| `make recover-area` | area recovery steps on a copy of a finished level, routed again and timed (`RECOVER_LEVEL`, `RECOVER_STEP`) |

Stages are redone when the content of their inputs changes. Each sign-off
run writes to its own folder under `build/signoff`.
