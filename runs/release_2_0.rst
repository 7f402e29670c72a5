Release 2.0
===========

Release 2.0 is commit ``f926d7c``, and it is signed off. It is the 150 MHz
grade of Lluta-TRG: release 1.3's function, with ``MODE[5]`` folded into the
RTL, model and testbench, at the same pipeline depth, ports, top pins,
outline, floorplan, macro places, ``TAPS = 6`` and SRAMs, with ``clk_smp`` at
6.666 ns in every constraint and both levels synthesized and laid out anew.
No RTL change was needed, because both levels met the period at placement
(``runs/speed_grade.rst``).

Its release run (run 34 in ``runs/runs.rst``) cloned the commit into a
fresh folder beside the project with an empty ``build/`` and ran one
uninterrupted ``make signoff``, which ended SIGNOFF PASS at ``trg_lane`` and
at ``lluta_trg`` with every own check passing. ``signoff run --release``
then passed at both levels, and ``make handoff`` and ``make check-views``
passed on the same build. The commits after ``f926d7c`` change only
documents and run records, and no build step.

Run 34
------

The run, on the Makefile's thread counts (4 for the partition's layout,
synthesis and simulation, 8 for the top's layout), on 2026-12-21 at times
of day in UTC:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - ``make signoff``, whole
     - 14:24:57
     - 80 min 7 s, exit 0
   * - partition synthesis and layout to GDS
     - 14:24:57
     - 2 min 58 s
   * - partition sign-off
     - 14:27:55
     - 12 min 22 s (DRC 738 s)
   * - top synthesis and layout to GDS
     - 14:40:17
     - 11 min 14 s
   * - top sign-off, the kit's extra DRC rules included
     - 14:51:31
     - 44 min 34 s (DRC 2,668 s)
   * - own checks
     - 15:36:05
     - 8 min 59 s
   * - release bars, both levels side by side
     - 15:45:04
     - 13 min 37 s (partition), 18 min 16 s (top)
   * - ``make handoff``
     - 16:03:24
     - 52 s
   * - ``make check-views``
     - 16:04:16
     - 2 min 6 s

The synthesized netlists and the final DEFs of both levels are the same to
the byte as those of the development build (run 33), whose figures the
guides give, and the record check compared every figure with the rows that
run 33 wrote. The GDS files differ from run 33's as files.

The end of each whole run in ``make signoff``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 738 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.125 synth_cells=10807
      die_area_um2=8.9893e+05 core_area_um2=8.7513e+05 cell_area_um2=2.0137e+05 wire_length_um=8.0674e+05
      power_mw=16.146 period_ns=6.666 setup_slack_ns=0.18118 hold_slack_ns=0.041432 timed_endpoints=4820
      exceptions=15 excepted_endpoints=1845 max_delays_ns=6.666
    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2668 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.125 synth_cells=10103
      die_area_um2=5.3873e+06 core_area_um2=1.5582e+06 cell_area_um2=3.2521e+05 wire_length_um=1.918e+06
      power_mw=133.31 period_ns=6.666 setup_slack_ns=0.84496 hold_slack_ns=0.044348 timed_endpoints=12879
      exceptions=22 excepted_endpoints=3573 max_delays_ns=6.666 die_aspect=1.9997
    SIGNOFF PASS lluta_trg: 31 passed; not applicable: frozen, rebuilt, faults

The own checks in the same ``make signoff`` (``runs/own_checks.rst``) gave
the lines of run 33, each passing::

    check-four-state: PASS
    check-four-state-spares: PASS
    check-bank-reads: PASS
    check-scan: lluta_trg: flush compared 544 bits, 0 mismatches
    check-scan: PASS
    check-targets: PASS lluta_trg hold_share_target: 2.72% (release 1.1 target at most 3.3%)
    check-targets: PASS ir_drop_sum: 0.12% + 0.17% = 0.28% (limit 3%)
    check-targets: PASS trg_lane power: 16.15 mW (limit 17.5)
    check-targets: PASS power_sum: top's own 68.71 mW + 4 x 16.15 mW = 133.29 mW (limit 140, sign-off's top figure 133.31 mW)
    check-targets: PASS
    check-flat-timing: func   slow       0.329      0.131
    check-flat-timing: func   fast       2.303      0.046
    check-flat-timing: shift  slow       2.223      0.230
    check-flat-timing: shift  fast       4.697      0.050
    check-flat-timing: PASS
    Verdict: EQUIVALENT (exit 0) ... scan_en=0                                    (trg_lane)
    Verdict: EQUIVALENT (exit 0) ... scan_en=0, scan_mode=0, scan_in[0]=0 ...     (lluta_trg)
    hold-modes: lluta_trg: func              549 cells      7628 um2  86.1%
    cell-classes: PASS
    check-top-pins: PASS die area and 476 pin shapes as in tests/cases/lluta_trg_pins_release_1_3.txt

