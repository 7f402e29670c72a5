Lluta-TRG integration notes
===========================

Lluta-TRG is delivered as one hard block, ``lluta_trg``, which contains four
placements of the hardened partition ``trg_lane`` and four delay-line SRAMs
of its own. You place ``lluta_trg`` in the chip as it is. The partition's
views come with it, because the block's GDS and LVS netlist refer to the
partition as a cell of its own. This guide gives what you need to place,
connect, time and verify the block. The function and the ports' behaviour
are specified in ``doc/plan.rst`` and ``doc/interface.rst``.

The block to place is release 2.0, commit ``f926d7c`` (``runs/release_2_0.rst``). It
is the 150 MHz grade of the block, with ``clk_smp`` at 6.666 ns, and has
release 1.3's function. The trigger setting ``MODE[5]`` (``width_outside``,
``doc/interface.rst``, section Top registers (node 0)) is part of the
design, no longer a metal-only change. The footprint, outline, pins and the
port budgets in ns are those of release 1.3. Both levels were synthesized
and laid out again, so a chip that holds release 1.3 takes a full new set
of masks for the block. Its views come from ``make handoff`` (section
Hand-off views).

Every measured figure here comes from release 2.0's development build
(run 33 in ``runs/runs.rst``), whose two levels passed sign-off at
6.666 ns, unless it names another run. The release run (run 34) built the
same netlists and final DEFs to the byte and gave the same sign-off
figures. Every timing and power figure below
was therefore measured at 150 MHz.

Release 2.1 adds a second block, ``lluta_trg_deep``, with 512-word delay
lines and ``clk_smp`` at 7.5 ns, which you can place instead of
``lluta_trg``. Section Deep-delay top (release 2.1) gives how it differs,
with figures from its own runs.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Orientation
   * - ``lluta_trg``
     - 3,282.24 x 1,641.36
     - 5,387,337
     - R0 only
   * - ``trg_lane``
     - 795.36 x 1,130.22
     - 898,932
     - placed inside ``lluta_trg``, R0

Place the block unrotated (R0), because its pins face the blocks that
drive and load them:

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
   * - west
     - ADC capture block (sample source)
     - ``smp_data``, ``smp_valid``
   * - east
     - acquisition block
     - ``math_*``, ``trig_*``
   * - south, southwest corner
     - chip clock generator and tester
     - ``clk_smp``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``
   * - south, east of the delay lines
     - system controller
     - ``clk_ring``, ``rst_smp_n``, ``rst_ring_n``, ``ring_in_*``
   * - south, east end
     - system controller and tester
     - ``ring_out_*``, ``scan_out``

The clock generator should sit beyond the southwest corner, because
``clk_smp`` enters there and the block's own tree starts at that pin.

Pins
----

Every signal pin is on the die edge. Pin shapes are in the LEF and on the
pin datatype of the GDS.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch (um)
     - Pins
     - First pin
   * - west
     - Metal3
     - 0.84
     - 129
     - centred on channel A's RAM pin channel
   * - east
     - Metal3
     - 2.52
     - 147
     - 60.06 um from the south edge
   * - south, southwest group
     - Metal4
     - 2.40
     - 12
     - x = 10.08
   * - south, ring and resets
     - Metal4
     - 2.40
     - 70
     - x = 1,560
   * - south, east group
     - Metal4
     - 2.40
     - 75
     - ends 20.16 um from the east edge

Port budgets
~~~~~~~~~~~~

The budgets are those of the specification, timed at the slow corner for
setup and the fast corner for hold, with 225 ps of setup and 50 ps of hold
uncertainty. Each counts from the mean clock arrival at the block's port
registers, not from the clock pin. The block's insertion delay therefore
cancels out of the budgets, and your clock tree must deliver the clock at
the block's pin early by the block's insertion delay (section Clocks) for
the budgets to line up with the other blocks' registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (max / min, ns)
     - Output (max / min, ns)
   * - ``smp_data``, ``smp_valid``
     - ``clk_smp``
     - 3.4 / 0.4 after the edge
     -
   * - ``math_*``, ``trig_*``
     - ``clk_smp``
     -
     - valid 3.0 before the capturing edge, held 0.3
   * - ``ring_in_*``
     - ``clk_ring``
     - 20.0 / 0.0
     -
   * - ``ring_out_*``
     - ``clk_ring``
     -
     - 20.0 / 0.0
   * - ``rst_smp_n``, ``rst_ring_n``
     - asynchronous
     - asserted at any time, released through synchronizers inside
     -
   * - every port in scan shift
     - ``scan_clk``, 40 ns
     - 10.0 / 0.0
     - 10.0 / 0.0
   * - ``scan_mode``
     - static
     - held for the whole test
     -

