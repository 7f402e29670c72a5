Change width_outside
====================

Release 1.3 adds ``MODE[5]`` (``width_outside``) to release 1.2's routed
top as a metal-only change, ``eco/width_outside/``. The base is release
1.2's top as make rebuilds it from the committed files. Its final DEF and
synthesized netlist in runs 30 and 31 are the same to the byte as those of
a fresh build of release 1.2's commit ``3a20611`` made beside run 31, and
its sign-off figures equal run 29's; run 29's own DEF was not kept, so it
was not compared. The partition, its views and every
top-level port are release 1.2's. ``doc/metal_change.rst`` describes the
stage and ``doc/plan.rst``, section Release 1.3 change, the function.

What the spares must do
-----------------------

The patched copy's synthesis (``make change-synth CHANGE=width_outside``)
has three new registers, ``u_config_registers.mode_outside``,
``u_config_registers.transfer[…]`` with the new field, and
``u_config_shadow.shadow_outside``, a read-back term for bit 5 of the ring
node's data, and the fifteen compares of the edge qualifier XORed with the
shadow copy. The base netlist was searched for the nets that these cones
meet (``scripts/net_signatures.py``, random values on every register
output). Six of the seven in-word compares (``min <= w <= max`` for ``w``
from 1 to 6) are single nets, the one for width 2 inverted. Width 7 has no
net of its own: ``min <= 7`` and ``7 <= max`` meet in the NAND3
``_10325_``. The carried compares are the D inputs of
``u_edge_qualifier.carried_fits[0:7]``. The read-back term is the one of
``MODE[4]``: bit 4 of the ring node's data takes ``MODE[4]`` exactly where
``_00797_`` and ``_00736_`` are both high (the Boolean difference, computed
over the same random values), and bit 5's other terms are then 0.

Both ``clk_ring`` spare flip-flops, ``spare_20_dff`` and ``spare_22_dff``,
are clocked by the transfer register's gated clock, because the spare
stage hangs each spare flip-flop on the net that clocks most of its
domain's flip-flops, and the transfer register has 235 of them. That clock
ticks only when an apply is taken. ``spare_20_dff`` is therefore the
transfer copy as it stands, with no mux, and ``spare_22_dff`` (MODE[5])
moves its clock pin to the free ``clk_ring`` leaf that clocks
``copy_pending`` 26 um away. It is the only clock pin that the change
moves, and the change's ``[frozen]`` table lists it under ``except``.

Cuts
----

``make change-cuts-top CHANGE=width_outside`` times the base on its
extracted wires and lists each candidate with its slack and the nearest
free spares (``build/lluta_trg/change/width_outside/cuts.rpt``). The
compares stand at (2,150 to 2,250, 280 to 340) um, and the nearest gate
groups are ``spare_23`` (120 to 150 um), ``spare_53`` (about 150 um) and
``spare_52`` (about 200 um). Each gate group has one XOR2, one XNOR2 and
one MUX2, so the fifteen inversions need five groups, the farther two
(``spare_35`` and ``spare_10``) 300 to 350 um away.

.. list-table:: Slow-corner setup slack of the cuts in the base
   :header-rows: 1

   * - Cut
     - Slack (ns)
     - Loads
   * - in-word compares, widths 1 to 6
     - 1.211 to 1.498
     - 2 to 7
   * - width 7, ``min <= 7`` and ``7 <= max``
     - 1.453 and 1.823
     - 5 and 1
   * - carried compares at the registers' D
     - 1.388 to 1.715
     - 1
   * - carried compares at the registers' outputs
     - 2.194 to 2.697
     - 1 and the scan data input

