Scheduled clock offsets
=======================

The clock trees of Lluta-TRG are balanced, with one exception at each
level. The SRAMs take their clock from a short branch about 1.0 ns ahead of
the registers around them. An SRAM read fills most of the 7.5 ns period
before its data is registered, and its inputs need up to 1.08 ns of hold,
so an early macro clock gives the read path slack and covers the input hold
without hold buffers. The early clock takes the same time from the hold of
the read paths, which start at the SRAM's clock, but an SRAM's access time
leaves those paths more than 1.2 ns of hold at the fast corner.

This list gives every scheduled offset, the paths that need it, its planned
and measured value and the hold that it opens beside it. The limit on each
offset is 1.5 ns. Every figure is from the release run (run 20 in
``runs/runs.rst``, commit ``8e292a4``): offsets and trees from
``make clock-report-lane`` and ``make clock-report-top`` on its finished
levels, and path slacks from ``make report-offset-paths`` on its sign-off
databases and parasitics.

Offsets in ``trg_lane``
-----------------------

The partition's registers on ``clk_smp`` sit about 2.07 ns behind the clock
pin at the slow corner. A chain of delay cells at the root of the register
tree sets that arrival, and the banks' branch leaves the chain at the
latest tap that still leaves them the offset, where delay cells of its own
make up the rest. Each offset below is the registers' mean arrival less the
bank's own clock arrival. The hold beside it is the worst hold slack of the
bank's read paths at the fast corner, which the offset reduces.

.. list-table::
   :header-rows: 1

   * - Sink
     - Paths that need it
     - Planned (ns)
     - Slow, 1.08 V, 125 C (ns)
     - Fast, 1.32 V, -40 C (ns)
     - Hold beside, fast (ns)
   * - ``g_bank[0]`` ``A_CLK``
     - read data to ``g_bank[0].u_coef_bank.coefficients``, and address,
       data and enables from the bank's input registers
     - 1.0
     - 0.998
     - 0.405
     - +1.357
   * - ``g_bank[1]`` ``A_CLK``
     - the same for bank 1
     - 1.0
     - 0.998
     - 0.405
     - +1.352
   * - ``g_bank[2]`` ``A_CLK``
     - the same for bank 2
     - 1.0
     - 1.005
     - 0.413
     - +1.349
   * - ``g_bank[3]`` ``A_CLK``
     - the same for bank 3
     - 1.0
     - 1.004
     - 0.413
     - +1.358

The offset shrinks at the fast corner because the delay cells that make it
speed up with the rest of the tree. The paths beside the banks have this
slack, worst of the four banks:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow (ns)
     - Fast (ns)
   * - bank read, setup
     - +1.659
     - +5.258
   * - bank read, hold
     - +3.939
     - +1.349
   * - bank inputs, setup
     - +5.775
     - +6.862
   * - bank inputs, hold
     - +0.876
     - +0.330

Taking the offset away would leave the read path about 0.7 ns at the slow
corner, and the bank inputs would miss hold by about 0.1 ns at both
corners.

The offset is the same in all four placements of the partition, because
they are one netlist, one orientation and one layout. In the partition's
timing models the earliest path through ``clk_smp``
(``min_clock_tree_path``) is that of the banks' branch, and the latest
(``max_clock_tree_path``) that of the registers, so you should balance the
top's tree on the latter.

Clock trees of ``trg_lane``
---------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - ``clk_smp``
     - 1,180
     - 2.212
     - 0.065
     - 0.966
     - 0.045
   * - ``clk_ring``
     - 132
     - 2.204
     - 0.018
     - 0.950
     - 0.013

Insertion is the latest arrival at any sink, derate included, against the
limit of 2.7 ns from the pin. Skew is taken among the registers, which have
no offset, against the limit of 0.8 ns. ``clk_ring`` is delayed to the same
arrival as ``clk_smp``, because in scan shift the tester's clock enters at
both pins and the port registers of both trees must then lie near their
mean.

Offsets at the top
------------------

At the top the tree builder balances the partitions against the top's own
registers. It reads each partition's insertion from its timing model, so
each partition's clock pin comes about 2.2 ns ahead of the top's registers
at the slow corner, and the partition's registers then arrive with the
top's. The four delay-line RAMs leave ``clk_smp`` before the tree and hang
on a branch from the root behind the clock controller, with delay cells at
its start that set their arrival. Each offset below is the registers' mean
arrival (the top's and the partitions' together) less the RAM's clock
arrival.

.. list-table::
   :header-rows: 1

   * - Sink
     - Paths that need it
     - Planned (ns)
     - Slow, 1.08 V, 125 C (ns)
     - Fast, 1.32 V, -40 C (ns)
     - Hold beside, fast (ns)
   * - ``u_delay_a.u_low`` ``A_CLK``, ``B_CLK``
     - read data to ``u_delay_a.read_data``; address, write data and
       enables from the registers in the pin channel
     - 1.0
     - 0.999
     - 0.431
     - +1.243
   * - ``u_delay_a.u_high`` ``A_CLK``, ``B_CLK``
     - the same for the upper RAM of channel A
     - 1.0
     - 0.999
     - 0.431
     - +1.243
   * - ``u_delay_b.u_low`` ``A_CLK``, ``B_CLK``
     - the same for channel B, into ``u_delay_b.read_data``
     - 1.0
     - 1.000
     - 0.432
     - +1.255
   * - ``u_delay_b.u_high`` ``A_CLK``, ``B_CLK``
     - the same for the upper RAM of channel B
     - 1.0
     - 1.000
     - 0.432
     - +1.253

