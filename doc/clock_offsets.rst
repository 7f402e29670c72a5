Scheduled clock offsets
=======================

The clock trees of Lluta-TRG are balanced, with one exception at each
level. The SRAMs take their clock from a short branch about 1.0 ns ahead of
the registers around them. An SRAM read fills most of the 6.666 ns period
before its data is registered, and its inputs need up to 1.08 ns of hold,
so an early macro clock gives the read path slack and covers the input hold
without hold buffers. The early clock takes the same time from the hold of
the read paths, which start at the SRAM's clock, but an SRAM's access time
leaves those paths more than 1.2 ns of hold at the fast corner.

This list gives every scheduled offset, the paths that need it, its planned
and measured value and the hold that it opens beside it. The limit on each
offset is 1.5 ns. The figures are from release 2.0's development build at
6.666 ns (run 33 in ``runs/runs.rst``), whose trees were built anew with
both levels: offsets and trees from ``make clock-report-lane`` and ``make
clock-report-top`` on the finished levels, and path slacks from ``make
report-offset-paths`` on the sign-off databases and parasitics.

Offsets in ``trg_lane``
-----------------------

The partition's registers on ``clk_smp`` sit about 2.08 ns behind the clock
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
     - 0.959
     - 0.390
     - +1.369
   * - ``g_bank[1]`` ``A_CLK``
     - the same for bank 1
     - 1.0
     - 0.959
     - 0.390
     - +1.388
   * - ``g_bank[2]`` ``A_CLK``
     - the same for bank 2
     - 1.0
     - 0.959
     - 0.390
     - +1.399
   * - ``g_bank[3]`` ``A_CLK``
     - the same for bank 3
     - 1.0
     - 0.959
     - 0.390
     - +1.395

The offset shrinks at the fast corner because the delay cells that make it
speed up with the rest of the tree. The paths beside the banks have this
slack, worst of the four banks:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow (ns)
     - Fast (ns)
   * - bank read, setup
     - +0.925
     - +4.469
   * - bank read, hold
     - +3.973
     - +1.369
   * - bank inputs, setup
     - +4.902
     - +6.023
   * - bank inputs, hold
     - +1.022
     - +0.351

Without the offset, bank 3's read would miss setup by about 0.03 ns at the
slow corner and bank 2's inputs would miss hold by about 0.04 ns at the
fast corner. Both figures are derived and were not run. Each is a slack of
run 33 less the offset at the same corner, with every other arrival left as
it is.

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
     - 1,237
     - 2.249
     - 0.126
     - 1.011
     - 0.077
   * - ``clk_ring``
     - 134
     - 2.188
     - 0.030
     - 0.955
     - 0.024

Insertion is the latest arrival at any sink, derate included, against the
limit of 2.7 ns from the pin. Skew is taken among the registers, which have
no offset, against the limit of 0.8 ns. ``clk_ring`` is delayed to the same
arrival as ``clk_smp`` (register means of 2.073 and 2.079 ns at the slow
corner), because in scan shift the tester's clock enters at both pins and
the port registers of both trees must then lie near their mean.

Offsets at the top
------------------

At the top the tree builder balances the partitions against the top's own
registers. It reads each partition's insertion from its timing model, so
each partition's clock pin comes 2.15 to 2.16 ns ahead of the partition's
registers at the slow corner, and those registers then arrive with the
top's. The four delay-line RAMs leave ``clk_smp`` before the tree and hang
on a branch from the root behind the clock controller, with delay cells at
its start that set their arrival. Each offset below is the registers' mean
arrival (the top's and the partitions' together) less the RAM's clock
arrival, given for ``A_CLK`` (write port) and ``B_CLK`` (read port).

.. list-table::
   :header-rows: 1

   * - Sink
     - Paths that need it
     - Planned (ns)
     - Slow, 1.08 V, 125 C, ``A_CLK`` / ``B_CLK`` (ns)
     - Fast, 1.32 V, -40 C, ``A_CLK`` / ``B_CLK`` (ns)
     - Hold beside, fast (ns)
   * - ``u_delay_a.u_low``
     - read data to ``u_delay_a.read_data``, and address, write data and
       enables from the registers in the pin channel
     - 1.0
     - 1.050 / 1.049
     - 0.487 / 0.486
     - +1.258
   * - ``u_delay_a.u_high``
     - the same for the upper RAM of channel A
     - 1.0
     - 1.049 / 1.049
     - 0.487 / 0.486
     - +1.262
   * - ``u_delay_b.u_low``
     - the same for channel B, into ``u_delay_b.read_data``
     - 1.0
     - 1.050 / 1.050
     - 0.487 / 0.487
     - +1.267
   * - ``u_delay_b.u_high``
     - the same for the upper RAM of channel B
     - 1.0
     - 1.050 / 1.050
     - 0.487 / 0.487
     - +1.258

