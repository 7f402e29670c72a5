Metal-only changes
==================

Both levels of Lluta-TRG carry groups of spare cells, placed after global
placement with every input tied low (``flow/common/spares.tcl``), and the
partition has the spare pins ``cfg_spare[3:0]`` and ``lane_spare[1:0]`` on
its south edge. A metal-only change connects these cells to the logic on
the routed level and routes the touched nets again. The cells, their places
and every base layer stay as the base built them, so only metal and via
masks change.

The change stage starts from the finished database of a level,
``build/LEVEL/7_finish/LEVEL.odb``, and make rebuilds that database from
the committed files first if any of its inputs changed. Keep the RTL and
the flow scripts of the frozen release as they are. A change is only a
folder ``eco/NAME/`` with a change file a level, and a patch for a
functional change.

Writing a change
----------------

A change file holds one edit a line, applied in order. A ``#`` starts a
comment.

.. list-table::
   :header-rows: 1

   * - Line
     - Effect
     - Refused when
   * - ``net NAME``
     - adds an empty net
     - the net exists
   * - ``cut INSTANCE PIN``
     - takes the pin off its tie
     - the pin's net is driven by no tie cell
   * - ``disconnect INSTANCE PIN``
     - takes the pin off its net
     - the net is a tie's (use ``cut``)
   * - ``connect INSTANCE PIN NET``
     - puts a free pin on the net
     - the pin is still on a net, or the net is missing or a supply
   * - ``move NET NEW_NET``
     - moves every load of the net but scan data inputs (``SCD``) to the
       new net, which must be empty
     - the net has no such load

A clock pin can leave its clock net and join another one, but a clock net
only ever joins a clock pin. Use ``move`` to put a spare gate into a net:
move the loads to a new net first, then connect the gate's input to the old
net and its output to the new one. The scan chain keeps the register's own
output, so a gate inserted after a register changes only the function.

Instance, pin and net names are written as the database holds them, which
is also how the stage's netlist writes them, with the brackets of a bus bit
escaped inside a flattened name (``u_lane_input.window_b\[6\]``) and
without escapes in a port's own net (``cfg_spare[0]``). A partition's pin
at the top is a pin of its instance (``u_lane1 cfg_spare[0]``).

A change file belongs to the base that it was written against. Net names
such as ``net2871`` come from the router's repairs and can change whenever
the base is rebuilt, so query the base again after any change of the flow
and check the file against it. The stage stops at the first line that
names something missing.

When you pick functional nets for spare inputs, take nets with setup slack
to spare and fewer than eight loads, because each spare input adds a load
and the wire to it. ``make change-candidates-lane GROUP=spare_03`` (or
``change-candidates-top``) times the base on its extracted wires and writes
``build/LEVEL/change/candidates_GROUP.txt``, with the group's pins and
their nets, and every functional net driven within ``REACH`` um (60) of the
group's middle, with its worst setup and hold slack at the driver, its
loads and its distance. Clock, tie and spare nets are left out. A pin that stays on a tie keeps the spare cell's output
constant, which is how a spare gate can drive a partition's ``cfg_spare``
pin without changing the logic.

Running the stage
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make change-lane CHANGE=NAME``
     - ``build/trg_lane/change/NAME/``: ``trg_lane.odb``, ``.def``, ``.v``,
       ``final.def`` and ``final.gds``
   * - ``make change-top CHANGE=NAME``
     - ``build/lluta_trg/change/NAME/``, with the same files
   * - ``make signoff-change-lane CHANGE=NAME``
     - sign-off with ``signoff/change/trg_lane.NAME.toml``
   * - ``make signoff-change-top CHANGE=NAME``
     - sign-off with ``signoff/change/lluta_trg.NAME.toml``
   * - ``make change-synth CHANGE=NAME``
     - the patched copy and its netlists, for a functional change

