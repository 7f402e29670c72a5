Release 1.0
===========

Release 1.0 is commit ``8e292a4``. It was built from a fresh clone of that
commit with an empty ``build/``, in one uninterrupted sequence on 4 threads
for the partition and 8 for the top: ``make signoff``, then
``signoff run --release`` on each level, then ``make handoff`` and
``make check-views``. This is run 20 in ``runs/runs.rst``. Its partition
is the same to the byte as that of run 18, and its top the same as that of
run 19 after the hold ECO (``runs/closure.rst``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff``
     - 60 min 53 s
     - exit 0
   * - ``signoff run signoff/trg_lane.toml --release``
     - 6 min 33 s
     - SIGNOFF PASS
   * - ``signoff run signoff/lluta_trg.toml --release``
     - 10 min 34 s
     - SIGNOFF PASS
   * - ``make handoff``
     - 32 s
     - exit 0, 34 views
   * - ``make check-views``
     - 1 min 14 s
     - PASS

Sign-off
--------

``make signoff`` built both levels from the RTL to GDS, ECO included, and
ran the whole sign-off of each, the top's with the kit's main and extra DRC
rules (36 minutes of the top's run)::

    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lluta_trg: 31 passed; not applicable: frozen, rebuilt, faults

The top's run judged ``levels`` (the partition's passing run on this GDS
and RTL), ``goals`` (the outline) and ``record`` (its figures against
``runs/signoff.csv``). Its main figures::

    figures: bench_decisions_per_clock=8 bench_trigger_latency_cycles=20.125 synth_cells=10009
      die_area_um2=5.3873e+06 core_area_um2=1.5582e+06 cell_area_um2=3.4716e+05 wire_length_um=1.9968e+06
      power_mw=197.28 period_ns=7.5 setup_slack_ns=0.92185 hold_slack_ns=0.07974 timed_endpoints=15785
      exceptions=21 excepted_endpoints=552 max_delays_ns=7.5 die_aspect=1.9997

The release bars of ``signoff run --release`` leave nothing open. On a
design of over 10,000 cells they leave the kit's extra DRC rules out, which
the whole runs above ran.

Both release runs ended in a pass::

    SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lluta_trg: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  drc          3 of 3 items passed, 630 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Own checks
----------

Every own check passed in ``make signoff``::

    check-four-state: PASS
    check-scan: trg_lane: flushing chains of 168 167 168 167 168 167 168 131 flip-flops in 216 cycles
    check-scan: lluta_trg: flushing chains of 1026 1021 1026 1021 1026 1021 1026 1072 flip-flops in 1120 cycles
    check-scan: PASS
    check-targets: PASS trg_lane hold_share: 443 hold cells, 3250 of 206642 um2 of cells with signal pins, 1.57% (limit 10%, ...)
    check-targets: PASS lluta_trg hold_share: 1593 hold cells, 20655 of 347158 um2 of cells with signal pins, 5.95% (limit 10%, ...)
    check-targets: PASS lluta_trg channels: west gutter 20.16, u_lane0 to u_lane1 20.16, ... east gutter 20.16 um (limit 30)
    check-targets: PASS ir_drop_sum: 0.09% + 0.15% = 0.24% (limit 3%)
    check-targets: PASS
    check-flat-timing: func   slow       0.875      0.381
    check-flat-timing: func   fast       2.514      0.119
    check-flat-timing: shift  slow       3.295      0.209
    check-flat-timing: shift  fast       5.648      0.059
    check-flat-timing: PASS

The equivalence checker proved both final netlists equal to their RTL
(``make equiv-lane-final``, ``make equiv-top-final``, with the holds of
``runs/equiv_top.rst``), and the hold cells and SRAM paths were reported
(``make report-hold-modes``, ``make report-offset-paths``; figures in
``doc/clock_offsets.rst``).

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of ``8ed88e5``
     - Release 1.0
   * - top setup, slow (ns)
     - +1.326
     - +0.922
   * - top hold, fast (ns)
     - +0.030
     - +0.080
   * - partition setup / hold (ns)
     - +0.179 / +0.063
     - +0.179 / +0.063
   * - top hold share
     - 2.80%
     - 5.95%
   * - top DRC rule set
     - main rules only
     - main and extra rules
   * - flat timing setup / hold (ns)
     - +0.970 / +0.074
     - +0.875 / +0.059

The top's setup and hold moved because its partition models are now
written from each corner's scaled extraction and its ECO repairs hold to
0.1 ns (``runs/closure.rst``).

Hand-off views
--------------

``make handoff`` wrote 17 files for each level into
``build/handoff/<level>/``: the GDS, the LEF, the netlist and the netlist
with supply pins, Liberty and SPEF at slow, typical and fast, the
stand-alone SDC of both modes at each corner, and ``layers.txt``. The
partition's Liberty views are the ones that the top was built and signed
off with. ``make check-views`` read every view back and passed::

    check-views: PASS trg_lane:arcs/slow: 764 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest -2.7 ps
    check-views: PASS trg_lane:arcs/fast: 764 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest -1.2 ps
    check-views: PASS lluta_trg:arcs/slow: 840 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest +7.1 ps
    check-views: PASS lluta_trg:arcs/fast: 840 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest +5.9 ps
    check-views: PASS lluta_trg:constraints/slow/func: 402 input and 436 output slacks, 0 off, 0 timed once, outputs up to 290 ps pessimistic
    check-views: PASS

On the same build, the copy of the top's fast model with one arc 50 ps
later failed it (``make check-views CHECK_VIEWS_FAULT=1``)::

    check-views: lluta_trg fast: math_valid (output, clk_smp, late) model minus routed -41.2 ps
    check-views: FAIL lluta_trg:arcs/fast: 840 slacks compared, 1 beyond 20 ps, 0 timed on one side only, largest -41.2 ps

Not run
-------

* The kit's density rules, left to the chip (``doc/integration.rst``).
* Sign-off's ``rtl`` check of the partition proves 4,528 of its 4,888
  compare points and rests the other 360 on 20,000 random cycles. The
  equivalence checker's proof of the same netlist is complete.
* The four-state simulation and the scan check run the RTL and the placed
  netlists; the routed netlists are simulated by sign-off's ``gatesim``.
