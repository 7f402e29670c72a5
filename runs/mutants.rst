Surviving mutants
=================

The sign-off's mutant check passed at both levels but left one survivor at
each. At the top, stage 2 of ``u_lane0``'s sample-reset synchronizer
without its asynchronous reset (mutant 26) passed every run. At the
partition, the enable of bank 3 stuck at 1 (mutant 104) did the same. The
design was not changed for either. This record gives the test that was
added, how its checks were seen to fail, and why both mutants still
survive.

Runs
----

Each run used the RTL and bench of the commit named, with 4 threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Result
   * - ``signoff run signoff/lluta_trg.toml --only mutants --out build/signoff/top.mutants.before``
     - ``52d37de``
     - PASS, survivor 26
   * - ``signoff run signoff/trg_lane.toml --only mutants --out build/signoff/lane.mutants.before``
     - ``52d37de``
     - PASS, survivor 104
   * - ``signoff run signoff/lluta_trg.toml --only design --out build/signoff/top.design``, and the same for ``trg_lane``
     - ``6b92639``
     - PASS at both levels
   * - ``signoff run signoff/lluta_trg.toml --only bench,coverage,mutants --out build/signoff/top.function``
     - ``6b92639``
     - PASS, 12 runs, survivor 26
   * - ``signoff run signoff/trg_lane.toml --only bench,coverage,mutants --out build/signoff/lane.function``
     - ``6b92639``
     - PASS, 12 runs, survivor 104
   * - ``make bench``, ``make bench-sim``
     - ``6b92639``
     - all 12 runs pass in Verilator (about 2.6 s) and in the simulator

Gate-level simulation was not run in these runs, because their build
folder held no netlists. The release run's ``gatesim`` check later ran all
twelve runs, ``reset_assert`` among them, on the routed netlists of both
levels and passed with 24 of 24 items at each (``runs/release_1_0.rst``).

The new run
-----------

The other runs let ``math_valid`` take up to three cycles to fall after
``rst_smp_n``, so they never looked at the outputs before the next
``clk_smp`` edge. The run ``reset_assert`` asserts ``rst_smp_n`` in valid
traffic 0.5 ns after a rising edge, 1 ns before the next one, at a falling
edge, and with ``clk_smp`` held low. Each time it checks, 0.5 ns after the
fall and before any ``clk_smp`` edge, that ``math_valid``, ``trig_valid``,
``trig_hit`` and ``trig_position`` are 0, and then reads ``STATUS`` of all
five nodes through the ring and checks that ``STATUS[1]`` is 1. With
``clk_smp`` stopped, the outputs are checked again after the reads. The
run ends each case by releasing the reset and checking the traffic that
follows against the model. These are the rules of the plan, section
Resets.

Both checks were seen to fail on a copy of the RTL in ``build/mutants``
whose top synchronizer (``u_clock_reset.u_smp_reset``) had no asynchronous
reset on stage 2. The runs ``resets`` and ``workload`` passed on that copy::

    MISMATCH rst_smp_n t=6979850: 0.5 ns after rst_smp_n fell 0.50 ns after a rising edge: math_valid 1 trig_valid 1 trig_hit 01100100 trig_position 010110110, all must be 0
    MISMATCH rst_smp_n t=11955600: 0.5 ns after rst_smp_n fell, clk_smp stopped: math_valid 1 trig_valid 1 trig_hit 01100011 trig_position 000100100, all must be 0
    MISMATCH node 1 t=12326200: clk_smp stopped: STATUS 000, status 1, the in-reset bit must read 1
    BENCH FAIL 14 mismatches in 5524 checks

A copy of the bench that forced ``u_lane1``'s in-reset flag clear during
the stopped-clock reads failed on node 2 alone::

    MISMATCH node 2 t=12376200: clk_smp stopped: STATUS 100, status 1, the in-reset bit must read 1
    BENCH FAIL 2 mismatches in 5524 checks

Why the two mutants survive
---------------------------

The sign-off's design check refuses a bench that reaches inside the
design. Both a hierarchical reference to a bank's enable and checkers bound
into ``trg_lane`` and the bank macro were tried and refused::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/lluta_trg_tb.sv:1417 bind trg_lane, tb/lluta_trg_tb.sv:1418 bind RM_IHPSG13_1P_256x48_c2_bm_bist

