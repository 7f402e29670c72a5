Hand-off views
==============

``make handoff`` writes the views of both levels into
``build/handoff/<level>/`` from the routed databases of a finished build.
It never starts a layout stage, because the routed files count by their
sums. Run ``make final-lane`` and ``make final-top`` first. On the release
build of both levels, 17 sessions wrote every view in 43 seconds from an
empty ``build/handoff``, and a second call did nothing.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - the merged GDS, a copy of ``build/<level>/final.gds``, which sign-off
       reads
   * - ``<level>.lef``
     - the abstract. The partition's is the one that the top was built with.
   * - ``<level>.v``, ``<level>.pg.v``
     - the final netlist, and the same with supply pins for chip-level LVS
   * - ``<level>_<corner>.lib``
     - the timing model at the slow, typ and fast corner
   * - ``<level>_<corner>.spef``
     - the parasitics at sign-off's three extraction corners
   * - ``<level>_<corner>.<mode>.sdc``
     - stand-alone constraints of the func and shift modes at each corner
   * - ``layers.txt``
     - the layers that the abstract closes and those left free over the block

Routing over the blocks
-----------------------

Both abstracts close every layer that the level uses over its whole
outline, except at the pins. ``layers.txt`` states the result, and
``check-views`` holds it to the abstract.

.. list-table::
   :header-rows: 1

   * - Level
     - Closed
     - Supply pins
     - Signal pins
     - Free over the block
   * - ``trg_lane``
     - Metal1 to TopMetal1
     - VDD, VSS on TopMetal1
     - Metal4 south, Metal3 west and east
     - TopMetal2
   * - ``lluta_trg``
     - Metal1 to TopMetal2
     - VDD, VSS on TopMetal2
     - Metal4 south, Metal3 west and east
     - none. The chip joins VDD and VSS at the TopMetal2 straps.

Extraction corners
------------------

Sign-off extracts each level once with the kit's OpenRCX rules, which are
the same file as the flow's ``rcx_patterns.rules``, and times the slow
corner with 1.12 times the capacitance and the fast corner with 0.88 times.
Its slow, typical and fast SPEF of the partition's whole run differ in the
``*C_UNIT`` line alone. The hand-off scales every capacitance of the flow's
typical extraction in the same way and keeps the unit at 1 pF. Resistance
is the same at every corner. The totals below are those of the passing
``check-views`` run further down.

.. list-table::
   :header-rows: 1

   * - Level
     - slow (pF)
     - typ (pF)
     - fast (pF)
   * - ``trg_lane``
     - 127.94
     - 114.23
     - 100.52
   * - ``lluta_trg``
     - 357.23
     - 318.95
     - 280.68

Note that the flow's extraction is not sign-off's own. Compared by hand
with the typical SPEF of the partition's whole sign-off run on the same
layout, the flow's total is 114.23 pF against 111.83 pF, and single nets
differ by factors of 0.42 to 2.59.

Stand-alone constraints
-----------------------

The port budgets in ``constraints/`` count from the mean clock arrival at
the registers, through a reference register near that mean. The hand-off
reads each mode at each corner against the routed tree and writes every
port delay as a number against its clock. An input's ``-max`` adds the late
arrival at the reference register and its ``-min`` the early one. An
output's ``-max`` takes off the early arrival and its ``-min`` the late one.
A comment above each group gives the mean and both arrivals. Inputs then
time exactly as with the project's constraints, and outputs lose the credit
for the clock path that their registers share with the reference register.
The files source nothing and hold no variable.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``trg_lane``
     - ``clk_smp``
     - 2.1037
     - 1.3206
     - 0.8744
   * - ``trg_lane``
     - ``clk_ring``
     - 2.1150
     - 1.3255
     - 0.8891
   * - ``lluta_trg``
     - ``clk_smp``
     - 3.4757
     - 2.1568
     - 1.4131
   * - ``lluta_trg``
     - ``clk_ring``
     - 4.0518
     - 2.5074
     - 1.6298

The mean arrivals are those of the ``make handoff`` run above. The
difference between slow and fast is 2.06 ns at the top, so a single set of
numbers can't serve every corner.

Read-back check
---------------

``make check-views`` reads every view back in sessions of its own: each GDS
in KLayout, the abstract with each timing model, the netlist with each
corner's SPEF, and the netlist and SPEF with each stand-alone SDC and then
with the project's constraints. It prints a line for each check, ends in
``check-views: PASS`` or ``check-views: FAIL`` and exits non-zero on a
miss. A missing view, a session that fails or runs out of time, and a line
it can't read fail it.

