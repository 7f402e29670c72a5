Lluta-TRG floorplan, clocking and power
=======================================

The layout follows the data flow. Windows and settings leave the top's
south strip, climb into the partitions' south pins, pass the interpolators
below and beside the coefficient banks, and return as math values and flags
to the strip, where the trigger logic runs east to the output pins. The
delay lines stand on the south edge in the west half, next to the sample
inputs. This document derives the main sizes and margins. The flow in
``flow/`` builds them and ``scripts/check_floorplan.tcl`` holds the placed
layout to them.

All sizes are in um. They sit on the cells' grid: x on the 0.48 um site
pitch, y on the 0.42 um track pitch, and rows are 3.78 um tall.

Partition outline
-----------------

The outline is sized for 52% utilization of the core by cells and banks,
from the first synthesis with six taps. The scan flip-flops replace the
plain ones before the outline is filled, so their extra area counts.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells from synthesis
     - 152,630
   * - scan flip-flops, 1,303 times 14.52 more
     - 18,913
   * - four banks ``RM_IHPSG13_1P_256x48_c2_bm_bist``, 596.48 x 118.78
     - 283,400
   * - total
     - 454,942
   * - core for 52%
     - 874,889

The width and height are not free, because the top's die is twice as wide
as it is tall and four partitions span its width (section Top level). With a
partition ``W`` wide and ``H`` tall, 20.16 um channels and gutters and a
strip ``S`` tall below the row,

    ``4 W + 5 x 20.16 = 2 (H + 20.16 + S)``

The strip keeps the planned 490 um, so ``H = 2 W - 459.9``. The core is the
outline less 5.28 um at the west and east and 7.56 um (two rows) at the
south and north, which leaves room for the pins. Solving for the core area
gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 795.36 x 1130.22
   * - core
     - 784.80 x 1115.10 (295 rows of 1,635 sites)
   * - core area
     - 875,130 um2
   * - utilization at the floorplan
     - 51.99%
   * - utilization after placement
     - 54.9% (port buffers, ties, repair and spare cells)

Placed window
~~~~~~~~~~~~~

The floorplan check holds the placed partition to a window of utilization
by cells and banks. The four banks take 283,400 um2 (596.48 x 118.78 um
each), 32.4% of the core, so one point of utilization is 8,751 um2 of
standard cells. The window's upper end comes from routing, not from the
floorplan:

.. list-table::
   :header-rows: 1

   * - Evidence
     - Placed
     - Routed
   * - release 1.0 (run 20), no routing marker, sign-off passed
     - n/r
     - 56.0% (206,642 um2 of cells)
   * - release 1.2 (run 29)
     - 54.9%
     - 55.5%
   * - 150 MHz trial (run 32)
     - 54.7%
     - 55.4%
   * - cap on the routed cells (212,500 um2)
     -
     - 56.7%

From placement to the finished layout the partition grows by the clock
tree, hold cells and antenna diodes and shrinks by the ties that the ECO
shares, 0.6 to 0.7 points in both measured runs. A placement at 56.0%
therefore finishes at about 56.7%, the cap, and the same 56.0% is the
highest utilization that has routed without a marker. The placed window is
51% to 56%: the lower end stays one point under the floorplan's 52%, and
a placement above 56% must be paid for in the RTL or in synthesis, since
the outline stays. ``scripts/check_floorplan.tcl`` holds the placed
partition to this window.

If the tap count or the RTL changes the area, derive the outline again the
same way and set ``die_area`` and ``core_area`` in
``flow/trg_lane/setup.tcl`` and the origins in ``flow/lluta_trg/setup.tcl``.

Banks
-----

The banks stand in one column against the north edge, centred, as two
facing pairs. In each pair the upper bank is unflipped (R0) with its pins on
its lower edge, and the lower bank is mirrored (MX) with its pins on its
upper edge. The 80 um channel between them holds the banks' input registers
and read-data registers. No bank is rotated.

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation
     - Lower edge (um above the south edge)
   * - 0, channel A even
     - R0
     - 991.20
   * - 1, channel A odd
     - MX
     - 792.12
   * - 2, channel B even
     - R0
     - 632.94
   * - 3, channel B odd
     - MX
     - 433.86

The column is 20 um below the north edge and 675.12 um tall (four banks,
two 80 um pin channels and a 40 um gap between the pairs), so it reaches
down to 433.86 um above the south edge. The band below it holds the window
registers, math units and comparators next to the south pins. The corridors
beside the column are 99.44 um wide each.

Each bank has a halo that is a hard placement blockage: 20 um on its outer
edge and at its west and east ends, and 5 um on its pin edge, so that the
pin channel stays open for its registers.

Partition pins
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
     - Layer, pitch
   * - south
     - 242
     - ``win_a``, ``cfg_upper``, ``cfg_bank_phase``, ``lane_valid``,
       ``lane_hi``, ``lane_lo``, ``clk_ring``, ``rst_ring_n``, ``rst_smp_n``
       west of the clock, ``clk_smp`` at the centre (397.92), then
       ``scan_en``, ``lane_id``, ``win_valid``, ``cfg_math_mode``,
       ``cfg_bank_carry``, ``lane_math``, ``cfg_lower``, ``win_b``
     - Metal4, 2.4 um
   * - west
     - 75
     - ``ring_in_*``, ``scan_in``, from 30.24 um upwards
     - Metal3, 2.52 um
   * - east
     - 75
     - ``ring_out_*``, ``scan_out``, each level with its input
     - Metal3, 2.52 um

Each ring and scan output lies at the same height as the matching input,
so that the partitions of the row join straight across the channel. Every
port gets a buffer in the partition, so that a neighbour drives one pin
capacitance across the channel and not a long wire. Signals route on Metal2
to Metal5, with Metal1 left to the cells and rails.

Partition power grid
--------------------

Metal1 rails follow the rows. TopMetal1 straps 2.2 um wide at a 75.6 um
pitch run north to south over the core and are the partition's supply pins.
The banks' supply pins run upright on Metal4 (``VDD!`` over the periphery,
``VDDARRAY!`` over the array and ``VSS!`` over both), so each bank gets its
own grid of Metal5 straps, 1.8 um wide at a 10 um pitch, across those pins
and up to TopMetal1.

Top level
---------

