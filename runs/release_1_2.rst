Release 1.2
===========

Release 1.2 is commit ``3a20611``, and it is signed off. Its release run
(run 29 in ``runs/runs.rst``) cloned that commit into a fresh folder with
an empty ``build/`` and ran one uninterrupted ``make signoff``, which
ended SIGNOFF PASS at ``trg_lane`` and then at ``lluta_trg``, with every
own check passing. ``signoff run --release`` then passed at both levels,
and ``make handoff`` and ``make check-views`` passed on the same build.
The commits after ``3a20611`` change only documents, run records, the
tool notes and the top's rehearsal change file, and add a report
(``make clock-path-top``) that reads a finished top and changes no build
step.

Two earlier release runs led there. Run 27 built ``d3c8244``: its
partition passed, and its top failed on the slew of the ``scan_en`` tree.
Commit ``264cb8b`` mended the top's repairs, and run 28 signed that top off
whole. Commit ``3a20611`` then made the top's synthesis read no partition
view, so that a development build gives the same top as a fresh clone.

Run 29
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
     - 01:08:05
     - 78 min 54 s, exit 0
   * - partition synthesis and layout to GDS
     - 01:08:05
     - 2 min 8 s
   * - partition sign-off
     - 01:10:13
     - 11 min 45 s (DRC 696 s)
   * - top synthesis and layout to GDS
     - 01:22:05
     - 10 min 19 s
   * - top sign-off, the kit's extra DRC rules included
     - 01:32:24
     - 46 min 7 s (DRC 2,764 s)
   * - own checks
     - 02:18:31
     - 8 min 28 s
   * - partition release bars
     - 01:42:03
     - 9 min 34 s, beside the top's sign-off
   * - top release bars
     - 02:27:19
     - 15 min 30 s, beside the top's recording run
   * - ``make handoff``
     - 02:27:19
     - 1 min 25 s
   * - ``make check-views``
     - 02:28:44
     - 2 min 41 s

The partition's release bars first started at 01:22, as soon as its
sign-off had ended, with ``--record`` beside ``--release``, and sign-off
refused that at once ("CI and releases compare figures with the record;
write it in a run of your own"). They were started again without it at
01:42, and the recording runs were made on their own (section Record).
The top's release bars, its recording run and the hand-off started
together when ``make signoff`` had ended.

The partition's final DEF is the same to the byte as those of runs 26 and
27, and the top's synthesized netlist and final DEF are the same to the
byte as run 28's. Sign-off's power reports of both levels are the same to
the byte as those of runs 27 and 28.

The end of each level's whole run in ``make signoff``::

    PASS  lvs          10 of 10 items passed, 319 s
    PASS  drc          3 of 3 items passed, 696 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.125 synth_cells=10758
      die_area_um2=8.9893e+05 core_area_um2=8.7513e+05 cell_area_um2=2.0237e+05 wire_length_um=7.9517e+05
      power_mw=13.537 period_ns=7.5 setup_slack_ns=0.34055 hold_slack_ns=0.042928 timed_endpoints=4820
      exceptions=15 excepted_endpoints=1845 max_delays_ns=7.5
    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lvs          11 of 11 items passed, 787 s
    PASS  drc          3 of 3 items passed, 2764 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.125 synth_cells=9987
      die_area_um2=5.3873e+06 core_area_um2=1.5582e+06 cell_area_um2=3.2855e+05 wire_length_um=1.9815e+06
      power_mw=114.19 period_ns=7.5 setup_slack_ns=1.2117 hold_slack_ns=0.067513 timed_endpoints=12868
      exceptions=22 excepted_endpoints=3568 max_delays_ns=7.5 die_aspect=1.9997
    SIGNOFF PASS lluta_trg: 31 passed; not applicable: frozen, rebuilt, faults

The own checks in the same ``make signoff`` (``runs/own_checks.rst``), the
two verdicts being the equivalence checker's on the final netlists::

    check-four-state: PASS
    four_state_spares: 181 checks of 19 spare flip-flops, 0 faults
    four_state_spares: 181 checks of 110 spare flip-flops, 0 faults
    check-four-state-spares: PASS
    check-bank-reads: PASS
    check-scan: lluta_trg: flushing chains of 1062 1058 1062 1063 1062 1058 1062 1082 flip-flops in 1130 cycles
    check-scan: lluta_trg: flush compared 531 bits, 0 mismatches
    check-scan: scan_en tree: 26.20 ns at most (top 26.20 ns, through the partitions 18.16 ns) against the wait of 8 clk_smp cycles, 60.0 ns: PASS
    check-scan: PASS
    check-targets: PASS lluta_trg hold_share_target: 2.84% (release 1.1 target at most 3.3%)
    check-targets: PASS trg_lane spare_share: 399 spare cells with their ties, 4757 of 202373 um2 of cells with signal pins, 2.35% (limit 3%)
    check-targets: PASS lluta_trg spare_share: 728 spare cells with their ties, 8660 of 328550 um2 of cells with signal pins, 2.64% (limit 3%)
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
    signoff: finished with status 0

Every spare group's reach passed at both levels (farthest cell 180.6 um in
the partition and 184.3 um at the top), as in ``doc/floorplan.rst``.

