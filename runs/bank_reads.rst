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

On ``86d7d85`` both routes pass. The simulator's run gave these counts (the
valid words are random, so Verilator's differ by one or two).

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
     - 3 (248)
     - 15 of 15
     - 8 (1, 7)
     - 8
     - 1,600
     - 3,923
   * - 1
     - 3 (246)
     - 14 of 14
     - 9 (2, 7)
     - 9
     - 1,600
     - 3,923
   * - 2
     - 3 (248)
     - 16 of 16
     - 8 (2, 6)
     - 8
     - 1,600
     - 3,923
   * - 3
     - 3 (248)
     - 16 of 16
     - 9 (3, 6)
     - 9
     - 1,600
     - 3,923

After the power-up reset every bank read on 9 edges, after the long gap on
148 (146 for bank 1, whose gap held a write), and after the short reset on
one edge, until the first valid word. ``lane_valid`` was checked on 3,808
words, 28 of them dropped by a write. All 1,024 entries matched at the end.

Faulty copies
-------------

Two patches in ``tests/cases/`` make faults that the rule forbids. Both
fail on both routes with the same lines.

``bank_reads_write_read_late.patch`` reads one edge late after a write::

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

Sign-off's function checks were run on ``86d7d85`` with 4 threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/trg_lane.toml --only design,bench,coverage,mutants``
     - PARTIAL, all four passed, 27 of 30 and 17 of 20 mutants caught
   * - ``signoff run signoff/lluta_trg.toml --only design,bench,coverage,mutants``
     - PARTIAL, all four passed, 28 of 30 and 18 of 20 mutants caught

Release 1.0 left one survivor at each level (``runs/mutants.rst``). This
RTL leaves six at the partition and four at the top. All but the top's
mutant 26, which release 1.0 already left, are in the new logic of
``coef_bank``. Each was made into a patch in ``tests/cases/`` that changes
only the bank named, and each makes the test fail on both routes.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - First error of the test
   * - partition
     - 8
     - bank 0, coefficient clock gate's test enable stuck at 1
     - register clocked without an access on the edge before
   * - partition
     - 15
     - bank 3, ``loaded`` inverted
     - register clocked without an access on the edge before
   * - partition
     - 21
     - bank 1, ``reading`` stuck at 0 in ``primed_next``
     - read that no rule asks for
   * - partition
     - 91
     - bank 1, ``primed_next`` inverted
     - macro enable unknown (Verilator, expected read missing)
   * - partition
     - 93
     - bank 2, ``primed`` stuck at 0
     - read that no rule asks for
   * - partition
     - 107
     - bank 2, ``reading`` stuck at 0 as the condition of ``last_address``
     - macro enable unknown (Verilator, read that no rule asks for)
   * - top
     - 6
     - bank 3, ``valid`` stuck at 1 in ``primed_next``
     - expected read of the run after reset missing
   * - top
     - 102
     - bank 1, ``reading && valid`` inverted in ``primed_next``
     - macro enable unknown (Verilator, expected read missing)
   * - top
     - 111
     - bank 1, ``loaded`` inverted
     - register clocked without an access on the edge before
   * - top
     - 26
     - stage 2 of the partition's sample-reset synchronizer without its
       asynchronous reset
     - macro enable unknown after power-up (Verilator, read on the edge
       after the reset asserts)

The first version of the test passed on mutant 8 and, in Verilator, on
mutant 26. A gate held open loads the unchanged macro output, so the
coefficients stay right. The check of the register's clock was added for
it. Mutant 26 moves the reset one edge later, which shows only when a bank
must read on that edge. The resets in the gap and on a phase load were
added for it.

Open points
-----------

* Mutants 21, 93 and 107 (in two states), 6 and 102 add reads only, and
  the coefficients stay those of release 1.0. Only the read rule sees them,
  so the sign-off bench, which sees the ports alone, will keep leaving such
  survivors. This test is not part of sign-off.
* The write edge is checked against the loader's request at the bank's
  port, because the plan fixes the crossing's latency only loosely. The
  frame-to-write bound of 40 edges is the test's own.
* Not exercised: a write that takes the read of the first valid word after
  a reset, a reset asserted with a write pending, a ring reset, a reset
  asserted at another time than 2 ns after a rising edge, ``scan_en`` high,
  other tap counts (the probes name the 48-bit macro) and other lanes.