Release bars
~~~~~~~~~~~~

::

    PASS  drc          3 of 3 items passed, 705 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)
    PASS  drc          3 of 3 items passed, 1095 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS lluta_trg: 31 passed; not applicable: frozen, rebuilt, faults           (--release)

Both reports mark the run as a release and name no open item, and their
figures equal those of the whole runs. The release bars leave the kit's
extra DRC rules out on a design of over 10,000 cells, and the whole runs
in ``make signoff`` ran them.

Record
~~~~~~

The rows ``trg_lane`` and ``lluta_trg`` of ``runs/signoff.csv`` were written
by ``signoff run --record`` in the development build (run 33), and run 34's
``record`` checks passed against them at both levels. After the hand-off,
``signoff run --record`` ran once at each level on run 34's build, in
folders of their own, from 16:09 (partition, 14 min) and 16:23 (top,
34 min): SIGNOFF PASS with 29 and 30 checks, since a recording run leaves
``record`` out. They wrote the 15 and 16 figures that run 33 had recorded,
so ``runs/signoff.csv`` did not change::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trg_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lluta_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

Hand-off and views
~~~~~~~~~~~~~~~~~~

``make handoff`` wrote both levels' GDS, LEF, Liberty and SPEF at the three
corners, both netlists and the stand-alone SDC of each mode and corner,
every one with ``clk_smp`` at 6.666 ns (``create_clock -name clk_smp
-period 6.6660`` in each SDC). ``make check-views`` read them back, 46
checks, each passing, among them::

    check-views: PASS sessions: 38 of 38 sessions ended cleanly
    check-views: PASS lluta_trg:gds: top cells lluta_trg, 371 cells, same as build/lluta_trg/final.gds
    check-views: PASS lluta_trg:supply_netlist: 76592 instances of the netlist, VDD and VSS among the ports
    check-views: PASS lluta_trg:arcs/slow: 840 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest -8.5 ps
    check-views: PASS trg_lane:arcs/fast: 764 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest -1.8 ps
    check-views: PASS lluta_trg:constraints/slow/func: 402 input and 436 output slacks, 0 off, 0 timed once, outputs up to 297 ps pessimistic
    check-views: PASS trg_lane:constraints/slow/func: 546 input and 216 output slacks, 0 off, 0 timed once, outputs up to 152 ps pessimistic
    check-views: PASS

The stand-alone SDC's outputs are up to 333 ps pessimistic at the top (in
shift at the slow corner) and 172 ps in the partition, because a plain
number can't keep the clock-path credit that launch and capture share.
Each partition timing view was written in a session of its own for its
corner.

Worst paths
-----------

