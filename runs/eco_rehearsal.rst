Metal-only change rehearsal
===========================

The change stage (``doc/metal_change.rst``) ran once at each level with the
logic-neutral change ``eco/rehearsal/``, on copies of the finished levels in
``build/LEVEL/change/rehearsal/``. Both copies were signed off with their
own configurations in ``signoff/change/``. The rehearsal is not released,
and the base levels in ``build/LEVEL/7_finish/`` remain the design.

Bases
-----

The partition's base is what commit ``e0b8296`` builds with ``make
final-lane``. The top's base is not. At ``e0b8296`` the top stops in global
placement with ``spares: a free bin has no place within reach``, because
global placement leaves two cells at (1,641, 815) um in the 20 um channel
between ``u_lane1`` and ``u_lane2``, inside the hard blockage over the
partitions' row. Their bin counts as one to cover, and none of the
candidate places of the cover lies in that channel. The top's base was
built with ``flow/common/spare_places.py`` changed so that a cell inside a
blockage counts for no bin. That change is not part of this branch, and the
top's base must be rebuilt once the spare cover is mended. The top's base
was also routed on four threads, against the flow's eight.

The change
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Inputs moved off their ties
     - Across the partition's edge
   * - ``trg_lane``
     - ``spare_03``, gate group at (600.5, 11.3) um
     - all 19 inputs of the nine gate kinds: 18 to nine registers of
       ``u_lane_input`` and nine input port buffers within 60 um, the buffer
       ``spare_03_buf4`` to ``spare_02_buf1``
     - ``spare_02_buf1`` buffers ``cfg_spare[0]`` and drives
       ``spare_03_buf4``
   * - ``lluta_trg``
     - ``spare_65``, gate group at (1,350.7, 464.9) um, below ``u_lane1``
     - 18 inputs of the nine gate kinds to outputs within 40 um, the AND2's
       A left on its tie
     - ``spare_65_and2`` drives ``u_lane1/cfg_spare[0]`` low in place of its
       tie, ``u_lane0/lane_spare[0]`` drives B of ``spare_50_xor2``, and a
       spare diode sits on each of the two nets

Every spare output but the AND2's stays open, and the AND2's output is
low, so the change reaches no port, register or macro pin. The partition's
``cfg_spare`` inputs have no port buffer in the base, because the flow
buffers only ports that have loads, so the spare buffer of the nearest
register group stands in for it.

The functional nets were taken from a query of the base: outputs within
reach of the group, with one to four loads and at least 2 ns (partition)
or 3.4 ns (top) of setup slack at the slow corner. The extra load cost the
named nets at most 0.111 ns of setup in the partition
(``u_lane_input.lower[13]``, 5.671 to 5.560 ns) and 0.183 ns at the top
(``net8005``, 3.084 to 2.901 ns), and their hold slack stayed at 0.116 ns
or more (``reports/named_nets.rpt``).

Results
-------

The stage's own lines, partition and top::

    flow: trg_lane change/rehearsal: 3 tie nets removed: spare_03_low0, spare_03_low1, spare_03_low2
    flow: trg_lane change/rehearsal: 21 nets to route
    flow: trg_lane change/rehearsal: 0 routing markers
    flow: trg_lane change/rehearsal: 0 antenna violations, round 1
    flow: trg_lane change/rehearsal: 41619 cells as in the base
    flow: lluta_trg change/rehearsal: 3 tie nets removed: net6129, spare_65_low1, spare_65_low2
    flow: lluta_trg change/rehearsal: 22 nets to route
    flow: lluta_trg change/rehearsal: 0 routing markers
    flow: lluta_trg change/rehearsal: 0 antenna violations, round 1
    flow: lluta_trg change/rehearsal: 77015 cells as in the base

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trg_lane``
     - ``lluta_trg``
   * - Stage time (router session, extraction and GDS)
     - 35 s
     - 76 s
   * - Cells added, removed, resized, moved
     - 0, 3, 0, 0
     - 0, 3, 0, 0
   * - Nets rerouted
     - 25
     - 33
   * - Setup slack, base and change
     - 0.1158 and 0.1154 ns
     - 1.3542 and 1.3542 ns
   * - Hold slack, base and change
     - 0.0513 and 0.0515 ns
     - 0.0669 and 0.0669 ns
   * - Wire length, base and change
     - 802,846 and 803,349 um
     - 1,931,820 um (change)
   * - Power at the workload, base and change
     - 13.698 and 13.703 mW
     - 59.432 mW (change, without the partitions)

Slack and figures are sign-off's. The three removed cells are the tie cells
whose nets the change took away. They stand where they stood, with their
outputs open, and ``placement`` and ``base_layers`` pass with 0 changes.
Of the rerouted nets, the partition's 25 are the 21 touched nets, the
three removed tie nets and one neighbour (``net2878``) that the detailed
router moved. The top's 33 are its 22 touched nets, its three removed tie
nets and eight neighbours. The frozen check's ``logic`` item held at both
levels. ``equiv`` and ``rtl`` passed at both levels.

The partition's first whole run ended with 29 checks passed and
``structure`` and ``record`` failed::

    FAIL  structure    5 of 7 items passed, 24 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": lane_spare[0], lane_spare[1]
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": cfg_spare[0], cfg_spare[1], cfg_spare[2], cfg_spare[3]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for trg_lane.rehearsal: run once with --record, and commit it

The spare pins are now allowed in the partition's configuration, with
their reasons. The second whole run, with the configuration as committed,
passed 30 checks in 19 minutes beside the top's run, and failed only
``record``::

    SIGNOFF FAIL trg_lane.rehearsal (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The top's whole run, with the kit's main and extra DRC rules, took 45
minutes and failed only ``record``. Its ``levels`` check read the base
partition's passing run, and its goals passed with 325,424 um2 of cell area
and 114.22 mW with the partitions::

    PASS  drc          3 of 3 items passed, 2686 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL lluta_trg.rehearsal (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The antenna step of the stage changed after the top's copy was signed off.
Both levels' stages ran again with the committed script and wrote the same
DEF, byte for byte.

Not run or open
---------------

- ``record`` fails at both levels, because ``runs/signoff.csv`` has no rows
  for ``trg_lane.rehearsal`` and ``lluta_trg.rehearsal``. The rehearsal is
  not released, so no rows were recorded.
- ``signoff/trg_lane.toml`` fails the base partition on the same spare
  pins. The top's ``levels`` check needs a passing whole run of the
  partition, so the base partition was signed off with a copy of that
  configuration with the two allowances added, and with ``--record``. That
  run passed 29 checks, and its rows of ``runs/signoff.csv`` were not
  kept.
- No net broke the antenna rule, so the stage's rounds with spare diodes
  did not run. A trial change that put two spare inputs about 1.2 mm from
  their drivers also routed without a violation.
- ``make change-synth`` ran once on a trial patch of the partition's RTL.
  The copy was patched and both levels were synthesized, but no functional
  change was routed or signed off.
- The partition's copy writes no views, and the top's rehearsal read the
  base partition's.
