Release 1.3
===========

Release 1.3 is commit ``dfc8741``, and it is signed off. It is release
1.2's layout (commit ``3a20611``) with one metal-only change on the top,
``width_outside`` (``eco/width_outside/``, ``runs/width_outside.rst``),
which adds the trigger setting ``MODE[5]``. Its release run (run 31 in
``runs/runs.rst``) cloned that commit into a fresh folder with an empty
``build/`` and ran one uninterrupted ``make signoff``, which ended SIGNOFF
PASS at ``trg_lane``, at release 1.2's ``lluta_trg``, at the partition
under the patched bench and at the change, with every own check passing on
both tops. ``signoff run --release`` then passed on the partition, release
1.2's top and the change, and ``make handoff HANDOFF_CHANGE=width_outside``
and ``make check-views HANDOFF_CHANGE=width_outside`` passed on the same
build. The commits after ``dfc8741`` change only documents, run records,
the picture of the changed top and ``.ci/run``, which installs NumPy and
SciPy where the first ``python3`` lacks them, and change no build step.

Run 31
------

The run, on the Makefile's thread counts (4 for the partition's layout,
synthesis and simulation, 8 for the top's layout), on 2026-12-21 at
times of day in UTC:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - ``make signoff``, whole
     - 07:18:56
     - 138 min 2 s, exit 0
   * - partition synthesis and layout to GDS
     - 07:18:56
     - 2 min 50 s
   * - partition sign-off
     - 07:21:46
     - 11 min 37 s (DRC 693 s)
   * - top synthesis and layout to GDS
     - 07:33:23
     - 10 min 30 s
   * - top sign-off, the kit's extra DRC rules included
     - 07:43:53
     - 35 min 52 s (DRC 2,147 s)
   * - own checks
     - 08:19:45
     - 7 min 37 s
   * - patched copy and its synthesis
     - 08:27:22
     - 7 s
   * - partition sign-off in the patched copy
     - 08:27:29
     - 14 min 48 s (DRC 885 s)
   * - the change on release 1.2's top, to GDS
     - 08:42:17
     - 1 min 14 s
   * - the change's sign-off, the kit's extra DRC rules included
     - 08:43:31
     - 42 min 24 s (DRC 2,537 s)
   * - the change's masks
     - 09:25:55
     - 7 s
   * - own checks of the changed top
     - 09:26:02
     - 10 min 56 s
   * - partition release bars
     - 08:01:50
     - 7 min 7 s, beside the top's sign-off
   * - release 1.2's top, release bars
     - 08:31:13
     - 14 min 26 s, beside the change's steps
   * - the change's release bars
     - 09:28:50
     - 19 min 28 s, beside the change's recording run
   * - the change's recording run
     - 09:28:50
     - 51 min 40 s
   * - ``make handoff HANDOFF_CHANGE=width_outside``
     - 09:38:54
     - 1 min 23 s
   * - ``make check-views HANDOFF_CHANGE=width_outside``
     - 09:40:17
     - 4 min 4 s

The partition's and the top's final DEFs, and the top's synthesized
netlist, are the same to the byte as those of the development build of
the same commits (run 30). A fresh clone of ``3a20611``, release 1.2's
commit, built with ``make final-lane final-top`` beside this run in 16 min
45 s, gave the same partition and top final DEFs and the same synthesized
top netlist to the byte. Its GDS files differ from this run's as files,
but ``scripts/gds_layers.py`` finds the same shapes on every layer at both
levels. Release 1.2 is therefore still built by its commit, and release
1.3's base is that build.

