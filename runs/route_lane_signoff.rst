Routed partition at sign-off
============================

Run 11 is the partition as the flow now builds it: ties split per pin, the
register trees of both clocks about 2.1 ns behind their pins, the banks'
branch 1.0 ns ahead, routing without overflow, and an ECO on the extracted
wires for the ``scan_en`` tree and hold. You can repeat it with
``make final-lane`` and ``make signoff-lane-full``, which runs
``signoff run signoff/trg_lane.toml --out build/signoff/trg_lane.full``.
The run was recorded (``--record``) into ``runs/signoff.csv``.

Every check that reads the layout passes. The verdict is SIGNOFF FAIL
because the bench does not build and two configuration items fail, none of
which the layout can mend. They are listed in ``signoff/pending`` with
their causes, and a run of those checks with the list in place ends OPEN.

Lines of the report::

    PASS  placement    3 of 3 items passed, 12 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 33 s
    PASS  parasitics   3 of 3 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  electrical   19 of 19 items passed, 51 s
    PASS  slack        42 of 42 items passed, 51 s
    PASS  clocks       13 of 13 items passed, 93 s
    PASS  routing      6 of 6 items passed, 218 s
    PASS  rtl          7 of 7 items passed, 250 s
    PASS  lvs          10 of 10 items passed, 356 s
    PASS  drc          3 of 3 items passed, 732 s
    ERROR bench        0 of 1 items passed, 2 s
            error run: the bench does not build: %Error-MODMISSING: rtl/common/clock_mux.sv:10:3: Cannot find file containing module: 'sg13g2_mux2_2'
    FAIL  structure    5 of 6 items passed, 14 s
            fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1, scan_lockup_2, scan_lockup_3, scan_lockup_4 and 3 more
    FAIL  crossings    6 of 7 items passed, 46 s
            fail reset/rst_smp_n: rst_smp_n to smp_reset_q: stage 1 of 2 (smp_reset_q) must feed one flip-flop of its own clock and nothing else
    SIGNOFF FAIL trg_lane (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, crossings, power, ir

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
     - Limit
   * - setup slack, slow (ns)
     - +0.272
     - +0.208
     - 0
   * - hold slack, fast (ns)
     - +0.067
     - +0.059
     - 0
   * - hold slack, slow (ns)
     - n/r
     - +0.245
     - 0
   * - clock latency, ``clk_smp`` registers (ns)
     - 2.054
     - 2.111
     - 2.7 at any sink
   * - clock skew (ns)
     - 0.070
     - 0.094
     - 0.8
   * - port skew (ns)
     - n/r
     - 0.049
     - 0.5
   * - clock slew at registers, typical (ps)
     - n/r
     - 51.8
     - 150
   * - router markers
     - 0
     - 0
     - 0
   * - placed cells
     - 14,633
     - 14,633
     -
   * - cell area (um2)
     - 205,152
     - 205,152
     -
   * - utilization
     - 55.8%
     - 55.8%
     - 52% planned
   * - hold cells
     - 247, 1,800 um2, 0.88% of cell area
     - n/r
     - under 10%

Utilization is 3.8 points over the plan's 52%, which the tree (clock
buffers, delay chains and the banks' branch), the split ties and the
repairs add to the placed 54.1%.

Stream and stops of the flow
----------------------------

The GDS is streamed by KLayout from the final DEF with the kit's map, which
puts each pin on its metal's drawing and pin datatypes (2) and its label on
datatype 25, and with the layouts of the cells and of the bank macro in
place of their LEF views. No pin needs a copy on another datatype. The
stream stops when a master of the DEF has no layout: with the bank's GDS
left out it failed with ``no layout for RM_IHPSG13_1P_256x48_c2_bm_bist``.
The routing stage stops on any overflow after global routing: with the
earlier adjustments (0.65, 0.5 and 0.15) it failed with ``3 gcell edges
over capacity``.

What went unchecked
-------------------

Sign-off's equivalence check rests 360 of 4,885 compare points on random
cycles. The project's own equivalence job of the placed partition, given
the final netlist instead (``make equiv-lane-placed
LANE_PLACED_NETLIST=build/trg_lane/final/views/trg_lane.v``), proves it
equal to the RTL with ``scan_en`` at 0, so the split ties, the clock chains
and the ECO's cells change no function.

The bench, coverage, mutants and both netlist simulations did not run, so
nothing has simulated this layout's netlist. Power and static IR drop need
the bench's workload for their activity, so sign-off has no drop against
the partition's 1.5% share. As an estimate only, the finished partition
was timed at the typical corner with its parasitics, a toggle rate of 0.2
on every input and the power grid analysed with sources over the top
layer: 78.9 mW (17% of it in the banks) and a worst drop of 13.7 mV on
``VDD`` (1.14%) and 13.4 mV on ``VSS`` (1.12%). The real workload may toggle
more. The flow's own timing and the clock
report use the flow's extraction, whose figures sit within 65 ps of
sign-off's.
