Release run from a clean checkout
=================================

``make signoff`` was run on a fresh clone of commit ``8ed88e5`` with an
empty ``build/``, so every level was rebuilt from the RTL: synthesis,
floorplan, placement, clock tree, routing, ECO, GDS, the whole sign-off of
the partition and then of the top, and the own checks. It took 30 minutes
on the shared machine, most of it in the two sign-off runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition sign-off
     - SIGNOFF PASS, 29 checks passed
   * - top sign-off
     - 29 checks passed, ``levels`` and ``record`` failed
   * - ``check-four-state``
     - PASS
   * - ``check-scan``
     - FAIL: no ``build/trg_lane/placed.v``
   * - ``check-targets``
     - FAIL: ``masters without LEF: trg_lane``
   * - ``check-flat-timing``
     - PASS

Lines of the top's report::

    PASS  drc          3 of 3 items passed, 742 s
            note: black boxes, not checked inside: trg_lane (passed in build/signoff/trg_lane.full/report.json)
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/trg_lane: nothing fails under the pending row lluta_trg:levels:trg_lane: remove the row
    FAIL  record       13 of 17 items passed, 0 s
            fail power_mw: 197.29, recorded as 59.245 (within 1.18)
            fail setup_slack_ns: 1.326, recorded as 1.1495 (within 0.15)

Both sign-off failures came from files that the run itself made out of
date. The clone still held the pending rows for the top's ``lvs``,
``levels`` and ``drc``, which had failed only while the partition's own run
had not yet passed on its current GDS. With the partition's run passing
first, ``drc`` treats the partition as a checked black box and the kit
SRAMs' off-grid Metal1 pins inside it no longer count, so all three rows
were dropped. The recorded figures came from a top run in which the
partitions had no passing run of their own, so ``power_mw`` left out their
4 x 34.6 mW; the top's whole run with ``--record`` renews them.

The two own checks read files that only a working tree's earlier stages
had left: the scan check the placed partition's netlist, which only
``make place-lane`` wrote, and the targets check the partition's placed
abstract, where the top now reads the routed one. Both rules were corrected
to build or read what a clean run leaves.

Figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, slow (ns)
     - +0.179
     - +1.326
   * - hold slack, fast (ns)
     - +0.063
     - +0.030
   * - power (mW, the top with its four partitions)
     - 34.6
     - 197.3
   * - cells from synthesis
     - 10,474
     - 10,009

Flat timing across both levels (``make check-flat-timing``) read +0.970 ns
of setup slack at the slow corner and +0.074 ns of hold at the fast corner
in functional mode, and +3.262 ns and +0.042 ns in shift.

Second top run on the same build
--------------------------------

After the out-of-date pending rows were dropped and the two own checks'
rules corrected, the release build was brought to the commit that holds
those changes (none of them touches the RTL, the flow or the constraints)
and the top's whole run was repeated with ``--record``::

    SIGNOFF PASS lluta_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

``make check-scan`` and ``make check-targets`` then passed on that build
(hold cells 2.80% of the top's cell area and 1.57% of the partition's,
channels and gutters 20.16 um, static drop 0.09% + 0.15% = 0.24%). Its
figures are the ones in ``runs/signoff.csv``: setup +1.326 ns and hold
+0.030 ns at the top, 197.3 mW with the four partitions.