The paths beside the RAMs have this slack, worst of the four RAMs:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow (ns)
     - Fast (ns)
   * - RAM read, setup
     - +1.394
     - +4.597
   * - RAM read, hold
     - +3.612
     - +1.258
   * - RAM inputs, setup
     - +2.931
     - +5.149
   * - RAM inputs, hold
     - +0.431
     - +0.129

With ideal clocks the RAM inputs missed hold by 0.580 ns at the placed
top of release 1.0, which the offset covers. Without the offset, the RAM
read would keep about +0.34 ns at the slow corner, and the RAM inputs would
miss hold by about 0.62 ns at the slow corner and 0.36 ns at the fast
corner. These figures are derived as for the banks and were not run.

Hold repair still puts cells on the RAMs' write-data pins, which it times
at both corners and in both modes against its own margin. In run 33 the
worst functional path at the fast corner of 23 of the top's hold cells ends
at an ``A_DIN`` pin (``make report-hold-modes``).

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
     - 2,528
     - 3.971
     - 0.237
     - 1.780
     - 0.195
   * - ``clk_ring``
     - 566
     - 4.216
     - 0.207
     - 1.871
     - 0.148

The registers count the top's own, the clock controllers' and each
partition's, which arrive at the partition's clock pin plus the latest
clock path of its timing model. The earliest path of that model belongs
to the partition's banks and is left out. Insertion is the latest arrival
at any sink from the port, partition registers included, against the limit
of 5.1 ns, and skew is taken among all registers against 0.8 ns. Sign-off
reads a skew of 0.361 ns over the top's registers and the partitions' pins.

.. list-table::
   :header-rows: 1

   * - Partition
     - ``clk_smp`` pin, slow (ns)
     - Registers, slow (ns)
     - ``clk_ring`` pin, slow (ns)
     - Registers, slow (ns)
   * - ``u_lane0``
     - 1.411
     - 3.573
     - 1.815
     - 3.923
   * - ``u_lane1``
     - 1.515
     - 3.678
     - 1.822
     - 3.937
   * - ``u_lane2``
     - 1.500
     - 3.662
     - 1.807
     - 3.916
   * - ``u_lane3``
     - 1.535
     - 3.685
     - 1.736
     - 3.843

The plan put the partition pins at 2.5 ns and every register at 4.5 ns.
On ``clk_smp`` the builder puts the pins at 1.411 to 1.535 ns and the
registers' mean at 3.694 ns, about 1.0 and 0.8 ns earlier, which keeps the
variation on the tree smaller. Every port budget counts from the registers'
mean arrival, so the earlier arrival costs nothing at the pins.

The ``clk_ring`` registers' mean is 3.897 ns at the slow corner, 0.203 ns
later than that of ``clk_smp``, and 1.755 ns against 1.639 ns at the fast
corner. Only scan shift sees the difference, where ``scan_clk`` takes both
trees, and sign-off's port skew and shift timing pass with it. Sign-off
reads a ``scan_clk`` port skew of 0.155 ns at the slow corner against its
limit of 1.2 ns.

Release 1.2's top, which release 1.3 kept, put ``clk_ring`` 0.42 ns later
than ``clk_smp`` (0.08 ns in release 1.1). ``make clock-path-top`` lists
each cell from a clock port to a partition's clock pin with its latest
arrival and place. On release 1.2's top (run 29) and, with the same
script, on release 1.1's (run 25), the path from the ``clk_ring`` port to
``u_lane0/clk_ring`` at the slow corner read (cell, latest arrival in ns,
place in um)::

    release 1.1                                    release 1.2
    clkbuf_0_clk_ring       buf_16 0.070 ( 865,166)  buf_8  0.073 ( 824,216)
    clkbuf_leaf_0_clk_ring  buf_8  0.254 (  46, 57)  buf_16 0.307 (  22, 79)
    ring clock gate CLK            0.382 (  52, 53)         0.464 (  31, 76)
    ring clock mux A0              0.524 (  45, 49)         0.605 (  25, 76)
    clkbuf_0 (root)         buf_16 0.739 (  48, 30)  buf_16 0.829 (   5, 49)
    clkbuf_2_0_0            buf_16 0.925 ( 846,200)  buf_16 1.035 (1044,174)
    clkbuf_3_0_0            buf_16 1.107 (1592,378)  buf_16 1.256 (1876,476)
    clkbuf_4_0__f           buf_16 1.278 (1383,423)  buf_16 1.519 ( 984,401)
    clkbuf_leaf_0           buf_8  1.472 ( 530,469)  buf_16 1.759 ( 559,473)
    u_lane0/clk_ring               1.645 (  20,491)         1.912 (  20,491)