The die is 3,282.24 x 1,641.36 um, twice as wide as it is tall. The four
partitions stand in a row along the north, all unrotated, with a 20.16 um
gutter at each end and 20.16 um channels between them (42 tracks of Metal2
or Metal4), and 20.16 um below the north edge. The channels stay plain:
the top's cells keep out of the row and of a 10.08 um band below it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin
   * - ``u_lane0``
     - 20.16, 490.98
   * - ``u_lane1``
     - 835.68, 490.98
   * - ``u_lane2``
     - 1651.20, 490.98
   * - ``u_lane3``
     - 2466.72, 490.98

The strip below the row is 490.98 um tall. It holds the four delay-line
RAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97 um) as two facing
pairs on the south edge, channel A at x = 80.16 and channel B at x = 823.20,
each with its lower RAM mirrored 20.16 um above the south edge and its upper
RAM unflipped 80 um above that. Both pairs end at x = 1,526, in the west
half. The RAMs have the banks' halos. Their pin channels line up with the
sample inputs on the west edge, so the write-data registers sit where the
samples arrive. The rotators, the window fan-out and the trigger logic take
the rest of the strip east of the RAMs. Top signals cross the RAMs on Metal5
and TopMetal1.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - strip core
     - 1,581,596
   * - delay-line RAMs
     - 385,067
   * - top's own cells from synthesis, scan included
     - 255,746
   * - utilization of the strip at the floorplan
     - 40.5%
   * - utilization of the strip after placement
     - 43.0%

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
   * - west
     - 129
     - ``smp_data``, ``smp_valid`` at 0.84 um on Metal3, centred on channel
       A's pin channel
   * - east
     - 147
     - ``math_*``, ``trig_*`` from 60.06 um at 2.52 um on Metal3
   * - south, southwest corner
     - 12
     - ``clk_smp``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``
       from x = 10.08
   * - south, east of the RAMs
     - 70
     - ``clk_ring``, ``rst_smp_n``, ``rst_ring_n``, ``ring_in_*`` from
       x = 1,560
   * - south, east end
     - 75
     - ``ring_out_*``, ``scan_out``, ending 20.16 um from the east edge

The top routes signals on Metal2 to TopMetal1.

Top power grid
--------------

TopMetal2 straps 2.2 um wide at a 75.6 um pitch run west to east over the
whole die and are the top's supply pins. Over the partitions they join the
partitions' TopMetal1 pins through vias alone. Over the strip they meet
TopMetal1 straps at the same pitch, which reach down to the Metal1 rails,
and the RAMs have the banks' Metal5 grid. A pair of TopMetal1 straps runs up
each channel and gutter, so that the straps over the partitions and those
over the strip form one grid.

The static IR-drop limit of 3% of the supply is split evenly, 1.5% in the
partition and 1.5% in the top, because the two drops add at the
partition's cells. At 1.2 V that is 18 mV at each level.

Clocks
------

The clock budget comes from the plan (section Clock tree and schedule) and
the IHP cells' fanout limit of 8, which binds the tree too.

.. list-table::
   :header-rows: 1

   * - Point
     - Insertion after the port (ns)
   * - partition clock pins (centre of each south edge)
     - 2.5
   * - partition registers
     - 4.5 (2.0 after the pin, at most 2.7)
   * - top registers
     - 4.5
   * - any sink
     - at most 5.1
   * - skew among sinks without an offset
     - at most 0.8

The SRAMs' read access is 5.26 to 5.40 ns at the slow corner, 5.5 to 5.7 ns
with the 5% late derate. From a clock edge that the read-data registers
share, the read path keeps about 0.3 ns of the 6.666 ns period after 225 ps
of uncertainty and 0.4 ns of register setup. The SRAMs' inputs need 0.85 ns
(address) to 1.08 ns (data) of hold at the slow corner, which a register
beside them does not give with a common clock edge. Two offsets therefore
are scheduled:

.. list-table::
   :header-rows: 1

   * - Offset
     - Value
     - Gain
   * - each bank's clock, from a short branch ahead of the partition's
       registers
     - 1.0 ns early
     - read slack about 1.3 ns, input hold met without buffers
   * - each delay-line RAM's clock against the top's registers
     - 1.0 ns early
     - the same for the delay lines

The offset inside the partition is the same in all four placements,
because all four are one netlist and one orientation. Any further offset
needs a report that shows its path and stays under 1.5 ns.

Placement times with ideal clocks, so the hold figures of the placed levels
(section Placed results) still show the SRAMs' input hold without these
offsets.

Budgets from the period
~~~~~~~~~~~~~~~~~~~~~~~

The budgets below follow from the ``clk_smp`` period of 6.666 ns, as the
constraints of both levels set them. The top's port budgets, the ring's
20 ns and the insertion and skew limits come from the chip and stay as they
are in ns. A partition pin's budget is the period less 225 ps of setup
uncertainty and the share that the top keeps.

.. list-table::
   :header-rows: 1

   * - Paths
     - Constraint
     - Budget at 6.666 ns (ns)
   * - partition south inputs (``win_*``, ``cfg_*``)
     - input delay of 4.5 ns, kept by the top
     - 6.666 - 0.225 - 4.5 = 1.941 for the lane
   * - partition ``rst_smp_n`` into the in-reset synchronizer
     - input delay of 3.8 ns, kept by the top's reset distribution
     - 6.666 - 0.2 (recovery) - 3.8 - 2.08 = about 0.59 for the lane,
       because the bound below ignores clock latency while the input
       delay counts from the partition's mean clock arrival of about
       2.08 ns
   * - partition south outputs (``lane_valid``, ``lane_math``,
       ``lane_hi``, ``lane_lo``, ``lane_spare``)
     - output delay of 5.5 ns, kept by the top
     - 6.666 - 0.225 - 5.5 = 0.941 for the lane
   * - crossings between ``clk_smp`` and ``clk_ring``: the apply request,
       transfer register, acknowledge, loaded flag and synchronized
       ``clk_smp`` reset at the top, the coefficient request, held write
       and acknowledge in the partition
     - ``set_max_delay`` of one period, clock latency ignored, no hold
       check
     - 6.666
   * - asynchronous inputs: ``rst_smp_n`` and ``rst_ring_n`` at the top,
       the partition's ``rst_smp_n`` into its in-reset synchronizer
     - ``set_max_delay`` of one period, no hold check
     - 6.666
   * - ``scan_in`` and ``scan_out`` in ``func``, both levels
     - ``set_max_delay`` of one period, no hold check
     - 6.666
   * - every port in ``shift``, both levels
     - input and output delay on the 40 ns ``scan_clk``
     - 10.0 at each side