Release bars
~~~~~~~~~~~~

::

    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release, 9 min 34 s)
    SIGNOFF PASS lluta_trg: 31 passed; not applicable: frozen, rebuilt, faults                 (--release, 15 min 30 s)

Their reports name no open item (``release: true``, nothing left unrun).
The release bars leave the kit's extra DRC rules out on a design of over
10,000 cells; the whole runs in ``make signoff`` ran them.

Record
~~~~~~

``signoff run --record`` ran once at each level on run 29's build, each in
a folder of its own, beside the release bars: ``trg_lane`` in 16 min 30 s
(SIGNOFF PASS, 29 checks) and ``lluta_trg`` in 43 min 51 s (SIGNOFF PASS,
30 checks, the kit's extra DRC rules included). A recording run leaves the
``record`` check out. Both wrote the figures that runs 27 and 28 had
recorded, so the two levels' rows of ``runs/signoff.csv`` did not change.
The rows of the top's rehearsal copy changed with its new base
(``runs/eco_rehearsal.rst``).

Hand-off and views
~~~~~~~~~~~~~~~~~~

``make handoff`` wrote GDS, LEF, Liberty and SPEF at the three corners,
both netlists and the stand-alone SDC of each mode and corner for both
levels into ``build/handoff/``. ``make check-views`` read them back, 45
checks in all, each passing::

    check-views: PASS sessions: 38 of 38 sessions ended cleanly
    check-views: PASS trg_lane:gds: top cells trg_lane, 208 cells, same as build/trg_lane/final.gds
    check-views: PASS trg_lane:arcs/slow: 764 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest -3.5 ps
    check-views: PASS lluta_trg:gds: top cells lluta_trg, 372 cells, same as build/lluta_trg/final.gds
    check-views: PASS lluta_trg:supply_netlist: 76796 instances of the netlist, VDD and VSS among the ports
    check-views: PASS lluta_trg:arcs/slow: 840 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest +18.0 ps
    check-views: PASS lluta_trg:constraints/slow/func: 402 input and 436 output slacks, 0 off, 0 timed once, outputs up to 249 ps pessimistic
    check-views: PASS

The stand-alone SDC's outputs are up to 249 ps pessimistic at the top and
208 ps in the partition, because a plain number can't keep the shared
clock-path credit.

Earlier releases
~~~~~~~~~~~~~~~~

After run 29, ``make final-lane final-top`` rebuilt release 1.1
(``8e732d5``) and release 1.0 (``8e292a4``) from fresh clones of their
commits, in 7 min 3 s and 2 min 59 s. Each level's final DEF is the same to
the byte as that of the earlier fresh-clone build of the same commit
(release 1.1's from its release run, run 25). Their sign-off was not run
again.

Run 27
------

The partition's whole run in ``make signoff`` and its release bars, which
started as soon as the partition was signed off, both passed::

    PASS  drc          3 of 3 items passed, 664 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.125 synth_cells=10758
      die_area_um2=8.9893e+05 core_area_um2=8.7513e+05 cell_area_um2=2.0237e+05 wire_length_um=7.9517e+05
      power_mw=13.537 period_ns=7.5 setup_slack_ns=0.34055 hold_slack_ns=0.042928 timed_endpoints=4820
      exceptions=15 excepted_endpoints=1845 max_delays_ns=7.5
    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release, 6 min 58 s)

The partition's final DEF is the same to the byte as run 26's. The top's
is not. Its synthesis reads the partition's placed timing view
(``build/trg_lane/views/``) when one stands in ``build/``, and run 26's
development build had one from ``make views-lane``, which a fresh clone
does not make. The fresh top synthesized to 9,987 cells against 9,908, and
its sign-off failed on the slew of ``scan_en`` beside the ring node::

    FAIL  electrical   17 of 19 items passed, 195 s
            fail slew/func/slow_1p08V_125C: 7 pins over; worst u_ring_node.ring_out_data[38]$_DFF_P_/SCE 1.303 ns (at most 1), ...
            fail slew/shift/slow_1p08V_125C: 7 pins over; ...

``scan_en`` is held by case analysis in both modes, so the flow's timer
leaves its tree out of the slews that repair mends after routing. The
partition lifts that case analysis for its repairs (``lifted_ports``), and
the top did not. The spare flip-flops beside the ring node loaded the
branch to those seven pins. The record check failed too, because
``runs/signoff.csv`` held the development build's figures (setup +1.494 ns
against +1.199 ns).

