Own checks
==========

The sign-off command leaves some things to the project: a four-state
simulation after reset of the RTL and of the spare flip-flops in the final
netlists, the scan chains, the layout targets it does not judge, timing
across the hierarchy, the equivalence of the final netlists, the top's pins
against release 1.3, and reports on the hold cells, the SRAM paths, the
flow's hold slack and the cell classes. Each has a make rule and prints its
progress as it runs. The checks end in a line that says PASS or FAIL, the
reports end in their tables or in a FAIL line, and every rule exits
non-zero on failure. A missing input, a crash or a line it can't read is a
failure. Outputs go to ``build/checks/`` and ``build/equiv/``. You run one
with its rule, or all with ``make own-checks``, which ``make signoff`` runs
last. The results below are those of release 2.0's development build (run
33 in ``runs/runs.rst``), whose ``make -k own-checks`` passed every rule
with ``clk_smp`` at 6.666 ns. ``make own-checks-change`` runs the same
checks on a changed top (``doc/metal_change.rst``, section Own checks of a
change), and ``runs/width_outside.rst`` (section Own checks) gives their
results on release 1.3's change ``width_outside``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reads
     - Result in run 33
   * - ``make check-four-state``
     - the RTL (``rtl/rtl.f``), the kit's SRAM models
     - PASS, 2,650 ``clk_smp`` and 342 ``clk_ring`` cycles checked, with
       116, 110 and 120 triggers in the three traffic phases
   * - ``make check-four-state-spares``
     - both final netlists, the kit's cell and SRAM models
     - PASS, the partition's 19 and the top's 110 spare flip-flops (its own
       34 and the partitions') reset before the first clock edge and known,
       201 checks at each level
   * - ``make check-bank-reads``
     - the RTL, the kit's SRAM models
     - PASS, 256 entries of 4 banks compared and none differing,
       ``lane_valid`` checked on 4,018 words (``runs/bank_reads.rst``)
   * - ``make check-scan``
     - both placed netlists and DEFs, both routed DEFs with the shift
       constraints
     - PASS, every chain flushed (1,059 to 1,062 flip-flops and 1,084 on
       ``clk_ring`` at the top), capture equal to the reference at 12 clock
       phases, ``scan_en`` tree 24.70 ns against 53.3 ns, 1,363 and 3,060 D
       pins untimed in shift, each of a shifting scan flip-flop
   * - ``make check-targets``
     - each level's final DEF, both sign-off reports
     - PASS, hold cells 0.60% and 2.72% (the top's target 3.3%), channels
       20.16 um, IR drop 0.28% in all, the spares within 187.9 um of
       every cell at both levels and 2.36% and 2.66% of the cell area,
       power 16.15 mW for the partition and 133.29 mW for the top with its partitions
   * - ``make check-flat-timing``
     - both sign-off runs' netlists and parasitics
     - PASS, worst setup +0.329 ns and hold +0.046 ns
   * - ``make equiv-lane-final``, ``make equiv-top-final``
     - both final netlists and the RTL
     - PASS, equivalent
   * - ``make report-hold-modes``
     - both sign-off runs' databases and parasitics
     - PASS, all 142 and 662 hold cells on a timed path
   * - ``make report-offset-paths``
     - both sign-off runs' databases and parasitics
     - PASS, all four slacks of every SRAM at both corners, the least
       +0.129 ns
   * - ``make report-hold-gap``
     - both finished levels, both sign-off runs' timing tables
     - PASS, the flow at most 0.0015 ns above sign-off at sign-off's 300
       worst fast endpoints of each mode
   * - ``make report-cell-classes``
     - every stage of both levels and the synthesized netlists
     - PASS, every cell classed, the spares in class ``spare`` from
       ``3_gplace`` on
   * - ``make check-top-pins``
     - the top's final DEF, release 1.3's pin list
     - PASS, die area and 476 pin shapes (435 pins) as in
       ``tests/cases/lluta_trg_pins_release_1_3.txt``

Four-state simulation
---------------------

The testbench ``tests/four_state/four_state_tb.sv`` runs the top's RTL in
the simulator in four states, with the kit's SRAM models under
``-DFUNCTIONAL`` and the bench's models of ``sg13g2_slgcp_1`` and
``sg13g2_mux2_2`` (``tb/cells/``). ``clk_smp`` runs at 6.666 ns and
``clk_ring`` at 50 ns, with ``scan_mode`` and ``scan_en`` low. The run
asserts both resets, releases them, loads entry 0 of all 16 coefficient banks through the
ring, runs 600 cycles of valid words (a square wave on channel A that
triggers every fifth word), then asserts ``rst_smp_n`` alone and
``rst_ring_n`` alone in mid-traffic, each followed by 600 cycles of traffic.

At every falling edge of its clock the testbench checks that ``math_valid``,
``trig_valid``, ``trig_hit`` and ``trig_position`` (``clk_smp``),
``ring_out_valid`` and ``ring_out_status`` (``clk_ring``) and ``scan_out``
hold neither X nor Z. A domain's outputs are skipped while its own reset is
asserted and for six cycles after the pin rises, which covers the two
synchronizer edges, the partition's own reset register and the output
register. Each traffic phase must also give at least one trigger, so that
``trig_hit`` and ``trig_position`` are seen with real values. In the same
cycles it checks ``math_data`` whenever ``math_valid`` is high, and every
bank's ``A_MEN`` and the enable of its coefficient register's clock gate in
all four partitions, so that a bank that never leaves an unknown state after
reset fails (review case P3 in ``doc/design_review.rst``).

Entry 0 is loaded before any valid word, because the banks' contents are
unknown at power-up and every bank reads entry 0 with zero deskew and
corrections. Without it, valid words would carry unknown math values, which
is the user's matter and not a reset fault.

In run 33 the run gives::

    four_state: both resets released at 220.4 ns
    four_state: coefficients loaded at 5400.0 ns
    four_state: traffic: 116 triggers in 600 cycles
    four_state: traffic after rst_smp_n: 110 triggers in 600 cycles
    four_state: traffic after rst_ring_n: 120 triggers in 600 cycles
    four_state: 2650 clk_smp and 342 clk_ring cycles checked
    four_state: PASS
    check-four-state: PASS

The failing runs below were made with ``clk_smp`` at 7.5 ns and were not
repeated in run 33, although both patches still apply to the RTL. At commit
``49f29e7`` the check was seen to fail on a patch that holds
``trig_position`` in a register without reset, loaded only on a trigger::

    make check-four-state FOUR_STATE_PATCH=tests/cases/four_state_position_held.patch

    four_state: 270.0 ns after both resets: trig_position is xxxxxxxxx
    four_state: FAIL 706 unknown outputs or faults
    check-four-state: FAIL (exit 1, log build/checks/four_state/run.log)

At commit ``c00ac0b`` it failed on a copy whose banks are never primed,
so that their enable compares an unknown last address::

    make check-four-state FOUR_STATE_PATCH=tests/cases/four_state_unprimed_bank.patch

    four_state: 262.5 ns after both resets: bank A_MEN is xxxxxxxxxxxxxxxx
    four_state: 262.5 ns after both resets: bank coefficient gate is xxxxxxxxxxxxxxxx
    four_state: FAIL 1371 unknown outputs or faults

The first form of the primed flag, an expression of the read and
``win_valid``, failed the same way on the design itself, because
``win_valid`` is unknown in a four-state run until the shadow's first load.

In run 33 the run took under a second, going by the times of its file list
and log.

Spare flip-flops through reset
------------------------------

The spare flip-flops are added by the flow and are not in the RTL, so
``make check-four-state-spares`` runs the final netlists in the simulator
in four states: ``build/trg_lane/7_finish/trg_lane.v`` alone, then
``build/lluta_trg/7_finish/lluta_trg.v`` with its four partitions. The
kit's cell models (``sg13g2_stdcell.v`` and ``sg13g2_udp.v``) run without
their specify blocks, with the SRAM models of the RTL run.
``tests/four_state/spare_probes.py`` finds every ``spare_<NN>_dff`` at the
top and in each partition copy and writes the device's instance and a probe
of each flip-flop's ``Q`` and ``RESET_B`` to
``build/checks/four_state_spares/<level>/spare_probes.svh``, which the
testbench ``tests/four_state/four_state_spares_tb.sv`` includes. Every input
but the clocks and resets is held at 0, as the RTL bench holds it at its
start, so ``scan_mode`` and ``scan_en`` are low. Every flip-flop starts
unknown.

.. list-table::
   :header-rows: 1

   * - Phase
     - Stimulus
     - Check
   * - resets without clocks
     - both resets low from time 0, clocks stopped for 20 ns
     - every spare's ``RESET_B`` is 0 and its ``Q`` is known
   * - resets with clocks
     - 4 cycles of ``clk_ring`` at 50 ns and ``clk_smp`` at 6.666 ns
     - ``Q`` known at every falling edge of either clock
   * - after both resets
     - ``rst_ring_n`` released, ``rst_smp_n`` 17.3 ns later, then 20
       ``clk_ring`` cycles
     - ``Q`` known at every falling edge of either clock

The first check is made before any clock edge on purpose. A spare's ``D`` is
tied low and ``scan_en`` is low, so the first edge loads a 0 whether or not
the reset reaches the flip-flop, and only a check without clocks shows the
reset. The rule also fails when a netlist is missing or holds no spare
flip-flop. In run 33 both runs took under two seconds, the top with its
four partitions included, so no partition is replaced by a box.

It failed on both levels of commit ``79c0701``, with ``clk_smp`` at 7.5 ns.
All 19 spare flip-flops of the partition and 32 of the top's 34 have
``RESET_B`` on a tie-high net of the clock stage (``tie_split_net_1005`` for
the partition's ``spare_00_dff``), so the reset never reaches them. The
top's two spares on ``clk_ring`` are reset::

    make check-four-state-spares

    four_state_spares: 20.0 ns resets without clocks: spare_00_dff RESET_B is 1
    ...
    four_state_spares: 19 of 19 spare flip-flops not reset before the first clock edge
    check-four-state-spares: trg_lane FAIL (exit 1, log build/checks/four_state_spares/trg_lane/run.log)
    ...
    four_state_spares: 108 of 110 spare flip-flops not reset before the first clock edge
    check-four-state-spares: lluta_trg FAIL (exit 1, log build/checks/four_state_spares/lluta_trg/run.log)

The flow takes a domain's reset as the ``RESET_B`` net that most of its
flip-flops share at global placement. Most registers have no reset and
hold ``RESET_B`` high, so that net is the tie-high tree, which the clock
stage then splits into ties of their own. The spares' ``Q`` is known after
the first clock edge all the same. The flow now leaves the tied-high
resets out (commit ``24771da``), so that each spare takes its domain's
synchronized reset. In run 33 the check passes on both levels::

    four_state_spares: 0 of 19 spare flip-flops not reset before the first clock edge
    four_state_spares: 201 checks of 19 spare flip-flops, 0 faults
    check-four-state-spares: trg_lane PASS
    ...
    four_state_spares: 0 of 110 spare flip-flops not reset before the first clock edge
    four_state_spares: 201 checks of 110 spare flip-flops, 0 faults
    check-four-state-spares: lluta_trg PASS
    check-four-state-spares: PASS

``tests/cases/spare_reset.py`` writes copies of the partition's netlist for
the passing and the failing case. With ``--rewire`` each spare moves to the
``RESET_B`` net that most of its domain's flip-flops with a reset share, and
the partition passes. At the top, four such partitions leave only the top's
own 32 spares failing. With ``--tie-high`` one spare moves to a new
``sg13g2_tiehi`` as well, and the partition fails on that one alone. These
lines come from the partition of commit ``340c028``, with ``clk_smp`` at
7.5 ns::

    python3 tests/cases/spare_reset.py build/trg_lane/7_finish/trg_lane.v build/checks/bad/trg_lane_spares_reset.v --rewire
    make four-state-spares-lane FOUR_STATE_SPARES_LANE=build/checks/bad/trg_lane_spares_reset.v

    four_state_spares: 0 of 19 spare flip-flops not reset before the first clock edge
    four_state_spares: 181 checks of 19 spare flip-flops, 0 faults
    check-four-state-spares: trg_lane PASS

    python3 tests/cases/spare_reset.py build/trg_lane/7_finish/trg_lane.v build/checks/bad/trg_lane_spare_07_high.v \
      --rewire --tie-high spare_07_dff
    make four-state-spares-lane FOUR_STATE_SPARES_LANE=build/checks/bad/trg_lane_spare_07_high.v

    four_state_spares: 20.0 ns resets without clocks: spare_07_dff RESET_B is 1
    four_state_spares: 20.0 ns resets without clocks: spare_07_dff Q is x
    four_state_spares: 1 of 19 spare flip-flops not reset before the first clock edge
    check-four-state-spares: trg_lane FAIL (exit 1, log build/checks/four_state_spares/trg_lane/run.log)

``make four-state-spares-lane`` and ``make four-state-spares-top`` run one
level each, and ``FOUR_STATE_SPARES_LANE`` and ``FOUR_STATE_SPARES_TOP`` name
other netlists.

A change can use a spare flip-flop without a reset: its ``D`` leaves the
group's tie and its ``RESET_B`` goes to a tie-high net. The probe script
marks such a flip-flop, and the testbench checks its ``Q`` from the first
rising edge of its own clock after both resets and counts a fault if no
such edge comes. A spare whose ``D`` is still tied keeps every rule, so the
failing case above fails as before, and the base runs print the same
lines.

Scan
----

``scripts/check_scan_chains.py`` traces every chain through the netlist from
``scan_in[k]`` to ``scan_out[k]``, through buffers and inverters, lockup
latches and, at the top, through ``u_lane0`` to ``u_lane3``. It fails if a
chain branches, stops or ends at another port, or if a scan flip-flop is on
no chain. The cell models are generated from the kit's typical Liberty by
``scripts/check_scan_models.py``, all but the clock gate, whose model is the
four-state one. The testbench ``tests/scan/scan_tb.sv`` runs in Verilator.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``trg_lane``
     - ``lluta_trg`` (top segment + 4 partitions)
   * - 0, 2, 3, 4, 6
     - 176
     - 1,062 (358 + 4 x 176)
   * - 1, 5
     - 175
     - 1,059 (359 + 4 x 175)
   * - 7 (``clk_ring``)
     - 133
     - 1,084 (552 + 4 x 133)
   * - all
     - 1,363
     - 8,512 (3,060 + 4 x 1,363)

The table gives run 33's chains, none of them inverting.

Both levels hold ``scan_en`` (and ``scan_mode`` at the top) at 1 and shift
at 40 ns from a random start state. Each chain takes a marker that carries
its number, then 0011 repeated. Every bit must leave ``scan_out[k]``
exactly one chain length after it entered. In run 33 the flush compared
429 bits of the partition in 224 cycles and 544 bits of the top in 1,132
cycles, with no mismatch.

The capture test loads a pseudo-random pattern, with the reset
synchronizers loaded inactive, drops ``scan_en`` with ``scan_clk`` low and
``scan_in[7]`` selecting the domain, waits 1.2 us, raises ``scan_en`` and
unloads. The expected response comes from the same netlist with two ideal
pulses at the domain's clock port and ``scan_mode`` low during capture. The
clock controllers then run at six phases of ``clk_smp`` (0 to 5.7 ns) and
six of ``clk_ring`` (0 to 41.7 ns) against ``scan_clk``. Every run must
count two pulses at its own root and none at the other, and unload exactly
the reference.

.. list-table::
   :header-rows: 1

   * - Capture
     - Bits changed by the reference
     - Phases equal to it
   * - ``clk_smp``
     - 3,422 on chains 0 to 6, 0 on chain 7, none unknown
     - 6 of 6, 2 pulses each
   * - ``clk_ring``
     - 185 on chain 7, 0 on chains 0 to 6, none unknown
     - 6 of 6, 2 pulses each

The ``scan_en`` tree is timed in OpenROAD from the placed DEFs at the slow
corner on placement estimates, with ``scan_en`` as the only start point.
The partition's latest sink is added to the top's arrival at its pins.
Run 33 gives:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Latest arrival (ns)
   * - top, scan enables of 3,072 flip-flops and gates
     - 9.55
   * - top, 610 resets held off in shift
     - 12.56
   * - top, 2 clock multiplexer selects
     - 8.45
   * - top, other logic behind the resets (147 sinks)
     - 24.70
   * - 12 partition pins (12.426), then the partition's own tree (6.425)
     - 18.85
   * - wait of the controllers, 8 ``clk_smp`` cycles
     - 53.3

The partition's tree reaches the scan enables of 1,368 sinks by 6.425 ns,
its 29 resets by 5.155 ns and 12 other sinks by 2.882 ns.

The failing runs below come from commit ``49f29e7``, with ``clk_smp`` at
7.5 ns. The check was seen to fail on a copy of the partition's netlist
with one scan enable tied low (``g_position[0].u_math_unit.result[12]``,
chain 3)::

    sed '48039s/\.SCE(net580)/.SCE(1'"'"'b0)/' build/trg_lane/placed.v > build/checks/bad/placed_sce_low.v
    make check-scan SCAN_LANE_NETLIST=build/checks/bad/placed_sce_low.v

    check-scan: trg_lane: chain 3 cycle 169: scan_out 0, expected 1
    check-scan: trg_lane: flush compared 425 bits, 27 mismatches
    check-scan: lluta_trg: flush compared 725 bits, 60 mismatches
    check-scan: capture in clk_ring: FAIL the reference response does not come from clk_ring alone
    check-scan: FAIL

It also failed on a copy of the top's netlist in which the enable of the
``clk_smp`` controller's clock gate is tied high, so that the gate never
closes::

    sed '45272s/\.GATE(_00775_)/.GATE(1'"'"'b1)/' build/lluta_trg/4_place/lluta_trg.v > build/checks/bad/lluta_trg_gate_open.v
    make check-scan SCAN_TOP_NETLIST=build/checks/bad/lluta_trg_gate_open.v

    check-scan: capture in clk_smp at phase 0.0 ns: 160 pulses on clk_smp, 0 on clk_ring, 2759 bits differ
    check-scan: capture in clk_ring at phase 0.0 ns: 160 pulses on clk_smp, 2 on clk_ring, 3554 bits differ
    check-scan: FAIL

The line numbers in both commands fit the netlists of that commit's build
only. In run 33 the models took 30 s (partition) and 169 s (top) to build
on 4 threads.

``make check-scan`` copies the partition's placed netlist to
``build/trg_lane/placed.v`` first whenever the placement is newer (commit
``47b8d05``), as it did in run 33, so the check reads the latest
placement. Before that commit the copy could lag the layout. At commit
``49f29e7`` the check passed on the newer placement as well (the partition
that registers its sample reset twice), with chains of 168, 167 and 131,
capture equal at every phase and a ``scan_en`` tree of 24.84 ns.

Since the shift constraints leave the D pins of the scan flip-flops
untimed, the check also reads each level's routed DEF with its shift SDC
and proves that every D pin left untimed belongs to a scan flip-flop whose
SCE follows ``scan_en`` high, that sits on a chain and that only
``scan_clk`` clocks, and that every such flip-flop is excepted.
``SCAN_SHIFT_PATCH`` applies a patch to a copy of the constraints. In run
33 ``scan_en`` reaches the SCE pins of 1,363 and 3,060 scan flip-flops high
through 289 and 591 buffers and inverters, and the proof passes at both
levels::

    check-scan: scan_en: trg_lane: PASS 1363 D pins untimed in shift, every one of a shifting scan flip-flop, and no other
    check-scan: scan_en: lluta_trg: PASS 3060 D pins untimed in shift, every one of a shifting scan flip-flop, and no other

``runs/shift_d_pins.rst`` gives the part's first results and its failure on
``tests/cases/shift_d_every_flip_flop.patch``.

Layout targets
--------------

``scripts/check_targets.py`` reads each level's ``final.def``, or the DEF of
its latest stage, with the LEFs. Hold cells are those the flow's
hold repair named ``hold<n>`` or listed in ``reports/hold_cells*.txt``, and
cell area is that of the level's own standard cells with a signal pin, as
``doc/floorplan.rst`` (section Hold buffers) defines the share. A cell
counts when its LEF class is CORE and one of its pins is neither POWER nor
GROUND, so fill, decap and tap cells, the SRAMs and the partitions are left
out. The figures agree with the flow's own summary after its last stage.

The hold share was once given as 5.34% at the top (18,463 of 345,738 um2 in
``runs/route_top.rst``) and as 2.80% by this check. Both are right for the
build they came from: 5.34% is run 16, and 2.80% is the release build of
``8ed88e5``, whose 9,495 um2 of hold cells over 338,808 um2 the flow's
summary and sign-off's ``cell_area_um2`` give alike. Neither layout holds a
decap cell, so the denominator is the same with either definition.

With the stated definition the check was seen to fail on a copy of run 18's
partition DEF in which every third cell carries a hold cell's name::

    awk 'BEGIN{n=90000} /^COMPONENTS/{c=1} /^END COMPONENTS/{c=0}
         c && $1=="-" && $3 ~ /^sg13g2_/ && (k++ % 3)==0 {$2="hold" n++} {print}' \
      build/trg_lane/final.def > build/checks/bad_targets/trg_lane.def
    python3 scripts/check_targets.py --trg_lane-def build/checks/bad_targets/trg_lane.def

    check-targets: FAIL trg_lane hold_share: 5182 hold cells, 70963 of 206642 um2 of cells with signal pins, 34.34% (limit 10%, ...)

Run 33 gives:

.. list-table::
   :header-rows: 1

   * - Target
     - ``trg_lane``
     - ``lluta_trg``
   * - hold cells under 10% of cell area
     - 142 cells, 1,203 of 201,371 um2, 0.60%
     - 662 cells, 8,862 of 325,213 um2, 2.72%
   * - the top's hold cells at most 3.3% (release 1.1)
     -
     - 2.72%
   * - partition utilization, outline for 52%
     - 55.4% of the 784.80 x 1,115.10 um core by cells and banks
     -
   * - channels and end gutters at most 30 um
     -
     - 20.16 um each
   * - static IR drop of both levels within 3%
     - 0.12%
     - 0.17%, 0.28% in all
   * - partition power at most 17.5 mW
     - 16.15 mW
     -
   * - chip power at most 140 mW
     -
     - 68.71 mW of the top's own and 4 x 16.15 mW, 133.29 mW in all

Utilization is reported and not judged, because 52% sizes the outline, and
the floorplan check holds the placed figure to 51% to 56%. The IR drop is
read from ``build/signoff/<level>.full/report.json`` (``TARGETS_LANE_REPORT``
and ``TARGETS_TOP_REPORT`` name others), and the check fails until both
levels give ``ir_drop_pct``. At commit ``49f29e7`` the partition's run gave
no drop, because its ``ir`` check had ended in an error. The netlist that
sign-off writes named the tie cell ``tie_split_0`` and its net alike, which
Yosys refuses.

The same reports give the power at the workload, and release 2.0 caps the
partition at 17.5 mW and the chip at 140 mW. The top's report counts each
partition at a figure that must equal the partition's own run
(``power_counted``). The top's own share is its figure less four times
that count, and the chip's power adds four times the partition's figure to
it (``power_sum``). A report without ``power_mw`` fails the check, and so
does a top report that does not give the partitions' figure. The check also
prints each level's power by group. In run 33::

    check-targets: PASS trg_lane power: 16.15 mW (limit 17.5)
    check-targets: PASS power_counted: the top counts each partition at 16.15 mW, the partition's run gives 16.15 mW
    check-targets: PASS power_sum: top's own 68.71 mW + 4 x 16.15 mW = 133.29 mW (limit 140, sign-off's top figure 133.31 mW)

At commit ``49f29e7`` the check was seen to fail on layouts and reports under
``build/checks/bad/`` and ``tests/cases/``: every buffer, inverter and
delay cell of the partition renamed ``hold<n>``, ``u_lane1`` moved 12 um
east, and drops of 1.4% and 1.7%::

    awk '/^    - [^ ]+ sg13g2_(buf|dlygate|inv)/ { n++; $2 = "hold9" n } { print }' \
      build/trg_lane/final.def > build/checks/bad/trg_lane_hold_buffers.def
    sed 's/- u_lane1 trg_lane + FIXED ( 835680 490980 )/- u_lane1 trg_lane + FIXED ( 847680 490980 )/' \
      build/lluta_trg/final.def > build/checks/bad/lluta_trg_wide_channel.def
    make check-targets TARGETS_LANE_DEF=build/checks/bad/trg_lane_hold_buffers.def \
      TARGETS_TOP_DEF=build/checks/bad/lluta_trg_wide_channel.def \
      TARGETS_LANE_REPORT=tests/cases/ir_drop_partition.json TARGETS_TOP_REPORT=tests/cases/ir_drop_top_high.json

    check-targets: FAIL trg_lane hold_share: 3101 hold cells, 24121 of 205152 um2 of cells, 11.76% (limit 10%, ...)
    check-targets: FAIL lluta_trg channels: west gutter 20.16, u_lane0 to u_lane1 32.16, u_lane1 to u_lane2 8.16, ...
    check-targets: FAIL ir_drop_sum: 1.40% + 1.70% = 3.10% (limit 3%)

With drops of 1.4% and 1.2% (``tests/cases/ir_drop_top.json``) it passes.

Spare cells
~~~~~~~~~~~

The flow adds groups of spare cells (``spare_<NN>_*``) at both levels after
global placement. The check judges three figures at each level:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - ``spare_reach <kind>``
     - the largest Manhattan distance from the centre of a placed standard
       cell to the centre of the nearest spare of the kind
     - 200 um for each of the 15 kinds
   * - ``spare_groups``
     - the groups found in the layout, against the places that global
       placement wrote to ``reports/spare_places.txt``
     - every number from ``00`` up, each group complete and with a tie, as
       many as planned
   * - ``spare_share``
     - the area of every ``spare_*`` cell, ties and diodes included, over the
       level's standard cell area
     - 3%

The kinds are ``dff``, ``inv``, ``nand2``, ``nor2``, ``buf1``, ``and2``,
``or2``, ``xor2``, ``xnor2``, ``mux2``, ``aoi21``, ``oai21``, ``buf4``,
``delay`` and ``diode``. The two inverters of a register group count as
one kind, and so do the two diodes of a gate group. The standard cells are
those of the hold share (LEF class CORE with a signal pin), so fill, decap
and tap cells, the SRAMs and, at the top, the partitions are left out of
both the distance and the area. The spare cells themselves are among the
cells whose distance is measured. A level without spare cells, or a kind
without a spare, fails. Spare cells have signal pins, so they count in the
hold share's denominator like any other cell, the unconnected diodes
included. The top's hold share on the layout below is 2.72% (662 cells,
8,862 of 325,213 um2), against its target of 3.3%.

The figures below come from run 33.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trg_lane``
     - ``lluta_trg``
   * - groups
     - 38 (19 register, 19 gate), as planned
     - 69 (34 register, 35 gate), as planned
   * - farthest cell from a spare
     - 187.9 um (``or2``), 177.8 to 185.3 um for the other kinds
     - 184.3 um (``xor2`` and ``buf4``), 179.5 to 184.0 um for the other
       kinds
   * - spare area
     - 399 cells, 4,757 of 201,371 um2, 2.36%
     - 728 cells, 8,660 of 325,213 um2, 2.66%

It was seen to fail on a copy of an earlier partition's final DEF
(``79c0701``) without group 07, a register group, which
``tests/cases/remove_spare_group.py`` writes::

    python3 tests/cases/remove_spare_group.py build/trg_lane/final.def build/checks/bad/trg_lane_spare_07_removed.def
    make check-targets TARGETS_LANE_DEF=build/checks/bad/trg_lane_spare_07_removed.def

    check-targets: FAIL trg_lane spare_groups: 37 groups (19 gate, 18 register), numbers missing: 07; 38 planned in build/trg_lane/3_gplace/reports/spare_places.txt
    check-targets: FAIL trg_lane spare_reach dff: 18 spares, farthest cell output3013 at 346.6 um from spare_18_dff (limit 200 um)
    check-targets: FAIL trg_lane spare_reach inv: 36 spares, farthest cell output3013 at 327.4 um from spare_02_inv1 (limit 200 um)
    ...
    check-targets: PASS trg_lane spare_share: 392 spare cells with their ties, 4654 of 200847 um2 of cells with signal pins, 2.32% (limit 3%)

The gate kinds kept their reach, because the removed group held none of
them. A level whose latest stage precedes the spares fails as well, as the
top's ``2_pdn`` did at commit ``ad1fb3c``::

    check-targets: FAIL lluta_trg spare_groups: no spare cell in the layout

Flat timing
-----------

``scripts/check_flat_timing.sh`` runs one sta session for each mode
(``func``, ``shift``) and corner (slow, fast), four at a time on one thread
each. A session reads the corner's cell Liberty (the flow's platform copy,
which sign-off reads too) and SRAM Liberty, the partition's and the top's
netlists from ``build/signoff/<level>.full/layout/final.v``, links
``lluta_trg`` flat and reads the top's SPEF and the partition's SPEF once
for each copy with ``read_spef -path``. It applies the top's constraints of
the mode on chip variation with propagated clocks, then the partition's path
exceptions to each copy, so that the crossings inside the partitions keep
their bounds, and reads the parasitics once more. A loaded driver other than
a tie cell without parasitics fails the session.

