Scheduled clock offsets
=======================

The clock trees of Lluta-TRG are balanced, with one exception at each
level. The SRAMs take their clock from a short branch about 1.0 ns ahead of
the registers around them. An SRAM read fills most of the 7.5 ns period
before its data is registered, and its inputs need up to 1.08 ns of hold,
so an early macro clock gives the read path slack and covers the input hold
without hold buffers. This list gives every scheduled offset, the paths
that need it and its measured value. The limit on each offset is 1.5 ns.

Offsets in ``trg_lane``
-----------------------

The partition's registers on ``clk_smp`` sit about 2.07 ns behind the clock
pin at the slow corner. A chain of delay cells at the root of the register
tree sets that arrival, and the banks' branch leaves the chain at the
latest tap that still leaves them the offset, where delay cells of its own
make up the rest. Each offset below is the registers' mean
arrival less the bank's own clock arrival, measured on the routed partition
with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Sink
     - Paths that need it
     - Planned (ns)
     - Slow, 1.08 V, 125 C (ns)
     - Fast, 1.32 V, -40 C (ns)
   * - ``g_bank[0]`` ``A_CLK``
     - read data to ``g_bank[0].u_coef_bank.coefficients``, and address,
       data and enables from the bank's input registers
     - 1.0
     - 0.998
     - 0.405
   * - ``g_bank[1]`` ``A_CLK``
     - the same for bank 1
     - 1.0
     - 0.998
     - 0.405
   * - ``g_bank[2]`` ``A_CLK``
     - the same for bank 2
     - 1.0
     - 1.005
     - 0.413
   * - ``g_bank[3]`` ``A_CLK``
     - the same for bank 3
     - 1.0
     - 1.004
     - 0.413

The offset shrinks at the fast corner because the delay cells that make it
speed up with the rest of the tree. The paths that it serves have this
slack on the routed partition:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow (ns)
     - Fast (ns)
   * - bank read, setup, worst of the four banks
     - +1.73
     - +5.25
   * - bank inputs, hold, worst of the four banks
     - +0.86
     - +0.33
   * - bank inputs, setup, worst of the four banks
     - +5.94
     - +6.81

Taking the offset away would leave the read path about 0.7 ns at the slow
corner, and the bank inputs would miss hold by about 0.1 ns at both
corners.

The offset is the same in all four placements of the partition, because
they are one netlist, one orientation and one layout. In the partition's
timing models the earliest path through ``clk_smp``
(``min_clock_tree_path``, 1.01 ns at the slow corner) is that of the banks'
branch, and the latest (``max_clock_tree_path``, 2.05 ns) that of the
registers, so you should balance the top's tree on the latter.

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

Measuring the offsets
---------------------

Run ``make clock-report-lane`` after ``make final-lane``. It reads the
finished partition with its parasitics in one session for each corner and
writes ``build/trg_lane/clock/clock_slow.rpt`` and ``clock_fast.rpt``, with
every sink's arrival in the ``.tsv`` beside each. The script
(``scripts/clock_report.tcl``) walks each clock from its pin through the
tree cells and clock gates to the flip-flops, latches and macros, and
fails when insertion, skew or an offset leaves its limit, when an offset is
not ahead of the registers, or when a clock net has more than eight loads
and so no tree. On the placed partition, which has no tree yet, it fails
with 12 findings, among them ``clk_smp has a net of 1183 loads``.

Offsets at the top
------------------

At the top the tree builder balances the partitions against the top's own
registers. It reads each partition's insertion from its timing model, so
each partition's clock pin comes about 2.08 ns ahead of the top's
registers at the slow corner, and the partition's registers then arrive
with the top's. The four delay-line RAMs leave ``clk_smp`` before the
tree and hang on a branch from the root behind the clock controller, with
delay cells at its start that set their arrival. Each offset below is the
registers' mean arrival (the top's and the partitions' together) less the
RAM's clock arrival, measured on the finished top with its extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Sink
     - Paths that need it
     - Planned (ns)
     - Slow, 1.08 V, 125 C (ns)
     - Fast, 1.32 V, -40 C (ns)
   * - ``u_delay_a.u_low`` ``A_CLK``, ``B_CLK``
     - read data to ``u_delay_a.read_data``; address, write data and
       enables from the registers in the pin channel
     - 1.0
     - 1.054
     - 0.453
   * - ``u_delay_a.u_high`` ``A_CLK``, ``B_CLK``
     - the same for the upper RAM of channel A
     - 1.0
     - 1.053
     - 0.453
   * - ``u_delay_b.u_low`` ``A_CLK``, ``B_CLK``
     - the same for channel B, into ``u_delay_b.read_data``
     - 1.0
     - 1.054
     - 0.454
   * - ``u_delay_b.u_high`` ``A_CLK``, ``B_CLK``
     - the same for the upper RAM of channel B
     - 1.0
     - 1.054
     - 0.454

The paths that the offset serves have this slack on the finished top:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow (ns)
     - Fast (ns)
   * - RAM read, setup, worst of the four RAMs
     - +1.93
     - +5.38
   * - RAM inputs, hold, worst of the four RAMs
     - +0.21
     - +0.11
   * - RAM inputs, setup, worst of the four RAMs
     - +4.32
     - +5.98

With ideal clocks the RAM inputs missed hold by 0.580 ns at the placed
top, which the offset covers. Hold repair added buffers on 3 of the 288
RAM input pins.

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
     - 3.728
     - 0.163
     - 1.613
     - 0.104
   * - ``clk_ring``
     - 562
     - 4.217
     - 0.204
     - 1.799
     - 0.069

The registers count the top's own, the clock controllers' and each
partition's, which arrive at the partition's clock pin plus the latest
clock path of its timing model. The earliest path of that model belongs
to the partition's banks and is left out. Insertion is the latest arrival
at any sink from the port, partition registers included, against the limit
of 5.1 ns, and skew is taken among all registers against 0.8 ns.

.. list-table::
   :header-rows: 1

   * - Partition
     - ``clk_smp`` pin, slow (ns)
     - Registers, slow (ns)
     - ``clk_ring`` pin, slow (ns)
     - Registers, slow (ns)
   * - ``u_lane0``
     - 1.302
     - 3.387
     - 1.723
     - 3.812
   * - ``u_lane1``
     - 1.412
     - 3.499
     - 1.775
     - 3.872
   * - ``u_lane2``
     - 1.391
     - 3.478
     - 1.783
     - 3.891
   * - ``u_lane3``
     - 1.413
     - 3.490
     - 1.741
     - 3.836

The plan put the partition pins at 2.5 ns and every register at 4.5 ns.
The builder reaches the same balance about 1.0 ns earlier on ``clk_smp``,
which keeps the variation on the tree smaller, and every port budget counts
from the registers' mean arrival, so the earlier arrival costs nothing at
the pins. The builder put ``clk_ring`` 0.4 ns later than ``clk_smp``, which
only scan shift sees, where ``scan_clk`` takes both trees. Hold buffers
on the paths between them cover it.

Run ``make clock-report-top`` after ``make final-top``. It writes
``build/lluta_trg/clock/clock_slow.rpt`` and ``clock_fast.rpt`` with every
sink in the ``.tsv`` beside each. The script
(``scripts/clock_report.tcl``, the partition's report) adds the
partitions' registers wherever the level holds partitions. On the placed top, which has no tree yet, it
fails with six findings, among them ``clk_smp has a net of 2260 loads``.
