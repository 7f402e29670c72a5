Placed cells by class
=====================

Release 1.0 (run 20) places 19,821 standard cells at the top against the
10,009 that synthesis gave, and the partition's utilization grows from
52.0% at the floorplan to 56.0% routed. This record counts every placed
cell of both levels by the step that added it, follows the partition's
area through each stage, and tries on copies of the routed levels what
timing and the electrical limits can spare. All figures come from a
``make signoff`` of commit ``5940b19``, which ended SIGNOFF PASS at both
levels with layouts equal to release 1.0's: 19,821 cells and 347,158 um2
at the top, 14,662 cells and 206,642 um2 in the partition.

Counting the cells
------------------

``make report-cell-classes`` reads the DEF of every stage of both levels
(``1_floorplan`` to ``7_finish``) in an OpenROAD session each, with the
kit's LEF and, at the top, the partition's abstract. ``scripts/cell_classes.py``
then classes each instance. A cell whose name is in the synthesized
netlist is a register, logic or a tie of synthesis. Any other cell is
classed by the name that the flow step gave it, and its master must be of
the kind that step makes. Every ``spare_*`` cell is classed as spare
before any of these rules apply. The report stops with exit 1 when a
stage's DEF or the synthesized netlist is missing, when any cell of any
stage fits no class, or when the count of spare cells is zero at every
stage or changes after the stage that adds them. Each level's tables are
written to ``build/checks/cell_classes/<level>.classes.tsv`` and
``<level>.stages.tsv``.
``CELL_CLASSES_BUILD`` names another build folder to read.

Cells are counted as the flow's stage summary counts them: fill and the
macros (SRAMs and, at the top, the partitions) are left out, and antenna
diodes and ties are counted. The kit's rows need no tap cells, and decap
cells are barred, so neither occurs. Area is the LEF area of the cells.
Utilization counts the cells with a signal pin and the macros inside the
rows' box. At the top that box (1,558,236 um2) is smaller than the strip of
``runs/runs.rst``, so the report gives 46.99% where that table gives 46.3%.

The report was seen to fail twice on bad inputs. With
``make report-cell-classes CELL_CLASSES_FAULT=1 CELL_CLASSES_LEVELS=lluta_trg``
each stage's session renames one added cell (``hold7045``, at ``3_gplace``
``rebuffer1000``) to ``stray_cell``::

    cell-classes: lluta_trg 3_gplace: no class for stray_cell (sg13g2_buf_2)
    cell-classes: lluta_trg 4_place: no class for stray_cell (sg13g2_dlygate4sd1_1)
    ...
    cell-classes: FAIL lluta_trg: 6 instances of no class

Before the top was built, its missing stages failed the report::

    cell-classes: lluta_trg 1_floorplan: FAIL no build/lluta_trg/1_floorplan/lluta_trg.def
    cell-classes: FAIL no synthesized netlist build/synth/lluta_trg/synth.v

Both runs ended with exit 2 from make. The release build passed in 19 s.