``CHANGE`` defaults to ``rehearsal``. The stage runs the router on four
threads (``CHANGE_THREADS``). A change can hold settings of its own in
``eco/NAME/change.mk``. ``CHANGE_TOP_LAYER`` keeps the change's routing
below a layer, and ``CHANGE_MASKS`` names the layers that may differ from
the base's GDS. A change's own constraints stand in ``eco/NAME/LEVEL.func.sdc``,
which the stage's timing, the change's sign-off configuration and the
hand-off (``make handoff HANDOFF_CHANGE=NAME``) read after the level's
functional constraints. Build the base first with ``make final-lane``
and, for the top, ``make final-top``. The top's change reads the base
partition's views from ``build/trg_lane/final/views/``.

The stage does the following in one router session
(``flow/common/change.tcl``):

#. With ``CHANGE_TOP_LAYER`` set, it lists every net that the change file
   touches with its routed layers in the base (``layers.rpt``, from
   ``scripts/change_layers.py``), and stops if one has wires above that
   layer.
#. It times the base on its extracted wires (``reports/*_before.*``).
#. It applies the change file. A tie net that loses its last load is
   removed, and its tie cell stays in place with its output open.
#. It checks that every touched net has exactly one driver.
#. It removes the wires of the touched nets alone and routes them with
   incremental global routing and detailed routing on Metal1 up to the
   level's top routing layer. With ``CHANGE_TOP_LAYER`` the global route's
   guides stay below that layer, and the detailed router, which follows
   them, keeps its own limit at the level's top layer, because with a lower
   limit it would route every net with wires above anew (185 nets at the
   top). Any routing marker stops the stage.
#. It checks antennas. A touched net that breaks the rule takes the free
   spare diode nearest its driver and is routed again, for up to three
   rounds. No cell is ever added, and a violation on a net that the change
   did not touch stops the stage.
#. It checks that every cell, fill included, has the master, place and
   orientation that it had in the base, and stops if one differs.