The bench therefore sees the top's ports alone, at both levels, and
neither mutant changes anything there that the specification gives.

Mutant 26 makes ``u_lane0`` clear ``lane_valid`` and its loader's
acknowledge one ``clk_smp`` edge late, and its banks' enables one edge
later. The top's own synchronizer clears ``math_valid`` and every valid bit
of the top at once, and ``lane_valid`` enters the top only at that edge,
which the top's valid bits ignore in reset. The plan now says so (Resets).
The acknowledge reaches ``STATUS[0]`` of node 1 only through the ring
side's synchronizer, and the specification gives no time for that bit
under a reset. That was read from the RTL and not simulated.

Mutant 104 leaves bank 3 reading while the sample side is in reset, where
the design leaves it idle. The plan now states that rule with its reason,
the read energy in the macro's Liberty (Coefficient loading), but it can
only be checked at the macro's pins. During the reset the bank address
stays at the last read's phase, because the shadow does not load while the
top is in reset and a load just after the top's release reaches the bank
address only after the partition's. So the extra reads return what the
macro already shows, except after a loader write in the last enabled
cycle, whose write-through leaves the written entry on the output. Then
only ``math_data`` of words whose bank read falls in the reset changes.
Those words are invalid, and the plan leaves their math values undefined
(Outputs).

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Survivor
   * - ``lluta_trg``
     - all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 26, ``u_lane0.u_smp_reset_sync.stage2`` never reset
   * - ``lluta_trg``
     - control
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     -
   * - ``trg_lane``
     - all
     - 30 of 30 (100%)
     - 30 of 30 (100%)
     -
   * - ``trg_lane``
     - control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 104, ``g_bank[3].u_coef_bank.enable`` stuck at 1

Lines and branches stay at 100% at both levels, 450 and 140 at the top, 140
and 43 at the partition. Both survivors stay listed here.

The bound checkers that the design check refused do catch both. Built
outside the project on copies of the RTL with each fault, ``u_lane0``'s
stage 2 without reset and bank 3's enable held at 1 in reset, they gave::

    MISMATCH lluta_trg_tb.dut.u_lane0.u_reset_check t=6979850: lane_valid 1 with rst_smp_n low and no clk_smp edge since
    MISMATCH lluta_trg_tb.dut.u_lane0.g_bank[3].u_coef_bank.g_wide.u_sram.u_macro.u_enable_check t=6990100: A_MEN 1 A_WEN 0 after a clk_smp edge in rst_smp_n
    stage2 reset_assert: BENCH FAIL 20 mismatches in 9444 checks
    enable reset_assert: BENCH FAIL 976 mismatches in 9444 checks

They stay out of the bench as long as the sign-off bench may not reach
inside the design.

Release 1.1
-----------

The bank logic of release 1.1 (``rtl_freeze.rst``) brings mutants of its
own into the draw. On ``7634705`` sign-off's mutant check passed at both
levels with these survivors (``runs/bank_reads.rst`` gives each).

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught
     - Survivors
   * - ``lluta_trg``
     - all
     - 29 of 30
     - 26, ``u_lane0.u_smp_reset_sync.stage2`` never reset
   * - ``lluta_trg``
     - control
     - 17 of 20
     - 98, 104 and 112, in ``coef_bank``
   * - ``trg_lane``
     - all
     - 28 of 30
     - 8 and 15, in ``coef_bank``
   * - ``trg_lane``
     - control
     - 17 of 20
     - 95, 97 and 106, in ``coef_bank``

Release 1.0's mutant 104 (bank 3's enable held at 1 in reset) is no longer
drawn, since that expression changed. The bank's survivors change only how
often a bank reads or when its coefficient register is clocked, and leave
every port of the design as release 1.0 had it. The partition test
``make check-bank-reads``, which may probe inside the design because it is
not the sign-off bench, fails on a patch of each of them and on mutant 26
(``tests/cases/bank_reads_*mutant_*.patch``). They stay listed as
survivors of sign-off's check.