A missing netlist or parasitics file fails the rule before any session
starts. At commit ``49f29e7`` the partition's ``.full`` run had no netlist,
and the rule gave::

    check-flat-timing: missing build/signoff/trg_lane.full/layout/final.v
    check-flat-timing: FAIL the routed netlists and extracted parasitics of both levels' sign-off runs are needed

In run 33 it passes on both levels' ``.full`` runs, with every loaded
driver annotated. The own runs' figures come from each level's
``report.json``.

.. list-table:: Worst slack in ns in run 33, flat and in each level's own sign-off run
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flat
     - Hold, flat
     - Setup, top alone
     - Hold, top alone
     - Setup, partition alone
     - Hold, partition alone
   * - ``func``
     - slow
     - +0.329
     - +0.131
     - +0.845
     - +0.225
     - +0.181
     - +0.163
   * - ``func``
     - fast
     - +2.303
     - +0.046
     - +2.359
     - +0.044
     - +0.707
     - +0.041
   * - ``shift``
     - slow
     - +2.223
     - +0.230
     - +2.223
     - +0.230
     - +8.740
     - +0.173
   * - ``shift``
     - fast
     - +4.697
     - +0.050
     - +4.697
     - +0.068
     - +9.382
     - +0.044

The worst setup path at the slow corner lies inside the partitions
(``u_interpolator_b_odd`` to ``g_position[1].u_math_unit``), at +0.329 ns in
all four copies alike. At the fast corner the worst setup path
runs from the top's lockup latch of chain 3 into ``u_lane0``
(``u_interpolator_a_odd``) and is 0.056 ns worse than the top's own run. In
``shift`` the worst setup paths lie in the top's ``clk_smp`` controller and
equal the top's own run, and the worst hold at the fast corner lies inside
``u_lane3``, from ``u_coef_request.hold_data`` into the banks. The worst
hold paths of ``func`` start at the top's inputs, at ``smp_data`` at the
slow corner (0.094 ns under the top's own worst) and at the ring inputs at
the fast corner (2 ps over it). Their port delays count from the mean clock
arrival, which in the flat design also counts the partitions' registers.

At commit ``49f29e7`` the check was seen to fail on a copy of the
partition's SPEF without the net of one bank's read-data bit, under
``build/checks/bad/``::

    awk 'BEGIN{skip=0} /^\*D_NET \*401 /{skip=1} {if(!skip) print} skip && /^\*END/{skip=0}' \
      build/signoff/trg_lane.timing/parasitics/slow_1p08V_125C.spef > build/checks/bad/trg_lane_net_dropped.spef
    FLAT_TOP_RUN=build/signoff/lluta_trg.full2 FLAT_LANE_RUN=build/signoff/trg_lane.timing \
      FLAT_LANE_SPEF=build/checks/bad/trg_lane_net_dropped.spef make check-flat-timing

    flat: func slow:   no parasitics: u_lane0/g_bank\[2\].u_coef_bank.g_wide.u_sram.u_macro/A_DOUT[6]
    check-flat-timing:   flat: func slow: FAIL 4 drivers have no parasitics
    check-flat-timing: FAIL

Two earlier versions of the script read wrong figures. With the kit's own
cell Liberty (a later revision than the platform's) and the parasitics read
only before the constraints, hold at the fast corner read -0.093 ns on a
ring input that the top's own run passes. Without the partition's
exceptions, ``func`` at the slow corner read -1.188 ns on the held
coefficient address into the banks, a crossing that the partition bounds.
The delay-line RAMs' write ports drive nothing from their 128 read-data
outputs, which have no wires and are passed over.

Hold cells by mode
------------------

``make report-hold-modes`` splits each level's hold cells by the mode whose
hold they mend, as ``doc/floorplan.rst`` (section Hold buffers) describes.
For each level it runs four OpenROAD sessions (``func`` and ``shift``, slow
and fast) on the sign-off run's routed database and parasitics, writes each
hold cell's worst hold path with its slack and the cell's own delay, and
binds the cell to the mode with the least slack, or to both modes when
their slacks lie within 0.05 ns. It fails when a session writes no table,
when the sessions list different cells, or when a hold cell lies on no
timed path in any mode. Run 33 gives:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``trg_lane``
     - ``lluta_trg``
   * - ``func``
     - 38 cells, 276 um2, 22.9%
     - 549 cells, 7,628 um2, 86.1%
   * - ``func`` and ``shift``
     - 89 cells, 818 um2, 68.0%
     - 105 cells, 1,149 um2, 13.0%
   * - ``shift``
     - 15 cells, 109 um2, 9.0%
     - 8 cells, 85 um2, 1.0%
   * - untimed
     - none
     - none
   * - all
     - 142 cells, 1,203 um2
     - 662 cells, 8,862 um2

At commit ``57a4312`` a table whose first row was made untimed in all four
sessions (under ``build/checks/bad_hold_modes/``) failed it::

    hold-modes: trg_lane: untimed             1 cells         7 um2   0.2%
    hold-modes: FAIL trg_lane: 1 hold cells on no timed path

SRAM paths beside the offsets
-----------------------------

``make report-offset-paths`` times each SRAM of both levels in the
functional mode at the slow and fast corners, on the sign-off run's routed
database and parasitics, and prints the worst setup and hold slack of its
read paths (through its data outputs) and of its inputs. These are the
paths beside each scheduled offset in ``doc/clock_offsets.rst``. It fails
unless every SRAM gives all four slacks at both corners. Run 33 gives, as
the least over each level's SRAMs (the partition's 4 banks, the top's 4
delay-line RAMs):

.. list-table:: Least slack in ns of the SRAMs' paths in run 33
   :header-rows: 1

   * - Level
     - Corner
     - Read setup
     - Read hold
     - Input setup
     - Input hold
   * - ``trg_lane``
     - slow
     - +0.925
     - +3.973
     - +4.902
     - +1.022
   * - ``trg_lane``
     - fast
     - +4.469
     - +1.369
     - +6.023
     - +0.351
   * - ``lluta_trg``
     - slow
     - +1.394
     - +3.612
     - +2.931
     - +0.431
   * - ``lluta_trg``
     - fast
     - +4.597
     - +1.258
     - +5.149
     - +0.129

The least is the input hold of ``u_delay_a.u_low`` at the fast corner.
``build/checks/offset_paths/`` holds each SRAM's row. At commit
``57a4312``, pointed at a folder without sign-off runs, it failed::

    make report-offset-paths OFFSET_RUNS=/var/cache/lluta/none
    offset-paths: FAIL lluta_trg fast: no complete table, see build/checks/offset_paths/lluta_trg.fast.log

Hold slack of the flow against sign-off
---------------------------------------

``make report-hold-gap`` times each finished level as the ECO does, on the
flow's extraction with the constraints read after the wires, and compares
its hold slack with sign-off's at each of sign-off's 300 worst fast-corner
endpoints of both modes (``runs/extraction.rst``). It prints the least,
median and largest difference. It fails when the flow's session does not
finish, when a sign-off table is missing, or when one of sign-off's
endpoints is not timed by the flow. Run 33 gives:

.. list-table:: Hold slack of the flow less sign-off's in ns, run 33
   :header-rows: 1

   * - Level
     - Mode
     - Least
     - Median
     - Most
     - Slack at sign-off's worst endpoint, sign-off and flow
   * - ``trg_lane``
     - ``func``
     - -0.0312
     - -0.0014
     - +0.0003
     - +0.0414 and +0.0414
   * - ``trg_lane``
     - ``shift``
     - -0.0150
     - 0.0000
     - +0.0002
     - +0.0444 and +0.0427
   * - ``lluta_trg``
     - ``func``
     - -0.0003
     - +0.0005
     - +0.0013
     - +0.0443 and +0.0450
   * - ``lluta_trg``
     - ``shift``
     - -0.0210
     - 0.0000
     - +0.0015
     - +0.0682 and +0.0682

At commit ``c00ac0b`` it failed on a missing sign-off run::

    make report-hold-gap HOLD_GAP_RUN_trg_lane=/nonexistent
    hold-gap: FAIL no sign-off timing table /nonexistent/timing/func/fast_1p32V_m40C/sta.tsv

Placed cells by class
---------------------

``make report-cell-classes`` counts each level's cells and their area by
class at every stage, against the synthesized netlist
(``runs/cell_classes.rst``). It fails on a missing stage or on a cell of no
class. Every ``spare_*`` cell is of class ``spare``, whatever its master,
and the report also fails when a level has no spare cell at any stage or
when the count of spare cells changes after the stage that adds them. In
run 33 the partition holds 399 spare cells of 4,757 um2 from ``3_gplace``
on, 2.36% of its 201,371 um2 at ``7_finish``, and the top 728 of 8,660 um2,
2.66% of its 325,213 um2. With ``CELL_CLASSES_FAULT=spare`` one spare cell
is removed from each routed stage, and the report fails, as it did on the
partition of commit ``340c028``::

    make report-cell-classes CELL_CLASSES_FAULT=spare CELL_CLASSES_LEVELS=trg_lane

    cell-classes: trg_lane 6_route: removed spare_00_buf1 for the failing run
    cell-classes: FAIL trg_lane: 399 spare cells at 3_gplace, other counts at 6_route 6_eco 7_finish

Equivalence of the final netlists
---------------------------------

``make equiv-lane-final`` and ``make equiv-top-final`` prove the routed
netlists of both levels equal to their RTL. ``runs/equiv_top.rst`` gives
the setup, the held pins and the failing runs. In run 33 both ended in
``Verdict: EQUIVALENT (exit 0)``, the partition with ``scan_en`` held at 0
and the top with ``scan_en``, ``scan_mode`` and ``scan_in`` held at 0 and
the ``RESET_B`` pins of its 8 lockup latches held at 0.

Top pins against release 1.3
----------------------------

The 150 MHz grade keeps every top pin of release 1.3 (names, directions,
layers, shapes and places) and the die area. ``make check-top-pins`` runs
``scripts/top_pins.py`` on ``build/lluta_trg/final.def``, which make builds
first if it is out of date. The script writes the die area and every pin
shape as one line each, with the pin's name, direction and layer, the
shape's corners at the pin's placed position in DEF units and the
orientation. It compares these lines with
``tests/cases/lluta_trg_pins_release_1_3.txt``, which was written with
``--write`` from the final DEF of release 1.3's release run (run 31,
commit ``dfc8741``). It prints up to 20 lines found only in the reference
and 20 found only in the layout, and fails on any difference. A DEF without
a ``DIEAREA`` or ``PINS`` section, or with a pin that lacks a direction, a
shape or a place, fails as well. In run 33::

    check-top-pins: build/lluta_trg/final.def: 435 pins, 476 shapes
    check-top-pins: PASS die area and 476 pin shapes as in tests/cases/lluta_trg_pins_release_1_3.txt

