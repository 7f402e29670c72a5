First routed partition
======================

Run 10 took the placed partition through the clock tree, routing and the
hand-off views for the first time and gave it to a whole sign-off run
(``signoff run signoff/trg_lane.toml --out build/signoff/trg_lane.full``).
Timing met at every corner, routing and the decks were clean, and three
checks failed on the layout itself. The others failed for reasons outside
the layout and are listed in ``signoff/pending``.

The sign-off report's lines on the layout::

    FAIL  electrical   17 of 19 items passed, 44 s
            fail slew/func/slow_1p08V_125C: 84 pins over; worst g_bank[0].u_coef_bank.coefficients[43]$_DFF_P_/RESET_B 1.543 ns (at most 1)
    FAIL  clocks       12 of 13 items passed, 108 s
            fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.3794 ns (at most 1.2), scan_lockup_7/GATE_N at 0.6197, mean 1.999; 130 of 378 port registers over
    PASS  slack        42 of 42 items passed, 44 s
    PASS  routing      6 of 6 items passed, 277 s
    PASS  drc          3 of 3 items passed, 733 s

Slew on tied pins
-----------------

The coefficient registers have no reset in the RTL, so their ``RESET_B``
pins are tied high. Timing-driven placement had put chains of inverters
behind some of the tie cells, up to ten deep, and the last ones drove eight
pins spread over 350 um with the weakest buffer. The timer leaves a
constant net out, so no repair saw it, but sign-off holds it to the slew
limit. The clock stage now gives each tied pin a tie of its own beside it
and removes the trees (``flow/common/tie_trees.tcl``): 1,296 pins, 252
cells removed. A first attempt named each new net after its tie cell, and
sign-off's netlist reader then refused the final netlist (a wire and a cell
of one name), so the nets have names of their own.

Port registers in scan shift
----------------------------

In shift the tester's clock enters at both clock pins. ``clk_ring``'s
registers sat at 0.62 to 0.69 ns, and ``clk_smp``'s at 2.1 ns behind the
delay chain that the schedule puts at their root, so a third of the port
registers lay over 1.2 ns from the mean. The clock stage now delays
``clk_ring`` to the same arrival with a chain of its own (three cells).

``scan_en`` tree
----------------

With the ties fixed, a check of slack, electrical and clocks alone still
found 27 ``SCE`` pins over the slew limit, worst 1.298 ns. Case analysis
holds ``scan_en`` in both modes, so the timer leaves that tree out as well.
The routing stage now repairs it once with the case analysis lifted and a
20% slew margin, which left 7 pins at up to 1.022 ns, and the ECO stage
repairs it again on the extracted wires, which cleared it.

Overflow
--------

Global routing ended with 3 gcell edges over their adjusted capacity at
the west end of bank 3, each with free tracks, and detailed routing was
clean. Lower adjustments (0.5 on Metal2, 0.4 on Metal3, 0.1 above, from
0.65, 0.5 and 0.15) left none, and the stage now stops on any overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew misses
     - Port skew in shift (ns)
     - Overflow
     - Setup slack, sign-off (ns)
     - Hold slack, sign-off (ns)
     - Hold cells
   * - 10
     - 84
     - 1.379
     - 3
     - +0.424
     - +0.019
     - 454
   * - ties split, ``clk_ring`` delayed
     - 27
     - passed
     - 0
     - +0.313
     - +0.032
     - 181
   * - ``scan_en`` repaired on global routes
     - 7
     - passed
     - 0
     - +0.313
     - +0.035
     - 181
   * - 11, with the ECO
     - 0
     - 0.049
     - 0
     - +0.208
     - +0.059
     - 247

Hold cells fell from 454 to 181 once ``clk_ring`` arrived with ``clk_smp``,
because most of them had covered paths between the two trees in shift.