The in-word compares carry the top's worst path (+1.211 ns, width 1 into
``numerator``). Their inputs are static between applies, but the timer
times them as one-cycle paths like any other. So the measurements put them
on the nearest groups, ``spare_23`` and ``spare_53``, with width 4 on
``spare_52``. The carried compares are cut at the registers' outputs,
where they have 0.8 to 1.3 ns more slack than at the D inputs, and take
the farther groups. The scan data input keeps the register's own output,
so the chains are unchanged. ``width_outside`` leaves the shadow copy
(``spare_40_dff``) through two ``buf_4`` of each polarity, one for the
groups north of the qualifier and one for those south of it, each inverted
one behind its own inverter, so that no net has more than six loads.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Use
   * - ``spare_22`` (register, ``clk_ring``)
     - ``dff``
     - ``MODE[5]``, clock moved to the free tree
   * - ``spare_05``
     - ``and2``, ``mux2``
     - write enable of ``MODE[5]``: the AND of ``_00797_`` and
       ``_00782_``, the write term of the MODE clock gate's enable
   * - ``spare_38``
     - ``and2``, ``mux2``
     - read-back of ``MODE[5]`` into the ring node's data bit 5
   * - ``spare_20`` (register, ``clk_ring``)
     - ``dff``
     - transfer copy, ``RESET_B`` moved to the tie-high net
       ``tie_split_net_1429``
   * - ``spare_40`` (register, ``clk_smp``)
     - ``dff``, ``inv0``, ``inv1``
     - shadow copy and the two inverters
   * - ``spare_32``
     - ``mux2``
     - load enable of the shadow copy (``net4116``, the shadow gate's)
   * - ``spare_23``
     - ``xor2``, ``xnor2``, ``mux2``, ``and2``, ``buf4``
     - widths 1, 3 and 7, the AND of width 7, south buffer
   * - ``spare_53``
     - ``xor2``, ``xnor2``, ``mux2``, ``buf4``
     - widths 2, 5 and 6, north inverted buffer
   * - ``spare_52``
     - ``xor2``, ``xnor2``, ``mux2``, ``buf4``
     - width 4, carried 0 and 1, north buffer
   * - ``spare_35``
     - ``xor2``, ``xnor2``, ``mux2``, ``buf4``
     - carried 2 to 4, south inverted buffer
   * - ``spare_10``
     - ``xor2``, ``xnor2``, ``mux2``
     - carried 5 to 7

That is 30 cells in 11 groups: three flip-flops, eight MUX2, five XOR2,
five XNOR2, three AND2, four ``buf_4`` and two inverters. No spare diode or
delay cell was needed. Both ``clk_ring`` spare flip-flops are used, so none
is left for a later change.

Layers and masks
----------------

Before the change file is applied, ``scripts/change_layers.py`` lists the
routed layers of every net that it touches
(``build/lluta_trg/change/width_outside/layers.rpt``): 78 nets, 27 of them
new. Of the 51 existing ones, 4 reach Metal5 (``clknet_leaf_9__00668_``,
``net2101`` and ``carried_fits[2]`` and ``[5]``), 5 Metal4, 39 Metal3 and 3
Metal2. None has a wire above Metal5, so the change touches no net on
TopMetal1.

The first routing ran the detailed router with a top layer of Metal5. It
then routed anew every untouched net that had wires above Metal5 (185
nets, DRT-9675) and ended with 2,256 markers on Metal5 after 15 passes, so
it was stopped. The stage now holds only the touched nets' guides to
Metal5 and leaves the detailed router's limit at TopMetal1. It routed the
78 nets with no marker and no antenna violation.

``make change-masks-top CHANGE=width_outside`` compares the base's and the
change's GDS layer by layer (``masks.rpt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes or vias that differ
   * - Metal1
     - 414
   * - Via1, Metal2
     - 221, 1,197
   * - Via2, Metal3
     - 386, 1,120
   * - Via3, Metal4
     - 217, 570
   * - Via4, Metal5
     - 132, 220

Every other layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 among them, is
the base's, so the masks to order are Metal1 to Metal5 and Via1 to Via4.

Timing in the stage
-------------------

The first routed change read the base's constraints alone, in which the
spare transfer copy is timed as a synchronous path from ``clk_ring`` to
``clk_smp`` in a 2.5 ns window (E5): +0.096 ns. The stage now reads the
change's own constraint file, which gives that copy the transfer
register's ``set_max_delay`` and hold exception. The next worst path was
the inverted ``width_outside`` into ``numerator[15]`` through one inverter
driving both inverted buffers (+0.465 ns), so each inverted buffer got an
inverter of its own. The figures below are the stage's own, on the flow's
extraction (``reports/named_nets.rpt``).

.. list-table:: Slow-corner setup slack at the drivers (ns)
   :header-rows: 1

   * - Net
     - Base
     - Change
   * - worst of the top
     - +1.211
     - +0.517
   * - in-word compares, widths 1 to 6
     - +1.211 to +1.498
     - +0.517 to +0.818
   * - width 7 (``_03266_``, ``_03394_``)
     - +1.453, +1.823
     - +0.517, +0.752
   * - carried compares at the outputs
     - +2.194 to +2.697
     - +1.609 to +2.109
   * - shadow copy's output
     - +6.483
     - +0.573
   * - transfer copy's output
     - +38.970
     - +6.188
   * - ``MODE[5]``'s output, its write term (``_00797_``, ``_00782_``)
     - +39.001, +26.153, +24.335
     - +38.536, +25.882, +24.203

Hold stays at +0.068 ns, set by paths that the change does not touch.

Loading MODE[5]
---------------

The first change file loaded ``MODE[5]`` with ``_00798_``, the enable of the
MODE word's clock gate. That enable is ``write || !rst_n``, since the word
opens its gate in reset, while the patched RTL loads ``mode_outside`` on
the write alone. Sign-off's ``equiv`` and ``rtl`` passed on it, but the
project's equivalence check of the changed top against the patched RTL
(``make equiv-top-change``) ended NOT-EQUIVALENT: the two differ at the
edge on which the reset synchronizer releases ``rst_n``, which the
checker lets load the flip-flop. In the layout that edge finds the
flip-flop still in reset (removal slack +0.798 ns at the fast corner), so
the difference could not show in silicon, but the netlist was not what the
RTL says. The change file now gives the mux the write term alone, the AND
of ``_00797_`` (MODE selected) and ``_00782_`` (a write), in the free AND2
of the same group, ``spare_05_and2``, 128 um from the gate's enable logic.
The check then ended EQUIVALENT, and the stage's slack and hold did not
move. The tool notes (``tools/README.rst``, section Equivalence) keep both
verdicts.

Sign-off
--------

The change runs in the patched copy under
``signoff/change/lluta_trg.width_outside.toml``, beside the unchanged
partition's run in the same copy (``trg_lane.width_outside``), whose report
its ``levels``, ``power``, ``ir``, ``lvs`` and ``drc`` checks read. In
release 1.3's run (run 31, ``runs/release_1_3.rst``) both ended SIGNOFF
PASS, the change in 42 min 24 s::

    PASS  frozen       12 of 12 items passed, 167 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  crossings    9 of 9 items passed, 271 s
    PASS  slack        48 of 48 items passed, 288 s
    PASS  exceptions   3 of 3 items passed, 418 s
    PASS  equiv        6 of 6 items passed, 614 s
    PASS  rtl          6 of 6 items passed, 627 s
    PASS  lvs          11 of 11 items passed, 737 s
    PASS  drc          3 of 3 items passed, 2537 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lluta_trg.width_outside: 32 passed; not applicable: rebuilt, faults

Sign-off's own figures, release 1.2's top (the same run's ``lluta_trg``)
against the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Change
   * - cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count against the base DEF)
     - -
     - 88
   * - setup, slow, func (ns)
     - +1.212
     - +0.517
   * - setup, typical and fast, func (ns)
     - +2.201, +2.645
     - +2.201, +2.645
   * - setup, shift, slow (ns)
     - +2.955
     - +2.955
   * - hold, fast, both modes (ns)
     - +0.068
     - +0.068
   * - exceptions, excepted endpoints
     - 22, 3,568
     - 24, 3,573
   * - crossings
     - 394
     - 395
   * - registers, synthesized cells
     - 3,041, 9,987
     - 3,044, 10,044
   * - wire length (um), vias
     - 1,981,472, 137,313
     - 1,992,858, 137,749
   * - clock skew, latency, slew
     - 0.255 ns, 4.055 ns, 55.3 ps
     - 0.255 ns, 4.055 ns, 60.4 ps
   * - power at the workload (mW)
     - 114.19
     - 119.24
   * - static IR drop
     - 0.14% (1.68 mV)
     - 0.15% (1.80 mV)
   * - cell area, hold share
     - 328,550 um2, 2.84%
     - 328,550 um2, 2.84%
   * - throughput, latency
     - 8, 20.125
     - 8, 20.25

The two new exceptions are the spare transfer copy's ``set_max_delay`` and
hold false path (E5), which match ``spare_20_dff``, the copy's only
instance: the stage's slack at its output reads +6.188 ns with them and
read +0.096 ns without them. The one new crossing is that copy's path to
the shadow copy on ``clk_smp``. The power rises with the patched bench's
workload, which draws ``MODE`` at random and so switches the math unit and
the qualifier more than release 1.2's workload: each partition draws
14.36 mW against 13.54 mW under the same partition layout. The wires rise
by 0.57%, from the rerouted nets, and the ring's clock slew by 5 ps, from
``spare_22_dff``'s clock pin on the free leaf.

Sign-off's bench, coverage and mutants ran on the patched RTL: 17 of 17
bench items, 100% of lines and branches, and the survivors of release 1.2
(26, 98, 104 and 112, ``runs/mutants.rst``), none in the changed modules.
The four faults in ``tests/cases/width_outside_*.patch`` (the inversion
left out, the transfer copy reset by ``rst_ring_n``, ``MODE[5]`` written by
a refused frame, the shadow copy loaded late) each fail the patched bench:
the first in runs ``workload``, ``apply``, ``resets``, ``pulse`` and
``reset_assert``, the second in ``reset_assert``, the third in ``apply``
and the fourth in ``apply`` and ``reset_assert`` (``make bench`` in a
patched copy, run 30).

Own checks
----------

``make own-checks-change CHANGE=width_outside`` ran each of the project's
own checks on the changed top with the base partition, the RTL ones in the
patched copy, in release 1.3's run (``runs/release_1_3.rst``, which quotes
their lines). Each passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the change
   * - equivalence of the changed netlist with the patched RTL
     - EQUIVALENT, partitions as boxes
   * - four-state run of the patched RTL through both resets alone
     - PASS, 2,553 ``clk_smp`` and 372 ``clk_ring`` cycles
   * - four-state reset of the spare flip-flops in the changed netlist
     - 181 checks of 110 spare flip-flops, 0 faults; ``spare_20_dff``,
       whose reset is tied high, judged from its first load at 375 ns
   * - scan flush and capture through every chain
     - 531 bits compared, 0 mismatches; chains as in release 1.2
   * - flat timing with the partitions
     - setup +0.517 ns, hold +0.065 ns
   * - hold cells by mode, hold gap, SRAM offset paths
     - as release 1.2's: 659 cells, the flow within 3 ps of sign-off over
       the 300 worst endpoints, the same SRAM slacks
   * - cells by class
     - 16,995 cells of 328,550 um2 before and after the change
   * - layout targets and the spares used
     - 30 spares of 11 groups, as the change file names them; hold share
       2.84%; static drop 0.07% + 0.15%