Classes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Added by
     - Names
     - Purpose
   * - registers
     - synthesis, swapped for scan flip-flops after the floorplan
     - synthesized names
     - the design's flip-flops. The swap to ``sg13g2_sdfrbpq`` adds 30% to
       their area.
   * - logic
     - synthesis, sized by the repairs
     - synthesized names
     - the design's gates. Timing-driven placement takes out the
       synthesized buffers and buffers anew.
   * - spare
     - global placement, in groups
     - ``spare_<NN>_<member>``, ``spare_<NN>_tie<k>``
     - spare gates and flip-flops for metal-only changes, with the ties on
       their inputs and the antenna diodes of the gate groups
   * - port buffers
     - ``buffer_ports`` at the partition's placement, the clock stage at the
       top
     - ``input<n>``, ``output<n>``, ``port_buffer_<n>``,
       ``clock_port_buffer_<n>``
     - one buffer at every switching port, which sign-off's electrical check
       asks for. The partition's let a neighbour's wire end at one pin.
   * - repair buffers
     - ``repair_design``, timing-driven placement and ``repair_timing``
     - ``load_slew<n>``, ``fanout<n>``, ``max_cap<n>``, ``max_length<n>``,
       ``rebuffer<n>``
     - slew, capacitance, fanout and length of long or wide nets, and
       setup
   * - rebuilt logic
     - ``repair_timing``
     - ``remap<n>``
     - logic cones written anew for setup (top only)
   * - hold cells
     - hold repair of ``repair_timing``
     - ``hold<n>``
     - hold at the fast corner in both modes, to 0.05 ns in the partition
       and 0.1 ns at the top
   * - clock tree
     - ``clock_tree_synthesis``, the schedule's early branch
     - ``clkbuf_*``, ``bank_clock_leaf_<n>``, ``bank_clock_root``,
       ``delay_clock_leaf_<n>``, ``delay_clock_root``
     - the trees of ``clk_smp`` and ``clk_ring``, and the branch that clocks
       the SRAMs 1.0 ns early
   * - clock delay cells
     - the schedule (``flow/common/clock_schedule.tcl``)
     - ``clk_smp_delay_<n>``, ``clk_ring_delay_<n>``, ``delay_clock_delay_<n>``
     - the partition's registers to their planned 2.0 ns arrival, and the
       top's RAM branch to its offset
   * - tie cells
     - ``repair_design`` at placement, ``split_tie_trees`` in the clock
       stage, the scan stitch
     - ``<load>_<n>``, ``tie_split_<n>``, ``scan_lockup_tie_<n>``
     - constant pins: the reset of every register without one, the SRAMs'
       test pins, the partitions' ``lane_id`` and the lockup latches'
       resets, each on a tie of its own
   * - lockup latches
     - the scan stitch
     - ``scan_lockup_<n>``
     - the end of each of the eight chains
   * - antenna diodes
     - the top's routing stage, ``repair_antennas``
     - ``lane_diode_<n>``, ``ANTENNA_<n>``
     - the partitions' pins, whose abstracts hide their antenna, and the
       router's own repairs

Top level
---------

.. list-table::
   :header-rows: 1

   * - Class
     - Added by
     - Synthesized
     - Placed
     - Area (um2)
     - Share
   * - registers
     - synthesis
     - 3,041
     - 3,041
     - 193,323
     - 55.7%
   * - logic
     - synthesis
     - 6,966
     - 6,561
     - 60,697
     - 17.5%
   * - port buffers
     - clock stage
     -
     - 207
     - 2,255
     - 0.6%
   * - repair buffers
     - ``repair_design``
     -
     - 460
     - 4,318
     - 1.2%
   * - repair buffers
     - placement, ``repair_timing``
     -
     - 2,586
     - 22,504
     - 6.5%
   * - rebuilt logic
     - ``repair_timing``
     -
     - 76
     - 735
     - 0.2%
   * - hold cells
     - hold repair
     -
     - 1,593
     - 20,655
     - 5.9%
   * - clock tree
     - tree builder and early branch
     -
     - 683
     - 10,990
     - 3.2%
   * - clock delay cells
     - schedule
     -
     - 3
     - 47
     - 0.0%
   * - tie cells
     - synthesis
     - 2
     - 0
     - 0
     - 0.0%
   * - tie cells
     - ``repair_design``, one a load
     -
     - 1,024
     - 7,432
     - 2.1%
   * - tie cells
     - ``split_tie_trees``
     -
     - 2,468
     - 17,912
     - 5.2%
   * - tie cells
     - scan stitch
     -
     - 6
     - 44
     - 0.0%
   * - lockup latches
     - scan stitch
     -
     - 8
     - 232
     - 0.1%
   * - antenna diodes
     - partition pins, ``repair_antennas``
     -
     - 1,105
     - 6,015
     - 1.7%
   * - total
     -
     - 10,009
     - 19,821
     - 347,158
     - 100%

