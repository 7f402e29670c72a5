Release 2.1
===========

Release 2.1 adds the deep-delay top ``lluta_trg_deep`` beside release 2.0's
``lluta_trg``. The derivative holds 512 words per channel in four
``RM_IHPSG13_2P_512x32_c2_bm_bist``, delays by up to 510 words and runs
``clk_smp`` at 7.5 ns. It has ``lluta_trg``'s ports, top pins, die,
partition row and partition build. One RTL source serves both tops, and
``lluta_trg`` and ``trg_lane`` stay release 2.0's to the byte.

Base against release 2.0
------------------------

Release 2.0 (``f926d7c``) was built once in a fresh clone with an empty
``build/`` by ``make final-lane final-top``, on 2026-12-21 from 18:41 to
18:55 UTC. Its checksums are the reference for the base. The development
build of this head (run 35) built both levels the same way after the RTL
was split into the shared top, the depth package and the RAM wrapper
(commit ``94c92c5`` and later).

.. list-table::
   :header-rows: 1

   * - File
     - Release 2.0, fresh clone (md5)
     - Run 35
   * - ``build/synth/trg_lane/synth.v``
     - ``668c01619c57bde87d660726afe3e75a``
     - the same
   * - ``build/synth/lluta_trg/synth.v``
     - ``b3c24c5c98fa66fbed3267ed110693ee``
     - the same
   * - ``build/trg_lane/final.def``
     - ``8cecea93c8cbecb836f8aa21146ba0b4``
     - the same
   * - ``build/lluta_trg/final.def``
     - ``3e00c901677b253a1e4b87c847628c9d``
     - the same
   * - ``build/trg_lane/final.gds``
     - ``e1ae43739da6e42a7929ee5e71e0ff42``
     - differs as a file, the same layout
   * - ``build/lluta_trg/final.gds``
     - ``d76d0c29ca9d6d00b094dbb802853f5b``
     - differs as a file, the same layout

Release 2.0's own release run (run 34) gave the same four netlist and DEF
checksums. The GDS files carry the time they were written, so they are
compared by their layout: ``scripts/gds_layers.py --same`` finds the same
layout in both files of each level, and ``--shapes`` counts the same shapes
on every layer, 10,578,973 shapes on 34 layers in the partition and
55,554,170 on 38 layers at the top. The top's main layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in ``lluta_trg``
   * - Metal1 8/0
     - 7,782,869
   * - Metal2 10/0
     - 4,033,862
   * - Metal3 30/0
     - 1,709,690
   * - Metal4 50/0
     - 269,896
   * - Metal5 67/0
     - 112,115
   * - TopMetal1 126/0
     - 19,077
   * - TopMetal2 134/0
     - 2,093

No instance or net of the base moved, so no equivalence proof against
release 2.0 was needed. The generate branch that review case H3 warns of
was never written: the derivative's depth, RAM wrapper and top come from
``rtl/rtl_deep.f``.

The derivative
--------------

