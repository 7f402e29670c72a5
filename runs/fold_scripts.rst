Shared flow scripts
===================

Each step that both levels run now has one script, and each level keeps
its own settings and the steps that only it has in its own files:

.. list-table::
   :header-rows: 1

   * - Step
     - Shared script
     - Level's own part
   * - placement
     - ``flow/common/place.tcl``
     - ``port_buffers`` in ``flow/<level>/setup.tcl``
   * - clock tree
     - ``flow/common/clock.tcl``
     - the tree steps in ``flow/<level>/clock.tcl``
   * - routing
     - ``flow/common/route.tcl``
     - layer shares, ``lifted_ports`` and the top's diodes and TopMetal1
       tracks in ``flow/<level>/route.tcl``
   * - timing scenes
     - ``flow/common/scenes.tcl``
     - ``block_views`` in the top's setup
   * - GDS
     - ``flow/common/stream_gds.py``
     - ``via_prefix`` for the top in ``flow/backend_top.mk``
   * - clock report
     - ``scripts/clock_report.tcl``
     - limits in ``flow/backend.mk`` and ``flow/backend_top.mk``
   * - macro halos
     - ``block_macro_halos`` in ``flow/common/procs.tcl``
     - ``macro_halo`` in each setup
   * - cell models for simulation
     - ``tb/cells/``
     - none

The ECO and hand-off stages, the power grids and the floorplans' macro and
pin placement differ between the levels in what they do and stay apart.

Comparison
----------

The reference is a complete build of both levels from commit ``52d37de``,
copied without its sign-off runs. After each change, ``make final-lane``,
``make final-top``, ``make clock-report-lane`` and ``make
clock-report-top`` ran again in the changed stages, and their results were
compared with the reference: every DEF, netlist, SPEF, timing model, LEF and
SDC, every stage report, the clock reports with their sink tables, and the
``flow:`` lines of every stage log. The GDS files carry a time stamp, so
they were compared with KLayout's layout comparison and by their cell and
shape counts. The last two changes touch the setup and the procedures, so
both levels ran again from the floorplan.

Before any change, the partition's stages from the clock tree to the
hand-off were run again on the unchanged scripts. Every file came out
identical, so the tool repeats itself exactly.

.. list-table::
   :header-rows: 1

   * - Result
     - Partition
     - Top
   * - files compared
     - 71
     - 63
   * - DEF of ``6_route``, ``6_eco`` and ``final.def`` (md5)
     - ``fff6398e68e3``, ``f50d2b30968b``, ``f50d2b30968b``
     - ``a72b3782b177`` for all three
   * - GDS cells and shapes
     - 211 and 133,062
     - 372 and 333,008
   * - KLayout layout comparison
     - identical
     - identical
   * - clock report verdict
     - PASS at both corners
     - PASS at both corners

Every file is identical to the reference except the partition's clock
reports. Their ``clk_ring`` line now reads 31 tree cells where it read 32,
because the report leaves out the antenna diode (``ANTENNA_1``) that the
antenna repair put on the ``clk_ring`` port net. The top's report already
did so. This was committed on its own before the two reports were joined,
and the joined report gives exactly that commit's results. The sink tables
are unchanged.

The stage logs gain two lines. The partition's routing stage now reports
timing after global routing, as the top's did::

    flow: trg_lane 6_route: routed: wns 0.126 tns 0.000 hold -0.058 cells 14270 cell_area 203548 hold_cells 74 hold_area 544 hold_share 0.27%

and the top's routing stage now counts the routing markers, as the
partition's did::

    flow: lluta_trg 6_route: 0 routing markers

Simulation
----------

``make bench`` was rebuilt from scratch and every run passes with the same
log as before, apart from Verilator's wall time. ``make check-four-state``
gives the same log with the models from ``tb/cells/`` as with its former
copies, both on the RTL (PASS) and with
``tests/cases/four_state_position_held.patch`` (FAIL, 706 unknown outputs
or faults, as before). ``make check-scan`` now reads the clock gate model
from ``tb/cells/`` as well. It passes, and its 53 progress lines are the
same as those of a run with the former copy (both flushes with 0
mismatches, every capture the same as the reference).

Not run
-------

No sign-off run was made. Synthesis was not run again, since no input of it
changed. The top's unchanged stages were not run twice, because all of its
results matched at the first attempt.