Synthesis gave 212,503 um2. Of its 10,009 cells 407 are gone (the 324
synthesized buffers that timing-driven placement replaced, gates that
``repair_timing`` wrote anew, and both synthesized ties), and the flow
added 10,219. Ties are the largest class by count: 2,464 registers have no
reset and hold ``RESET_B`` high, each RAM has 254 tied pins (the test
inputs, the bit masks and the unused write port of its read side), and each
tie serves one pin. Besides these cells the top holds 58,495 fill
cells (721,079 um2), the four RAMs and the four partitions.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Class
     - Added by
     - Synthesized
     - Placed
     - Area (um2)
     - Share
   * - registers
     - synthesis
     - 1,304
     - 1,304
     - 83,018
     - 40.2%
   * - logic
     - synthesis
     - 9,160
     - 8,959
     - 87,795
     - 42.5%
   * - port buffers
     - ``buffer_ports``
     -
     - 389
     - 4,315
     - 2.1%
   * - repair buffers
     - ``repair_design``
     -
     - 87
     - 738
     - 0.4%
   * - repair buffers
     - placement, ``repair_timing``
     -
     - 1,275
     - 8,996
     - 4.4%
   * - hold cells
     - hold repair
     -
     - 443
     - 3,250
     - 1.6%
   * - clock tree
     - tree builder and early branch
     -
     - 253
     - 4,144
     - 2.0%
   * - clock delay cells
     - schedule
     -
     - 6
     - 93
     - 0.0%
   * - tie cells
     - synthesis
     - 10
     - 0
     - 0
     - 0.0%
   * - tie cells
     - ``repair_design``, one a load
     -
     - 636
     - 4,616
     - 2.2%
   * - tie cells
     - ``split_tie_trees``
     -
     - 1,297
     - 9,413
     - 4.6%
   * - tie cells
     - scan stitch
     -
     - 3
     - 22
     - 0.0%
   * - lockup latches
     - scan stitch
     -
     - 8
     - 232
     - 0.1%
   * - antenna diodes
     - ``repair_antennas``
     -
     - 2
     - 11
     - 0.0%
   * - total
     -
     - 10,474
     - 14,662
     - 206,642
     - 100%

Synthesis gave 152,567 um2. The 201 synthesized buffers and the ten
synthesized ties are gone, and the flow added 4,399 cells. The port buffers
went in at 2,865 um2, nearly all ``sg13g2_buf_1``, and hold repair later
sized 174 of them up into delay cells, which added 1,308 um2. Each bank
has 159 tied test and mask pins. The partition also
holds 27,698 fill cells (300,109 um2) and the four banks (283,400 um2).

Growth of the partition
-----------------------

Utilization is the area of the cells with a signal pin and of the banks
over the core of 875,130 um2, as ``make check-targets`` measures it. The
floorplan's 52.0% already holds the scan flip-flops, which added
18,928 um2 to the synthesized registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - Change (um2)
     - Main changes (um2)
   * - ``1_floorplan``, ``2_pdn``
     - 10,474
     - 171,495
     - 51.98%
     -
     - scan flip-flops swapped in
   * - ``3_gplace``
     - 12,018
     - 182,971
     - 53.29%
     - +11,476
     - repair buffers +12,100 in place of the synthesized ones (logic
       -1,005), lockup latches +232
   * - ``4_place``
     - 12,981
     - 190,234
     - 54.12%
     - +7,263
     - ties on the banks' pins +4,587, port buffers +2,865
   * - ``5_cts``
     - 14,270
     - 203,548
     - 55.64%
     - +13,314
     - ties on the registers +9,391, clock tree and delay cells +4,237,
       port buffers sized +1,301, hold cells +544, repair buffers -2,319
   * - ``6_route``
     - 14,397
     - 204,708
     - 55.78%
     - +1,159
     - hold cells +780, repair buffers +167, port buffers +140
   * - ``6_eco``, ``7_finish``
     - 14,662
     - 206,642
     - 56.00%
     - +1,934
     - hold cells +1,925

Of the 4.0 points from the floorplan to the routed partition, ties give
1.6, repair buffers 1.1, port buffers 0.5, the clock tree 0.5 and hold
cells 0.4. Synthesized logic lost 811 um2 over the same stages.