The worst path of each level, mode and corner, from sign-off's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of run 34. The slow corner
is 1.08 V and 125 C, typical 1.2 V and 25 C, fast 1.32 V and -40 C. The
partition is timed alone, against its port budgets.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - ``trg_lane``
     - func
     - slow
     - +0.181
     - ``rst_smp_n`` to ``u_in_reset_sync.stage1`` (recovery)
     - +0.163
     - ``win_a[10]`` to ``u_lane_input.window_a[10]``
   * - ``trg_lane``
     - func
     - typical
     - +0.582
     - ``g_position[0].u_threshold_compare.math[14]`` to ``lane_math[14]``
     - +0.103
     - ``ring_in_address[1]`` to ``u_coef_request.hold_entry[1]``
   * - ``trg_lane``
     - func
     - fast
     - +0.707
     - ``g_position[0].u_threshold_compare.math[14]`` to ``lane_math[14]``
     - +0.041
     - ``ring_in_address[1]`` to ``u_coef_request.hold_entry[1]``
   * - ``trg_lane``
     - shift
     - slow
     - +8.740
     - ``scan_lockup_6`` to ``scan_out[6]``
     - +0.173
     - ``rst_smp_n`` to ``u_in_reset_sync.stage2`` (removal)
   * - ``trg_lane``
     - shift
     - typical
     - +9.143
     - ``scan_lockup_6`` to ``scan_out[6]``
     - +0.086
     - ``rst_smp_n`` to ``u_in_reset_sync.stage2`` (removal)
   * - ``trg_lane``
     - shift
     - fast
     - +9.382
     - ``scan_lockup_6`` to ``scan_out[6]``
     - +0.044
     - ``rst_smp_n`` to ``u_in_reset_sync.stage2`` (removal)
   * - ``lluta_trg``
     - func
     - slow
     - +0.845
     - ``u_config_shadow.shadow_word[21]`` to
       ``u_edge_qualifier.numerator[14]``, a width compare into the
       locator's numerator
     - +0.225
     - ``ring_in_valid`` to ``u_ring_node.ring_out_valid``
   * - ``lluta_trg``
     - func
     - typical
     - +1.913
     - ``scan_lockup_6`` to ``u_lane0`` (``scan_in``, one-period bound)
     - +0.110
     - ``ring_in_valid`` to ``u_ring_node.ring_out_valid``
   * - ``lluta_trg``
     - func
     - fast
     - +2.359
     - ``scan_lockup_3`` to ``u_lane0`` (``scan_in``, one-period bound)
     - +0.044
     - ``ring_in_command[1]`` to ``u_ring_node.ring_out_status[0]``
   * - ``lluta_trg``
     - shift
     - slow
     - +2.223
     - ``u_clock_reset.u_smp_control.capture_enable`` to the clock gate
     - +0.230
     - ``u_clock_reset.u_ring_control.u_scan_en_sync.stage1`` to ``stage2``
   * - ``lluta_trg``
     - shift
     - typical
     - +3.825
     - the same
     - +0.128
     - the same
   * - ``lluta_trg``
     - shift
     - fast
     - +4.697
     - the same
     - +0.068
     - the same

The partition's worst setup path is the one-period bound from ``rst_smp_n``
into the ring side's in-reset synchronizer, under the pin's own input delay
of 3.8 ns (``doc/floorplan.rst``, section Budgets from the period). Flat
timing, which times the top's real reset distribution instead of that
budget, gives +0.329 ns as the worst functional setup across the hierarchy.
The top's worst functional path is the in-word width compare of the trigger
locator's numerator, one of the plan's suspects, at +0.845 ns after the
tree.

Release 1.3 against release 2.0
-------------------------------