The top's shares of 4.5 ns and 5.5 ns were set at 7.5 ns, where they left
the lane 2.775 ns and 1.775 ns, so the whole 0.834 ns of the shorter period
now falls on the lane. The placed paths of the 150 MHz trial
(``runs/speed_grade.rst``, section Budgets at the partition pins) show that
the top needs about 1.4 ns of its 4.5 ns into the partitions and about
4.4 ns of its 5.5 ns out of them, and that the lane meets its 1.941 ns and
0.941 ns with +1.164 ns and +0.390 ns, so the split stays.

``rst_smp_n`` has a budget of its own. The top's synchronized reset reaches
the partitions' pins with +3.142 ns of the one-period bound at placement,
so the top's distribution takes about 3.3 ns. At the window pins' 4.5 ns
the partition's path missed the bound by 0.231 ns, and at 3.8 ns it met it
with +2.521 ns at placement (``runs/speed_grade.rst``).

The deep-delay top (section Deep-delay top) runs ``clk_smp`` at 7.5 ns.
Its constraints set the period and then read ``lluta_trg``'s, so every
bound that follows the period grows by 0.834 ns. Its partitions are release
2.0's build, signed off at 6.666 ns, so their pin budgets stay as they are
in ns and the whole 0.834 ns falls to the top. The top sets no delay of its
own on these pins, because it times through the partition's timing models.

.. list-table::
   :header-rows: 1

   * - Paths
     - Lane (ns)
     - Top at 7.5 ns (ns)
   * - partition south inputs (``win_*``, ``cfg_*``)
     - 1.941, as built
     - 7.5 - 0.225 - 1.941 = 5.334 (4.5 in ``lluta_trg``)
   * - partition ``rst_smp_n`` into the in-reset synchronizer
     - about 0.59, as built
     - 3.8 + 0.834 = 4.634 for the reset distribution
   * - partition south outputs (``lane_*``)
     - 0.941, as built
     - 7.5 - 0.225 - 0.941 = 6.334 (5.5 in ``lluta_trg``)
   * - crossings between ``clk_smp`` and ``clk_ring``, asynchronous
       inputs, ``scan_in`` and ``scan_out`` in ``func``
     - 6.666, as built
     - 7.5
   * - ``smp_*`` inputs, 3.4 ns kept by the chip
     -
     - 7.5 - 0.225 - 3.4 = 3.875 to the first registers (3.041 at
       6.666 ns)
   * - ``math_*`` and ``trig_*`` outputs, 3.0 ns kept by the chip
     -
     - 7.5 - 0.225 - 3.0 = 4.275 from the last registers (3.441 at
       6.666 ns)
   * - every port in ``shift``
     - 10.0 at each side
     - 10.0 at each side

Hold buffers
~~~~~~~~~~~~

