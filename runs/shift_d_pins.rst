Scan flip-flops' D pins in shift
================================

In scan shift, ``scan_en`` holds SCE of every scan flip-flop high, so the
flip-flop loads SCD and its D pin captures nothing. The kit's Liberty gives
the setup and hold checks of D on ``sg13g2_sdfrbpq`` no SCE condition, and
the timer therefore timed D in shift as well. There ``scan_clk`` clocks
both trees, so paths between ``clk_smp`` and ``clk_ring`` registers and
from the data inputs were timed as one clock. On release 1.0 hold repair
inserted 861 cells (10,818 um2) at the top and 152 in the partition for
paths that only shift timed (``doc/clock_offsets.rst``, section Hold-buffer
area).

Fix
---

Both shift SDCs now follow ``scan_en`` through buffers and inverters,
counting inversions, to the SCE pins of the mux-scan cells (those with SCE
and SCD), and set a false path to the D pins of every flip-flop whose SCE
is high. The walk uses ``get_fanout`` one wire at a time and the cells'
Liberty functions, and names no instance. It gives the same flip-flops in
OpenROAD, sta and the router, on the routed netlists and on the synthesized
ones (none, before the scan swap). The hand-off writer puts the exception
into each stand-alone shift SDC as one ``set_false_path`` with a plain list
of pins, and ``make check-views`` passes on those files. In
``check-flat-timing`` the top's walk passes into the partitions and finds
8,239 flip-flops (3,023 of the top, 1,304 in each partition). Synthesis
reads only the func SDCs.

Capture stays timed in func. The clock controllers give the launch pulse
at least eight functional cycles after the last shift edge, so no path from
shift into capture is lost. SCD, the lockup latches, the clock-gate
enables, the output ports and the clock controllers' registers on the free
functional clocks keep their checks. Note that an input port whose paths
all end at these D pins has no timed path left in shift. By sign-off's own
count that is 256 of the partition's 277 inputs and 169 of the top's 206.

.. list-table::
   :header-rows: 1

   * - Level
     - Flip-flops found
     - D endpoints no longer timed
     - D pins held constant
     - Inverters in the ``scan_en`` tree
   * - ``trg_lane``
     - 1,304
     - 1,297
     - 7
     - 65
   * - ``lluta_trg``
     - 3,023
     - 3,018
     - 5
     - 0

Form of the exception
---------------------

Both ``set_false_path -to`` on the D pins and ``set_disable_timing -from
CLK -to D`` on the flip-flops passed sign-off's ``constrained`` and
``exceptions`` checks on the partition. The first came with this note::

    note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/trg_lane.shift.sdc:85

and the second with::

    note: paths through the arcs disabled at constraints/trg_lane.shift.sdc:82 are not timed

The false path is used, because sign-off counts the endpoints that it
covers (``excepted_endpoints``), so a wider selection shows in its record.
The disabled arcs left that count at 496. The scan check reads both forms.
The disabled arcs were not tried at the top.

Sign-off on release 1.0
-----------------------

``signoff run signoff/<level>.toml --only timing`` on the release build
(a rebuild of ``5940b19``), with the constraints before and after.
Slacks are in ns. Every check passed both times.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Before
     - After
   * - ``trg_lane``
     - shift hold, fast / typ / slow
     - +0.063 / +0.131 / +0.246
     - +0.084 / +0.145 / +0.261
   * - ``trg_lane``
     - shift setup, slow
     - +9.082
     - +9.082
   * - ``trg_lane``
     - timed / excepted endpoints
     - 5,932 / 496
     - 4,635 / 1,793
   * - ``lluta_trg``
     - shift hold, fast / typ / slow
     - +0.080 / +0.149 / +0.308
     - +0.086 / +0.189 / +0.369
   * - ``lluta_trg``
     - shift setup, slow
     - +3.295
     - +3.295
   * - ``lluta_trg``
     - timed / excepted endpoints
     - 15,785 / 552
     - 12,767 / 3,570

The func figures did not move. These items changed: ``slack`` hold/shift
at each corner, whose worst path moved from a data input to a D pin
(``win_b[25]``, ``smp_data[28]``) to SCD or a reset synchronizer;
``clocks`` port_skew/shift at each corner, which now counts 125 port
registers in the partition instead of 379 and 161 at the top instead of
591 (the top's skew fell from 0.222 to 0.201 ns at slow); and
``exceptions`` paths and reasons, which count one exception more (15 and
22). The top's worst shift hold is now a path from ``scan_in[5]`` into SCD, and the
partition's is the removal check of ``u_in_reset_sync.stage2`` from
``rst_smp_n`` (+0.084 ns), just ahead of a path into SCD (+0.088 ns)::

    hold/shift/fast_1p32V_m40C: 0.085895 ns (at least 0), scan_in[5] to u_rotator_a.previous[33]$_DFF_P_/SCD

``check-flat-timing`` on the same runs gave shift hold +0.298 ns at slow
and +0.072 ns at fast, against +0.209 and +0.059 before. Setup and func did
not move.

Hold cells
----------

``make report-hold-untimed`` times each mode in an OpenROAD session of its
own on the routed DEF, with the flow's corners and extraction, and counts a
hold cell spare where its worst hold path keeps the flow's margin (0.05 ns
in the partition, 0.1 ns at the top) without the hold cells on it. With
both modes in one session, as the flow's ``scenes.tcl`` reads them,
OpenROAD's timer dropped the registers that the port delays count from, or
crashed on them, so each mode has a session of its own.
``HOLD_UNTIMED_SDC`` gave the constraints before the change.