Both paths have the same cells. The 0.27 ns comes from where the tree
builder placed and sized them: 0.09 ns up to the root, most of it on the
stretch from the port, in the middle of the south edge, to the clock gate
in the southwest corner, where the two buffers' sizes swapped, and 0.18 ns
below the root, whose second to fourth levels stand further east in
release 1.2. From the root to ``u_lane0``'s pin the path runs 4,320 um
(Manhattan, buffer to buffer) against 3,577 um. The path to ``u_lane2`` is
0.16 ns later as well. The ``clk_smp`` paths differ by under 0.04 ns. The
builder's sink set changed between the releases: the two spare flip-flops
on ``clk_ring`` (``spare_20_dff`` and ``spare_22_dff``) joined the gated
branch of ``u_config_registers``, and every sink's place moved with the
spare groups.

Three trial builds of the top from release 1.2's synthesized netlist and
partition, each with the flow edited in a scratch copy and not kept, show
that no single change of the flow accounts for that later arrival. Their
``clk_ring`` register means at the slow corner, from ``make
clock-report-top``, against 3.610 ns in release 1.1 and 3.918 ns in
release 1.2:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edit
     - ``clk_ring`` mean (ns)
   * - spare flip-flops all on ``clk_smp``
     - ``spare_ring_groups`` 0 in ``flow/lluta_trg/setup.tcl``
     - 3.914
   * - no spare groups
     - the line that sources ``spares.tcl`` in
       ``flow/common/global_place.tcl`` left out
     - 3.810
   * - no spare groups and no tie sharing at placement
     - as above, and ``share_ties`` in ``flow/common/place.tcl`` left out
     - 3.838

So the two spare flip-flops on ``clk_ring`` were not the cause, and the
spare groups and the ties shared at placement moved the mean by about
0.1 ns between them. What else differed from release 1.1 at the clock
stage was the netlist (the spare pins, synthesized again) and the
partition's views, and the tree builder's topology follows the places of
the sinks, which each of these changes. Which of them led the builder to
the later tree was not isolated. Run 33's tree, built anew at 6.666 ns,
puts ``clk_ring`` 0.203 ns behind ``clk_smp``, and its paths were not
listed with ``make clock-path-top``.

Offsets at the deep-delay top
-----------------------------

``lluta_trg_deep`` schedules the same single offset as ``lluta_trg``: its
four 512-word RAMs leave ``clk_smp`` before the tree and hang on a branch
from the root, planned 1.0 ns ahead of the registers. The RAMs stand in one
row on the south edge next to the root at the southwest corner, so the
branch leaves the trunk at the root itself and shares nothing else with the
registers' tree (``doc/floorplan.rst``, section Deep-delay top). The read
needs the offset more than in ``lluta_trg``: the 512x32 RAM's access is
6.56 to 6.72 ns at the slow corner in its Liberty, against 5.32 ns for the
256x32. The figures come from the derivative's development build (run 35),
measured as for ``lluta_trg`` with ``make clock-report-deep`` and ``make
report-offset-paths`` on its sign-off run.

