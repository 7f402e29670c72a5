Partition placement with six taps
=================================

The first placement of the six-tap partition (run 3) missed the aim of
-0.375 ns at placement by 0.16 ns. Its worst path runs through an
interpolator, from ``u_interpolator_a_odd.product[3][5]`` to
``u_interpolator_a_odd.value[1]``, and 1.93 ns of it is one gate::

    Fanout  Cap    Slew   Delay   Time
         3  0.131  2.538  1.928   4.744 ^ _12424_/Y (sg13g2_nor3_1)
                   2.544  0.107   4.851 ^ _12425_/A (sg13g2_nand2_1)

The 0.131 pF is a wire from the lower bank pair's pin channel, where global
placement had put the NOR gate, round the bank to the band below the
column. The repair before legalizing had met the slew limit of 1.0 ns, but
legalizing moved cells out of the halos by up to 140 um and stretched such
nets again. ``report_check_types -max_slew`` listed 10 pins over the limit
after the stage, the worst at 2.54 ns.

The placement stage now repairs once more after legalizing and legalizes
the 11 new buffers (``flow/trg_lane/place.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Slew violations
     - Cells
   * - 3, one repair
     - -0.531
     - -4.636
     - 10
     - 12,607
   * - 4, repair after legalizing
     - +0.818
     - 0
     - 0
     - 12,618

The worst path is now the threshold compare, from
``g_position[1].u_math_unit.result[3]`` to
``g_position[1].u_threshold_compare.below`` (+0.824 ns in run 7), and the
banks' read path follows it at +0.879 ns without the scheduled bank clock
offset. Routing, the clock tree and the fast corner are not checked yet.
