Routed partition at sign-off
============================

Run 17 is the partition as the flow now builds it, from the netlist that
followed the bench's and the reset's fixes: ties split per pin, the
register trees of both clocks about 2.1 ns behind their pins, the banks'
branch 1.0 ns ahead, routing without overflow, and an ECO on the extracted
wires for the ``scan_en`` tree and hold. You can repeat it with
``make final-lane`` and ``make signoff-lane-full``, which runs
``signoff run signoff/trg_lane.toml --out build/signoff/trg_lane.full``.
The run was recorded (``--record``) into ``runs/signoff.csv``.

Every check passes but one, ``structure``, whose lockup latches needed an
entry in the configuration and stood in ``signoff/pending``. The run
itself ended FAIL only because seven rows of that list, written for run 11
while the bench did not build and the reset register fed the banks, no
longer had anything failing under them. Once those rows were removed and
the configuration allowed the lockup latches, a second whole run of the
same layout ended with a pass::

    PASS  structure    7 of 7 items passed, 16 s
    SIGNOFF PASS trg_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The lines below are those of the first run.

Lines of the first run's report::

    PASS  placement    3 of 3 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 30 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 182 s
    PASS  slack        42 of 42 items passed, 183 s
    PASS  routing      6 of 6 items passed, 247 s
    PASS  clocks       13 of 13 items passed, 274 s
    PASS  lvs          10 of 10 items passed, 396 s
    PASS  drc          3 of 3 items passed, 812 s
    OPEN  structure    5 of 6 items passed, 13 s
            fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1, scan_lockup_2, scan_lockup_3, scan_lockup_4 and 3 more
    FAIL  ir           2 of 3 items passed, 394 s
            fail pending/*: nothing fails under the pending row trg_lane:ir: remove the row
    SIGNOFF FAIL trg_lane (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, crossings, power, ir; open: structure

Bench, coverage, mutants, gatesim, crossings and power failed in the same
way, each on its stale row alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
     - Limit
   * - setup slack, slow (ns)
     - +0.245
     - +0.179
     - 0
   * - hold slack, fast (ns)
     - +0.065
     - +0.063
     - 0
   * - clock latency, ``clk_smp`` registers (ns)
     - 2.068
     - 2.129
     - 2.7 at any sink
   * - clock skew (ns)
     - 0.065
     - 0.093
     - 0.8
   * - port skew (ns)
     - n/r
     - 0.060
     - 0.5
   * - clock slew at registers, typical (ps)
     - n/r
     - 51.3
     - 150
   * - router markers
     - 0
     - 0
     - 0
   * - placed cells
     - 14,662
     - 14,662
     -
   * - cell area (um2)
     - 206,642
     - 206,642
     -
   * - utilization
     - 56.0%
     - 56.0%
     - 52% planned
   * - hold cells
     - 443, 3,250 um2, 1.57% of cell area
     - n/r
     - under 10%
   * - power, typical (mW)
     - n/r
     - 34.6, 19.9 of it in the banks
     -
   * - static drop (mV)
     - n/r
     - 1.04 (0.09%)
     - 1.5%

Utilization is 4 points over the plan's 52%, which the tree (clock
buffers, delay chains and the banks' branch), the split ties and the
repairs add to the placed 54.1%. Of the 443 hold cells, 74 come from the
clock stage, 104 from routing and 265 from the ECO, which pads every end
under 50 ps of hold slack on the extracted wires.

Run 11, on the netlist before these fixes, had the same layout checks pass
with +0.208 ns of setup and +0.059 ns of hold at sign-off, 247 hold cells
and 14,633 cells.

Stream and stops of the flow
----------------------------

The GDS is streamed by KLayout from the final DEF with the kit's map, which
puts each pin on its metal's drawing and pin datatypes (2) and its label on
datatype 25, and with the layouts of the cells and of the bank macro in
place of their LEF views. No pin needs a copy on another datatype. The
stream stops when a master of the DEF has no layout: with the bank's GDS
left out it failed with ``no layout for RM_IHPSG13_1P_256x48_c2_bm_bist``.
The routing stage stops on any overflow after global routing: with the
earlier shares (0.65, 0.5 and 0.15) it failed with ``3 gcell edges over
capacity``, and the newer netlist overflowed one edge west of bank 3 with
0.5, 0.4 and 0.1, so the shares are now 0.4, 0.3 and 0.05. The clock stage
stops when the banks' offset misses its plan by more than 0.15 ns, as a
request for 2.5 ns did (``banks 1.527 ns ahead``).

What went unchecked
-------------------

Sign-off's equivalence check rests part of its compare points on random
cycles. The project's own equivalence job of the placed partition, given
the final netlist instead (``make equiv-lane-placed
LANE_PLACED_NETLIST=build/trg_lane/final/views/trg_lane.v``), proves it
equal to the RTL with ``scan_en`` at 0 in runs 11 and 17, so the split
ties, the clock chains and the ECO's cells change no function. Scan shift
through the routed chains is left to the project's own scan checks. The
flow's own timing and the clock report use the flow's extraction, whose
figures sit within 70 ps of sign-off's.