Commit ``9794fa5``, which added the rule, records that it failed on a copy
of the top's DEF with one pin moved. The lines of that run were not kept.

Testbench against faults of the RTL
-----------------------------------

``make check-bench-faults`` shows that the testbench sees a broken
``width_outside`` (MODE[5]). For each patch ``tests/cases/width_outside_*.patch``
it copies the tracked files, as the working tree holds them, to
``build/faults/<name>``, applies the patch there and runs ``make bench`` in
that copy, with ``clk_smp`` at 6.666 ns. The copies run one after the
other, so the check keeps to ``THREADS``. It prints one line for each fault
with the runs that failed, and it passes only when every fault fails at
least one run. A patch that does not apply, a bench that gives fewer than
its 12 runs (a build error, for example) and a fault on which every run
passes all fail the check. ``BENCH_FAULTS`` names other patches. The rule is
not part of ``make own-checks`` and was not run in run 33. The figures
below come from commit ``7e818c4``, at which it took about 14 minutes.

.. list-table::
   :header-rows: 1

   * - Fault
     - What the RTL does wrong
     - Runs that fail at 6.666 ns
   * - ``width_outside_late_shadow``
     - The shadow copy of ``width_outside`` loads when the request is
       withdrawn, about as late as the blanking ends, instead of at the
       shadow's load.
     - ``workload``, ``apply``, ``resets``, ``reset_assert``
   * - ``width_outside_not_inverted``
     - The edge qualifier ignores ``width_outside`` in both the in-word and
       the carried width compare.
     - ``workload``, ``apply``, ``resets``, ``pulse``, ``reset_assert``
   * - ``width_outside_refused_write``
     - MODE[5] is written by a MODE frame that node 0 refuses with BUSY.
     - ``apply``
   * - ``width_outside_transfer_reset``
     - ``rst_ring_n`` clears the transfer copy of ``width_outside``, so a
       ring reset between an apply's transfer and the shadow's load leaves
       the new WIDTH with ``width_outside`` at 0.
     - ``reset_assert``

