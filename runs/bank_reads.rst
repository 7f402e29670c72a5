Coefficient bank reads
======================

Since commit ``86d7d85`` a coefficient bank reads its macro only after a
reset, a phase change or a write, on the edge on which release 1.0 read
the same word (the plan, section Coefficient loading). The coefficients
must stay those of release 1.0 in every cycle. The test
``tests/bank_reads/bank_reads_tb.sv`` drives one ``trg_lane`` from its pins
and judges its four banks against that rule. It was written from the plan
and the interface document, and it reads the RTL only for the names of the
signals it probes.

The test
--------

``clk_smp`` runs at 7.5 ns and ``clk_ring`` at 50 ns, ``scan_en`` is low
and ``lane_id`` is 1, so the partition is ring node 2. Inputs change 2 ns
after a rising edge and are sampled at the falling edge. Each bank's macro
is preloaded with a distinct word in every entry. Coefficient writes are
ring frames to ``COEF`` at the partition's ``ring_in_*`` pins.

The test keeps two models, both fed from the pins and from the write edges
seen at each macro's ``A_WEN``:

* the read rule of the plan, which gives for every edge whether each bank's
  enable must be set and why
* release 1.0's bank, enabled on every edge out of reset, whose register
  loads the macro output on every edge

At every falling edge it checks the following for each bank.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Read rule
     - ``A_MEN`` is set on an edge the rule does not ask for, is missing
       where it does, or is unknown
   * - Read edge
     - a read takes another entry than the phase that ``lane_input`` took
       on the edge before, or falls on an edge where release 1.0 had no
       access
   * - Phase change
     - a changed ``cfg_bank_phase`` is not read on the edge after
       ``lane_input`` takes it (or taken by a write on that edge)
   * - Write
     - a write has no loader request on the edge before, its entry, bank or
       data differ from the frame, or no write follows an accepted frame
       within 40 edges
   * - Coefficient register
     - it differs from release 1.0's register
   * - Register clock
     - the register's gated clock pulses on an edge that does not follow an
       access, or misses one that does
   * - ``lane_valid``
     - six edges after ``lane_input`` takes a word, ``lane_valid`` differs
       from its ``win_valid``, or is high for a word whose read a write took
   * - Contents
     - at the end, an entry differs from release 1.0's memory

The sequence releases the power-up reset, loads six phase sets that change
from none to all four banks, writes the entry in use and another entry of
each bank, and sweeps a phase change across a write at 24 offsets from the
frame. It then asserts the sample reset three more times. The first is in
traffic and is followed by 246 cycles of invalid words, the second falls in
that gap while the banks still read on every edge, and the third lands on
the same edge as a phase load. Six windows of 200 to 400 cycles of steady
traffic must show no access at all. The run fails if any count that
a passing run needs is zero or does not add up.

Running it
----------

``make check-bank-reads`` runs the test in the simulator in four states,
from X, in under a second. ``BANK_READS_VERILATOR=1`` runs the same test in
Verilator (about 10 s, mostly the build). ``BANK_READS_PATCH=FILE``
applies a patch to a copy of the RTL in ``build/checks/bank_reads/``. The
rule is part of ``make own-checks``. It prints its progress, ends with
``bank_reads: PASS`` or ``bank_reads: FAIL`` followed by the errors by
kind, and exits non-zero on failure.

A passing run
-------------