The end of each whole run in ``make signoff``::

    PASS  drc          3 of 3 items passed, 693 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.125 synth_cells=10758
      die_area_um2=8.9893e+05 core_area_um2=8.7513e+05 cell_area_um2=2.0237e+05 wire_length_um=7.9517e+05
      power_mw=13.537 period_ns=7.5 setup_slack_ns=0.34055 hold_slack_ns=0.042928 timed_endpoints=4820
      exceptions=15 excepted_endpoints=1845 max_delays_ns=7.5
    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2147 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.125 synth_cells=9987
      die_area_um2=5.3873e+06 core_area_um2=1.5582e+06 cell_area_um2=3.2855e+05 wire_length_um=1.9815e+06
      power_mw=114.19 period_ns=7.5 setup_slack_ns=1.2117 hold_slack_ns=0.067513 timed_endpoints=12868
      exceptions=22 excepted_endpoints=3568 max_delays_ns=7.5 die_aspect=1.9997
    SIGNOFF PASS lluta_trg: 31 passed; not applicable: frozen, rebuilt, faults

    PASS  power        4 of 4 items passed, 696 s
    PASS  drc          3 of 3 items passed, 885 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.25 synth_cells=10758
      ... power_mw=14.355 period_ns=7.5 setup_slack_ns=0.34055 hold_slack_ns=0.042928 ...
    SIGNOFF PASS trg_lane.width_outside: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       12 of 12 items passed, 167 s
    PASS  drc          3 of 3 items passed, 2537 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.25 synth_cells=10044
      die_area_um2=5.3873e+06 core_area_um2=1.5582e+06 cell_area_um2=3.2855e+05 wire_length_um=1.9929e+06
      power_mw=119.24 period_ns=7.5 setup_slack_ns=0.51725 hold_slack_ns=0.067513 timed_endpoints=12870
      exceptions=24 excepted_endpoints=3573 max_delays_ns=7.5 die_aspect=1.9997
    SIGNOFF PASS lluta_trg.width_outside: 32 passed; not applicable: rebuilt, faults

The first is the unchanged partition in the patched copy, judged with the
patched bench (``signoff/change/trg_lane.width_outside.toml``), the second
the change. ``runs/width_outside.rst`` (section Sign-off) gives the
change's figures against release 1.2's top.

The own checks of the base in the same ``make signoff``
(``runs/own_checks.rst``) gave the lines of release 1.2's run 29, the two
verdicts being the equivalence checker's on the final netlists::

    check-four-state: PASS
    four_state_spares: 181 checks of 19 spare flip-flops, 0 faults
    four_state_spares: 181 checks of 110 spare flip-flops, 0 faults
    check-bank-reads: PASS
    check-scan: lluta_trg: flush compared 531 bits, 0 mismatches
    check-scan: PASS
    check-targets: PASS lluta_trg hold_share_target: 2.84% (release 1.1 target at most 3.3%)
    check-targets: PASS ir_drop_sum: 0.07% + 0.14% = 0.21% (limit 3%)
    check-targets: PASS
    check-flat-timing: func   slow       1.042      0.187
    check-flat-timing: func   fast       2.590      0.065
    check-flat-timing: shift  slow       2.955      0.231
    check-flat-timing: shift  fast       5.493      0.068
    check-flat-timing: PASS
    Verdict: EQUIVALENT (exit 0) ... scan_en=0                                    (trg_lane)
    Verdict: EQUIVALENT (exit 0) ... scan_en=0, scan_mode=0, scan_in[0]=0 ...     (lluta_trg)
    hold-modes: lluta_trg: func              530 cells      7688 um2  82.5%
    hold-modes: lluta_trg: func and shift    115 cells      1466 um2  15.7%
    hold-modes: lluta_trg: shift              14 cells       163 um2   1.8%
    cell-classes: PASS

