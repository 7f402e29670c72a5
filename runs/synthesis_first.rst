First synthesis of both levels
==============================

This run maps the partition ``trg_lane`` and the top ``lluta_trg`` for the
first time, at the slow corner (1.08 V, 125 C) with the functional
constraints, and sets the interpolator tap count ``TAPS`` against the
planned sizes of 15,000 cells for each partition and 9,000 for the top's own
logic. You can repeat it with ``make synth``, which writes
``build/synth/<level>/`` (``cells.txt`` holds the counts below). The top was
mapped with ``trg_lane`` as a black box timed by the partition's first
placed views.

Registers keep their RTL names and are never joined or stored inverted, so
that sign-off can pair them with the RTL. That keeps constant and duplicate
registers that a free mapping would drop, for a few percent of cells.

Counts at four taps
-------------------

Cells are standard cells, the SRAMs and partitions aside. Buffers are the
``sg13g2_buf_*`` cells that synthesis placed, before any repair in the
layout. The slack is the worst setup slack at 7.5 ns in two forms: by the
layout estimate of synthesis (wires, clock tree and port buffers counted),
and by ideal clocks with fan-out wire loads and no repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Without buffers
     - Flip-flops
     - Cell area (um2)
     - Slack, estimate (ns)
     - Slack, unrepaired (ns)
   * - ``trg_lane``
     - 7,563
     - 7,483
     - 983
     - 111,107
     - +0.001
     - -0.89
   * - ``lluta_trg`` own logic
     - 9,762
     - 9,424
     - 2,949
     - 206,725
     - +0.04
     - -1.82

Against the plan, the partition is at half its estimate of 15,000 cells and
the top 8% over its 9,000. The whole design comes to 40,000 cells instead of
69,000. The unrepaired worst paths are the partition's threshold compare
(from the math unit's result to the ``below`` flag) and the top's trigger
locator (``remainder_first`` to ``remainder_second``). The estimate counts
the buffers that the layout will add on them and meets the clock on both.

Choice of the tap count
-----------------------

``TAPS`` was set to 5 and 6 in a scratch copy of the RTL, with the bank
wrapper moved to the 256x48 macro (``RM_IHPSG13_1P_256x48_c2_bm_bist``),
and both levels were mapped again in the same way. The top was mapped as a
plain black box there, since the views have the four-tap ports.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Partition cells
     - Without buffers
     - Top cells
     - Whole design
     - Partition cell area (um2)
   * - 4
     - 7,563
     - 7,483
     - 9,762
     - 40,000
     - 111,107
   * - 5
     - 9,068
     - 8,994
     - 9,817
     - 46,100
     - 131,117
   * - 6
     - 10,451
     - 10,364
     - 9,778
     - 51,600
     - 151,502

The top hardly changes with the tap count, because only its windows widen.
Six taps give the partition count nearest the estimate of 15,000 and the
whole design nearest 69,000, so the choice is ``TAPS = 6``. Both six-tap
levels still meet the clock by the estimate (partition +0.01 ns, top
+0.13 ns).

Six taps need more than the package value. Each bank becomes the 256x48
macro, 596 um wide instead of 417 um, which leaves about 90 um on each side
of the bank column in a 780 um partition instead of 180 um. A coefficient
entry becomes 48 bits, so the ring's data field was widened to 48 bits
(``doc/interface.rst``), and one ``COEF`` write still carries one entry.
With these changes in the RTL, ``make synth-lane`` maps the partition to
10,493 cells, 1,303 of them flip-flops, with a total area of
436,029 um2 including the four banks, and meets the clock by the estimate
with 0.01 ns to spare.

What was not checked
--------------------

The top's RTL was still changing between the four-tap run and the scratch
copies, so top counts differ by up to 1% for that reason alone. The five-
and six-tap netlists were not proved equal to their RTL, and no layout was
run on them. Slack here is an estimate. Hold is not timed by synthesis.
