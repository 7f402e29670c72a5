Release 1.1
===========

Release 1.1 is commit ``8e732d5``. It was built from a fresh clone of that
commit with an empty ``build/``, in one uninterrupted sequence on 4 threads
for the partition and 8 for the top: ``make signoff``, then
``signoff run --release`` on each level, then ``make handoff`` and
``make check-views``. This is run 25 in ``runs/runs.rst``. Both levels'
final DEFs are the same to the byte as those of run 24, from which
``runs/signoff.csv`` was recorded. The commits after ``8e732d5`` change
documents, the tools notes and the failure message of
``scripts/hold_gap.py``, and no input of a layout stage or of sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff``
     - 52 min 23 s
     - exit 0
   * - ``signoff run signoff/trg_lane.toml --release``
     - 6 min 19 s
     - SIGNOFF PASS
   * - ``signoff run signoff/lluta_trg.toml --release``
     - 11 min 33 s
     - SIGNOFF PASS
   * - ``make handoff``
     - 40 s
     - exit 0, 34 views
   * - ``make check-views``
     - 1 min 28 s
     - PASS

The testbench, its model and its coefficient files are the locked copies,
unchanged (sign-off's ``lock`` check passed at both levels).

Sign-off
--------

``make signoff`` built both levels from the RTL to GDS, ECO included, and
ran the whole sign-off of each, the top's with the kit's main and extra DRC
rules::

    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2009 s
    SIGNOFF PASS lluta_trg: 31 passed; not applicable: frozen, rebuilt, faults

The top's run judged ``levels`` (the partition's passing run on this GDS
and RTL), ``goals`` (the outline, the throughput and latency, and release
1.1's power and cell-area targets) and ``record`` (its figures against
``runs/signoff.csv``). Its main figures::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.125 synth_cells=10009
      die_area_um2=5.3873e+06 core_area_um2=1.5582e+06 cell_area_um2=3.1526e+05 wire_length_um=1.9571e+06
      power_mw=112.23 period_ns=7.5 setup_slack_ns=0.95439 hold_slack_ns=0.073161 timed_endpoints=12766
      exceptions=22 excepted_endpoints=3568 max_delays_ns=7.5 die_aspect=1.9997

The partition's::

    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.125 synth_cells=10709
      die_area_um2=8.9893e+05 core_area_um2=8.7513e+05 cell_area_um2=1.965e+05 wire_length_um=8.0965e+05
      power_mw=13.331 period_ns=7.5 setup_slack_ns=0.30758 hold_slack_ns=0.041266 timed_endpoints=4763
      exceptions=15 excepted_endpoints=1845 max_delays_ns=7.5

Both release runs ended in a pass::

    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lluta_trg: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  drc          3 of 3 items passed, 689 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Own checks
----------

Every own check passed in ``make signoff``::

    four_state: PASS
    bank_reads: PASS
    check-scan: trg_lane: flushing chains of 173 174 173 173 173 174 173 131 flip-flops in 222 cycles
    check-scan: lluta_trg: flushing chains of 1046 1049 1046 1045 1046 1049 1046 1072 flip-flops in 1120 cycles
    check-scan: scan_en: trg_lane: PASS 1344 D pins untimed in shift, every one of a shifting scan flip-flop, and no other
    check-scan: scan_en: lluta_trg: PASS 3023 D pins untimed in shift, every one of a shifting scan flip-flop, and no other
    check-scan: PASS
    check-targets: PASS trg_lane hold_share: 111 hold cells, 820 of 196501 um2 of cells with signal pins, 0.42% (limit 10%, ...)
    check-targets: PASS lluta_trg hold_share: 624 hold cells, 8379 of 315263 um2 of cells with signal pins, 2.66% (limit 10%, ...)
    check-targets: PASS lluta_trg hold_share_target: 2.66% (release 1.1 target at most 3.3%)
    check-targets: PASS ir_drop_sum: 0.09% + 0.16% = 0.25% (limit 3%)
    check-flat-timing: func   slow       0.802      0.218
    check-flat-timing: func   fast       2.538      0.073
    check-flat-timing: shift  slow       3.075      0.242
    check-flat-timing: shift  fast       5.563      0.027
    check-flat-timing: PASS
    hold-modes: lluta_trg: func              510 cells      7178 um2  85.7%
    hold-modes: lluta_trg: func and shift     30 cells       352 um2   4.2%
    hold-modes: lluta_trg: shift              84 cells       849 um2  10.1%
    hold-modes: lluta_trg: untimed             0 cells         0 um2   0.0%
    hold-gap: fast: flow minus sign-off over sign-off's 300 worst endpoints: least -0.0029 ns, median -0.0026 ns, most +0.0008 ns ...
    hold-gap: shift_fast: flow minus sign-off over sign-off's 300 worst endpoints: least -0.0180 ns, median +0.0000 ns, most +0.0011 ns ...
    cell-classes: lluta_trg 7_finish: 15969 cells of 315263 um2 against 10009 synthesized of 212503 um2
    cell-classes: PASS

