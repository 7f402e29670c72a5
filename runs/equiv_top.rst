Equivalence of the routed top
=============================

The routed top ``lluta_trg`` (``build/lluta_trg/7_finish/lluta_trg.v``) was
proved equal to its RTL by the equivalence checker, in functional mode and
with ``trg_lane`` as a black box. The four partitions and the four
delay-line SRAMs are compared at their pins. The routed partition
(``build/trg_lane/7_finish/trg_lane.v``) was proved equal to its own RTL in
the same way, with its four coefficient SRAMs as boxes, so the two
proofs together cover the routed design. Both netlists come from run 18
(``runs/runs.rst``), the build of commit ``52d37de``, whose RTL,
constraints, flow and synthesis script are those of the commit that adds
these jobs. ``make signoff`` runs both jobs again on its own build.

Setup
-----

The top is held as the ``[[inserted]]`` table of
``signoff/lluta_trg.toml`` holds it:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
     - How it is held
   * - ``scan_en``, ``scan_mode``
     - 0
     - held input of both designs
   * - ``scan_in[7:0]``
     - 0
     - held input of both designs, bit by bit
   * - ``RESET_B`` of ``scan_lockup_0`` to ``scan_lockup_7``
     - 0
     - tied to 0 in a copy of the netlist
   * - ``scan_out[7:0]``
     - not compared
     - removed from the reference, and turned into a wire in the copy

The equivalence checker can hold only top inputs, and it refused the pin
``scan_lockup_0/RESET_B`` as a held signal. The copy of the netlist is
therefore made by ``tools/equiv/hold_pins.tcl``, which connects ``RESET_B``
of each lockup latch to a constant 0 and changes nothing else. The tie
cells that held the pins high are left in the copy without a load. The
script lists what it held::

    hold_pins: RESET_B held at 0 on 8 instances
    hold_pins:   scan_lockup_0 (sg13g2_dllrq_1)
    ...
    hold_pins:   scan_lockup_7 (sg13g2_dllrq_1)

A latch held in reset gives ``u_lane0``'s chain input a 0, which is what
``scan_in`` gives it in the RTL. The partition is held as its own sign-off
configuration holds it, with ``scan_en`` at 0, and its eight lockup latches
drive only ``scan_out``, which is not compared.

Both jobs list ``clk_smp`` and ``clk_ring`` as clocks, compare with
registers free to move, and run on 4 threads with a wall budget of one hour
for the top and half an hour for the partition. Only a pass counts: a
difference, an undecided proof or a time-out fails the job.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
     - Compare points
     - Time
   * - ``make equiv-top-final``
     - routed top, latches held
     - pass (exit 0)
     - 2,608 (214 outputs, 2,352 box pins, 42 others)
     - 5 s
   * - same job, by hand
     - routed top, latches not held
     - not equivalent (exit 1) at ``u_lane0.scan_in[5]``, all eight chain
       inputs of ``u_lane0`` listed
     - 2,608
     - 11 s
   * - ``make equiv-top-final EQUIV_FAULT=1``
     - one NAND2 (``_07648_``, in ``u_edge_qualifier``'s width counter)
       made a NOR2
     - no answer (exit 2), failed
     - not decided
     - 3 min 36 s
   * - ``make equiv-top-final EQUIV_FAULT=1 EQUIV_FAULT_INSTANCE=_09884_``
     - one NAND2 of the configuration read-back made a NOR2
     - not equivalent (exit 1) at ``u_lane0.ring_in_data[3]``
     - 2,608
     - 10 s
   * - ``make equiv-lane-final``
     - routed partition
     - pass (exit 0)
     - 979 (104 outputs, 872 box pins, 3 others)
     - 61 s
   * - ``make equiv-lane-final EQUIV_FAULT=1``
     - one NAND2 (``_09432_``) made a NOR2
     - not equivalent (exit 1) at ``ring_out_status[0]``
     - 979
     - 21 s

The equivalence checker's own result lines of each run are kept in
``tools/equiv/final_runs_excerpt.txt``. The run without the held latches shows
that the tie in the copy is needed, and that the chain inputs of
``u_lane0`` are compared. The first fault on the top lies in a 16-bit
counter that the checker could neither show at a port nor rule out within
its search, so the job ended undecided. That is a failure, not a pass, but
it is not a trace, so a second fault was placed on the configuration
read-back path, where a difference reaches the ring inputs of ``u_lane0``
through one register.

What was not compared
---------------------

- ``scan_out`` at both levels, and scan shift and capture with ``scan_en``
  or ``scan_mode`` at 1. The lockup latches are left without a partner in
  the reference and are checked only as held in reset. Scan shift through
  the routed chains is left to the project's own scan checks.
- Glitches on clocks and resets and the crossings between ``clk_smp`` and
  ``clk_ring``. With two clocks the checker can't judge them, so both jobs
  turn its rule for them off.
- The inside of the boxes. The partition is proved by its own job, and the
  SRAMs are the kit's macros.
- 59,112 fill cells and 1,104 antenna diodes of the top, and 27,698 fill
  cells and two antenna diodes of the partition, which have no logic
  output.