.. list-table::
   :header-rows: 1

   * - Sink
     - Paths that need it
     - Planned (ns)
     - Slow, 1.08 V, 125 C, ``A_CLK`` / ``B_CLK`` (ns)
     - Fast, 1.32 V, -40 C, ``A_CLK`` / ``B_CLK`` (ns)
     - Hold beside, fast (ns)
   * - ``u_delay_a.u_low``
     - read data to ``u_delay_a.read_data``, and address, write data and
       enables from the registers in the band above the row
     - 1.0
     - 1.133 / 1.133
     - 0.525 / 0.525
     - +1.702
   * - ``u_delay_a.u_high``
     - the same for the second RAM of channel A
     - 1.0
     - 1.146 / 1.145
     - 0.538 / 0.537
     - +1.675
   * - ``u_delay_b.u_low``
     - the same for channel B, into ``u_delay_b.read_data``
     - 1.0
     - 1.140 / 1.140
     - 0.531 / 0.532
     - +1.689
   * - ``u_delay_b.u_high``
     - the same for the second RAM of channel B, the farthest from the
       sample pins
     - 1.0
     - 1.129 / 1.129
     - 0.521 / 0.521
     - +1.699

Each offset is within the limit of 1.5 ns. The paths beside the RAMs have
this slack, worst of the four RAMs:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow (ns)
     - Fast (ns)
   * - RAM read, setup
     - +0.854
     - +4.961
   * - RAM read, hold
     - +4.856
     - +1.675
   * - RAM inputs, setup
     - +3.051
     - +5.586
   * - RAM inputs, hold
     - +0.759
     - +0.285

The read at the slow corner keeps +0.854 ns, close to the +0.86 ns that
the period's derivation expects with 1.05 ns of offset. Without the offset
it would miss by about 0.28 ns, since the RAMs' clock is 1.13 ns early. The
RAM inputs would then miss hold at the fast corner by about 0.24 ns.

.. list-table::
   :header-rows: 1

   * - Clock of ``lluta_trg_deep``
     - Registers
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - ``clk_smp``
     - 2,782
     - 3.869
     - 0.127
     - 1.766
     - 0.160
   * - ``clk_ring``
     - 570
     - 4.017
     - 0.048
     - 1.849
     - 0.125

The partitions' ``clk_smp`` pins arrive at 1.411 to 1.523 ns at the slow
corner and their registers at 3.572 to 3.672 ns, as in ``lluta_trg``.
Insertion stays within 5.1 ns and skew within 0.8 ns.

Hold-buffer area
----------------

The share is defined in ``doc/floorplan.rst`` (section Hold buffers): the
area of the cells that hold repair inserted over the area of the level's
own standard cells with a signal pin. ``make check-targets`` and
``make report-hold-modes`` gave these figures in release 2.0's development
build (run 33).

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
     - 142
     - 1,203 of 201,371
     - 0.60%
     - 38 cells, 276 um2
     - 89 cells, 818 um2
     - 15 cells, 109 um2
   * - ``lluta_trg``
     - 662
     - 8,862 of 325,213
     - 2.72%
     - 549 cells, 7,628 um2
     - 105 cells, 1,149 um2
     - 8 cells, 85 um2

No hold cell is left untimed in either mode. At 7.5 ns, release 1.2's
levels (run 29), which release 1.3 kept, had 233 and 659 hold cells, and
release 1.1's 111 and 624.

Release 1.0 had 443 hold cells in the partition (1.57%) and 1,593 at the
top (5.95%), of which 861 (10,818 um2) served only shift, 764 of them on
functional D pins. Three changes brought the figures down. The shift
constraints leave the D pins of the scan flip-flops untimed, because each
of them loads its scan input while SCE is high (``runs/shift_d_pins.rst``).
The flow now times the routed wires on OpenROAD's extraction, as sign-off
does, and repairs hold to 0.02 ns in the ECO where the top used 0.1 ns
(``runs/extraction.rst``). And the ties shared among up to eight loads
leave fewer cells to count against (``runs/cell_classes.rst``). In shift,
``scan_clk`` still takes both trees.

Measuring the offsets
---------------------

Run ``make clock-report-lane`` after ``make final-lane``, ``make
clock-report-top`` after ``make final-top`` and ``make clock-report-deep``
after ``make final-deep``. Each reads the finished
level with its parasitics in one session for each corner and writes
``build/<level>/clock/clock_slow.rpt`` and ``clock_fast.rpt``, with every
sink's arrival in the ``.tsv`` beside each. The script
(``scripts/clock_report.tcl``) walks each clock from its pin through the
tree cells and clock gates to the flip-flops, latches and macros, adds the
partitions' registers wherever the level holds partitions, and fails when
insertion, skew or an offset leaves its limit, when an offset is not ahead
of the registers, or when a clock net has more than eight loads and so no
tree. It therefore fails on a placed level, which has no tree yet.
