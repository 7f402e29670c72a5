Top clock tree and routing
==========================

The top was placed again on the partition's routed views (run 12) and
taken through the clock tree, routing, the ECO stage and its hand-off to a
whole sign-off run. Figures are at the slow corner for setup and the worst
of both corners and both modes for hold, from extracted wires once routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Hold cells
     - Hold share
   * - placement, ideal clocks
     - +1.058
     - 0
     - -0.580
     - 14,409
     - 0
     - 0
   * - clock tree, after repair
     - +1.193
     - 0
     - +0.052
     - 17,539
     - 400
     - 1.44%
   * - global routes, after repair
     - +0.997
     - 0
     - +0.054
     - 19,656
     - 1,358
     - 5.34%
   * - routed, extracted
     - +1.143
     - 0
     - +0.071
     - 19,659
     - 1,358
     - 5.34%

These are the figures of run 16, on the partition's views of its newer
netlist. Runs 12 to 15 went the same way on the views before it.

The hold share is the hold cells' area (18,463 um2) over the top's own
cell area (345,738 um2), fill left out. Most hold cells sit on paths that only scan
shift times: ``u_config_registers.transfer`` into ``u_config_shadow``,
where the two trees meet under ``scan_clk``, and the sample and ring inputs
against the tester's 0 ns hold. Three went onto RAM inputs.

Clock tree
----------

The tree builder reads each partition's insertion from its timing model
and balanced the partitions against the top's registers by itself. The
RAMs leave the tree and hang on a branch from the root, which
``hang_branch`` of the clock schedule builds and delays to 1.0 ns ahead of
the registers. The flow's log reads::

    flow: lluta_trg 5_cts: RAMs at 2.505 ns on a branch of 5 cells, 0.986 ns ahead
    flow: lluta_trg 5_cts: after legalizing: registers at 3.492 ns, RAMs 0.986 ns ahead

Insertion, skew and every offset are in ``doc/clock_offsets.rst``. The
clock report passes at both corners (skew 0.163 ns on ``clk_smp`` and
0.204 ns on ``clk_ring``, insertion 4.217 ns, offsets 1.053 to 1.054 ns at
the slow corner).

Routing
-------

The first route stopped before detailed routing with 347 gcell edges over
capacity. Most were at the east ends of both RAM pairs and in the two
gutters, where the 75 ring and scan wires of ``u_lane0`` and ``u_lane3``
run on about 80 tracks. Smaller shares kept back for pin access on Metal2
and Metal3 (0.1 and 0.05, in place of 0.5 and 0.4) removed the overflow.

The next route ended with two spacing faults on TopMetal1 over the upper
RAMs, and 265 antenna violations were left because the router's own
antenna cure did not run on a route that had not closed::

    [WARNING DRT-9910] 2 violations are left after 4 rounds; this layout does not close.
      1 at ( 528.96 316.66 ) - ( 529.60 316.70 ): more nets than tracks

TopMetal1 is the only free vertical layer over the RAMs, and the kit's
track pitch of 2.28 um is closer than its 1.64 um width and 1.64 um
spacing allow, so two wires on neighbouring tracks break the spacing rule.
The route stage now lays TopMetal1 tracks at 3.28 um, and detailed routing
closes with no violation and no antenna fault.

.. list-table::
   :header-rows: 1

   * - Route
     - Overflow
     - DRC
     - Antenna
   * - shares 0.5, 0.4, 0.1
     - 347
     - n/r
     - n/r
   * - shares 0.1, 0.05, TopMetal1 at 2.28 um
     - 0
     - 2
     - 265
   * - TopMetal1 at 3.28 um
     - 0
     - 0
     - 0

Before global routing 1,104 diodes are placed beside the partition pins
that top wires reach, because the partitions' abstracts state only their
own side of each pin.

Sign-off
--------

A first run with ``--only slack,electrical`` found 49 ring inputs whose
port met logic with no buffer::

    FAIL  electrical   18 of 19 items passed, 44 s
            fail port_buffers: 49 ports meet logic with no buffer or pad between

The clock stage now buffers every bare input port, which cleared it.
The first whole run stopped in the logic checks, because the tie cells of
the tie split and their nets had the same names::

    ERROR equiv        0 of 1 items passed, 18 s
            error run: yosys exited with 1: ... Cannot add cell `\tie_split_0' because a signal with the same name was already created

The nets are now named ``tie_split_net_N``. The whole run that followed
(``build/signoff/lluta_trg.full``) passed 19 checks and failed four on the
top's own configuration, which now lists the eight lockup latches before
``u_lane0``, the synchronized ``clk_smp`` reset into each partition's
``rst_smp_n`` (a reset synchronizer on ``clk_ring`` inside the partition),
and compares ``u_lane0``'s chain inputs with the lockup latches held in
reset and the scan inputs at 0. A third run found ``scan_clk`` and one ring
input, whose buffer a later repair had taken out, meeting logic with no
buffer. The clock stage now buffers the clock ports once their trees stand,
and the repairs keep the port buffers.

The last whole run (``build/signoff/lluta_trg.full4``, recorded in
``runs/signoff.csv``) ends ``SIGNOFF OPEN`` with 27 checks passed::

    PASS  slack        48 of 48 items passed, 280 s
    PASS  electrical   19 of 19 items passed, 279 s
    PASS  clocks       13 of 13 items passed, 516 s
    PASS  routing      6 of 6 items passed, 502 s
    OPEN  drc          3 of 4 items passed
            fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid: ...'
    OPEN  lvs          11 of 12 items passed, 729 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN lluta_trg (not signed off): 27 passed; open: drc, lvs, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - Last whole run
   * - setup slack, slow
     - +0.825 ns
     - +1.149 ns
   * - hold slack, fast
     - +0.020 ns
     - +0.057 ns
   * - clock skew, port skew
     - 0.215 ns, 0.096 ns
     - 0.195 ns, 0.085 ns
   * - clock slew at typical
     - 64 ps
     - 55 ps
   * - static IR drop
     - 0.14%
     - 0.14%
   * - router violations
     - 0
     - 0
   * - DRC markers
     - 12,288
     - 12,288

The DRC markers are all Metal1 pin shapes inside the partitions' banks,
whose kit layout has 513 such shapes off the 5 nm grid. The check takes a
kit RAM as a black box only where the top itself places it, while the
partition's own run passes with its banks as black boxes. ``lvs`` was open
only inside the partition, whose own run had not yet passed on its current
GDS. It passed in a run of ``lvs`` and ``levels`` alone once the partition's
run had (``build/signoff/lluta_trg.lvs``). ``levels`` stays open until the
partition's whole run says PASS. Both remaining misses are listed in
``signoff/pending``.

The kit's antenna deck, made stricter so that it counts no driver that only
a higher metal joins, found no marker in the top's GDS in 17 minutes. It
was not tried on a GDS without the diodes.