Inputs are driven by ``sg13g2_buf_4`` (clocks by ``sg13g2_buf_8``) and
outputs see 20 fF in the block's sign-off. The SDC files of the hand-off
give every delay as a number against its clock.

Clocks
------

Each functional clock enters at its pin, passes the block's clock
controller (a clock gate and a multiplexer with ``scan_clk``) and then a
balanced tree. The delay-line SRAMs and the coefficient banks are clocked
about 1.0 ns early by design, which ``doc/clock_offsets.rst`` lists with the
paths that need it. Balance your tree against the block's insertion delay,
which is the mean arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean insertion, slow (ns)
     - Latest sink, slow (ns)
     - Mean insertion, fast (ns)
     - Latest sink, fast (ns)
   * - ``clk_smp``
     - 2,528
     - 3.694
     - 3.971
     - 1.639
     - 1.780
   * - ``clk_ring``
     - 566
     - 3.897
     - 4.216
     - 1.755
     - 1.871

These figures are from ``make clock-report-top`` on run 33's top, with the
partitions' registers counted at their own arrival. The hand-off Liberty
views carry the same latency in their clock arcs. Sign-off of run 33 reads
a clock skew of 0.361 ns, and a clock slew of 57.4 ps at the typical
corner. At the slow corner it puts the mean arrival at the port registers
at 3.837 ns for ``clk_smp`` and 4.017 ns for ``clk_ring``.

``scan_clk`` has no tree of its own. It joins each functional clock at the
multiplexer in the clock controller, at the root of the ``clk_smp`` and
``clk_ring`` trees, so in shift it sees the same insertion delay as the
functional clock of each register.

Hold buffers
~~~~~~~~~~~~

In run 33 hold repair inserted 142 cells in each partition (1,203 um2,
0.60% of its cell area) and 662 at the top (8,862 um2, 2.72%), against the
limit of 10% at each level and the release 1.1 target of 3.3% at the top.
The spare cells count in the cell area like any cell with a signal pin.
The share and which mode each cell serves are given in
``doc/clock_offsets.rst`` (section Hold-buffer area).

Power
-----

The block's supply pins are the TopMetal2 straps, 2.2 um wide at a 75.6 um
pitch, running west to east over the whole die (VDD and VSS alternate). Drop
your chip grid onto them with TopMetal2 vias or bumps. Inside, the straps
reach the partitions' TopMetal1 pins through vias and the strip's TopMetal1
and Metal1 grid.

The block's workload power and the IR-drop share it uses are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power at the typical corner and 150 MHz, sustained workload with
       random ``MODE``, partitions included
     - 133.31 mW
   * - power of the top's own cells and delay-line SRAMs
     - 68.71 mW
   * - power of one partition at the same workload
     - 16.15 mW
   * - current per rail at 1.2 V
     - 111 mA
   * - static IR drop, top level
     - 0.17% (2.013 mV)
   * - static IR drop, partition
     - 0.12% (1.399 mV)

The power figures are from sign-off of run 33, and the top's own share from
``make check-targets``, which counts each partition at its own 16.15 mW.
The current is the block's power over 1.2 V. By group the power divides
as follows:

.. list-table::
   :header-rows: 1

   * - Group
     - ``lluta_trg``, partitions included (mW)
     - ``trg_lane`` (mW)
   * - clock
     - 6.74
     - 3.03
   * - sequential
     - 19.83
     - 9.16
   * - combinational
     - 6.31
     - 3.74
   * - macro
     - 100.43 (the four partitions and the four delay-line SRAMs)
     - 0.21 (the four banks)

The specification allows 3% of static drop in all, 1.5% for each level of
the block. The block's sign-off feeds the grid over all its TopMetal2
straps with ideal supplies, so the chip's own grid and bumps come on top of
the block's figures, and the drop that remains for the chip is 3% less the
block's sum of 0.28% (``make check-targets``), or 2.72%. The coefficient
banks read only when their address or contents change (``doc/plan.rst``,
section Coefficient loading), so a workload that reloads the shadow often
draws more than the figure above.

Resets
------