.. list-table::
   :header-rows: 1

   * - Level
     - Needed by shift only, before
     - After
     - On no timed path after
     - No longer needed
   * - ``trg_lane``
     - 181 cells, 1,332 um2
     - 15 cells, 125 um2
     - 6 cells, 44 um2
     - 166 cells, 1,207 um2
   * - ``lluta_trg``
     - 753 cells, 9,515 um2
     - 15 cells, 147 um2
     - 597 cells, 7,956 um2
     - 738 cells, 9,368 um2

The count is an estimate, because taking a cell out also changes its net.
It rates 217 of the partition's and 312 of the top's cells spare already
with the old constraints.

Proof
-----

``make check-scan`` now also reads each level's routed DEF with its shift
SDC in OpenROAD. It collects the D pins that the written constraints name
in exceptions and every data or enable pin that is left untimed and not
constant. It then traces ``scan_en`` through buffers and inverters and each
chain from ``scan_in`` through SCD, and sorts the registers by the clocks
that reach them in shift. Every excepted D pin must belong to a scan
flip-flop whose SCE is high, that sits on a chain and that only
``scan_clk`` clocks, and must be untimed or constant. Every such flip-flop
must be excepted, and no other pin may be untimed. On release 1.0::

    check-scan: scan_en: trg_lane: exceptions name the D pins of 1304 cells
    check-scan: scan_en: trg_lane: 6090 data and enable pins, 3243 held constant, 1297 untimed
    check-scan: scan_en: trg_lane: scan_en reaches SCE of 1304 scan flip-flops high and 0 low, through 241 buffers and inverters (65 inverters)
    check-scan: scan_en: trg_lane: PASS 1304 D pins untimed in shift, every one of a shifting scan flip-flop, and no other
    check-scan: scan_en: lluta_trg: 3039 registers on scan_clk, 18 on a free functional clock, 8 latches
    check-scan: scan_en: lluta_trg: PASS 3023 D pins untimed in shift, every one of a shifting scan flip-flop, and no other

A patch that widens the top's exception to every flip-flop's D pin makes
it fail on the clock controllers' registers, the synchronizers among them::

    make check-scan SCAN_SHIFT_PATCH=tests/cases/shift_d_every_flip_flop.patch

    check-scan: scan_en: lluta_trg: u_clock_reset.u_smp_control.u_select_sync.stage1$_DFF_P_/D: has no SCE held high by scan_en through buffers and inverters, is on no chain, runs on clk_smp
    check-scan: scan_en: FAIL lluta_trg: 18 faults in the untimed D pins of shift
    check-scan: FAIL

The constraints before the change fail it too, with all 1,304 and 3,023
flip-flops named as shifting but still timed. Both runs called
``scripts/check_scan.py`` with the arguments of the rule and the placed
netlists of ``4_place``, because the release build has no
``build/trg_lane/placed.v``. Each took six and a half minutes.

Hold repair again
-----------------

Runs 23 to 25 built both levels with these constraints (``runs/runs.rst``).
``make report-hold-modes`` on the release 1.1 run bound the hold cells as
follows, against release 1.0.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - ``func``
     - Both modes
     - ``shift``
     - In all
   * - ``trg_lane``
     - 1.0
     - 0
     - 291
     - 152
     - 443
   * - ``trg_lane``
     - 1.1
     - 12
     - 86
     - 13
     - 111
   * - ``lluta_trg``
     - 1.0
     - 442
     - 290
     - 861
     - 1,593
   * - ``lluta_trg``
     - 1.1
     - 510
     - 30
     - 84
     - 624

The cells that served only shift went with the D-pin checks that needed
them: at the top 764 of release 1.0's 861 sat on functional D pins. Of the
84 that stay bound by shift, 72 serve output ports, whose minimum budget in
shift is 0 ns from the mean clock arrival, 10 serve scan data pins and 2
the reset pins of synchronizers. The cells bound by both modes fell most,
because hold repair now also stops at 0.02 ns on extracted wires that agree
with sign-off's (``runs/extraction.rst``), so this table does not separate
the constraints' share from the margin's.

Open
----

* Synchronizer stages that sit on a chain (``u_coef_loader.u_request_sync``
  and the like) shift like any other flip-flop, and their D pins are left
  untimed in shift. Only the synchronizers on the free functional clocks
  are kept, and the proof checks those by the clocks that reach them.
* The top still times shift paths into the partitions' inputs against the
  partition's models, which the func constraints write.
* The proof runs at the slow corner only, with no parasitics, since it
  asks only which pins are timed.