The paths beside the RAMs have this slack, worst of the four RAMs:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow (ns)
     - Fast (ns)
   * - RAM read, setup
     - +2.003
     - +5.403
   * - RAM read, hold
     - +3.720
     - +1.243
   * - RAM inputs, setup
     - +4.096
     - +6.015
   * - RAM inputs, hold
     - +0.580
     - +0.236

With ideal clocks the RAM inputs missed hold by 0.580 ns at the placed
top, which the offset covers. Hold repair still put 87 cells on the RAMs'
write-data pins, which it times at both corners and in both modes against
its own margin.

Clock trees of ``lluta_trg``
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - ``clk_smp``
     - 2,495
     - 3.651
     - 0.236
     - 1.576
     - 0.105
   * - ``clk_ring``
     - 562
     - 4.157
     - 0.065
     - 1.775
     - 0.073

The registers count the top's own, the clock controllers' and each
partition's, which arrive at the partition's clock pin plus the latest
clock path of its timing model. The earliest path of that model belongs
to the partition's banks and is left out. Insertion is the latest arrival
at any sink from the port, partition registers included, against the limit
of 5.1 ns, and skew is taken among all registers against 0.8 ns. Sign-off
reads a skew of 0.354 ns over the top's registers and the partitions' pins.

.. list-table::
   :header-rows: 1

   * - Partition
     - ``clk_smp`` pin, slow (ns)
     - Registers, slow (ns)
     - ``clk_ring`` pin, slow (ns)
     - Registers, slow (ns)
   * - ``u_lane0``
     - 1.129
     - 3.241
     - 1.825
     - 3.945
   * - ``u_lane1``
     - 1.133
     - 3.246
     - 1.818
     - 3.940
   * - ``u_lane2``
     - 1.172
     - 3.284
     - 1.818
     - 3.935
   * - ``u_lane3``
     - 1.210
     - 3.328
     - 1.816
     - 3.932

The plan put the partition pins at 2.5 ns and every register at 4.5 ns.
The builder reaches the same balance about 1.2 ns earlier on ``clk_smp``,
which keeps the variation on the tree smaller, and every port budget counts
from the registers' mean arrival, so the earlier arrival costs nothing at
the pins. The builder put ``clk_ring`` 0.5 ns later than ``clk_smp``, which
only scan shift sees, where ``scan_clk`` takes both trees. Hold cells on
the paths between them cover it.

Hold-buffer area
----------------

The share is defined in ``doc/floorplan.rst`` (section Hold buffers): the
area of the cells that hold repair inserted over the area of the level's
own standard cells with a signal pin. ``make check-targets`` and
``make report-hold-modes`` gave these figures on the release run.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold cells
     - Area (um2)
     - Share
     - Bound by ``func``
     - Bound by both modes
     - Bound by ``shift``
   * - ``trg_lane``
     - 443
     - 3,250 of 206,642
     - 1.57%
     - none
     - 291 cells, 2,130 um2
     - 152 cells, 1,120 um2
   * - ``lluta_trg``
     - 1,593
     - 20,655 of 347,158
     - 5.95%
     - 442 cells, 6,204 um2
     - 290 cells, 3,634 um2
     - 861 cells, 10,818 um2

In the partition, 291 cells serve paths that both modes time alike (200
end at D pins and 87 at output ports), and 152 serve paths that only shift
times. At the top, 764 of the 861 cells that only shift needs sit on
functional D pins. In shift, ``scan_clk`` takes both trees, so paths between ``clk_smp``
and ``clk_ring`` registers, and between registers far apart on one tree,
are timed as one clock. Another 82 sit on output ports, whose minimum
budget in shift is 0 ns from the mean arrival, and 9 on scan data pins.

The shift constraints now leave the D pins of the scan flip-flops untimed,
because each of them loads its scan input while SCE is high
(``runs/shift_d_pins.rst``).
Release 1.0's layout still carries the cells for those paths, about 166 in
the partition and 738 at the top, until the layout is run again.

Measuring the offsets
---------------------

Run ``make clock-report-lane`` after ``make final-lane`` and
``make clock-report-top`` after ``make final-top``. Each reads the finished
level with its parasitics in one session for each corner and writes
``build/<level>/clock/clock_slow.rpt`` and ``clock_fast.rpt``, with every
sink's arrival in the ``.tsv`` beside each. The script
(``scripts/clock_report.tcl``) walks each clock from its pin through the
tree cells and clock gates to the flip-flops, latches and macros, adds the
partitions' registers wherever the level holds partitions, and fails when
insertion, skew or an offset leaves its limit, when an offset is not ahead
of the registers, or when a clock net has more than eight loads and so no
tree. On the placed partition, which has no tree yet, it fails with 12
findings, among them ``clk_smp has a net of 1183 loads``.