#. It saves the database, DEF and netlist, times the result on its
   extracted wires (``reports/*_after.*``) and writes the setup and hold
   slack at the driver of every net that the change file names, before and
   after (``reports/named_nets.rpt``).

The GDS is streamed from the new DEF as the base's is, with the kit's
layouts of the cells and macros and, at the top, the base partition's GDS.

Three reports help to write and judge a change at the top.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make change-cuts-top CHANGE=NAME``
     - ``cuts.rpt``: each candidate cut of ``eco/NAME/cuts.txt`` with its
       setup and hold slack at the driver and the loads, its load count,
       and the three nearest free spares of each kind that it needs (um
       from the driver and to the loads), then every free spare by kind
   * - ``make change-masks-top CHANGE=NAME``
     - ``masks.rpt``: every GDS layer that differs from the base's, which
       are the masks to order. A layer outside ``CHANGE_MASKS`` fails.
   * - ``make picture-change-top CHANGE=NAME``
     - ``routed.png`` of the changed top, with the groups that the change
       uses ringed in yellow

Both refusals can be seen on purpose. ``make change-lane
CHANGE=cases/cut_functional`` stops at a cut of a register's data pin, and
``make change-lane CHANGE=cases/moved_cell CHANGE_FAULT=spare_03_and2``
moves that cell by one site before the final check, which then stops the
stage.

Signing off a change
--------------------

Each change has its own sign-off configuration for each level in
``signoff/change/``. It includes the locked limits of the level and repeats
the modes, macros, port budgets, crossings and allowances of
``signoff/LEVEL.toml``, because an included file can't be overridden and
the files to judge differ. Its ``[frozen]`` table names the base's DEF as
its start:

.. list-table::
   :header-rows: 1

   * - Kept item
     - Meaning for the change
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - the level's interface and outline are the base's
   * - ``placement``, ``base_layers``
     - no cell is added, moved, resized or removed, fill included
   * - ``clock_tree``
     - the clock cells, their places and sinks are the base's
   * - ``logic``
     - the function at the registers, macros and ports is the base's
   * - ``layers``
     - wires and vias on the supply layers (``TopVia1`` and ``TopMetal1`` in
       the partition, ``TopVia2`` and ``TopMetal2`` at the top) are the
       base's

Note that sign-off's ``layers`` names the layers that must not change, so
the router's own layers are left out of it.

``logic`` compares every register's inputs, the spare flip-flops' too. A
change that moves a spare flip-flop's ``D`` off its tie therefore fails
``logic`` on that flip-flop alone, even where the flip-flop reaches nothing
but the next scan input. Name such a flip-flop under ``except`` in the
``[frozen]`` table, with the reason, and let ``equiv`` and ``rtl`` judge
that no port, compared register or macro pin changes. The rehearsal names
``spare_02_dff`` in the partition and ``spare_62_dff`` at the top.

The check's figures count a tie cell whose output the change left open as
removed (``cells_removed``), although it stands where it stood, as
``placement`` and ``base_layers`` show.

The configurations judge the change named by their variable ``change``,
so that ``-D change=NAME`` points one at another change's outputs. The
change ``cases/not_neutral`` gates a register's data through a spare AND2,
and ``signoff run signoff/change/trg_lane.rehearsal.toml -D
change=cases/not_neutral --only frozen,equiv,rtl`` fails in all three
checks on that register.

The partition's configuration allows the spare pins to be constant
(``lane_spare``) and unread (``cfg_spare``), as long as no change gives
them a function.

Sign-off's ``levels`` check at the top needs the partition's own whole run
under ``build/signoff/`` (``make signoff-lane-full``) on the GDS that the
top reads.

Functional changes
------------------

A change of function adds ``eco/NAME/rtl.patch``, with the RTL and test
changes for ``patch -p1``. ``make change-synth CHANGE=NAME`` copies the
committed files into a folder beside the project (``../PROJECT.NAME``),
applies the patch there and synthesizes both levels into
``build/change/NAME/synth/``, in the project's own build folder. The
change's sign-off configuration then names that netlist as its
``files.synth``, and runs from the copy, whose RTL is the patched one. No
tool computes the patch of the netlist, so write the change file by hand
from the new netlist's cones of the changed registers.

A change that has no RTL patch, such as the rehearsal, leaves
``files.synth`` at the base's synthesized netlist.

The copy is made again whenever the committed tree or the patch differs
from the last copy's, and the change's sign-off runs there, from the copy's
RTL, model and testbench.

A partition change that must reach the top also needs new partition views
(abstract, timing models and GDS). The stage does not write them, so such a
change needs a release of the partition.

Worked example: width_outside
-----------------------------

Release 1.3 added ``MODE[5]`` (``width_outside``, the plan's section Release
1.3 change) on release 1.2's routed top. The change lives at release 1.3's
commit ``dfc8741``. Release 2.0 folded its RTL patch into ``rtl/``,
``model/`` and ``tb/`` and laid both levels out again at 6.666 ns, so the
folder and its sign-off configurations are not at the current head, and
the change's nets belong to release 1.2's top only. At ``dfc8741`` the
folder ``eco/width_outside/`` holds:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the RTL of the three copies and the inverted compares, the model
       and the testbench cases
   * - ``cuts.txt``
     - the candidate cuts for ``make change-cuts-top``
   * - ``lluta_trg.change``
     - 30 spare cells in 11 groups connected to the logic
   * - ``lluta_trg.func.sdc``
     - the spare transfer copy's crossing constraint
   * - ``change.mk``
     - routing below TopVia1 and the masks that may change

The steps, in the order that ``make signoff`` ran them at ``dfc8741``:

#. ``make change-synth CHANGE=width_outside`` makes the patched copy and
   synthesizes it. The cones of the changed registers in that netlist
   show what the spares must do: three registers for the bit, a read-back
   term, and an inverted compare for each of the seven in-word widths and
   the eight carried widths.
#. ``make change-cuts-top CHANGE=width_outside`` gives the cuts' slack and
   the nearest free spares. The nets were found by comparing each net's
   value with the compares' over random register values, so a cut is a net
   that equals one compare or its inverse.
#. ``make signoff-change-lane-full CHANGE=width_outside`` signs the
   unchanged partition off in the patched copy under
   ``signoff/change/trg_lane.width_outside.toml``. The top's ``levels``
   check needs a passing run of the partition on the RTL and bench that the
   top is judged with, and the patched workload changes the partition's
   power (14.36 mW against 13.54 mW), so this run has a name and a record
   row of its own. It must end before the change's sign-off starts, which
   reads its report in ``power``, ``ir``, ``lvs``, ``drc`` and ``levels``.
#. ``make change-top CHANGE=width_outside`` lists the touched nets' layers,
   applies the change file, routes it below TopVia1 and times it.
#. ``make signoff-change-top CHANGE=width_outside`` signs the change off in
   the patched copy, with ``[frozen]`` keeping every base layer and the
   four upper metal and via layers.
#. ``make own-checks-change`` runs the project's own checks on the changed
   top, and ``make change-masks-top CHANGE=width_outside`` lists the masks.

``runs/width_outside.rst`` records the cuts, the spares and the figures.

Own checks of a change
----------------------

Sign-off leaves the same things to the project on a changed top as on the
base. ``make own-checks-change CHANGE=NAME`` runs the project's own checks
on the top in ``build/lluta_trg/change/NAME/`` with the base partition. The
checks run one after another, each to its end, and the rule prints a PASS
or FAIL line for each and fails if any of them failed. Each check also has
a rule of its own:

.. list-table::
   :header-rows: 1

   * - Rule
     - Reads
     - Base rule that it follows
   * - ``make equiv-top-change``
     - the change's netlist and the patched RTL
     - ``make equiv-top-final``, run in the copy
   * - ``make check-four-state-change``
     - the patched RTL
     - ``make check-four-state``, run in the copy
   * - ``make four-state-spares-change``
     - the change's netlist with the partition's final netlist
     - ``make four-state-spares-top``
   * - ``make check-scan-change``
     - both routed netlists and DEFs
     - ``make check-scan``, which reads the placed levels
   * - ``make check-flat-timing-change``
     - the change's sign-off run and the partition's ``.full`` run
     - ``make check-flat-timing``
   * - ``make report-hold-modes-change``, ``make
       report-offset-paths-change``
     - the change's sign-off run
     - ``make report-hold-modes``, ``make report-offset-paths``
   * - ``make report-hold-gap-change``
     - the change's database and extraction, its sign-off run
     - ``make report-hold-gap``
   * - ``make report-cell-classes-change``
     - every stage of the top, then the change's DEF
     - ``make report-cell-classes``
   * - ``make check-targets-change``
     - the change's DEF, sign-off report and change file
     - ``make check-targets``

Outputs go to ``build/checks/change/NAME/``. The timing checks read the
change's constraints (``eco/NAME/lluta_trg.func.sdc``) after the top's own,
as the stage and sign-off do. The RTL checks run in the copy that ``make
change-synth`` wrote, and a change without an RTL patch is judged against
the project's RTL. No rule rebuilds the base, the change or the copy's
synthesis, so a missing input fails its check. Note that the copy is found
beside the checkout that runs make, so give ``CHANGE_COPY`` from another
worktree.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHANGE_TOP_RUN``
     - ``build/signoff/lluta_trg.NAME``, the run of ``make
       signoff-change-top``
   * - ``CHANGE_TOP_NETLIST``, ``CHANGE_TOP_DEF``, ``CHANGE_TOP_SPEF``
     - ``lluta_trg.v``, ``final.def`` and ``after.spef`` of the change
   * - ``CHANGE_LANE_NETLIST``, ``CHANGE_LANE_DEF``
     - the partition's ``7_finish/trg_lane.v`` and ``final.def``
   * - ``CHANGE_SDC_func``
     - ``eco/NAME/lluta_trg.func.sdc`` where it exists

A change may give a spare flip-flop data and tie its reset high, as
``width_outside`` does with ``spare_20_dff``, the copy of MODE[5] in the
transfer register, which has no reset. The four-state check then judges
that flip-flop from the first edge of its own clock after both resets, and
fails if that edge never comes. Every other spare flip-flop, used or not,
keeps the rules of the base.

``make check-targets-change`` adds the spares that the change used. A spare
counts as used when one of its inputs is on a net that no tie cell drives,
the clock, reset and scan pins of a spare flip-flop left aside, and the
used spares must be exactly those that the change file names. The rule
lists them by group and kind, gives the reach of the spares still free for
each kind and says how many of the spare flip-flops on ``clk_ring`` are
left. The free reach is a figure for planning the next change and is not
judged.