Run 28
------

Commit ``264cb8b`` sets the top's ``lifted_ports`` to ``scan_en``. The top
was built again from the fresh clone's synthesized netlist (the same to the
byte as run 27's), with no placed partition view in ``build/``, and signed
off whole with ``--record``::

    PASS  electrical   19 of 19 items passed, 236 s
    PASS  drc          3 of 3 items passed, 2501 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.125 synth_cells=9987
      die_area_um2=5.3873e+06 core_area_um2=1.5582e+06 cell_area_um2=3.2855e+05 wire_length_um=1.9815e+06
      power_mw=114.19 period_ns=7.5 setup_slack_ns=1.2117 hold_slack_ns=0.067513 timed_endpoints=12868
      exceptions=22 excepted_endpoints=3568 max_delays_ns=7.5 die_aspect=1.9997
    SIGNOFF PASS lluta_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

The run took 41 min 47 s. Its ``levels`` check read the partition's
passing run on the same GDS, which is the same to the byte as run 27's.
The own checks then passed on both levels (``runs/own_checks.rst``)::

    four_state_spares: 181 checks of 19 spare flip-flops, 0 faults
    four_state_spares: 181 checks of 110 spare flip-flops, 0 faults
    check-four-state-spares: PASS
    check-scan: lluta_trg: flushing chains of 1062 1058 1062 1063 1062 1058 1062 1082 flip-flops in 1130 cycles
    check-scan: lluta_trg: flush compared 531 bits, 0 mismatches
    check-scan: PASS
    check-targets: PASS lluta_trg hold_share: 659 hold cells, 9317 of 328550 um2 of cells with signal pins, 2.84% (...)
    check-targets: PASS lluta_trg spare_share: 728 spare cells with their ties, 8660 of 328550 um2 of cells with signal pins, 2.64% (limit 3%)
    check-flat-timing: func   slow       1.042      0.187
    check-flat-timing: func   fast       2.590      0.065
    check-flat-timing: shift  slow       2.955      0.231
    check-flat-timing: shift  fast       5.493      0.068
    check-flat-timing: PASS
    hold-modes: lluta_trg: func              530 cells      7688 um2  82.5%
    hold-modes: lluta_trg: func and shift    115 cells      1466 um2  15.7%
    hold-modes: lluta_trg: shift              14 cells       163 um2   1.8%
    hold-gap: fast: flow minus sign-off over sign-off's 300 worst endpoints: least -0.0003 ns, median +0.0001 ns, most +0.0027 ns ...
    hold-gap: shift_fast: flow minus sign-off over sign-off's 300 worst endpoints: least -0.0011 ns, median +0.0000 ns, most +0.0008 ns ...
    cell-classes: PASS