The top grew from 256,382 um2 at its floorplan to 347,158 um2: repair
buffers +26,822, ties +25,373, hold cells +20,655, clock tree and delay
cells +11,037, antenna diodes +6,015, port buffers +2,255, rebuilt logic
+735, lockup latches +232 and registers +436, against logic -2,783. Most
of it came in the clock stage (+35,459 um2) and at routing (+16,908 um2,
hold cells and the partition pins' diodes).

What the limits need
--------------------

Each trial below ran with ``make recover-area`` on a copy of a level's
``7_finish`` database. The copy is timed on its extraction, changed and
legalized, and every net of a new, moved or resized cell or with changed
pins is routed again, as the ECO does. Every run ended without a routing
marker. ``RECOVER_STEP`` names the steps, which run in turn:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``RECOVER_STEP`` and settings
   * - ties shared
     - ``ties``, ``RECOVER_TIE_LOADS=8``, ``RECOVER_TIE_REACH=20`` or ``40``
   * - power recovery
     - ``recover_power`` (``repair_timing -recover_power 100``), with
       ``RECOVER_SETUP_MARGIN=0.05`` or ``0.4``
   * - repair buffers removed
     - ``repair_buffers``, every plain buffer named ``rebuffer``,
       ``load_slew``, ``fanout``, ``max_cap`` or ``max_length``
   * - repair buffers removed, then repaired
     - ``repair_buffers repair``, where ``repair`` repairs as the ECO does
   * - port buffers removed
     - ``port_buffers``, every plain buffer named as a port buffer
   * - spare hold cells removed, hold repaired
     - ``hold_cells``
   * - every hold cell removed, hold repaired
     - ``hold_margin``, ``RECOVER_HOLD_MARGIN=0.1``
   * - power recovery, repair, ties within 40 um
     - ``recover_power repair ties``, ``RECOVER_TIE_REACH=40``

Each result was judged by ``signoff run signoff/<level>.toml --only
slack,electrical`` with the trial's DEF in place of the level's
``final.def``, and at the top with release 1.0's partition views. Setup is
the worst setup, recovery and output slack at the slow corner, hold the
worst hold, removal and output hold slack at the fast corner, and slew the
worst at the slow corner against the limit of 1.0 ns.

.. list-table:: Top level
   :header-rows: 1

   * - Trial
     - Area (um2)
     - Change
     - Setup func / shift (ns)
     - Hold func / shift (ns)
     - Slew (ns)
     - Sign-off
   * - release 1.0, routed again unchanged
     - 347,158
     -
     - +0.922 / +3.295
     - +0.111 / +0.080
     - 0.765
     - pass
   * - ties shared, 8 loads within 20 um
     - 331,184
     - -4.6%
     - +0.919 / +3.294
     - +0.114 / +0.080
     - 0.766
     - pass
   * - ties shared, 8 loads within 40 um
     - 326,793
     - -5.9%
     - +0.919 / +3.295
     - +0.111 / +0.079
     - 0.756
     - pass
   * - power recovery
     - 343,333
     - -1.1%
     - +0.488 / +3.295
     - +0.111 / +0.075
     - 0.997
     - pass
   * - power recovery, setup margin 0.4 ns
     - 343,352
     - -1.1%
     - +0.536 / +3.295
     - +0.111 / +0.076
     - 0.961
     - pass
   * - repair buffers removed
     - 320,530
     - -7.7%
     - -31.323 / +3.291
     - +0.055 / -0.024
     - 109
     - fail: slew, load, fanout, port buffers, setup, hold
   * - repair buffers removed, then repaired
     - 351,997
     - +1.4%
     - +0.354 / +3.293
     - +0.058 / -0.026
     - 1.295
     - fail: slew, port buffers, hold
   * - port buffers removed
     - 345,857
     - -0.4%
     - +0.922 / +3.299
     - +0.045 / +0.003
     - 0.778
     - fail: 37 bare ports
   * - spare hold cells removed, hold repaired
     - 346,064
     - -0.3%
     - +0.922 / +3.295
     - +0.100 / +0.094
     - 0.766
     - pass
   * - every hold cell removed, hold repaired
     - 345,230
     - -0.6%
     - +0.922 / +3.295
     - +0.007 / +0.089
     - 0.764
     - pass, hold margin lost
   * - power recovery, repair, ties within 40 um
     - 323,185
     - -6.9%
     - +0.458 / +3.295
     - +0.130 / +0.098
     - 0.984
     - pass

.. list-table:: Partition
   :header-rows: 1

   * - Trial
     - Area (um2)
     - Change
     - Setup func / shift (ns)
     - Hold func / shift (ns)
     - Slew (ns)
     - Sign-off
   * - release 1.0, routed again unchanged
     - 206,642
     -
     - +0.179 / +9.082
     - +0.119 / +0.063
     - 0.291
     - pass
   * - ties shared, 8 loads within 20 um
     - 198,303
     - -4.0%
     - +0.176 / +9.082
     - +0.119 / +0.063
     - 0.288
     - pass
   * - ties shared, 8 loads within 40 um
     - 195,415
     - -5.4%
     - +0.176 / +9.081
     - +0.119 / +0.063
     - 0.288
     - pass
   * - power recovery
     - 204,918
     - -0.8%
     - +0.175 / +9.090
     - +0.118 / +0.063
     - 0.801
     - pass
   * - repair buffers removed
     - 201,841
     - -2.3%
     - -0.157 / +9.085
     - +0.119 / +0.063
     - 2.105
     - fail: slew, load, fanout, setup
   * - repair buffers removed, then repaired
     - 205,045
     - -0.8%
     - +0.173 / +9.083
     - +0.120 / +0.081
     - 2.043
     - fail: slew, load
   * - port buffers removed
     - 204,926
     - -0.8%
     - +0.288 / +9.223
     - +0.046 / +0.011
     - 0.750
     - fail: bare ports
   * - spare hold cells removed, hold repaired
     - 204,675
     - -1.0%
     - +0.179 / +9.083
     - +0.067 / +0.075
     - 0.291
     - pass
   * - every hold cell removed, hold repaired
     - 205,769
     - -0.4%
     - +0.096 / +9.084
     - +0.113 / +0.115
     - 0.291
     - pass
   * - power recovery, repair, ties within 40 um
     - 193,823
     - -6.2%
     - +0.170 / +9.094
     - +0.122 / +0.078
     - 0.882
     - pass

Ties are what the limits do not need. A tie shared by at most 8 loads
within 40 um stays far inside the fanout, slew and load limits: the worst
slew, load and fanout of both levels did not move, and neither did the
slack. The partition loses 1,547 of its 1,936 ties and the top 2,806 of its
3,498. The remaining ties serve loads with no neighbour of the same value
in their square, or close the last group of a square. Eight loads on every
tie would leave 250 and 452.

Power recovery (``repair_timing -recover_power 100``) sizes down the cells
of paths with slack. At the top it recovers 1.1% of the area for 0.43 ns
of setup and leaves a slew of 0.997 ns against the limit of 1.0 ns. Even
with a setup margin of 0.4 ns the slew reaches 0.961 ns. In the partition
it gives 0.8% and raises the worst slew from 0.29 to 0.80 ns. At the top
the gain is not worth a slew that close to the limit, and in the partition
0.8% does not pay for the slew margin that it spends. On top of the shared
ties, power recovery gives another 1.0% at the top and 0.8% in the
partition at the same cost.

The repair buffers are needed. Without them the top misses setup by 31 ns
and breaks every electrical limit, and the partition misses setup by
0.16 ns. Repaired again on the routed copy, the top ends with more area
than before and still fails slew and hold, and the partition fails slew.
At the top some of the removed buffers had stood alone behind a port, so
the port check failed too.

The port buffers cannot go either. Sign-off's electrical check found 37
bare ports at the top and 63 in the partition, and the hold of the port
paths fell to +0.003 ns at the top and +0.011 ns in the partition, because
56 of the top's port buffers and 174 of the partition's are delay cells
that hold repair sized up.

Nearly all hold cells are needed. A hold cell whose worst path keeps
the level's hold margin plus 0.02 ns without the cell's own delay is
spare. Removing the 882 spare cells at the top and the 378 in the
partition and repairing hold again gave back only 0.3% and 1.0% of the
area. Removing every hold cell and repairing from scratch on the routed
copy left the top's hold at +0.007 ns, well short of its 0.1 ns margin,
and in the partition it cost 0.08 ns of setup.
In release 1.0 the margin itself bounds this class, because sign-off's
extraction read up to 0.05 ns less hold than the flow's at the top
(``runs/closure.rst``).

The clock delay cells of the schedule are not worth a trial. The top's
chain is three delay cells of 47 um2 and its early branch two buffers of
69 um2. The partition's chains are six delay cells of 93 um2 and its
branch three buffers of 93 um2. Removing all of them would give back 0.03% of the top's area and
0.09% of the partition's. The schedule takes the longest delay cell first,
so each chain already has the fewest cells that reach its aim within
0.05 ns.

What bounds the rest
--------------------

Each share is of the level's cell area in release 1.0, and that of the
shared ties of run 21's.

.. list-table::
   :header-rows: 1

   * - Class
     - Top
     - Partition
     - Bound
   * - registers
     - 55.7%
     - 40.2%
     - the RTL and the scan flip-flops
   * - repair buffers and rebuilt logic
     - 7.9%
     - 4.7%
     - slew, load and fanout limits on the strip's long nets, and setup
   * - hold cells
     - 5.9%
     - 1.6%
     - release 1.0's hold margin of 0.1 ns at the top and 0.05 ns in the
       partition
   * - clock tree
     - 3.2%
     - 2.0%
     - skew of 0.3 ns and clusters of 8 sinks (not tried)
   * - antenna diodes
     - 1.7%
     -
     - the partitions' hidden pin antennas (not tried)
   * - port buffers
     - 0.6%
     - 2.1%
     - sign-off's port check and the hold of the port paths
   * - tie cells, shared
     - 1.6%
     - 1.4%
     - the fanout limit of 8 and the spread of the loads (run 21)

Tie sharing in the flow
-----------------------

The flow holds tie sharing as a setting, ``tie_loads`` in each level's
``setup.tcl``. It was added at 1, so that every tied pin keeps a tie of
its own, and so set the flow rebuilt both levels from run 20's netlists to
the same final DEFs as release 1.0, byte for byte. Commit ``09f984e`` then
set it to 8 at both levels. With ``tie_loads`` over 1, the ECO groups the
loads of single-load ties by value in squares of ``tie_reach`` um (40) and
hangs up to ``tie_loads`` of them on the tie nearest their middle, which
moves there. Ties on ports, on partition pins and on the lockup latches
are left alone, because the equivalence check holds the latches' reset
pins at 0. The sharing runs after the ECO's last repair, because the
router's repairs give each load of a shared tie a tie of its own again.

Run 21 built both levels with ``tie_loads`` at 8 from run 20's synthesized
netlists, the top on run 21's own partition views. Both routed without
overflow or marker. Sign-off's ``structure``, ``placement``, ``grid``,
``routing``, ``antenna``, ``electrical`` and ``slack`` checks passed at
both levels, and the equivalence checker proved both final netlists equal
to the release RTL (``make equiv-lane-final``, ``make equiv-top-final``)::

    PASS  routing      6 of 6 items passed, 120 s
    figures: die_area_um2=5.3873e+06 core_area_um2=1.5582e+06 cell_area_um2=3.2625e+05 wire_length_um=2.0042e+06 period_ns=7.5 setup_slack_ns=0.805 hold_slack_ns=0.1217

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20, partition
     - Run 21, partition
     - Run 20, top
     - Run 21, top
   * - cells
     - 14,662
     - 13,115
     - 19,821
     - 16,949
   * - cell area (um2)
     - 206,642
     - 195,415
     - 347,158
     - 326,247
   * - tie cells
     - 1,936
     - 389
     - 3,498
     - 711
   * - utilization
     - 56.0%
     - 54.7%
     - 46.3%
     - 45.0%
   * - setup func / shift, slow (ns)
     - +0.179 / +9.082
     - +0.176 / +9.081
     - +0.922 / +3.295
     - +0.805 / +3.020
   * - hold func / shift, fast (ns)
     - +0.119 / +0.063
     - +0.119 / +0.063
     - +0.111 / +0.080
     - +0.127 / +0.122
   * - hold share
     - 1.57%
     - 1.66%
     - 5.95%
     - 5.46%

The top of run 21 was placed anew on the changed partition views, so its
setup and hold moved with the placement. With release 1.0's views the same
sharing left the top's setup at +0.919 ns (third row of the top's trials).