``rst_smp_n`` and ``rst_ring_n`` are asserted asynchronously and released
through two-stage synchronizers inside the block, each on its own clock.
They can be asserted together or alone, in any order. Release
``rst_ring_n`` and ``rst_smp_n`` while their clocks run. A reset ends for
the logic behind a port two edges of the port's clock after the pin rises,
and a word or frame presented on the third edge is taken. SRAM contents
survive both resets. ``doc/plan.rst`` (section Resets) gives what each
reset alone does.

Configuration ring
------------------

The ring enters at ``ring_in_*`` and leaves at ``ring_out_*`` on the south
edge, both on ``clk_ring``. It passes node 0 in the top and nodes 1 to 4 in
the partitions, so a frame leaves five ``clk_ring`` cycles after it
entered. Connect ``ring_in_*`` to the system controller's ring output, or
to the previous block's ``ring_out_*`` in a longer ring, and
``ring_out_*`` to the next block or back to the controller. The frame
format is in ``doc/interface.rst`` (section Configuration ring).

Scan
----

The block has full scan with eight chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock domain
     - Top segment
     - Each partition
     - Length
   * - 0, 2, 3, 4, 6
     - ``clk_smp``
     - 358
     - 176
     - 1,062
   * - 1, 5
     - ``clk_smp``
     - 359
     - 175
     - 1,059
   * - 7
     - ``clk_ring``
     - 552
     - 133
     - 1,084

The lengths are those of run 33's ``make check-scan``, which flushes every
chain of both levels.

Each chain passes the top's own segment, a lockup latch
(``scan_lockup_<k>``, ``sg13g2_dllrq_1``), and the same segment of
``u_lane0`` to ``u_lane3``, each partition ending in a lockup latch of its
own. Drive the test as follows:

1. Hold ``scan_mode`` high for the whole test. It is static and untimed.
2. Shift with ``scan_en`` high and ``scan_clk`` at up to 25 MHz. Hold
   ``scan_clk`` low while ``scan_en`` changes.
3. Capture with ``scan_en`` low. ``scan_in[7]`` selects the domain (0
   ``clk_smp``, 1 ``clk_ring``). After eight cycles of that functional
   clock the clock controller gives exactly two pulses, launch and capture,
   at the functional period.

The capture select is set while ``scan_en`` is high and held while the
controllers sample it.

Spare cells and pins
--------------------

The block carries spare cells and spare partition pins, so that a later
change of function can be made in the metal and via layers alone. Neither
changes the block's ports, function or timing views.

.. list-table::
   :header-rows: 1

   * - Level
     - Spare groups
     - Spare flip-flops
   * - ``lluta_trg`` (own cells)
     - 69 (35 gate, 34 register)
     - 34, two of them on ``clk_ring``
   * - ``trg_lane`` (each placement)
     - 38 (19 gate, 19 register)
     - 19, two of them on ``clk_ring``

Every placed standard cell of a level lies within 200 um of a spare of each
kind (``doc/floorplan.rst``, section Spare cells). The spare flip-flops are
on their domain's clock tree and on a scan chain, so they shift with the
chains and count in the chain lengths above. Each partition also has four
spare inputs ``cfg_spare[3:0]`` and two spare outputs ``lane_spare[1:0]`` on
its south edge. The top ties the inputs low and leaves the outputs
unloaded. These pins are inside the block and are not among its ports.

A change is made by a scripted stage on the routed database, with a
sign-off configuration of its own that freezes the base layers
(``doc/metal_change.rst``). Release 2.0 uses no spare. In run 33's final
netlists every spare input is still on a tie of its group, and the spare
flip-flops on ``clk_ring`` are free at both levels (``spare_20_dff`` and
``spare_40_dff`` at the top, on the transfer register's gated clock, and
``spare_06_dff`` and ``spare_07_dff`` in the partition). The counts above
are those of run 33's final DEFs. In the same run ``make check-targets``
found every placed cell within the reach, at most 187.9 um from a spare of
a kind in the partition and 184.3 um at the top.

Hand-off views
--------------