On ``7634705`` and later the bank also reads on the edge after the read
that primes it (the plan, section Coefficient loading), and the test's rule
expects that read. The simulator's run on the current RTL gave these counts
(the valid words are random, so Verilator's differ by one or two).

.. list-table::
   :header-rows: 1

   * - Bank
     - Priming runs (reads)
     - Phase changes read
     - Writes (in use, other)
     - Reads after a write
     - Standing edges
     - Register compares
   * - 0
     - 3 (251)
     - 15 of 15
     - 8 (1, 7)
     - 8
     - 1,600
     - 3,923
   * - 1
     - 3 (249)
     - 14 of 14
     - 9 (2, 7)
     - 9
     - 1,600
     - 3,923
   * - 2
     - 3 (251)
     - 16 of 16
     - 8 (2, 6)
     - 8
     - 1,600
     - 3,923
   * - 3
     - 3 (251)
     - 16 of 16 (one taken by a write)
     - 9 (3, 6)
     - 9
     - 1,600
     - 3,923

``lane_valid`` was checked on 3,808 words, 28 of them dropped by a write.
All 1,024 entries matched at the end. On ``86d7d85``, before the read after
priming, the counts were three reads fewer per bank.

Faulty copies
-------------

Two patches in ``tests/cases/`` make faults that the rule forbids. Both
fail on both routes with the same lines.

``bank_reads_write_read_late.patch`` reads one edge late after a write
(made again for the current RTL, with the same first lines)::

    bank_reads: error at 6255.0 ns, edge 834, bank 0: no access, expected for the read after a write
    bank_reads: error at 6262.5 ns, edge 835, bank 0: read of entry 127 that no rule asks for
    bank_reads: error at 6667.5 ns, edge 889, bank 0: coefficients d001a5a50090, release 1.0 holds c0005a5a007f
    bank_reads: FAIL 90 errors: 63 enable, 0 read, 0 write, 23 coefficient register, 0 register clock, 0 lane_valid, 4 count

``bank_reads_phase_read_late.patch`` compares the last read address with
the lane input register's phase instead of the pins::

    bank_reads: error at 3412.5 ns, edge 455, bank 0: no access, expected for a phase change
    bank_reads: error at 3412.5 ns, edge 455, bank 0: phase change to 68 not read on the edge after
    bank_reads: FAIL 242 errors: 117 enable, 59 read, 0 write, 59 coefficient register, 0 register clock, 0 lane_valid, 7 count

With both faults the coefficient registers differ from release 1.0 as well,
after a write only when the entry written is not the one in use.

Mutants
-------

Sign-off's function checks were run on ``7634705`` (the same bank logic as
the current RTL).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/trg_lane.toml --only design,bench,coverage,mutants``
     - PARTIAL, all four passed, 28 of 30 and 17 of 20 mutants caught
   * - ``signoff run signoff/lluta_trg.toml --only design,bench,coverage,mutants``
     - PARTIAL, all four passed, 29 of 30 and 17 of 20 mutants caught

Release 1.0 left one survivor at each level (``runs/mutants.rst``). This
RTL leaves five at the partition and four at the top. All but the top's
mutant 26, which release 1.0 already left, are in the new logic of
``coef_bank``. ``tests/cases/make_bank_mutants.py`` writes each of the
bank's survivors as a patch in ``tests/cases/`` that changes only the bank
named, and mutant 26 has a patch of its own. The test fails on every one.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Errors of the test
   * - partition
     - 8
     - bank 0, coefficient clock gate's test enable stuck at 1
     - 3,667 register clock
   * - partition
     - 15
     - bank 3, ``loaded`` inverted
     - 3,948 register clock, 69 coefficient register
   * - partition
     - 95
     - bank 2, ``primed`` stuck at 0
     - 5,196 enable, 1 count
   * - partition
     - 97
     - bank 1, the value that sets ``primed`` inverted
     - 5,198 enable, 1 count
   * - partition
     - 106
     - bank 2, ``reading`` stuck at 0 as the condition of ``last_address``
     - 3,601 enable, 16 read, 1,562 coefficient register, 3,599 register
       clock, 2 count
   * - top
     - 98
     - bank 0, ``reading && valid`` stuck at 1 as the condition of
       ``primed``
     - 246 enable
   * - top
     - 104
     - bank 3, ``!primed || changed || write_request`` stuck at 1
     - 5,195 enable, 1 count
   * - top
     - 112
     - bank 1, ``loaded`` inverted
     - 3,948 register clock, 66 coefficient register
   * - top
     - 26
     - stage 2 of the partition's sample-reset synchronizer without its
       asynchronous reset
     - 9 enable, 5 read, 6 coefficient register

The first version of the test passed on a held-open gate (mutant 8 of the
first draw), because a gate held open loads the unchanged macro output, so
the coefficients stay right. The check of the register's clock was added
for it. Mutant 26 moves the reset one edge later, which shows only when a
bank must read on that edge. The resets in the gap and on a phase load were
added for it, so the partition test now catches the survivor that release
1.0 listed.

Open points
-----------

* Mutants 95, 97, 104 and 98 add or drop reads only, and 8, 15 and 112
  change only the register's clock, while the coefficients stay those of
  release 1.0. Only this test sees them, so the sign-off bench, which sees
  the ports alone, will keep leaving such survivors. This test is not part
  of sign-off, and an extra bench may not reach inside the design.
* The write edge is checked against the loader's request at the bank's
  port, because the plan fixes the crossing's latency only loosely. The
  frame-to-write bound of 40 edges is the test's own.
* Not exercised: a write that takes the read of the first valid word after
  a reset, a reset asserted with a write pending, a ring reset, a reset
  asserted at another time than 2 ns after a rising edge, ``scan_en`` high,
  other tap counts (the probes name the 48-bit macro) and other lanes.