The derivative was synthesized, placed, routed and finished in run 35 on
the partition's routed views (``runs/deep_trial.rst``), then signed off
with ``--record`` in one run that left out the kit's DRC (29 checks
passed, SIGNOFF PARTIAL). The layout checks and the DRC had run apart
earlier on the same GDS, before the partition's own sign-off run existed
in that build. Without it, sign-off reads the partition flat: its LVS
asked for the partition's signed-off run, and the DRC ran for 9,539 s and
found 12,288 ``metal1_pin_Offgrid`` markers, all on Metal1 pin shapes
1 nm off the 5 nm grid in the kit's cell ``RM_IHPSG13_1P_BLDRV`` inside the
partition's 256x48 banks, for example at (3,115.949, 1,515.78) um in
``u_lane3``. Every other rule of the deck, the extra rules included, found
nothing. The partition's own run takes those banks as the kit's black
boxes, and once it has passed, a top takes the partition as a signed-off
black box, as ``lluta_trg``'s run did in release 2.0. ``make signoff``
therefore signs off the partition before either top.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lluta_trg`` (release 2.0, run 34)
     - ``lluta_trg_deep`` (run 35)
   * - ``clk_smp``
     - 6.666 ns
     - 7.5 ns
   * - words, ``D``
     - 256, 0 to 254
     - 512, 0 to 510
   * - delay-line RAMs
     - four 256x32, two facing pairs
     - four 512x32, one row on the south edge
   * - synthesized cells
     - 10,111
     - 12,156 (12,148 as sign-off counts them)
   * - throughput, latency
     - 8, 20.125
     - 8, 20.25
   * - setup, hold (ns)
     - +0.845, +0.044
     - +0.491, +0.072
   * - flat setup, hold (ns)
     - +0.329, +0.046
     - +0.491, +0.057
   * - RAM offsets, slow (ns)
     - 1.05
     - 1.129 to 1.146
   * - ``clk_smp`` insertion, skew, slow (ns)
     - 3.97, 0.24
     - 3.87, 0.13
   * - ``clk_ring`` insertion, slow (ns)
     - 4.22
     - 4.02
   * - top's cell area (um2)
     - 325,213
     - 358,803
   * - hold-buffer share
     - 2.72%
     - 2.68%
   * - power with the partitions (mW)
     - 133.31
     - 138.49
   * - IR drop, top and in all
     - 0.17%, 0.28%
     - 0.17%, 0.28%
   * - spares, farthest reach and share
     - 184.3 um, 2.66%
     - 184.0 um, 1.81%
   * - wire length (um)
     - 1,917,960
     - 2,083,410

The top's own cells and RAMs draw 73.89 mW and the four partitions
4 x 16.15 mW (``make check-targets``). Power by group at the top, the
partitions inside ``macro``: clock 6.24, sequential 18.96, combinational
6.74 and macro 106.54 mW.

Worst paths of the derivative
-----------------------------

From the sign-off run's reports, worst of every path group, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - ``func``, slow
     - +0.491
     - ``u_config_shadow.shadow_word[24]`` to
       ``u_edge_qualifier.numerator[16]``
     - +0.241
     - ``u_ring_control.u_scan_en_sync.stage1`` to ``stage2``
   * - ``func``, typical
     - +2.431
     - ``u_lane0`` to ``u_lane1`` (scan chain)
     - +0.134
     - the same as at slow
   * - ``func``, fast
     - +2.824
     - ``scan_lockup_4`` to ``u_lane0``
     - +0.072
     - the same as at slow
   * - ``shift``, slow
     - +2.893
     - ``u_smp_control.capture_enable`` to the clock gate
     - +0.241
     - ``u_ring_control.u_scan_en_sync.stage1`` to ``stage2``
   * - ``shift``, typical
     - +4.586
     - the same
     - +0.134
     - the same
   * - ``shift``, fast
     - +5.514
     - the same
     - +0.072
     - the same

The 20 worst setup endpoints at the slow corner in ``func`` are the edge
qualifier's numerator and carried-width flags (+0.491 to +0.548 ns), the
asynchronous reset into the history (+2.822 ns recovery) and the blanking
counter (+3.499 ns). The RAM reads keep +0.854 ns (``doc/clock_offsets.rst``).

Run 36
------

Release 2.1's release run cloned commit ``2b363f4`` into a fresh folder
under ``/var/cache`` with an empty ``build/`` and ran one uninterrupted
``make signoff`` on the Makefile's thread counts (4 for the partition's
layout, synthesis and simulation, 8 for each top's layout), on 2026-12-21
at times of day in UTC. After the partition, the two tops built and signed
off side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - ``make signoff``, whole
     - 20:59:18
     - 89 min 13 s, exit 0
   * - partition synthesis and layout to GDS
     - 20:59:18
     - 2 min 34 s
   * - partition sign-off
     - 21:01:52
     - 12 min 26 s
   * - ``lluta_trg`` synthesis and layout, then its sign-off
     - 21:14:18
     - 11 min 2 s, then 41 min 27 s
   * - ``lluta_trg_deep`` synthesis and layout, then its sign-off
     - 21:14:18
     - 6 min 31 s, then 50 min 3 s (DRC 2,999 s)
   * - ``make own-checks``
     - 22:10:52
     - 9 min 34 s
   * - ``make own-checks-deep``
     - 22:20:26
     - 8 min 5 s

The end of each whole run::

    SIGNOFF PASS trg_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lluta_trg: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS lluta_trg_deep: 30 passed; not applicable: lock, frozen, rebuilt, faults

    PASS  drc          3 of 3 items passed, 2999 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The lock check had nothing to compare in these three runs, because the