The own checks of the changed top (``make own-checks-change
CHANGE=width_outside``), the RTL ones against the patched copy::

    Verdict: EQUIVALENT (exit 0) ... scan_en=0, scan_mode=0, scan_in[0]=0 ...     (changed top against the patched RTL)
    four_state: 2553 clk_smp and 372 clk_ring cycles checked
    four_state: PASS
    four_state_spares: 1 used with the reset tied high, judged from their first load after both resets
    four_state_spares: 375.0 ns spare_20_dff loaded
    four_state_spares: 181 checks of 110 spare flip-flops, 0 faults
    check-scan: lluta_trg: flush compared 531 bits, 0 mismatches
    check-scan: PASS
    check-flat-timing: func   slow       0.517      0.187
    check-flat-timing: func   fast       2.590      0.065
    check-flat-timing: shift  slow       2.955      0.231
    check-flat-timing: shift  fast       5.493      0.068
    hold-modes: lluta_trg: func              530 cells      7688 um2  82.5%
    hold-modes: lluta_trg: func and shift    115 cells      1466 um2  15.7%
    hold-modes: lluta_trg: shift              14 cells       163 um2   1.8%
    hold-gap: fast: sign-off's worst +0.0675 ns at u_clock_reset.u_ring_control.u_scan_en_sync.stage2$_DFF_P_/D, the flow's +0.0675 ns
    cell-classes: lluta_trg change/width_outside  16995   328550 45.80% ...
    check-targets: PASS lluta_trg hold_share_target: 2.84% (release 1.1 target at most 3.3%)
    check-targets: PASS lluta_trg spares_used: 30 spares of 11 groups used, as eco/width_outside/lluta_trg.change names them
    check-targets: lluta_trg clk_ring spare flip-flops: 2 (spare_20_dff spare_22_dff), no clk_ring spare flip-flop is left
    check-targets: PASS ir_drop_sum: 0.07% + 0.15% = 0.22% (limit 3%)
    own-checks-change: PASS equiv-top-change ... PASS check-targets-change (10 of 10)
    signoff: finished with status 0, 09:36:58

The flat timing and the SRAM offset paths of the changed top equal the
base's except the functional setup at the slow corner, +0.517 ns, which is
the change's own worst path, through the spare gate of an in-word
compare. ``make change-masks-top`` gave the layers of
``runs/width_outside.rst`` (section Layers and masks), with::

    gds-layers: PASS only Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 may differ

Release bars
~~~~~~~~~~~~

::

    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release, 7 min 7 s)
    SIGNOFF PASS lluta_trg: 31 passed; not applicable: frozen, rebuilt, faults                 (--release, 14 min 26 s)
    SIGNOFF PASS lluta_trg.width_outside: 32 passed; not applicable: rebuilt, faults         (--release, 19 min 28 s)

Their reports name no open item. The release bars leave the kit's extra
DRC rules out on a design of over 10,000 cells; the whole runs in ``make
signoff`` ran them.

Record
~~~~~~

The rows ``lluta_trg.width_outside`` and ``trg_lane.width_outside`` of
``runs/signoff.csv`` were written by ``signoff run --record`` in the
development build of the release commit's tree (run 30), the change's
power figure in a second recording run with ``--only power``, because the
first recording run started before the partition's run in the copy had
written the report that its ``power``, ``ir``, ``lvs``, ``drc`` and
``levels`` checks read. Run 31's ``record`` checks passed against those
rows at all four configurations. ``signoff run --record`` then ran once on
the change in run 31's build, in a folder of its own beside the change's
release bars: SIGNOFF PASS, 31 checks (a recording run leaves ``record``
out), the kit's extra DRC rules included, in 51 min 40 s. It wrote the 16
figures that run 30 had recorded, so ``runs/signoff.csv`` did not change::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lluta_trg.width_outside: 31 passed; not applicable: rebuilt, faults, record

Hand-off and views
~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_CHANGE=width_outside`` wrote the partition's views
as in release 1.2 and the changed top's GDS, LEF, Liberty and SPEF at the
three corners, both netlists and the stand-alone SDC of each mode and
corner, the functional ones from the top's constraints followed by the
change's own. ``make check-views HANDOFF_CHANGE=width_outside`` read them
back, 45 checks, each passing::

    check-views: PASS sessions: 38 of 38 sessions ended cleanly
    check-views: PASS lluta_trg:gds: top cells lluta_trg, 372 cells, same as build/lluta_trg/change/width_outside/final.gds
    check-views: PASS lluta_trg:supply_netlist: 76796 instances of the netlist, VDD and VSS among the ports
    check-views: PASS lluta_trg:arcs/slow: 840 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest +18.0 ps
    check-views: PASS lluta_trg:constraints/slow/func: 402 input and 436 output slacks, 0 off, 0 timed once, outputs up to 290 ps pessimistic
    check-views: PASS