The two hold-gap lines are the top's. The partition's gave at most
+0.0001 ns (func) and +0.0003 ns (shift). The SRAM paths beside the offsets
and the hold cells by mode are given in ``doc/clock_offsets.rst``.

Sign-off's ``gatesim`` ran all twelve runs of the locked testbench on the
synthesized and the final netlist of each level, from three random starts
and from all ones, and passed 24 of 24 items at each level.

The equivalence checker proved both final netlists equal to their RTL
(``make equiv-lane-final``, ``make equiv-top-final``), each ending in
``Verdict: EQUIVALENT (exit 0)``.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of its release run (``runs/release_1_0.rst``)
and of a rebuild of ``5940b19`` from a fresh clone, which gave the same
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.1 target
   * - power at the workload, ``trg_lane`` (mW)
     - 34.56
     - 13.33
     - at most 18
   * - power at the workload, ``lluta_trg`` with its partitions (mW)
     - 197.28
     - 112.23
     - at most 125
   * - top cell area (um2)
     - 347,158
     - 315,263
     - at most 337,600
   * - top hold-buffer share
     - 5.95% (1,593 cells, 20,655 um2)
     - 2.66% (624 cells, 8,379 um2)
     - at most 3.3%
   * - partition hold-buffer share
     - 1.57% (443 cells)
     - 0.42% (111 cells)
     -
   * - partition cell area (um2)
     - 206,642
     - 196,501
     -
   * - placed cells, partition and top
     - 14,662 and 19,821
     - 13,140 and 15,969
     -
   * - synthesized cells, partition and top
     - 10,474 and 10,009
     - 10,709 and 10,009
     -
   * - partition utilization, routed
     - 56.0%
     - 54.8%
     -
   * - setup, slow (ns), top and partition
     - +0.922 and +0.179
     - +0.954 and +0.308
     - at least 0
   * - hold, fast (ns), top and partition
     - +0.080 and +0.063
     - +0.073 and +0.041
     - at least 0
   * - flat timing, setup and hold (ns)
     - +0.875 and +0.059
     - +0.802 and +0.027
     - at least 0
   * - static IR drop, top and partition
     - 0.15% and 0.09%
     - 0.16% and 0.09%
     - 3% in all
   * - throughput (decisions per clock)
     - 8.000
     - 8.000
     - 8
   * - trigger latency (cycles)
     - 20.125
     - 20.125
     - at most 21

Power by group
--------------

From sign-off's ``power`` check at the typical corner with the workload's
activity, in mW. At the top the partitions count with their own runs'
power, among the macros.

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
     - 1.0
     - 19.902
     - 8.454
     - 2.725
     - 3.476
     - 34.558
   * - ``trg_lane``
     - 1.1
     - 0.221
     - 7.666
     - 2.400
     - 3.044
     - 13.331
   * - ``lluta_trg``
     - 1.0
     - 169.655
     - 16.586
     - 5.818
     - 5.221
     - 197.280
   * - ``lluta_trg``
     - 1.1
     - 84.761
     - 16.554
     - 5.732
     - 5.185
     - 112.232

The top's macros are its four delay-line RAMs (31.42 mW in release 1.0,
31.44 mW in release 1.1) and the four partitions (4 x 34.56 and
4 x 13.33 mW). The banks' macros account for 19.68 mW of the partition's
drop of 21.23 mW. Its clock power fell by 0.33 mW and its sequential power
by 0.79 mW, with the coefficient registers now behind a clock gate that
opens only after an access.

Hand-off views
--------------

``make handoff`` wrote 17 files for each level into
``build/handoff/<level>/``. The stand-alone shift SDC files carry the false
path to the scan flip-flops' D pins as a list of pins. ``make check-views``
read every view back and passed::

    check-views: PASS trg_lane:arcs/slow: 764 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest -2.9 ps
    check-views: PASS trg_lane:arcs/fast: 764 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest -0.8 ps
    check-views: PASS lluta_trg:arcs/slow: 840 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest -8.2 ps
    check-views: PASS lluta_trg:arcs/fast: 840 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest +5.8 ps
    check-views: PASS lluta_trg:constraints/slow/func: 402 input and 436 output slacks, 0 off, 0 timed once, outputs up to 304 ps pessimistic
    check-views: PASS lluta_trg:constraints/slow/shift: 74 input and 444 output slacks, 0 off, 0 timed once, outputs up to 341 ps pessimistic
    check-views: PASS

The shift files time 74 of the top's input slacks against 402 in func,
because the inputs whose paths all end at the scan flip-flops' D pins have
none left in shift (``runs/shift_d_pins.rst``). The stand-alone
outputs are up to 0.34 ns pessimistic, where release 1.0's were up to
0.29 ns.

Not run
-------

* The kit's density rules, left to the chip (``doc/integration.rst``).
* Sign-off's ``rtl`` check of the partition rests 360 of its 5,008 compare
  points on 20,000 random cycles. The equivalence checker's proof of the
  same netlist is complete.
* A four-state run of the gate-level netlists. Sign-off's gate-level runs
  start from three random states and from all ones.
* The release bars leave the kit's extra DRC rules out on a design of over
  10,000 cells. The whole run of ``make signoff`` ran them.