Each check was seen to fail on a bad input in the base's own checks
(``runs/own_checks.rst``). On the change, the equivalence check failed on
the first change file, which loaded ``MODE[5]`` in reset too (section
Loading MODE[5]). The four-state check of the spares still fails on a
spare flip-flop whose reset is tied high while its ``D`` stays tied
(``runs/own_checks.rst``, the ``--tie-high`` case); its fault for a used
spare whose clock never comes after the resets was not provoked.

Not checked, or left as found
-----------------------------

* The in-word compares took the nearest spare groups, not the farther ones
  that E4 suggests, because they carry the top's worst path; the top's
  setup slack fell from +1.212 to +0.517 ns. No placement with the
  in-word compares on the farther groups was routed.
* ``spare_22_dff``'s clock pin moved from the transfer register's gated
  leaf to the free leaf of ``copy_pending``; ``[frozen]`` ``clock_tree``
  lists it as its one exception.
* Both ``clk_ring`` spare flip-flops are used, and the free XOR2, XNOR2,
  MUX2 and ``buf_4`` now reach the qualifier's area from 430 to 480 um
  (``doc/floorplan.rst``, section Spares used by release 1.3).
* The partition's power under the patched bench is 14.36 mW against
  13.54 mW under release 1.2's, on the same layout; that run has a
  sign-off configuration and a record row of its own.
* Sign-off counts 88 rerouted nets against the stage's 78 routed ones; the
  ten more are neighbours whose wires the router moved, on Metal1 to
  Metal5 like the rest, since ``[frozen]`` keeps the four upper layers.
* The change's sign-off was not run with a stricter antenna deck; its
  ``antenna`` check and the router's passed with no diode used.