``make handoff`` builds every view from the routed databases into
``build/handoff/<level>/`` after ``make final-lane`` and ``make final-top``.
It never starts a layout stage itself. The Liberty views and SDC files
are written from the constraints at the ``clk_smp`` period of 6.666 ns.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - GDS
     - ``<level>.gds``
     - the merged GDS that sign-off checked, streamed from the final DEF
       with the kit's cell and SRAM layouts (and, for the top, the
       partition's GDS)
   * - LEF
     - ``<level>.lef``
     - abstract of the routed database, every routing layer closed over the
       outline except at the pins
   * - Liberty
     - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the routed database on that corner's parasitics,
       one session for each corner, from the functional constraints without
       driving cells and without derate
   * - Verilog
     - ``<level>.v``, ``<level>.pg.v``
     - final netlist, and the same with supply pins, which is the netlist
       for chip LVS
   * - SPEF
     - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - OpenROAD's extraction of the routed layout with the kit's rules, as
       sign-off extracts, with every capacitance times 1.12 (slow), 1.0
       (typical) and 0.88 (fast)
   * - SDC
     - ``<level>_<corner>.<mode>.sdc``
     - the mode's constraints with every port delay written as a number
       against its clock at that corner
   * - layers
     - ``layers.txt``
     - the layers closed over the block and its pin layers, read from the
       LEF

The project's constraints count every port budget from the mean clock
arrival at the port registers, which moves between the slow and fast
corners by about 2.3 ns at the top and 1.2 ns in the partition (run 33's
sign-off), so the stand-alone SDC files are written for each corner.
A comment above each group gives the mean arrival and the register that
each number is taken from. The shift files also list the D pins of the scan
flip-flops in one ``set_false_path``, because they load their scan inputs
while ``scan_en`` is high. Inputs time within 2 ps of the project's
constraints. Outputs time up to 0.33 ns pessimistic at the top and
0.17 ns in the partition (``make check-views`` in run 34,
``runs/release_2_0.rst``), because a plain number cannot keep the credit of
the clock path that launch and capture share. Each timing model is written
in a session of its own for its corner, so the fast model carries the fast
corner's clock-to-output delays.

``make check-views`` reads every view back in a session of its own and
holds the top's Liberty arcs to the routed top's own timing at the same
corner within 20 ps (``runs/handoff_views.rst``).

Over the partition, only TopMetal2 is free, and the top uses it for its
supply straps. Over ``lluta_trg`` every layer from Metal1 to TopMetal2 is
taken, so the chip must route nothing across the block. Chip wires reach
the signal pins on Metal3 (east and west) and Metal4 (south).

Deep-delay top (release 2.1)
----------------------------