Recommended change
------------------

Build the next release with ``tie_loads`` at 8 in ``flow/trg_lane/setup.tcl``
and ``flow/lluta_trg/setup.tcl`` and ``tie_reach`` at 40.0, as they now
stand. Both levels are then built from the floorplan, since the settings
are inputs of every stage. Expect the figures of run 21:
about 13,100 cells and 54.7% in the partition, and about 17,000 cells and
326,000 um2 at the top. The recorded figures in
``runs/signoff.csv`` must be updated from that run, because its cell area
falls by about 6% and sign-off's ``record`` check allows 2%. Leave power
recovery, the repair buffers, the port buffers and the hold cells as they
are.

Release 1.1
-----------

Release 1.1 (run 25, ``runs/release_1_1.rst``) was built with shared ties,
the shift constraints that leave the scan flip-flops' D pins untimed and
hold repaired to 0.02 ns on OpenROAD's extraction. ``make
report-cell-classes`` in its ``make signoff`` gave, for the top's 15,969
placed cells against 10,009 synthesized:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 cells
     - Release 1.0 um2
     - Release 1.1 cells
     - Release 1.1 um2
   * - registers
     - 3,041
     - 193,323
     - 3,041
     - 193,440
   * - logic and rebuilt logic
     - 6,637
     - 61,432
     - 6,648
     - 62,227
   * - repair buffers
     - 3,046
     - 26,822
     - 2,972
     - 26,617
   * - port buffers
     - 207
     - 2,255
     - 205
     - 1,878
   * - hold cells
     - 1,593
     - 20,655
     - 624
     - 8,379
   * - clock tree and delay cells
     - 686
     - 11,037
     - 664
     - 11,376
   * - tie cells
     - 3,498
     - 25,388
     - 704
     - 5,110
   * - antenna diodes
     - 1,105
     - 6,015
     - 1,103
     - 6,003
   * - lockup latches
     - 8
     - 232
     - 8
     - 232