The timing models are compared with the routed netlist under one set of
probe constraints, in both sessions: the clocks of ``design.json`` in
groups of their own, the func mode's case analysis and port hold cuts, an
input transition of 0.15 ns, a load of 20 fF and port delays of 0. The
slack of each port against each clock, late and early, must agree within
20 ps. The intact top differs by at most 8.7 ps. In a run by hand with the
transition on the models' index points (0.0966 and 0.174 ns) the largest
gap was 9.3 ps, so it comes from how the model folds the paths of a port
into one arc, not from interpolation. 20 ps leaves room for that and stays
below the 50 ps of hold uncertainty in the top's constraints. The
partition's models are compared on each corner's own extraction, from which
they are now written. The stand-alone SDC must give each input the slack that the
project's constraints give it within 2 ps, and no output a better slack.

.. list-table::
   :header-rows: 1

   * - Check
     - slow
     - typ
     - fast
   * - top's models, largest gap
     - +8.7 ps
     - +8.0 ps
     - +7.1 ps
   * - partition's models, largest gap
     - -2.7 ps
     - -1.9 ps
     - -1.1 ps
   * - top's stand-alone SDC, outputs pessimistic by up to
     - 285 ps
     - 177 ps
     - 107 ps
   * - partition's stand-alone SDC, outputs pessimistic by up to
     - 194 ps
     - 132 ps
     - 89 ps

``make check-views`` on these views passed in 2 minutes 45 seconds::

    check-views: PASS sessions: 38 of 38 sessions ended cleanly
    check-views: PASS lluta_trg:gds: top cells lluta_trg, 372 cells, same as build/lluta_trg/final.gds
    check-views: PASS lluta_trg:obstructions: closed Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2; free none, layers.txt says none; supplies join at the supply pins
    check-views: PASS lluta_trg:netlist/slow: 433 ports against 433 abstract pins, 0 drivers unannotated, 0 partially
    check-views: PASS lluta_trg:arcs/slow: 840 slacks compared, 0 beyond 20 ps, 0 timed on one side only, largest +8.7 ps
    check-views: PASS lluta_trg:constraints/slow/func: 402 input and 436 output slacks, 0 off, 0 timed once, outputs up to 265 ps pessimistic
    check-views: PASS

``make check-views CHECK_VIEWS_FAULT=1`` reads a copy of the top's fast
model in which the rising clock-to-output of ``math_valid`` is 50 ps later.
That slack moved from -1.3 ps to -40.9 ps against the routed netlist, and
the run failed::

    check-views: fault: build/checks/views/lluta_trg/lluta_trg_fast.lib, rising clock-to-output of math_valid 50 ps later
    check-views: lluta_trg fast: math_valid (output, clk_smp, late) model minus routed -40.9 ps
    check-views: FAIL lluta_trg:arcs/fast: 840 slacks compared, 1 beyond 20 ps, 0 timed on one side only, largest -40.9 ps
    check-views: FAIL 1 checks: lluta_trg:arcs/fast

``make check-views HANDOFF=build/nowhere`` stopped before any session::

    check-views: missing build/nowhere/lluta_trg/lluta_trg_fast.shift.sdc
    check-views: FAIL 34 views missing: make handoff

The partition's models at the slow and fast wires
-------------------------------------------------

The flow first wrote the partition's three models from its nominal
extraction, and the top was built and signed off with them. Timed on each
corner's own extraction instead, the models gave slacks that differed from
the routed partition as follows (model minus routed) on the ``clk_smp``
ports, and the check failed at slow and fast.

.. list-table::
   :header-rows: 1

   * - Ports and check
     - slow (ps)
     - fast (ps)
   * - inputs, setup
     - -35.5 to +25.4
     - -8.5 to +13.0
   * - inputs, hold
     - +16.5 to +35.0
     - -12.9 to -5.9
   * - outputs, latest arrival
     - +33.7 to +46.4
     - -18.0 to -13.1
   * - outputs, earliest arrival
     - -45.9 to -39.0
     - +14.1 to +16.9

The ring ports reached +98.3 ps at slow. The late earliest arrival of the
fast model hid hold at the partition's outputs from the top. The flow now
writes each model from its extraction with the capacitance scaled to the
corner (``flow/backend.mk``), the check times the partition on the same
wires, and the top was rebuilt on the new models (``runs/closure.rst``).
In the release run (``runs/release_1_0.rst``) the partition's models agree
with its routed timing within 2.7 ps at every corner.

Not checked
-----------

The timing models hold the func mode only. The GDS is read for its cells
and outline, not compared with the abstract's pins. Sign-off was not run on
the hand-off folder, and ``check-views`` is not part of ``make own-checks``
or CI, because both need a routed build.