The stand-alone SDC's outputs are up to 290 ps pessimistic at the top
(249 ps in release 1.2) and 207 ps in the partition, because a plain number
can't keep the shared clock-path credit.

Release 1.2 against release 1.3
-------------------------------

Both columns come from run 31: release 1.2's top is the run's
``lluta_trg``, which equals release 1.2's own build, and release 1.3 is the
change. Release 1.2's run 29 gave the same figures for its top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 1.3 target
   * - cells added, removed, moved or resized
     - -
     - none
     - none
   * - changed masks
     - -
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5 and Via1 to Via4 at most
   * - setup, slow, func (ns), top
     - +1.212
     - +0.517
     - at least 0
   * - setup, every other mode and corner (ns), top
     - +2.201 to +5.493
     - +2.201 to +5.493
     - at least 0
   * - hold, fast, both modes (ns), top
     - +0.068
     - +0.068
     - at least 0
   * - flat timing, setup and hold (ns)
     - +1.042, +0.065
     - +0.517, +0.065
     - at least 0
   * - power at the workload, top with partitions (mW)
     - 114.19 (release 1.2's bench)
     - 119.24 (patched bench, random ``MODE``)
     - at most 125
   * - power of one partition at the workload (mW)
     - 13.54
     - 14.36
     -
   * - top cell area, hold share
     - 328,550 um2, 2.84%
     - 328,550 um2, 2.84%
     - unchanged, at most 3.3%
   * - throughput, latency (cycles)
     - 8.000, 20.125
     - 8.000, 20.250
     - 8, at most 21, in the patched bench
   * - static IR drop, top and partition
     - 0.14% and 0.07%
     - 0.15% and 0.08% (0.077%, patched bench)
     - 3% in all
   * - spare cells used at the top
     - none
     - 30 of 11 groups, no ``clk_ring`` flip-flop left
     -
   * - wire length (um), top
     - 1,981,472
     - 1,992,858
     -
   * - synthesized cells, top
     - 9,987
     - 10,044 (patched RTL, compared by sign-off's ``equiv`` and ``rtl``)
     -

Every specification target of ``README.md`` is met. The latency rises
by an eighth of a cycle because the patched workload's random ``MODE``
changes where the first trigger of a word falls.

Power by group
--------------

From sign-off's ``power`` check at the typical corner with each bench's
workload, in mW, in run 31. At the top the partitions count with their own
runs' power, among the macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Macros
     - Sequential
     - Clock
     - Combinational
     - Total
   * - ``trg_lane``
     - 1.2
     - 0.221
     - 7.740
     - 2.533
     - 3.042
     - 13.537
   * - ``trg_lane``, patched bench
     - 1.3
     - 0.192
     - 8.125
     - 2.532
     - 3.506
     - 14.355
   * - ``lluta_trg``
     - 1.2
     - 85.555
     - 16.778
     - 6.500
     - 5.357
     - 114.190
   * - ``lluta_trg``
     - 1.3
     - 89.309
     - 17.464
     - 6.502
     - 5.967
     - 119.241

The partition's layout is the same in both rows; its power differs by the
workload alone. At the top, 3.27 mW of the 5.05 mW rise is the four
partitions, and the rest the top's own RAMs, registers and logic under the
new workload. The change's 30 spare cells and 78 routed nets add little: the
clock power rose by 0.002 mW.

Not run
-------

* The kit's density rules, left to the chip (``doc/integration.rst``).
* Sign-off's ``rtl`` check of the partition rests 360 of its 5,010 compare
  points on 20,000 random cycles. The equivalence checker's proof of the
  same netlist is complete.
* The four-state run of the gate-level netlists covers the spare
  flip-flops' reset only, the used ones included.
* The release bars leave the kit's extra DRC rules out on a design of over
  10,000 cells. The whole runs in ``make signoff`` ran them.
* Release 1.2's sign-off was not run from its own commit again; its
  levels were rebuilt from ``3a20611`` and compared with run 31's.