The equivalence checker proved both final netlists equal to their RTL
(``make equiv-lane-final``, ``make equiv-top-final``), each ending in
``Verdict: EQUIVALENT (exit 0)``. These checks ran on the development
build of ``264cb8b``, whose levels are run 27's partition and run 28's
top, and not inside one ``make signoff``.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of its release run
(``runs/release_1_1.rst``). Release 1.2's are those of its release run
(run 29), whose levels are the same to the byte as run 27's partition and
run 28's top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.2 target
   * - spare pool, ``trg_lane``
     - none
     - 38 groups (19 of each kind), farthest placed cell 180.6 um from a
       spare of one kind, 4,757 um2 (2.35%)
     - every placed cell within 200 um of a spare of each kind, at most 3%
   * - spare pool, ``lluta_trg``
     - none
     - 69 groups (34 register, 35 gate), farthest placed cell 184.3 um,
       8,660 um2 (2.64%)
     - the same
   * - spare partition pins
     - none
     - ``cfg_spare[3:0]`` in, ``lane_spare[1:0]`` out, south edge
     - as specified
   * - power at the workload, ``trg_lane`` (mW)
     - 13.33
     - 13.54
     - at most 18
   * - power at the workload, ``lluta_trg`` with its partitions (mW)
     - 112.23
     - 114.19
     - at most 125
   * - top cell area (um2)
     - 315,263
     - 328,550
     - at most 337,600
   * - top hold-buffer share
     - 2.66% (624 cells, 8,379 um2)
     - 2.84% (659 cells, 9,317 um2)
     - at most 3.3%
   * - partition hold-buffer share
     - 0.42% (111 cells)
     - 0.84% (233 cells)
     -
   * - partition cell area (um2)
     - 196,501
     - 202,373
     -
   * - partition utilization, placed and routed
     - 54.6% and 54.8%
     - 54.9% and 55.5%
     - placed within 51% to 55%
   * - placed cells, partition and top
     - 13,140 and 15,969
     - 13,579 and 16,995
     -
   * - synthesized cells, partition and top
     - 10,709 and 10,009
     - 10,758 and 9,987
     -
   * - scan chains at the top (flip-flops)
     - 1,045 to 1,049, and 1,072 on ``clk_ring``
     - 1,058 to 1,063, and 1,082 on ``clk_ring``
     -
   * - setup, slow (ns), top and partition
     - +0.954 and +0.308
     - +1.212 and +0.341
     - at least 0
   * - hold, fast (ns), top and partition
     - +0.073 and +0.041
     - +0.068 and +0.043
     - at least 0
   * - flat timing, setup and hold (ns)
     - +0.802 and +0.027
     - +1.042 and +0.065
     - at least 0
   * - insertion, top ``clk_smp`` and ``clk_ring`` (ns, slow)
     - 3.778 and 3.829
     - 3.818 and 4.143
     - at most 5.1
   * - skew without offset, top and partition (ns, slow)
     - 0.27 and 0.13
     - 0.22 and 0.19
     - at most 0.8
   * - static IR drop, top and partition
     - 0.16% and 0.09%
     - 0.14% and 0.07%
     - 3% in all
   * - throughput (decisions per clock)
     - 8.000
     - 8.000
     - 8
   * - trigger latency (cycles)
     - 20.125
     - 20.125
     - at most 21

The spare cells cost 0.54 points of the partition's core. Sharing the
synthesized ties at placement gave back about half a point there, so that
the placed partition stays inside the floorplan check's window of 51% to
55%. The top's ``clk_ring`` tree now also reaches two spare flip-flops,
and its mean arrival rose from 3.61 to 3.92 ns, within the limits and with
every port budget met. The path to each partition's pin has the same
cells as in release 1.1, placed further apart by the tree builder. Trial
builds without the ring's spare flip-flops, without spare groups and
without tie sharing at placement stayed 0.2 to 0.3 ns later than release
1.1, so no single change of the flow accounts for it
(``doc/clock_offsets.rst``).

Power by group
--------------

From sign-off's ``power`` check at the typical corner with the workload's
activity, in mW, in run 29 for release 1.2. At the top the partitions count with their own runs'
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
     - 1.1
     - 0.221
     - 7.666
     - 2.400
     - 3.044
     - 13.331
   * - ``trg_lane``
     - 1.2
     - 0.221
     - 7.740
     - 2.533
     - 3.042
     - 13.537
   * - ``lluta_trg``
     - 1.1
     - 84.761
     - 16.554
     - 5.732
     - 5.185
     - 112.232
   * - ``lluta_trg``
     - 1.2
     - 85.555
     - 16.778
     - 6.500
     - 5.357
     - 114.190

The top's macros are its four delay-line RAMs (31.41 mW) and the four
partitions (4 x 13.54 mW). The spare cells draw 0.105 mW in each partition
and 0.198 mW at the top, nearly all of it in the spare flip-flops, which
are clocked like any register. The rest of the rise is the clock trees'
extra sinks and buffers.

Not run
-------

* The kit's density rules, left to the chip (``doc/integration.rst``).
* Sign-off's ``rtl`` check of the partition rests 360 of its 5,010 compare
  points on 20,000 random cycles. The equivalence checker's proof of the
  same netlist is complete.
* The four-state run of the gate-level netlists covers the spare
  flip-flops' reset only.
* The release bars leave the kit's extra DRC rules out on a design of over
  10,000 cells. The whole run of ``make signoff`` ran them.
* The metal-only change stage was rehearsed on copies
  (``runs/eco_rehearsal.rst``). The rehearsal is not part of this release.