The ties and the hold cells shrank by 32,554 um2 together, a little more
than the 31,895 um2 by which the top's cell area fell, and every other
class moved by less than 1,000 um2. The partition holds 13,140 cells (196,501 um2) at 54.8%, against
14,662 (206,642 um2) and 56.0% in release 1.0, with 406 ties where release
1.0 had 1,936, and 111 hold cells where it had 443. The registers, the repair
buffers that slew, load and setup need, the clock tree and the diodes on
the partitions' pins bound the rest, as above.

Not checked
-----------

* The whole sign-off of run 21 was not run, so its DRC, LVS, gate-level
  bench, power and ``record`` are unchecked. Its top's wire length
  (2,004,200 um) lies within 0.4% of release 1.0's.
* The clock tree and the partition-pin diodes were not tried. A smaller
  tree needs a new tree and schedule, and fewer diodes need an antenna
  check of the merged GDS.
* The trials on copies reroute only what changed, so they show what a
  class is for, not what a full build would give. They time the copies on
  the router's own extraction, as release 1.0's ECO did, and sign-off's
  extraction judged each. They ran with release 1.0's constraints. The
  later shift constraints, which leave the scan flip-flops' D pins
  untimed, move the flow's shift hold of the partition's tie trial from
  +0.073 to +0.075 ns.
