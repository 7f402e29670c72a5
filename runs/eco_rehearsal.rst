Metal-only change rehearsal
===========================

The change stage (``doc/metal_change.rst``) ran once at each level of
release 2.0 with the logic-neutral change ``eco/rehearsal/``, on copies of
the finished levels in ``build/LEVEL/change/rehearsal/``. Both copies were
signed off with their own configurations in ``signoff/change/``, each with
its ``[frozen]`` table, at 6.666 ns. The rehearsal is not released and is
not part of ``make signoff``, and the base levels in ``build/LEVEL/7_finish/``
remain the design.

Bases
-----

Both bases are those of release 2.0's development build (run 33 in
``runs/runs.rst``), built by ``make final-lane final-top`` from the
committed files of ``f562707``. Its partition and top were signed off in
the same build with SIGNOFF PASS. Release 1.2's rehearsal, on the levels
of runs 26 and 28 at 7.5 ns, is kept at the end of this record.

The change files were written again for release 2.0, because a change file
names nets that the router's repairs made and so fits one build of its
level. The nets came from ``make change-candidates-lane`` and ``-top`` on
run 33's levels.

The change
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Inputs moved off their ties
     - Across the partition's edge
   * - ``trg_lane``
     - ``spare_02`` (register kinds) and ``spare_03`` (gate kinds), side by
       side at (542, 8) and (611, 8) um beside the spare pins
     - all 27 inputs of both groups: the flip-flop's ``D`` to the
       ``clk_smp`` register ``u_lane_input.bank_carry[3]``, the other gates
       to registers of ``u_lane_input`` and buffers before the ring output
       ports within 60 um
     - the port buffer of ``cfg_spare[0]`` drives ``spare_03_buf4``
   * - ``lluta_trg``
     - ``spare_61`` (gate kinds) and ``spare_62`` (register kinds), side
       by side at (1,380, 457) and (1,412, 457) um below ``u_lane1``
     - all 27 inputs of both groups but the AND2's ``A``: the flip-flop's
       ``D`` to the ``clk_smp`` register ``u_rotator_b.rotated[30]``, the
       other gates to nets within 60 um
     - ``spare_61_and2`` drives ``u_lane1/cfg_spare[0]`` low in place of its
       tie, ``u_lane0/lane_spare[0]`` drives B of ``spare_48_xor2``, and a
       spare diode sits on each of the two nets

Every spare gate output but the AND2's stays open, the AND2's output is
low, and each moved flip-flop reaches only the next scan input, so the
change reaches no port, compared register or macro pin. The functional
nets are outputs within 60 um of the groups with at least 5.5 ns
(partition) or 3.5 ns (top) of setup slack at the slow corner and at most
three (partition) or four (top) loads after the change, nearest first.
Both spare flip-flops take a ``clk_smp`` register, because an earlier
partition rehearsal that took a ``clk_ring`` net failed sign-off's
``crossings`` on the new crossing.

Sign-off's ``[frozen]`` ``logic`` compares every register's inputs, the
spare flip-flops' too. Each configuration names its moved spare flip-flop
under ``except``, with the reason, and leaves ``equiv`` and ``rtl`` to show
that nothing compared changes.

Results
-------

The stage's own lines::

    flow: trg_lane change/rehearsal: 4 tie nets removed: spare_03_low2, spare_02_low0, spare_03_low0, spare_03_low1
    flow: trg_lane change/rehearsal: 27 nets to route
    flow: trg_lane change/rehearsal: 0 routing markers
    flow: trg_lane change/rehearsal: 0 antenna violations, round 1
    flow: lluta_trg change/rehearsal: 4 tie nets removed: net5890, spare_61_low1, spare_61_low2, spare_62_low0
    flow: lluta_trg change/rehearsal: 30 nets to route
    flow: lluta_trg change/rehearsal: 0 routing markers
    flow: lluta_trg change/rehearsal: 0 antenna violations, round 1

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trg_lane``
     - ``lluta_trg``
   * - Cells added, removed, resized, moved
     - 0, 4, 0, 0
     - 0, 4, 0, 0
   * - Nets rerouted
     - 32
     - 55
   * - Setup slack, base and change (ns)
     - +0.181 and +0.181
     - +0.845 and +0.845
   * - Hold slack, base and change (ns)
     - +0.041 and +0.041
     - +0.044 and +0.044
   * - Wire length, base and change (um)
     - 806,738 and 807,656
     - 1,917,955 and 1,918,668
   * - Power at the workload, base and change (mW)
     - 16.146 and 16.154
     - 133.31 and 133.32
   * - Sign-off
     - SIGNOFF PASS, 31 checks, about 19 min
     - SIGNOFF PASS, 31 checks, 45 min 36 s

Slack and figures are sign-off's: the bases' from run 33's whole runs, the
copies' from their own runs. The setup slack moved by less than 1 ps at
both levels (0.181183 to 0.180911 ns in the partition, 0.844959 to
0.844961 ns at the top), and the hold slack by less than 0.1 ps. Sign-off's
frozen check counts more nets rerouted than the stage routed, because the
removed tie nets and the neighbouring wires that the detailed router moved
count too. The top's run judged ``levels`` on the partition's passing
run and its goals on the copy::

    PASS  frozen       11 of 11 items passed, 176 s
    PASS  drc          3 of 3 items passed, 2731 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS lluta_trg.rehearsal: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS trg_lane.rehearsal: 31 passed; not applicable: rebuilt, levels, faults

The frozen check's items at the top, the partition's being alike with
TopVia1 and TopMetal1 as its upper layers::

    ports : 0 changes          pins : 0 changes        pin_order : 0 changes
    outline : 0 changes        placement : 0 changes   base_layers : 0 changes
    clock_tree : 0 changes     logic : 0 changes       layer/TopVia2 : 0 changes
    layer/TopMetal2 : 0 changes
    listed : 0 frozen.except names that match no change
    note: logic: frozen.except allows 1 changes

The removed cells are the tie cells whose nets the change took away. They
stand where they stood, with their outputs open, and ``placement`` and
``base_layers`` pass with no change. The top's run was made with
``--record``, which wrote its rows of ``runs/signoff.csv`` and leaves the
``record`` check out. The partition's run compared its figures with the
rows that a recording run on run 32's levels had written, whose final DEFs
run 33 repeats, and passed ``record``.

Not run or open
---------------

- No touched net broke the antenna rule, so the stage's rounds with spare
  diodes did not run.
- The partition's copy writes no views, and the top's rehearsal read the
  base partition's.
- The change files name nets that the router's repairs made, so they fit
  only release 2.0's levels. The stage stops on a name that the base lacks.
- The rehearsal ran on the development build (run 33). Release 2.0's run
  builds the same final DEFs (``runs/release_2_0.rst``), but the rehearsal
  was not repeated there.

Release 1.2's rehearsal
-----------------------

Before release 2.0 the rehearsal ran on release 1.2's levels at 7.5 ns,
the partition of run 26 and the top of run 28, with change files of those
builds' nets. Both copies ended SIGNOFF PASS with 30 and 31 checks, in
20 min 36 s and 48 min 1 s. Setup slack was +0.341 and +0.340 ns in the
partition and +1.212 ns before and after at the top, hold +0.043 and
+0.068 ns, unchanged. A first top rehearsal on run 26's development top
also ended SIGNOFF PASS with 31 checks.