The specification caps the hold buffers of each level at 10% of its cell
area. The share is measured on the routed database of a named run as the
area of the cells that hold repair inserted (named ``hold<n>``, and listed
in each stage's ``reports/hold_cells*.txt``) over the area of the level's
own standard cells that have a signal pin. Fill, decap and tap cells have
only supply pins and are left out, and so are the SRAMs and, at the top,
the partitions, whose hold cells count at their own level. Antenna diodes
and tie cells have a signal pin and count. ``make check-targets`` computes
exactly this from the final DEF and the LEFs, and the flow's stage summary
(``hold_share``) gives the same figure.

Hold repair times both modes at both corners, so a hold cell can serve the
functional mode, scan shift, or both. ``make report-hold-modes`` binds each
hold cell to the mode with the least hold slack on its worst path, from a
session for each mode and corner on the sign-off run's database and
parasitics. Slacks within 0.05 ns of each other bind both modes, and a path
that one mode does not time binds the other. In shift, ``scan_clk`` takes
every tree, so paths between ``clk_smp`` and ``clk_ring`` registers and
between the top's and the partitions' registers are timed as one clock.
Release 1.0's shift constraints also timed the D pins of the scan
flip-flops, and 764 of the top's hold cells sat on such pins. The shift
constraints now leave those pins untimed (``runs/shift_d_pins.rst``).

Scan
----

The flip-flops become ``sg13g2_sdfrbpq_1`` (``_2`` where synthesis chose the
stronger cell) right after the floorplan, before the power grid, because the
swap fails on IHP once the grid is built. The clock controllers' own
registers at the top run on the free clock and stay plain. After a first
global placement the flow stitches eight chains by location:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains 0 to 6 (``clk_smp``)
     - Chain 7 (``clk_ring``)
     - Order
   * - partition
     - 1,230 flip-flops in seven bands from south to north, 17 spares
       among them
     - 133, 2 spares among them
     - each band in columns up and down from west to east, ``scan_in``
       on the west edge to ``scan_out`` on the east
   * - top
     - 2,508 flip-flops in seven bands, 32 spares among them
     - 552, 2 spares among them
     - each band east along its lower half and back west along its upper
       half, from ``scan_in`` at the southwest corner to ``u_lane0``

Each chain ends in a lockup latch (``sg13g2_dllrq_1``, open while the last
flip-flop's clock is low, ``RESET_B`` tied high) where it leaves its level's
tree: at the partition's ``scan_out`` and at the top before ``u_lane0``. Top
chain ``k`` then runs through chain ``k`` of ``u_lane0`` to ``u_lane3`` and
out at ``scan_out[k]``. No chain ends on a synchronizer's first stage.
Clock gates (``sg13g2_slgcp_1``) have their test enable on ``scan_en``, and
``scan_en`` gets a buffer tree of fanout 8 at most.

Spare cells
-----------

Both levels carry a pool of spare cells, so that a later change of a few
register bits and their logic can be made in the metal and via layers
alone. The flow adds them after the first global placement, before the
chains are stitched (``flow/common/spares.tcl``). They are not in the RTL,
so the synthesized netlist, the equivalence proofs and the locked testbench
do not change.

The kinds follow what the release 1.1 netlists use most. The table counts
every drive strength of a kind in the final netlists of run 25.

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition
     - Top
     - Spare
   * - scan flip-flop with reset
     - 1,344
     - 3,023
     - ``sg13g2_sdfrbpq_1``
   * - buffer
     - 1,384
     - 4,013
     - ``sg13g2_buf_1`` and ``sg13g2_buf_4``
   * - inverter
     - 1,607
     - 1,235
     - ``sg13g2_inv_1``, two a group
   * - OAI21, AOI21
     - 1,223, 890
     - 1,206, 414
     - ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``
   * - AOI22
     - 1,139
     - 1,186
     - none, made from an AOI21 and a NAND2 or a NOR2
   * - NOR2, NAND2
     - 1,130, 867
     - 537, 422
     - ``sg13g2_nor2_1``, ``sg13g2_nand2_1``
   * - XNOR2, XOR2
     - 827, 519
     - 158, 143
     - ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``
   * - NAND2B, NOR2B
     - 414, 408
     - 195, 133
     - none, made from an inverter and a NAND2 or a NOR2
   * - AND2, OR2
     - 153, 86
     - 124, 210
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
   * - hold delay
     - 8
     - 454
     - ``sg13g2_dlygate4sd3_1``
   * - antenna diode
     - 2
     - 1,103
     - ``sg13g2_antennanp``, two a group, unconnected
   * - MUX2
     - 5
     - 5
     - ``sg13g2_mux2_1``, for a select added to a register's input

The cells stand in two kinds of group, which alternate across the rows:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Ties
     - Area (um2)
   * - register
     - flip-flop, two inverters, NAND2, NOR2, ``buf_1``
     - 1
     - 103.4
   * - gate
     - AND2, OR2, XOR2, XNOR2, MUX2, AOI21, OAI21, ``buf_4``, delay cell,
       two diodes
     - 3
     - 147.0

Every input is tied low through ``sg13g2_tielo`` cells of the group, at most
eight inputs a tie, so that every output holds still. Outputs stay
unconnected, and a change cuts a tie in metal. The spare gates, their ties
and the tie nets are dont_touch, so repair, buffer removal and the flow's
tie splitting and sharing pass them by. Each spare flip-flop is left free,
because the tree builder stops on a dont_touch flip-flop: it hangs on its
domain's root before the tree is built, so that the tree takes it like any
register, its ``RESET_B`` is on the domain's synchronized reset, ``SCE`` is
on ``scan_en``, ``D`` is tied and the stitching puts it on the nearest chain
of its clock. A change that uses it moves only ``D`` and ``Q``. The two
register groups nearest the ``clk_ring`` flip-flops take ``clk_ring``, the
others ``clk_smp``. The cells are named ``spare_<group>_<kind>``, the ties
``spare_<group>_tie<n>``.

Places
~~~~~~

Every placed standard cell must lie within 200 um (Manhattan) of a spare of
each kind. Timing repair can later put a buffer in any free part of the
rows, so the groups cover the free rows, not only the cells of the first
placement. The core is cut into 10 um bins, and a bin is free unless a
macro, a partition or a hard placement blockage (the halos and, at the top,
the band below the partitions) covers its centre. Bins that hold a placed
cell or a pin count as free too. A group's middle serves every bin whose
centre lies within 170 um, so every point of the bin lies within 180 um of
it. That leaves 20 um of the 200 um for the group's own width, about 12 um
on either side of its middle. Each group stands on two rows of sites at the
free spot nearest its place and stays FIRM from then on, so that
legalizing moves the other cells around it. Released to legalizing, groups
in the top's RAM pin channels were pushed up to 73 um aside, and one kind
ended 204 um from a cell.

The places are the fewest points on a 30 um grid of free bins that serve
every free bin, a set cover solved to within 10% of its lower bound, first
for the register groups and then for the gate groups, which pay a little
more for a point within 80 um of a register group. The thin regions count as
the free bins they are: in the partition the corridors beside the banks
(74 um between the halos) and the banks' pin channels, at the top the RAMs'
pin channels and the band above the RAMs. They need more groups than their
area suggests, because a group there serves little width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - free bins of 10 um
     - 5,114
     - 10,639
   * - register groups, gate groups
     - 19, 19
     - 34, 35
   * - spare cells (ties included)
     - 399
     - 728
   * - spare area
     - 4,757 um2
     - 8,660 um2
   * - farthest placed cell from a spare of any one kind
     - 187.9 um (OR2)
     - 184.3 um (XOR2, ``buf_4``)
   * - share of the routed cell area
     - 2.36%
     - 2.66%
   * - utilization at placement
     - 54.7% of the core (window 51% to 56%)
     - 43.1% of the strip

The share counts the spares and their ties over the area of the level's
standard cells with a signal pin, fill excluded. In the partition the
spares take 0.54 points of the core, and release 1.1 stood at 54.6% after
placement. The synthesized ties are now shared at placement as the ECO
shares them after the last repair (up to eight loads within 40 um), which
gives about half a point back at placement, so that the placed partition
stays inside the window. The figures are those of release 2.0's
development build at 6.666 ns (run 33 in ``runs/runs.rst``), whose pools
were built anew under the same rules.
``make check-targets`` holds every level to the 200 um reach and the 3%
share.

Spares used by release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's change ``width_outside`` used 30 spare cells of 11 groups of
release 1.2's top, both ``clk_ring`` spare flip-flops among them
(``runs/width_outside.rst``). Release 2.0 folds that change into the RTL
and builds both pools anew, so no spare of release 2.0 is used, and each
level again has two spare flip-flops on ``clk_ring``. The spare stage hangs
each spare flip-flop on the net that clocks most of its domain's
flip-flops. Where that net is a gated clock, a change that needs a free
ring register must move the flip-flop's clock pin, as ``width_outside``
did on release 1.2's top.

Running the flow
----------------

Each stage runs in a session of its own, starts from the database that the
stage before it saved and writes a database, a DEF and a netlist into
``build/<level>/<stage>/``. A stage is redone when the checksum of its
inputs changes (``inputs.md5`` beside the result), not their dates.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make place-lane``, ``make place-top``, ``make place``
     - floorplan, power grid, global placement with the chains, repair and
       detailed placement (``1_floorplan`` to ``4_place``)
   * - ``make views-lane``
     - ``build/trg_lane/views/``: abstract LEF and a timing model for the
       slow, typical and fast corners, each from a session with that corner
       alone and constraints without driving cells
   * - ``make pictures``
     - ``build/<level>/placed.png`` from each placed DEF
   * - ``make ci-place-lane``
     - the partition through global placement, in under ten seconds after
       synthesis
   * - ``make check-floorplan``
     - the floorplan and scan check of both placed levels
       (``check-floorplan-lane`` and ``check-floorplan-top`` for one)
   * - ``make final-lane``, ``make final-top``
     - clock tree, routing, ECO and finish (``5_cts`` to ``7_finish``), the
       GDS and, for the partition, its routed views in
       ``build/trg_lane/final/views/``, which the top reads
   * - ``make clock-report-lane``, ``make clock-report-top``
     - insertion, skew and every scheduled offset at the slow and fast
       corners (``doc/clock_offsets.rst``)
   * - ``make picture-routed-lane``, ``make picture-routed-top``
     - small pictures of the routed levels
   * - ``make signoff-lane-full``, ``make signoff-top-full``
     - the whole sign-off run of one level, in ``build/signoff/<level>.full``

The stages stop on a constraint that names nothing, an illegal macro
(outside the core, off the grid, rotated or overlapping), a supply pin off
its net or a grid that is not connected, and an endpoint that no
constraint times. Each of these stops was seen once on a bad input: an SDC
with one misspelt cell name, a bank turned to R90, the banks'
``VDDARRAY!`` pins left off ``VDD``, and an SDC without the output delays
on ``lane_*``.

The floorplan check reads a placed DEF in OpenROAD and holds it to the
interface's pin edges, ``clk_smp`` at the centre of the partition's south
edge, the facing pairs and their orientations, the halos, the partition row
and its channels, the routing and supply layers of the limits, full scan,
the eight chains with their clocks and lockup latches, and the ``scan_en``
tree. It fails on a bad input: a scratch copy of the placed partition with
bank 1 turned to R90 fails ``macro_orientation``, ``facing_pairs``,
``bank_column`` and ``keep_outs``, and one with ``clk_ring`` moved to the
north edge fails ``pin_sides``. You can repeat this with::

    CHECK_ROOT=$PWD CHECK_LEVEL=trg_lane CHECK_DEF=build/scratch/bad.def \
        openroad -no_init -exit scripts/check_floorplan.tcl

Placed results
--------------

At the slow corner (1.08 V, 125 C) with the functional constraints, 5%
derate on cells and wires, 225 ps of setup uncertainty and ideal clocks.
The aim at placement is a worst setup slack within 5% of the period, which
is -0.333 ns or better at 6.666 ns. The figures below were measured at
7.5 ns during release 1.0 (runs 7 and 9 in ``runs/runs.rst``), where the
aim was -0.375 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Utilization
     - Cells
     - Scan flip-flops
   * - ``trg_lane``
     - +0.824
     - 0
     - -0.035
     - 54.1%
     - 13,007
     - 1,303
   * - ``lluta_trg``
     - +0.547
     - 0
     - -0.555
     - 43.0% of the strip
     - 14,231
     - 3,023

The top times the partitions by their placed timing models, which are
written without the derate because the top derates their arcs again. Its
figures are estimates until the partitions are routed. The runs that led here are
in ``runs/``.

Deep-delay top
--------------

``lluta_trg_deep`` is the top with 512-word delay lines, for delays ``D``
of up to 510 words. It has ``lluta_trg``'s ports, pins, die, partition row,
power grid and settings, holds the same routed partition, and runs
``clk_smp`` at 7.5 ns (133 MHz). Only its delay-line RAMs, their row and the
period are its own. ``flow/lluta_trg_deep/setup.tcl`` reads
``flow/lluta_trg/setup.tcl`` and replaces the delay lines, and
``flow/lluta_trg_deep/floorplan.tcl`` places the row. The measured figures
below come from run 35, release 2.1's development build, which synthesized,
placed, routed and signed off the derivative at 7.5 ns. Its whole record,
with the worst paths of every mode and corner, is in
``runs/release_2_1.rst``.

Period
~~~~~~

Every 512-word two-port RAM of the kit reads in 6.3 to 6.6 ns at the slow
corner, against 5.32 ns for the 256-word RAM of ``lluta_trg``. The
derivative uses ``RM_IHPSG13_2P_512x32_c2_bm_bist``:

.. list-table::
   :header-rows: 1

   * - Slow corner (ns)
     - 256x32 at 6.666 ns
     - 512x32 at 6.666 ns
     - 512x32 at 7.5 ns
   * - access, datasheet and Liberty
     - 5.32
     - 6.62
     - 6.62
   * - with the 5% late derate
     - 5.59
     - 6.95
     - 6.95
   * - with 225 ps of setup uncertainty
     - 5.81
     - 7.18
     - 7.18
   * - left of the period
     - +0.86
     - -0.51
     - +0.32

At 6.666 ns the 512-word RAM would keep 0.046 ns of its own cycle before
derate and uncertainty. An early clock cannot help there, because it moves
both edges of the RAM's cycle. No sign-off check would catch the shortfall
either, since the RAM's Liberty gives no minimum period. Two 256-word RAMs
in place of each 512-word RAM would keep 150 MHz, but the eight delay-line
RAMs (24 SRAMs in the block) would have to stand as four facing pairs,
which leave about 100 um of the strip for the logic. At 7.5 ns the derated
access with uncertainty fits the period, and the block keeps its 20 SRAMs.

RAM row
~~~~~~~

Each RAM is 685.49 x 219.77 um (150,650 um2), so the four take 602,600 um2
against 385,067 um2 for the base's four RAMs of 702.83 x 136.97 um. All
signal pins are on the RAM's south edge on Metal2. The data pins spread over
the whole width, and the address and clock pins lie in the middle, from
about x = 307 to 378 um of the macro. The supply pins ``VDD!``, ``VSS!``
and ``VDDARRAY!`` run upright on Metal4.

The base's facing pairs no longer fit below the partitions. Even with a
pin channel of 40 um, half the base's, a pair needs
20.16 + 2 x 219.77 + 40 = 499.7 um above the south edge, against the
strip's 490.98 um, before the upper RAM's halo and the 10.08 um band below
the row are counted. The four RAMs therefore stand in one row on the south
edge, each mirrored (MX) so that its pins face north into the strip, with
channel A's pair at the west next to the sample pins:

.. list-table::
   :header-rows: 1

   * - RAM
     - Lower left corner (um)
     - Orientation
   * - ``u_delay_a.u_low``
     - 80.16, 20.16
     - MX
   * - ``u_delay_a.u_high``
     - 806.40, 20.16
     - MX
   * - ``u_delay_b.u_low``
     - 1,532.64, 20.16
     - MX
   * - ``u_delay_b.u_high``
     - 2,258.88, 20.16
     - MX

The first RAM stands where ``lluta_trg``'s channel A pair stands. The flow
places each further RAM 40.32 um (two flank halos) east of the one before
and rounds its place up to the 0.48 um site grid, which makes each gap
40.75 um wide. The row ends at x = 2,944.37. The halos are the base's:
20 um on the outer (south) edge, 5 um on the pin edge and 20 um at each
flank. In each gap the flank halos leave 0.75 um, too narrow for a logic
cell, so no cell stands between the RAMs.

The south pins from x = 1,560 (``clk_ring``, the resets and ``ring_in_*``)
keep ``lluta_trg``'s places, which now lie below ``u_delay_b.u_low``. Their
wires cross the RAMs on Metal5 and TopMetal1 to reach the strip above.

Strip
~~~~~

The top's cells have three regions: the band above the RAMs, the west
column beside the first RAM and the east end beyond the last one.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Area (um2)
   * - band, from the RAMs' pin-side halo to 10.08 um below the row
     - 5.28 to 3,276.96
     - 244.93 to 480.90 (235.97 tall)
     - 772,018
   * - west column, from the core edge to the first RAM's halo
     - 5.28 to 60.16 (54.88 wide)
     - 7.56 to 244.93
     - 13,027
   * - east end, east of the last RAM's halo, below the band
     - 2,964.37 to 3,276.96 (312.59 wide)
     - 7.56 to 244.93
     - 74,200
   * - free rows in all
     -
     -
     - 859,245

The band's height is 490.98 - 10.08 - (20.16 + 219.77 + 5) = 235.97 um. The
east end runs the full height of the strip, where it joins the band. The
sample pins stay at y = 143.22 to 250.74 um on the west edge, as in
``lluta_trg``, so they face the west column and the band's west end.

The strip is the core's width times the height from the core's south edge
to the partition row (3,271.68 x 483.42 um), as in section Top level. It
includes the halos and the band below the row. Its utilization counts the
delay-line RAMs and the top's own standard cells, without fill, and leaves
out the partitions.

.. list-table::
   :header-rows: 1

   * - Item
     - ``lluta_trg``
     - ``lluta_trg_deep``
   * - strip core (um2)
     - 1,581,596
     - 1,581,596
   * - delay-line RAMs (um2)
     - 385,067
     - 602,600
   * - top's own cells at the floorplan, scan included (um2)
     - 255,746
     - 290,652
   * - utilization of the strip at the floorplan
     - 40.5%
     - 56.5%
   * - utilization of the strip after placement
     - 43.1% (run 33)
     - 58.9% (run 35)
   * - utilization of the strip, routed
     - 44.9% (run 35)
     - 60.8% (run 35)
   * - free rows for the top's cells (um2)
     - about 1,078,000
     - 859,245
   * - cells over the free rows after placement
     - about 27.5%
     - 38.2%

The derivative's cells at the floorplan are run 35's 242,815 um2 from
synthesis with 3,292 flip-flops swapped for scan flip-flops, as its
floorplan stage reports them. Most of the rise in utilization is the RAMs'
217,533 um2 more. The last two rows matter more to routing. In the rows
left to them the derivative's cells stand about 40% denser than
``lluta_trg``'s.

Routed, the derivative's own cells take 358,803 um2 and its RAMs
602,600 um2, so 961,403 um2 of the 1,581,596 um2 strip, or 60.8%. Its
cells fill about 42% of the free rows. The router left no marker and no
antenna violation at that density (run 35).

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The units follow the data from the west to the east. The samples arrive on
the west edge, and their write data run east along the band to both pairs.
The read data climb from each RAM's pins into the band to the channel's
rotator. The window fan-out stays in the middle under the partitions, which
it feeds alike, and the returning flags and math values are qualified in
the east half and leave at the east edge. The table gives where most of
each unit's cells stood in run 35's placement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
     - x in run 35 (um)
   * - clock controllers
     - west column, beside ``clk_smp`` and the scan pins
     - ``clk_smp`` root at 15.36, 56.7
   * - ``u_smp_input``
     - west column and the band's west end, beside the sample pins
     - 20 to 1,300
   * - ``u_valid_history``
     - band, above channel A's first RAM
     - 310 to 800
   * - ``u_delay_a``, ``u_delay_b``
     - lower edge of the band, above each RAM's pins
     - 130 to 1,430 and 1,430 to 2,880
   * - ``u_rotator_a``, ``u_rotator_b``
     - band, above each channel's RAMs
     - 1,050 to 1,210 and 2,210 to 2,340
   * - ``u_window_fanout``
     - upper half of the band, under the partitions' south pins
     - 910 to 2,440
   * - ``u_config_registers``, ``u_config_shadow``
     - middle of the band, beside the window fan-out
     - 1,180 to 2,420
   * - ``u_hysteresis``, ``u_edge_qualifier``
     - east half of the band
     - 2,130 to 3,090
   * - ``u_trigger_locator``
     - east end
     - 2,680 to 3,200
   * - ``u_math_output``
     - east end, beside the east pins
     - 3,180 to 3,260

Power grid over the row
~~~~~~~~~~~~~~~~~~~~~~~

The grid is ``lluta_trg``'s, from the same script (section Top power
grid). TopMetal2 straps 2.2 um wide at a 75.6 um pitch run over the whole
die and are the top's supply pins. TopMetal1 straps at the same pitch run
over the strip down to the Metal1 rails, and a pair of TopMetal1 straps runs
up each channel and gutter. Over the row about nine TopMetal1 straps cross
each RAM. Each RAM has its own grid of Metal5 straps, 1.8 um wide at a
10 um pitch, across its Metal4 supply pins and joined to TopMetal1. The
static IR-drop limit stays 1.5% at each level and 3% in all. Sign-off of
run 35 found a static drop of 0.17% (1.99 mV) at the derivative's top, as
in ``lluta_trg``, and with the partition's 0.12% the two levels add up to
0.28% (``make check-targets``).

Clock
~~~~~

``clk_smp`` enters at the southwest corner (the south pin at
x = 10.08 um). Its root, the clock controller's multiplexer, stands in the
west column beside the first RAM, at (15.36, 56.7) um at the clock stage. As
in ``lluta_trg`` the RAMs' eight clock pins (``A_CLK`` and ``B_CLK``) are
taken off the net before the tree is built and hang on a branch from the
root, scheduled 1.0 ns ahead of the registers. The RAMs stand along the
south edge next to the root, so the branch leaves at the root itself. That
is as late as this floorplan allows, and the branch shares only the root
with the registers' tree.

.. list-table::
   :header-rows: 1

   * - Point
     - Planned (ns)
     - Run 35, clock stage, slow (ns)
     - Run 35, routed, slow (ns)
   * - ``clk_smp`` registers, mean
     - at most 4.5
     - 3.676
     - 3.624 (latest 3.869, skew 0.127)
   * - partitions' ``clk_smp`` pins
     - 2.5
     - 1.44 to 1.53
     - 1.411 to 1.523
   * - RAMs' clock pins, ahead of the registers
     - 1.0
     - 0.952 (RAMs at 2.724, on a branch of 5 cells)
     - 1.129 to 1.146
   * - worst hold slack
     -
     - +0.053
     - +0.241 (+0.072 at the fast corner)

The clock stage times the slow corner on estimated wires. The routed
figures come from ``make clock-report-deep`` on run 35's finished layout,
and the hold slack from its sign-off. The insertion, skew and offset limits
are ``lluta_trg``'s (5.1 ns, 0.8 ns and 1.5 ns), and ``make
clock-report-deep`` holds the finished derivative to them. At the fast
corner the RAMs lead by 0.521 to 0.538 ns (``doc/clock_offsets.rst``,
section Offsets at the deep-delay top).

RAM timing at 7.5 ns
~~~~~~~~~~~~~~~~~~~~

Each RAM's read data leave its north pins and are registered in the band
right above them (``u_delay_a.read_data`` and ``u_delay_b.read_data``). On
a clock edge shared by RAM and register, the period leaves 7.5 - 7.18 =
0.32 ns for the wire and the register's setup. The RAMs' early clock gives
the read 1.0 ns more and covers the RAMs' input hold without buffers, as in
``lluta_trg``.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation or source
     - Slack (ns)
   * - RAM read, planned
     - release 2.0's routed read of +1.394 ns with the RAMs 1.05 ns early
       (``doc/clock_offsets.rst``), plus 0.834 ns of period, less
       (6.62 - 5.32) x 1.05 = 1.37 ns of derated access
     - about +0.86
   * - RAM read, placed
     - run 35, ideal clocks, before the offset
     - +0.044
   * - RAM read with run 35's offset
     - +0.044 + 0.952, derived and not run
     - about +1.0
   * - RAM inputs, placed
     - run 35, address to ``u_delay_b.u_high``, ideal clocks
     - +4.102
   * - RAM inputs with run 35's offset
     - +4.102 - 0.952, derived and not run
     - about +3.1
   * - RAM read, routed
     - run 35, slow corner, RAMs 1.129 to 1.146 ns early (``make
       report-offset-paths``)
     - +0.854
   * - RAM inputs, routed
     - run 35, hold at the fast corner, the least of the four RAMs' paths
       at both corners
     - +0.285

The routed read kept +0.854 ns, close to the planned +0.86 ns but short of
the placed estimate of about +1.0 ns, although the routed offset is larger
than the clock stage's. Sign-off of run 35 passed both modes at every
corner, and ``doc/clock_offsets.rst`` (section Offsets at the deep-delay
top) lists all four slacks of each RAM.

The write data are the longest wires of the top. They run up to 2.9 mm
from the west pins to the farthest RAM (``u_delay_b.u_high``), and the path
keeps about 5 ns of the period for the wire and its repeaters once the
RAMs' early clock, the uncertainty and the RAM's setup are taken off.

Placed trial
~~~~~~~~~~~~

Run 35 placed the derivative with WNS +0.044 ns, TNS 0, at 58.9% of the
strip, with 16,406 cells, 4,166 buffers among them, and 3,318 scan
flip-flops. ``lluta_trg`` placed at +0.553 ns, 43.1% and 14,209 cells in
release 2.0. The worst path into each unit, at the slow corner with ideal
clocks (``make report-unit-paths-deep``), against ``lluta_trg`` at
6.666 ns (``runs/speed_grade.rst``):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``lluta_trg``, 6.666 ns, run 32 (ns)
     - ``lluta_trg_deep``, 7.5 ns, run 35 (ns)
   * - delay-line read data, before the offset
     - +0.553
     - +0.044
   * - edge qualifier
     - +0.605
     - +0.120
   * - trigger locator
     - +0.637
     - +0.810
   * - window fan-out
     - +1.191
     - +1.071
   * - valid history
     - n/r
     - +2.288
   * - rotators
     - +1.733
     - +2.328
   * - hysteresis
     - +1.535
     - +2.363
   * - synchronized reset into the partitions
     - +3.142
     - +2.403
   * - configuration shadow
     - n/r
     - +3.509
   * - east outputs
     - +2.430
     - +3.583
   * - ``math_output``
     - n/r
     - +4.017
   * - delay-line write, address to the farthest RAM
     - n/r
     - +4.102
   * - ``smp_input``
     - +1.306
     - +2.622
   * - partition inputs, against the partition's timing model
     - +4.238
     - +4.924
   * - configuration registers
     - n/r
     - +6.823

The RAM read is the worst path, and the clock stage gains it the RAMs'
offset. The edge qualifier, the window fan-out and the synchronized reset
kept less slack than in ``lluta_trg`` although the period is 0.834 ns
longer. Their worst paths run far along the band. The qualifier's starts
at the shadow's acknowledge register at x = 1,626 um and ends at a carried
compare at x = 2,138 um, and the window fan-out's runs from a shadow
register at x = 1,184 um to x = 2,237 um. The clock stage ended at WNS
+0.426 ns and hold +0.053 ns.

Cell area
~~~~~~~~~

Four units depend on the depth. Each was synthesized alone at 7.5 ns with
the base's and the derivative's depth package (``make report-unit-areas``
in run 35). The areas below leave out the RAMs, two in each delay line and
four in the top. The scan swap adds 14.52 um2 for each register.

.. list-table::
   :header-rows: 1

   * - Unit
     - 256 words: cells, registers, um2
     - 512 words: cells, registers, um2
     - Growth after scan (um2)
   * - ``valid_history``
     - 1,442, 268, 26,014
     - 2,822, 525, 51,108
     - 25,094 + 257 x 14.52 = 28,826
   * - ``delay_line``, each of two
     - 109, 73, 3,912
     - 114, 74, 4,006
     - 2 x (94.3 + 14.52) = 218
   * - ``config_shadow``
     - 330, 249, 12,945
     - 350, 252, 13,241
     - 295.7 + 3 x 14.52 = 339
   * - ``config_registers``
     - 820, 481, 26,840
     - 825, 485, 27,050
     - 210.4 + 4 x 14.52 = 269
   * - four units
     -
     -
     - 29,652 (266 registers)
   * - rest of the top, no register
     -
     -
     - 3,173
   * - top from synthesis
     - 10,111, 3,044, 213,852
     - 12,156, 3,310, 242,815
     - 28,963 + 266 x 14.52 = 32,825

The history carries the growth. Its 512 flip-flops alone take 32,514 um2
after scan, and the write enable of each bit, the 9-to-512 decoder and the
two 512-to-1 read multiplexers make up the rest. The wider pointers, delay
fields and blanking counter add 826 um2 in their units. The four units
account for every added register, and the other 3,173 um2 are logic that
the flat top's synthesis does not name by unit.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan (um2)
     - Run 35 (um2)
   * - valid history
     - about 30,000
     - 28,826
   * - pointers, delay fields, blanking counter and the rest of the top
     - about 3,000
     - 3,999
   * - repeaters of the write data along the row
     - about 5,000
     - 5,603 more repair buffers than ``lluta_trg`` (32,213 against
       26,610), routed
   * - top's own cells, routed (release 2.0's 325,213 plus the growth)
     - 363,000, capped at 375,000
     - 358,803 routed (363,038 derived)