fresh folder had no copy of the locked limits beside it. ``signoff lock`` in
the same clone, once that copy stood beside it, gave ``LOCK PASS`` (0 of 3
locked files missing or changed), as it does in the working tree and in
CI. Each top's run took the partition as a signed-off black box
(``passed in build/signoff/trg_lane.full/report.json``).

Every own check passed. The lines that carry figures::

    check-flat-timing: func   slow       0.329      0.131     (lluta_trg)
    check-flat-timing: shift  fast       4.697      0.050
    check-targets: PASS power_sum: top's own 68.71 mW + 4 x 16.15 mW = 133.29 mW
    check-flat-timing: func   slow       0.491      0.241     (lluta_trg_deep)
    check-flat-timing: shift  fast       5.514      0.057
    check-targets: PASS power_sum: top's own 73.89 mW + 4 x 16.15 mW = 138.47 mW
    check-targets: PASS ir_drop_sum: 0.12% + 0.17% = 0.28% (limit 3%)
    check-top-pins: PASS die area and 476 pin shapes as in tests/cases/lluta_trg_pins_release_1_3.txt
    hold-modes: lluta_trg_deep: 683 hold cells, 9606 um2

``equiv-lane-final``, ``equiv-top-final`` and ``equiv-deep-final`` ended
EQUIVALENT. The synthesized netlists and final DEFs of all three levels are
those of run 35 to the byte, and the base's are release 2.0's:

.. list-table::
   :header-rows: 1

   * - File
     - md5 in run 36
   * - ``build/synth/trg_lane/synth.v``
     - ``668c01619c57bde87d660726afe3e75a``
   * - ``build/synth/lluta_trg/synth.v``
     - ``b3c24c5c98fa66fbed3267ed110693ee``
   * - ``build/synth/lluta_trg_deep/synth.v``
     - ``c0696c0c92ba07220c0372dc4276402b``
   * - ``build/trg_lane/final.def``
     - ``8cecea93c8cbecb836f8aa21146ba0b4``
   * - ``build/lluta_trg/final.def``
     - ``3e00c901677b253a1e4b87c847628c9d``
   * - ``build/lluta_trg_deep/final.def``
     - ``6b46f966d724eb25b33d1742c8c27905``

Release bars
~~~~~~~~~~~~

``signoff run --release`` ran on the same build, each into a folder of its
own: ``trg_lane`` from 21:31:33, as soon as its whole run had passed, and
``lluta_trg`` from 22:07:41 to 22:20:11 and ``lluta_trg_deep`` from
22:28:41 to 22:40:11, all three SIGNOFF PASS with nothing open. The
derivative's release bar ran once the copy of the locked limits stood
beside the clone, so its lock check compared them::

    SIGNOFF PASS trg_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lluta_trg: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 685 s
    SIGNOFF PASS lluta_trg_deep: 31 passed; not applicable: frozen, rebuilt, faults

The release bars leave the kit's extra DRC rules out on a design of over
10,000 cells, and the whole runs in ``make signoff`` ran them.

Hand-off
~~~~~~~~

The clone was then brought to commit ``15e7c7c``, whose changes after
``2b363f4`` touch documents and the read-back script alone. ``make
handoff`` (22:28:42 to 22:29:57) wrote the views of all three levels, the
derivative's stand-alone constraints with ``clk_smp`` at 7.5000 ns in both
modes at every corner. ``make check-views`` (22:29:57 to 22:32:41) read
them back and passed all 67 checks, the derivative's among them::

    check-views: PASS lluta_trg_deep:arcs/slow: 840 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest +18.9 ps
    check-views: PASS lluta_trg_deep:constraints/slow/func: 402 input and 436 output slacks, 0 off, 0 timed once, outputs up to 267 ps pessimistic
    check-views: PASS

Record
~~~~~~

The rows ``lluta_trg_deep`` of ``runs/signoff.csv`` were written by
``signoff run --record`` in run 35, and run 36's whole run and release bar
compared every figure with them (``record 18 of 18 items passed``). The
rows of ``trg_lane`` and ``lluta_trg`` are release 2.0's and held in both
of their runs.
