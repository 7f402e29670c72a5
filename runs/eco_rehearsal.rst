Metal-only change rehearsal
===========================

The change stage (``doc/metal_change.rst``) ran once at each level with the
logic-neutral change ``eco/rehearsal/``, on copies of the finished levels in
``build/LEVEL/change/rehearsal/``. Both copies were signed off with their
own configurations in ``signoff/change/``, each with its ``[frozen]``
table. The rehearsal is not released, and the base levels in
``build/LEVEL/7_finish/`` remain the design.

Bases
-----

The partition's base is that of run 26 (``runs/runs.rst``), built by
``make final-lane`` from the committed files of ``d3c8244``, with the
spare groups FIRM on their sites, the spare flip-flops on their domains'
synchronized resets and the spare inputs on their port buffers. It is the
same to the byte as the partition of both release runs, run 27 and run 29,
so the partition's rehearsal stands on release 1.2's partition.

The top's first base was run 26's development top, which release 1.2 no
longer builds: its synthesis had read the partition's placed timing view,
and it predates ``264cb8b``, which changed the top's repairs after routing
(``runs/release_1_2.rst``). The top's change file was therefore written
again, with ``make change-candidates-top``, against the top of run 28,
whose final DEF is the same to the byte as that of release 1.2's run
(run 29), and the top's copy was made and signed off again on it. The
sections below give that second top rehearsal; the first one's figures
are kept in a table of their own at the end.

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
       side at (550, 13) um beside the spare pins
     - all 27 inputs of both groups: the flip-flop's ``D`` to the
       ``clk_smp`` register ``u_lane_input.window_b[0]``, the other gates
       to registers of ``u_lane_input`` and port buffers within 60 um
     - the port buffer of ``cfg_spare[0]`` drives ``spare_03_buf4``
   * - ``lluta_trg``
     - ``spare_61`` (gate kinds) and ``spare_62`` (register kinds), side
       by side at (1,400, 462) um below ``u_lane1``
     - all 27 inputs of both groups but the AND2's ``A``: the flip-flop's
       ``D`` to the ``clk_smp`` register ``u_rotator_b.rotated[22]``, the
       other gates to buffer outputs within 60 um
     - ``spare_61_and2`` drives ``u_lane1/cfg_spare[0]`` low in place of its
       tie, ``u_lane0/lane_spare[0]`` drives B of ``spare_48_xor2``, and a
       spare diode sits on each of the two nets

Every spare gate output but the AND2's stays open, the AND2's output is
low, and each moved flip-flop reaches only the next scan input. So the
change reaches no port, compared register or macro pin. The functional nets
came from ``make change-candidates-lane`` and ``-top`` on the bases: outputs
within 60 um of the groups with at least 4 ns (partition) or 4.5 ns (top)
of setup slack at the slow corner and at most five (partition) or four
(top) loads after the change, nearest first at the top.
A first partition change took the flip-flop's ``D`` from a buffer of
``u_ring_node.ring_out_node[1]``, and sign-off's ``crossings`` failed on the
new ``clk_ring`` to ``clk_smp`` crossing, so both flip-flops now take a
``clk_smp`` register.

Sign-off's ``[frozen]`` ``logic`` compares every register's inputs, the
spare flip-flops' too, and failed on ``spare_02_dff`` in that first run.
Each configuration names its moved spare flip-flop under ``except``, with
the reason, and leaves ``equiv`` and ``rtl`` to show that nothing compared
changes.

Results
-------

The stage's own lines::

    flow: trg_lane change/rehearsal: 4 tie nets removed: spare_03_low2, spare_02_low0, spare_03_low0, spare_03_low1
    flow: trg_lane change/rehearsal: 27 nets to route
    flow: trg_lane change/rehearsal: 0 routing markers
    flow: trg_lane change/rehearsal: 0 antenna violations, round 1
    flow: lluta_trg change/rehearsal: 4 tie nets removed: net6005, spare_61_low1, spare_61_low2, spare_62_low0
    flow: lluta_trg change/rehearsal: 30 nets to route
    flow: lluta_trg change/rehearsal: 0 routing markers
    flow: lluta_trg change/rehearsal: 0 antenna violations, round 1

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trg_lane``
     - ``lluta_trg``
   * - Stage time (router session, extraction and GDS)
     - 38 s
     - 68 s
   * - Cells added, removed, resized, moved
     - 0, 4, 0, 0
     - 0, 4, 0, 0
   * - Nets rerouted
     - 32
     - 52
   * - Setup slack, base and change (ns)
     - +0.341 and +0.340
     - +1.212 and +1.212
   * - Hold slack, base and change (ns)
     - +0.043 and +0.043
     - +0.068 and +0.068
   * - Wire length, base and change (um)
     - 795,173 and 795,845
     - 1,981,472 and 1,982,169
   * - Power at the workload, base and change (mW)
     - 13.537 and 13.540
     - 114.190 and 114.202
   * - Sign-off
     - SIGNOFF PASS, 30 checks, 20 min 36 s
     - SIGNOFF PASS, 31 checks, 48 min 1 s

Slack and figures are sign-off's: the partition's base from run 26's
recording run, the top's from the top's whole run in release 1.2's run
(run 29), and the copies' from their own runs. The top's setup slack moved
by 4 fs (1.211732 to 1.211728 ns). The stage routed the 27 nets that the
partition's change touched and the 30 of the top's. Sign-off's frozen check
counts 32 and 52 nets rerouted, because the removed tie nets and the
neighbouring wires that the detailed router moved count too. The top's run
judged ``levels`` on the partition's passing run and its goals on the copy
(328,550 um2 of cell area, 114.20 mW with the partitions)::

    PASS  drc          3 of 3 items passed, 2875 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS lluta_trg.rehearsal: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS trg_lane.rehearsal: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check's items at the top, the partition's being alike::

    ports : 0 changes          pins : 0 changes        pin_order : 0 changes
    outline : 0 changes        placement : 0 changes   base_layers : 0 changes
    clock_tree : 0 changes     logic : 0 changes       layer/TopVia2 : 0 changes
    layer/TopMetal2 : 0 changes
    note: logic: frozen.except allows 1 changes

The removed cells are the tie cells whose nets the change took away.
They stand where they stood, with their outputs open, and ``placement`` and
``base_layers`` pass with no change. Both runs were made with ``--record``,
which wrote their rows of ``runs/signoff.csv``, and a run with ``--record``
leaves the ``record`` check itself out.

Not run or open
---------------

- No touched net broke the antenna rule, so the stage's rounds with spare
  diodes did not run.
- ``make change-synth`` ran once on a trial patch of the partition's RTL.
  The copy was patched and both levels were synthesized, but no functional
  change was routed or signed off.
- The partition's copy writes no views, and the top's rehearsal read the
  base partition's.
- The change files name nets that the router's repairs made, so they fit
  only release 1.2's levels, on which both now stand. The stage stops on a
  name that the base lacks.

The first top rehearsal
-----------------------

The first top rehearsal ran on run 26's development top with a change file
of that build's nets, which the current change file replaces. It also ended
SIGNOFF PASS with 31 checks, in 44 min 56 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lluta_trg``, run 26's base
   * - Stage time
     - 74 s
   * - Cells added, removed, resized, moved
     - 0, 4, 0, 0
   * - Nets rerouted
     - 60
   * - Setup slack, base and change (ns)
     - +1.494 and +1.495
   * - Hold slack, base and change (ns)
     - +0.066 and +0.066
   * - Wire length, base and change (um)
     - 1,945,860 and 1,946,809
   * - Power at the workload, base and change (mW)
     - 114.067 and 114.082
