Top placement with six-tap partitions
=====================================

The first six-tap top (run 5) met the placement aim, but partition input
pins broke their slew limit from the partitions' timing models, the worst
by 0.13 ns::

    Pin                          Limit  Slew   Slack
    u_lane1/scan_in[6]           0.83   0.96   -0.13 (VIOLATED)
    u_lane1/ring_in_address[2]   0.86   0.98   -0.12 (VIOLATED)

Every one of them is a ring or scan net that joins two partitions straight
across a channel, where the top can place no buffer. Inside the partition
the port's slew was only 0.17 ns at 20 fF, but the model's input pins carry
the long wires from the edge to the ring node or the first flip-flop of a
chain, and the lockup latch or ring register of the neighbour drives them.

The partition now puts a buffer on every port before its repair (run 7),
which clears all slew violations at the top. Its own slack did not change
(+0.824 ns). The top's placement then moved, and its worst slack fell to
-0.240 ns (run 6), still within the aim. The three failing paths were all
long logic with long wires across the strip:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Gates
     - Logic (ns)
     - Wire (ns)
   * - ``u_trigger_locator.divisor_first[0]``
     - ``u_trigger_locator.remainder_second[15]``
     - -0.240
     - 45
     - 5.87
     - 0.95
   * - ``u_edge_qualifier.count[3]``
     - ``u_edge_qualifier.carried_fits[3]``
     - -0.201
     - 34
     - 5.30
     - 1.19
   * - ``u_hysteresis.rise[2]``
     - ``u_edge_qualifier.carried_fits[5]``
     - -0.068
     - 27
     - 4.47
     - 1.51

The divider step of the trigger locator (45 gates) and the pulse-width
compare of the edge qualifier (34 gates) are the paths to shorten in the
RTL if routing takes the margin back. The placement stage now repairs setup
on estimated wires before the last legalization (run 8), which sized 2,437
cells and removed 514 buffers:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Slew violations
     - Cells
   * - 5, no port buffers
     - +0.335
     - 0
     - -0.577
     - ring and scan pins
     - 14,739
   * - 6, port buffers in the partitions
     - -0.240
     - -0.662
     - -0.583
     - 0
     - 14,648
   * - 8, setup repair
     - +0.439
     - 0
     - -0.556
     - 0
     - 14,313

The top's worst path is now the reset from
``u_clock_reset.u_smp_reset.stage2`` into each partition's ``rst_smp_n``,
which the partition's model checks against ``clk_ring`` (+0.439 ns), because
the in-reset flag of each ring node is set by ``rst_smp_n``. The top's
constraints bound no such path, so it is timed as a crossing between the
two clocks. The hold figures are those of ideal clocks into the delay-line
RAMs' inputs (``u_delay_a.u_low.u_macro/A_DIN[0]`` at -0.556 ns), which the
RAMs' scheduled clock offset is meant to cover. The top times the
partitions by their placed models, so its figures are estimates.