The derivation from synthesis, 325,213 + 32,825 + 5,000 = 363,038 um2,
meets the plan and leaves about 12,000 um2 under the cap. After the clock
stage run 35's top held 367,240 um2, 34,054 um2 more than release 2.0's top
at the same stage (333,186 um2). Release 2.0's top then fell to
325,213 um2 routed, because the ECO shared the tie cells again. Sign-off's
``cell_area_um2`` goal holds the routed derivative to 375,000 um2.

The derivative fell the same way. After routing it held 378,867 um2, and
the ECO's shared ties brought it to 358,803 um2 at ``7_finish``, 19,356
cells (``make report-cell-classes`` and sign-off in run 35). That is
33,590 um2 more than ``lluta_trg``, against the 37,825 um2 derived, and
4,235 um2 under the derivation and 16,197 um2 under the cap. By class
against ``lluta_trg`` at the same stage:

.. list-table::
   :header-rows: 1

   * - Class
     - ``lluta_trg`` (um2)
     - ``lluta_trg_deep`` (um2)
     - Growth (um2)
   * - registers, after scan
     - 193,615
     - 210,325
     - +16,710
   * - logic
     - 61,060
     - 74,603
     - +13,543
   * - repair buffers
     - 26,610
     - 32,213
     - +5,603
   * - hold cells
     - 8,862
     - 9,605
     - +744
   * - clock tree and delay cells
     - 11,725
     - 12,104
     - +379
   * - antenna diodes
     - 6,009
     - 6,341
     - +332
   * - tie cells
     - 5,131
     - 5,305
     - +174
   * - lockup latches
     - 232
     - 232
     - 0
   * - spare cells
     - 8,660
     - 6,510
     - -2,150
   * - port buffers
     - 1,765
     - 1,354
     - -411
   * - rebuilt logic
     - 1,544
     - 210
     - -1,334
   * - top's own cells
     - 325,213
     - 358,803
     - +33,590