``lluta_trg_deep`` is the block for a chip that needs delays of up to 510
words. It has ``lluta_trg``'s outline, pins, supply straps and function,
and it holds four placements of the same partition build, release 2.0's
``trg_lane``, at the same places. Its delay-line RAMs, the delay range and
the ``clk_smp`` period differ. The sections above hold for it except where
this section says otherwise. Figures of run 35 come from release 2.1's
development build, which synthesized, laid out and signed off the
derivative at 7.5 ns. Its sign-off run passed all 29 checks that it ran,
in both modes at every corner, and left the kit's DRC to a run of its own
on the same GDS (``runs/release_2_1.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - ``lluta_trg``
     - ``lluta_trg_deep``
   * - delay-line RAMs
     - four ``RM_IHPSG13_2P_256x32_c2_bm_bist``, two facing pairs in the
       west half
     - four ``RM_IHPSG13_2P_512x32_c2_bm_bist``, one row along the south
       edge from x = 80.16 to 2,944.37 um
   * - SRAMs in the block, banks included
     - 20
     - 20
   * - delay ``D`` of each channel
     - 0 to 254
     - 0 to 510
   * - ``clk_smp``
     - 6.666 ns (150 MHz)
     - 7.5 ns (133 MHz)
   * - constraints
     - ``constraints/lluta_trg.func.sdc``, ``.shift.sdc``
     - ``constraints/lluta_trg_deep.func.sdc``, ``.shift.sdc``
   * - power at the workload, partitions included
     - 133.31 mW (run 33)
     - 138.49 mW (run 35), capped at 140 mW
   * - RTL file list
     - ``rtl/rtl.f``
     - ``rtl/rtl_deep.f``
   * - hand-off views
     - ``build/handoff/lluta_trg/``
     - ``build/handoff/lluta_trg_deep/``

The die (3,282.24 x 1,641.36 um, R0 only), the pin edges, layers, pitches
and places, the neighbours and the partition are those of the sections
Outline and placement and Pins. The south group from x = 1,560 um
(``clk_ring``, the resets and ``ring_in_*``) keeps its place, which in the
derivative lies below the RAM row instead of east of it. You connect it as
for ``lluta_trg``. The eight scan chains and the test procedure are those
of section Scan. The top's own segments are longer, because the derivative
has 266 more registers:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock domain
     - Top segment
     - Each partition
     - Length
   * - 0, 2, 4, 6
     - ``clk_smp``
     - 395
     - 176
     - 1,099
   * - 3
     - ``clk_smp``
     - 394
     - 176
     - 1,098
   * - 1, 5
     - ``clk_smp``
     - 394
     - 175
     - 1,094
   * - 7
     - ``clk_ring``
     - 556
     - 133
     - 1,088

The lengths are those of run 35's ``make check-scan``, which flushed every
chain in 1,147 cycles.

The derivative's own spare pool has 52 groups (26 gate, 26 register), so
26 spare flip-flops of its own. Its 546 spare cells take 6,510 um2, 1.81% of
its cell area, and every placed cell lies within 184.0 um of a spare of
each kind (``make check-targets`` in run 35).

Delay registers
~~~~~~~~~~~~~~~

``DELAY_A`` and ``DELAY_B`` gain bit 11, which holds ``D[8]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - ``lluta_trg``
     - ``lluta_trg_deep``
   * - ``[7:0]``
     - ``D``
     - ``D[7:0]``
   * - ``[10:8]``
     - ``R``
     - ``R``
   * - ``[11]``
     - unused, reads 0
     - ``D[8]``
   * - refused with ``ERROR``
     - ``D`` above 254
     - ``D = 511``

A refused write leaves the register as it was. Note that a ``D[7:0]`` of
255, which ``lluta_trg`` refuses, is a valid delay in the derivative. The
integer delay ``8 D + R`` reaches 4,087 samples, and the blanking after an
apply lasts up to 16 + 510 = 526 clocks. ``doc/interface.rst`` (section Top
registers (node 0)) gives the other registers, which do not change.

Clocks and timing
~~~~~~~~~~~~~~~~~

``clk_smp`` runs at 7.5 ns. The derivative's constraints set the period and
then read ``lluta_trg``'s, so the port budgets in ns are those of section
Port budgets, and every one-period bound (the resets, the crossings
between ``clk_smp`` and ``clk_ring``, and ``scan_in`` and ``scan_out`` in
the functional mode) is 7.5 ns. ``clk_ring`` and ``scan_clk`` do not
change. The delay-line RAMs are clocked about 1.0 ns early, as in
``lluta_trg``. In run 35's finished layout they lead the registers by
1.129 to 1.146 ns at the slow corner and 0.521 to 0.538 ns at the fast
corner. Balance your tree against these figures:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion, slow (ns)
     - Latest sink, slow (ns)
     - Mean insertion, fast (ns)
     - Latest sink, fast (ns)
   * - ``clk_smp``
     - 3.624
     - 3.869
     - 1.642
     - 1.766
   * - ``clk_ring``
     - 3.800
     - 4.017
     - 1.742
     - 1.849

These figures are from ``make clock-report-deep`` on run 35's finished
derivative, over 2,782 ``clk_smp`` and 570 ``clk_ring`` registers with the
partitions' registers counted at their own arrival. Skew is 0.127 ns for
``clk_smp`` and 0.048 ns for ``clk_ring`` at the slow corner.

Sign-off of run 35 met the derivative's timing in both modes at every
corner, with a worst setup slack of +0.491 ns (``func``, slow corner, from
``u_config_shadow.shadow_word[24]`` to ``u_edge_qualifier.numerator[16]``)
and a worst hold slack of +0.072 ns (fast corner, in the ``clk_ring``
controller's ``scan_en`` synchronizer). Timed flat with the partitions, the
block keeps +0.491 ns of setup and +0.057 ns of hold (``make
check-flat-timing``).

In run 35 hold repair inserted 683 cells at the derivative's top
(9,605 um2, 2.68% of its 358,803 um2 of cells), against the limit of 10%
and the target of 3.3%. Of their area 81.2% serves ``func``, 17.5% both
modes and 1.2% ``shift``, and none is left untimed (``make
report-hold-modes``). Each partition keeps its 142 hold cells (0.60%).

The partition inside is signed off at 6.666 ns and serves the derivative
unchanged, with its pin budgets as they are in ns. The derivative's own
logic gets the whole 0.834 ns of the longer period (``doc/floorplan.rst``,
section Budgets from the period).

Power
~~~~~

The supply straps are those of section Power. A 512-word RAM written and
read in every clock takes 78.3 pJ against 59.5 pJ for the 256-word RAM
(typical Liberty), so the four RAMs draw 10.1 mW more at 133 MHz. Release
2.0's 133.31 mW at 150 MHz is about 118.5 mW at 133 MHz. With the larger
history and the longer wires along the RAM row the derivative is planned
at about 132 mW with its partitions, and sign-off caps it at 140 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power at the typical corner and 133 MHz, sustained workload,
       partitions included
     - 138.49 mW (planned about 132 mW, cap 140 mW)
   * - power of the top's own cells and delay-line SRAMs
     - 73.89 mW
   * - power of one partition at the same workload
     - 16.15 mW
   * - current per rail at 1.2 V
     - 115 mA
   * - static IR drop, top level
     - 0.17% (1.99 mV, limit 1.5%)
   * - static IR drop, partition
     - 0.12% (1.399 mV, limit 1.5%)

The power figures are from sign-off of run 35, and the top's own share from
``make check-targets``, which adds the four partitions at their own
16.15 mW each for 138.47 mW. The derivative draws about 6.5 mW more than
planned and keeps 1.51 mW under the cap. By group the power divides as
follows, with the partitions inside ``macro``:

.. list-table::
   :header-rows: 1

   * - Group
     - ``lluta_trg_deep``, partitions included (mW)
     - ``lluta_trg``, run 33 (mW)
   * - clock
     - 6.24
     - 6.74
   * - sequential
     - 18.96
     - 19.83
   * - combinational
     - 6.74
     - 6.31
   * - macro
     - 106.54 (the four partitions and the four delay-line RAMs)
     - 100.43

Besides the partitions' 64.60 mW, the macro group holds 41.94 mW of the
four delay-line RAMs. ``lluta_trg``'s RAMs take 35.83 mW at 150 MHz, or
31.85 mW at 133 MHz, so the larger RAMs add 10.09 mW, as derived above. The top's own 73.89 mW are
63.41 mW of internal and 10.49 mW of switching power, with 0.01 mW of
leakage.

The IR-drop share is that of ``lluta_trg``, 1.5% for each level and 3% in
all. The two levels' drops add up to 0.28% (``make check-targets``), which
leaves the chip 2.72%, as for ``lluta_trg``.

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` also writes ``build/handoff/lluta_trg_deep/``, with the
same views as for ``lluta_trg`` (section Hand-off views): the GDS, the LEF,
Liberty and SPEF at the slow, typical and fast corners, the netlist with
and without supply pins, and stand-alone SDC files for each mode and corner
at 7.5 ns. ``make handoff-deep`` writes the derivative's views alone. Both
read the routed databases and never start a layout stage, so run ``make
final-lane`` and ``make final-deep`` first. The files are named after the
level, for example ``lluta_trg_deep_slow.lib``.

Not checked at block level
--------------------------

The following are left to the chip:

* Metal density and fill. The block carries no fill shapes beyond filler
  cells, and the kit's density rules were not run.
* The chip's own power grid and bumps, and the drop through them.
* Antenna effects of chip wires that end on the block's pins. The block's
  own wires pass the kit's antenna rules.

These items stay open in release 2.0:

* Sign-off's mutant check of run 33 leaves nine survivors, because the
  sign-off bench sees only the ports. Eight are in the bank logic (8, 15,
  95, 97 and 106 at the partition, 98, 104 and 112 at the top), and mutant
  26 is ``u_lane0``'s sample-reset stage 2 without its asynchronous reset.
  They are the survivors of release 1.1, and the partition test ``make
  check-bank-reads`` was seen to fail on a patch of each
  (``runs/mutants.rst``, section Release 1.1). Run 33 passed that test on
  the design but did not repeat the patches.
* Sign-off's ``rtl`` check of the partition rests 360 of its 5,010
  compare points on 20,000 random cycles, with no difference in 64 random
  runs. In run 33's own checks the equivalence checker proves the routed
  partition's netlist equal to the RTL with ``scan_en`` held at 0
  (``runs/equiv_top.rst`` gives the method).
* The partition is 55.39% utilized after routing and 54.7% after
  placement against the planned 52%, inside the placed window of 51% to
  56% (``doc/floorplan.rst``, section Placed window) with 1.3 points to
  spare. The spare cells take 0.54 points of it. A later change of
  function that adds cells to the partition has little room left.