Release 1.3's figures are those of its run 31 at 7.5 ns
(``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (133 MHz)
     - Release 2.0 (150 MHz)
     - Release 2.0 target
   * - ``clk_smp`` period, one-period bounds
     - 7.5 ns
     - 6.666 ns
     - 6.666 ns in every constraint
   * - setup, slow, func (ns), top and partition
     - +0.517 and +0.341
     - +0.845 and +0.181
     - at least 0
   * - hold, fast, both modes (ns), top and partition
     - +0.068 and +0.043
     - +0.044 and +0.041
     - at least 0
   * - flat timing, setup and hold (ns)
     - +0.517, +0.065
     - +0.329, +0.046
     - at least 0
   * - throughput, latency (cycles)
     - 8.000, 20.250
     - 8.000, 20.125
     - 8, at most 21, no added stage
   * - power at the workload (mW), partition and top with partitions
     - 14.36 and 119.24
     - 16.15 and 133.31
     - at most 17.5 and 140
   * - routed cell area (um2), partition and top
     - 202,373 and 328,550
     - 201,371 and 325,213
     - at most 212,500 and 345,000
   * - hold-buffer share, partition and top
     - 0.84% and 2.84%
     - 0.60% and 2.72%
     - at most 3.3%
   * - partition utilization, floorplan and placed
     - 52.0% and 54.9%
     - 52.0% and 54.7%
     - 52% and inside 51% to 56%
   * - insertion at the slow corner (ns), top ``clk_smp`` and ``clk_ring``, partition
     - 3.82, 4.14 and 2.24
     - 3.97, 4.22 and 2.25
     - at most 5.1 and 2.7
   * - skew among registers, slow (ns), top and partition
     - 0.22
     - 0.24 and 0.13
     - at most 0.8
   * - offsets at the slow corner (ns), top RAMs and banks
     - 0.97 at most
     - 1.05 and 0.96
     - at most 1.5 each, listed
   * - spare pool, farthest cell and share, partition and top
     - 180.6 and 184.3 um, 2.35% and 2.64% (release 1.2's pool)
     - 187.9 and 184.3 um, 2.36% and 2.66%
     - within 200 um, at most 3%
   * - static IR drop, partition and top
     - 0.08% and 0.15%
     - 0.12% and 0.17%
     - 3% in all
   * - synthesized cells, partition and top (sign-off's count)
     - 10,758 and 10,044
     - 10,807 and 10,103
     -
   * - wire length (um), top
     - 1,992,858
     - 1,917,955
     -

The insertion and skew figures are those of ``make clock-report-lane`` and
``make clock-report-top`` on run 33's levels, which run 34 repeats to the
byte (``doc/clock_offsets.rst``). Sign-off's own skew figure, taken over
the top's registers and the partitions' pins, is 0.361 ns at the top and
0.137 ns in the partition.

Release 1.3's bench ran at 7.5 ns and release 2.0's at 6.666 ns, with the
same testbench, model, seed and runs. The workload's worst latency was
20.250 cycles there and is 20.125 here. Both lie under the plan's worst
case of 20.25 (``doc/plan.rst``, section Outputs) and the limit of 21.

Power by group
--------------

From sign-off's ``power`` check at the typical corner with the bench's
workload at 6.666 ns, in mW, in run 34. At the top the partitions count
with their own run's power, among the macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Sequential
     - Clock
     - Combinational
     - Total
   * - ``trg_lane``
     - 0.214
     - 9.159
     - 3.032
     - 3.741
     - 16.146
   * - ``lluta_trg``
     - 100.431
     - 19.832
     - 6.737
     - 6.310
     - 133.310

``make check-targets`` gives the top's own cells and RAMs 68.71 mW, and
four partitions at 16.15 mW bring the sum to 133.29 mW against the limit
of 140 mW. The partition's 1.79 mW rise over release 1.3's 14.36 mW is
mostly sequential and clock power, which scale with the clock frequency.

Release 1.3 rebuilt
-------------------

Release 1.3 stays buildable from its commit. A fresh clone of ``dfc8741``
with an empty ``build/`` ran ``make final-lane final-top`` and then ``make
change-synth change-top CHANGE=width_outside``, beside run 34 from 14:25:19
to 14:41:16 (15 min 57 s), both exit 0. Its final checksums (md5):

.. list-table::
   :header-rows: 1

   * - File
     - md5
   * - ``build/trg_lane/final.def``
     - ``1b0b5d71958397d273827ba005a93eca``
   * - ``build/lluta_trg/final.def`` (release 1.2's top)
     - ``69adde2d2ddb4317a155442c529330a2``
   * - ``build/lluta_trg/change/width_outside/final.def`` (release 1.3)
     - ``6ae49cb0f175d91da270778b2be74b71``
   * - ``build/trg_lane/final.gds``
     - ``10cb2847152a2509e008cb777d3dcb76``
   * - ``build/lluta_trg/final.gds``
     - ``0b628f40db52d165c03296540641408d``
   * - ``build/lluta_trg/change/width_outside/final.gds``
     - ``b09f12e2bd6d1dbc1f697857ffae0bd9``

Two more fresh clones of ``dfc8741``, built the same way earlier the same
day, gave the same three DEFs to the byte. Their GDS files differ from
these as files, but ``scripts/gds_layers.py`` finds the same shapes on every
layer of all three. Release 1.3's sign-off needs the 133 MHz limits, which
the current sign-off limits no longer hold, so it was not run from
``dfc8741`` again.

Not run
-------

* The kit's density rules, left to the chip (``doc/integration.rst``).
* Sign-off's ``rtl`` check of the partition rests 360 of its 5,010 compare
  points on 20,000 random cycles. The equivalence checker's proof of the
  same netlist is complete.
* The four-state run of the gate-level netlists covers the spare
  flip-flops' reset only.
* The release bars leave the kit's extra DRC rules out on a design of over
  10,000 cells. The whole runs in ``make signoff`` ran them.
* The change stage's rehearsal (``runs/eco_rehearsal.rst``) ran on run 33's
  levels, not in run 34.