The late shadow load is seen in ``workload`` and ``resets`` as well, each
with one mismatch after a random MODE with bit 5 set, for example::

    MISMATCH cycle 4699 word 4681 t=31323634: valid word matches no consistent setting: trig_hit expected 00000010 seen 00000000, position expected 118 seen 0 (h before 0)

The tree without a patch passes all 12 runs. The check gives::

    make check-bench-faults

    check-bench-faults: width_outside_late_shadow caught by workload apply resets reset_assert
    check-bench-faults: width_outside_not_inverted caught by workload apply resets pulse reset_assert
    check-bench-faults: width_outside_refused_write caught by apply
    check-bench-faults: width_outside_transfer_reset caught by reset_assert
    check-bench-faults: PASS 4 faults caught

It was seen to fail on an empty patch, which leaves the RTL as it is, and on
a patch whose context no longer matches the RTL::

    make check-bench-faults BENCH_FAULTS=/tmp/width_outside_empty.patch

    check-bench-faults: width_outside_empty FAIL every run passes
    check-bench-faults: FAIL

    make check-bench-faults BENCH_FAULTS=/tmp/width_outside_stale.patch

    check-bench-faults: width_outside_stale FAIL the patch does not apply, see build/faults/width_outside_stale.patch.log
    check-bench-faults: FAIL

Note that the rule does not run the tree without a patch. Run ``make bench``
first, because the faults show nothing while the tree itself fails.

What is not checked
-------------------

* The four-state run covers the RTL, not the netlists, and the edge mode
  only. Bank entries other than 0 are never read. The gate-level run of the
  final netlists checks the spare flip-flops alone, without delays, and
  only from the resets with all other inputs at 0.
* The scan simulation has no delays, so it shows the chains' order and the
  controllers' pulse count, not hold or the clock switch's glitches. It
  reads the placed netlists, before the clock tree and routing, and one
  pattern per domain.
* The ``scan_en`` tree is timed on placement estimates.
* The failing runs in this record were not repeated on run 33's levels.
  Each comes from the commit or run named with it, most with ``clk_smp`` at
  7.5 ns.
* The power part of ``make check-targets`` has not been run on a report
  that breaks a cap, and the failing run of ``make check-top-pins`` was not
  kept with its lines.
* ``make check-bench-faults`` was not run in run 33.