Registers and logic grew by 30,253 um2, 2,572 um2 less than synthesis
gave, mostly because placement took out more of the derivative's
synthesized buffers (80,685 um2 of logic from synthesis, 74,603 um2
routed). The spare pool is smaller, because the RAM row leaves fewer free
rows for its groups to cover (section Spare cells).

Floorplan check
~~~~~~~~~~~~~~~

``make check-floorplan-deep`` reads the placed derivative and holds it to
the following:

* the four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` RAMs, every one MX
* the row in the order ``u_delay_a.u_low``, ``u_delay_a.u_high``,
  ``u_delay_b.u_low``, ``u_delay_b.u_high`` from west to east, each at
  y = 20.16 um and the first at x = 80.16 um (within 0.25 um), with gaps of
  40 to 41 um
* no cell inside a halo, with halos of at least 10 um outside and at the
  flanks
* the band 236 um tall (within 1 um) and the east end 314 um wide (within
  3 um), with every standard cell in the band, the west column or the east
  end
* ``lluta_trg``'s die (3,282.24 x 1,641.36 um), pin edges and corner pins,
  and its four partitions at their places, unrotated, in a row with their
  gutters and channels
* the routing and supply layers of the limits, full scan, the eight chains
  with their clocks and lockup latches, and the ``scan_en`` tree

The check holds no utilization window at the top, as for ``lluta_trg``.
In run 35 the placed derivative passed it with gaps of 40.75 um, a band
235.97 um tall, the west column reaching x = 80.24 um and an east end
312.51 um wide (``make check-floorplan-placed`` in ``make
own-checks-deep``). Note that run 35's DEFs place each RAM 0.08 um east of
its place in section RAM row, the first at x = 80.24 um, so the row ends at
x = 2,944.45 um. ``runs/own_checks.rst`` (section Deep-delay top) gives the
bad layouts on which the check failed.

Building the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative reads the partition's routed views, so run ``make
final-lane`` first.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth-deep``
     - synthesis from ``rtl/rtl_deep.f`` at 7.5 ns
   * - ``make place-deep``
     - ``1_floorplan`` to ``4_place`` in ``build/lluta_trg_deep/``
   * - ``make check-floorplan-deep``
     - the floorplan and scan check of the placed derivative
   * - ``make report-unit-paths-deep``
     - the worst path into each unit of a stage (``UNIT_STAGE``)
   * - ``make report-unit-areas``
     - the depth-dependent units synthesized alone at both depths
   * - ``make final-deep``
     - ``5_cts`` to ``7_finish``, the final DEF and the GDS
   * - ``make clock-report-deep``
     - insertion, skew and the RAMs' offset at the slow and fast corners
   * - ``make signoff-deep-full``
     - the whole sign-off run in ``build/signoff/lluta_trg_deep.full``
   * - ``make own-checks-deep``
     - the own checks of the derivative with the base partition
