Design review
=============

The plan of Lluta-TRG was reviewed against the customer's requirements
before design work, by working concrete cases through it. A second reading
of the plan later added cases S1 to S5, and the release 1.1 changes (bank
reads on change, shift-mode timing of the scan flip-flops' data pins and the
top's hold margin) added P1 to P4. The spare cells and pins of release 1.2,
the change of release 1.3, the 150 MHz speed grade of release 2.0 and the
deep-delay top of release 2.1 were reviewed on their own, and their cases
stand in tables of their own after the first. Each row gives the failing
case, its severity, what was changed (or why nothing was), and the testbench run
(``+test=NAME`` of ``tb/lluta_trg_tb.sv``) or flow run that covers it.
Section names refer to the specification (``doc/plan.rst``) unless another
document is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The odd position of ``u_lane3`` needed samples of the next word, and
       ``u_lane0`` samples before position 0. Neither existed at the window
       stage.
     - high
     - Causal taps: position ``p`` uses rotated samples ``p - TAPS`` to
       ``p``, and ``window_fanout`` keeps the previous rotated word. The
       fixed lag of ``LAG`` samples is stated (Windows and interpolation).
     - ``impulse``: impulses at positions 0 and 7 with phases 0, 128 and
       255 (with carry) in every lane, against the model
   * - R2
     - With ``R_A = 3``, rotated position 0 holds sub-ADC 5, but the lane
       applied the correction of sub-ADC 0.
     - high
     - The top forms every bank address from the deskew and the correction
       of the sub-ADC that the output stands for, and sends it on
       ``cfg_bank_phase`` (Windows and interpolation).
     - ``corrections``: eight different corrections per channel with
       ``R_A = 3`` and ``R_B = 0``
   * - R3
     - Nodes that refreshed their own shadows let lanes disagree for up to
       40 words, the locator used an old threshold, and the carry changed
       two clocks before the coefficients.
     - high
     - One shadow in the top, loaded on one ``clk_smp`` edge by an apply.
       Lane settings travel on ``cfg_*``. Words around a load are invalid
       (Output validity). The carry passes the bank read's register stages.
     - ``apply``: new thresholds, a deskew across a sample boundary and a
       new ``R`` during traffic; every valid word matches the old or the new
       setting, never old after new
   * - R4
     - With ``R = 1``, sample 7 leaves a clock later than the plan counted,
       and a port-to-port latency would fail the limit of 21 for ``D`` of 3
       or more.
     - medium
     - The latency figure is counted from the word that holds the
       triggering sample, less the programmed delay (Outputs).
     - ``workload`` and ``delays``: ``D`` above 0 with ``R = 1``, printing
       ``FIGURE trigger_latency_cycles``
   * - R5
     - A ``clk_ring`` reset during a coefficient load cleared the held entry
       while its request was crossing, so zeros were written. An
       asynchronous reset could change a bank input inside its setup and
       hold window.
     - high
     - Held transfer data has no reset. Bank enables, write enables and the
       address select are registers reset synchronously. A pending write
       completes whole or is dropped whole, as ``doc/interface.rst``
       (Requests that meet) states.
     - ``coef_reset``: each reset alone during a coefficient load, then the
       bank entries read back through the interpolated output
   * - R6
     - After ``rst_smp_n`` alone, valid words left with default settings
       because the shadows reloaded late.
     - high
     - The shadow has a loaded flag cleared by the reset, an apply is implied
       when it ends, and outputs are valid only after the load and the
       blanking (Resets).
     - ``resets``: ``rst_smp_n`` alone in mid-traffic with a non-default
       setting and a sample word in the first cycle after the reset
   * - R7
     - Root muxes switched by ``scan_en`` passed five or six ``clk_smp``
       edges and a runt edge in a capture window, so capture varied.
     - high
     - A clock controller at each functional root: free clock in function,
       ``scan_clk`` in shift, exactly one launch and capture pair in one
       domain once ``scan_en`` has settled (Clocks and test).
     - ``scan``: both clocks stopped in traffic, then captures with exactly
       two pulses in the selected domain and none in the other, and after a
       shift at most two; ``make check-scan`` on the stitched netlists
   * - R8
     - A coefficient write 30 ns into ``rst_smp_n`` was reported OK and
       lost, because the ring side learns of the reset through a
       synchronizer.
     - medium
     - Each node has an in-reset flag set at once by ``rst_smp_n`` and
       released by two ``clk_ring`` registers. It refuses coefficient writes.
       A write accepted before the reset completes after it.
     - ``coef_busy``: coefficient writes during and just after
       ``rst_smp_n``, each refused or applied; ``reset_assert``: every
       node's ``STATUS[1]`` read as 1 with ``clk_smp`` stopped after
       ``rst_smp_n`` fell
   * - R9
     - Two stacked facing pairs of banks (635 um, 715 um with halos) do not
       fit the north half of a 1,100 um partition.
     - medium
     - The bank column stands against the north edge and reaches down to
       about 400 um from the south edge (``doc/floorplan.rst``).
     - floorplan check (``make check-floorplan``) and the placed picture
   * - R10
     - A row of partitions starting at the northwest corner put
       ``u_lane0``'s west pins on the die edge.
     - medium
     - The row is centred with a 20 um gutter at each end.
     - floorplan check of the top (open until the top is placed)
   * - R11
     - The cell limits of the specification are twice the estimates, so the
       size check would pass three times the estimate.
     - high as raised
     - Not changed, since synthesis settings alone move the count by half.
       The limit is a ceiling. ``TAPS`` is set at the first synthesis to
       come nearest the estimates.
     - ``runs/synthesis_first.rst`` and the size row of the README
   * - S1
     - The bank address ignored the interpolator's lag, so a correction for
       sub-ADC 0 reached the output of sample 6 of the previous word.
     - high
     - The correction of sub-ADC ``(p - R_c - LAG) mod 8`` is used
       (Windows and interpolation). ``LAG`` is 2 for four and five taps and
       3 for six.
     - ``corrections`` with unequal corrections
   * - S2
     - Output registers at 4.5 ns of insertion seemed to miss the 3.0 ns
       output budget, and inputs seemed to need 4.1 ns of hold delay.
     - none
     - Not changed. The specification's port budgets count from the mean
       clock arrival at the port registers, so the insertion delay cancels
       on both sides.
     - sign-off ``timing`` checks (port budgets and port skew)
   * - S3
     - A pulse opened while outputs were blanked after an apply produced a
       false pulse-width trigger later.
     - high
     - An invalid word changes no state, the first valid word after it
       reports no edge at sample 0, and an invalid word abandons an open
       pulse (Hysteresis and edges, Trigger decisions).
     - ``pulse``: thresholds changed under a steady input in pulse mode
   * - S4
     - The first word after a gap in ``smp_valid`` was marked valid though
       its windows reached into the invalid word.
     - high
     - A word is valid only if every input word it draws on was valid, up
       to two words back per channel (Output validity).
     - ``delays``: gaps in ``smp_valid`` with ``R = 0`` and ``R = 7``
   * - S5
     - With the lag counted, the worst trigger leaves one clock later than
       the plan's worst case, so the spare register stage would break the
       limit.
     - medium
     - The worst case is stated as ``20 + 1/8`` by the figure's definition,
       and no spare stage is kept (Outputs).
     - ``workload``: a trigger on sample 7 with ``R = 7``
   * - P1
     - The shadow loads on edge ``L`` and word ``X`` brings the new phase
       into ``lane_input`` on ``L + 2``. A compare on ``lane_input``'s
       output feeding the enable register reads on ``L + 4`` instead of
       ``L + 3``, so ``X`` forms its products on ``L + 5`` from the old
       entry with the new carry. ``X`` is blanked, but ``math_data`` is
       defined for invalid words too, so the testbench fails after every
       apply that changes an address.
     - high
     - Every read lands on the release 1.0 edge of the same word. The
       change is found by comparing ``cfg_bank_phase`` at the partition pins
       with the last read address, so that the enable register is set on the
       edge that loads ``lane_input`` (Coefficient loading).
     - ``apply``, ``corrections`` and ``delays`` on the RTL and, in sign-off's
       ``gatesim``, on both final netlists; ``make check-bank-reads``
       (``runs/bank_reads.rst``), which counts every bank's reads and
       compares each coefficient register with release 1.0's in every cycle,
       and fails on a copy that reads a changed phase one edge late
   * - P2
     - A write of entry ``e`` on edge ``W`` takes word ``X``'s read, and
       ``X`` leaves invalid. If the read after the write comes on ``W + 2``,
       word ``X + 1`` is valid but forms its products from the old ``e``.
     - high
     - The enable register is loaded from ``writing``, so the read after
       every write lands on ``W + 1`` (Coefficient loading).
     - ``coef_reset``, ``coef_busy`` and ``ring``; ``make check-bank-reads``
       with writes to the entry in use and to other entries during traffic,
       which fails on a copy whose read after a write comes one edge late
   * - P3
     - At power-up the shadow's contents are unknown until the first
       implied apply, which comes after the one read after reset. The last
       read address and coefficients stay unknown, a compare against them is
       unknown, and ``A_MEN``, the coefficient gate and every math value stay
       unknown in a four-state or gate-level run.
     - high
     - After a reset a bank reads on every edge until the first word with
       ``win_valid`` high has been read, and once more. The primed flag is
       set in its own register, so an unknown ``win_valid`` in a four-state
       run does not reach it (Coefficient loading).
     - sign-off's ``gatesim`` from three random starts and all ones on both
       netlists; ``make check-four-state``, which checks every bank's
       ``A_MEN`` and coefficient gate and the math data of valid words
       after each reset, and fails on a copy that is never primed
       (``tests/cases/four_state_unprimed_bank.patch``)
   * - P4
     - The shift-mode change can remove at most the 764 hold cells on
       functional D pins. The other 97 shift-only cells stay, at least
       704 um2, so the top reaches 337,044 to 337,559 um2 and a 3.13% to
       3.28% share, and misses 337,000 um2 and 3%.
     - low
     - Targets set at 337,600 um2 and 3.3%. Further savings from the hold
       margin are reported, not assumed.
     - ``make report-hold-modes`` and ``make check-targets`` on the release
       1.1 run (``runs/release_1_1.rst``)

Spare cells (release 1.2)
-------------------------

These rows come from the review of the plan's section on spare cells and
are numbered apart from the rows above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare ``sg13g2_sdfrbpq_1`` cells held in reset and kept off the
       chains fail the floorplan and chain checks, which collect every scan
       flip-flop and fail on one that is on no chain. A flip-flop held in
       reset could not shift if it were stitched later, and a dont_touch
       spare flip-flop stops the tree builder.
     - high
     - Each spare flip-flop is on the tree and on the nearest chain of its
       clock from the start, with ``D`` tied and ``RESET_B`` on its
       domain's synchronized reset, and free of dont_touch. A change moves
       only ``D`` and ``Q``.
     - ``make check-floorplan`` at placement (every scan flip-flop on a
       chain), ``make check-scan`` (flush through every chain at its new
       length), sign-off ``clocks`` with the spare sinks, and the
       gate-level four-state run of the spare flip-flops
   * - S2
     - A new or changed lane setting or lane flag crosses the partition's
       edge. With no spare pins, and ``[frozen]`` keeping pins and pin
       order, such a change cannot be made in metal.
     - high
     - Inputs ``cfg_spare[3:0]`` and outputs ``lane_spare[1:0]`` on the
       partition's south edge, declared in the RTL, tied at both levels,
       with their neighbours' budgets. The top's ports do not change.
     - the change stage's rehearsal (``runs/eco_rehearsal.rst``):
       ``cfg_spare[0]`` driven by a top spare gate whose output stays low
       and ``lane_spare[0]`` taken to a top spare gate, signed off at both
       levels with ``[frozen]``
   * - S3
     - Spares written in the RTL would make a logic-neutral rehearsal fail
       ``equiv`` and ``rtl``, because a spare flip-flop whose ``D`` moves to
       a functional net no longer matches the synthesized netlist or the
       RTL.
     - high
     - The flow creates the spares after global placement (``spare_*``),
       outside the RTL. A real change brings its RTL and test changes as a
       patch in ``eco/``.
     - ``equiv`` and ``rtl`` in the rehearsal copies' sign-off runs, and
       in release 1.2's run (run 29) at both levels
   * - S4
     - A 150 um reach with groups of 16 to 20 cells needs about 40 groups at
       the top and 20 in the partition, 9,500 to 13,000 um2 at the top
       against a 3% cap of 9,458 um2. The plan's 1.5 points of partition
       utilization was twice what its own 3% cap allows.
     - medium
     - Smaller groups of alternating content, a 200 um reach for each kind,
       the count derived from the free rows, and the cost restated as 3% of
       the cell area and 0.7 points in the partition.
     - ``make check-targets`` (farthest cell from a spare of each kind,
       group count, spare share of the cell area) and ``make
       check-floorplan`` (utilization window at placement), on the release
       1.2 run (``runs/release_1_2.rst``)


Widths outside the range (release 1.3)
--------------------------------------

These rows come from the review of the plan's section on release 1.3,
worked through apply sequences, resets, saturation, the spare budget, the
router's layers and the crossing, with release 1.2's measured spare pool.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The transfer copy of ``MODE[5]`` as a spare flip-flop on the
       synchronized ring reset: a ring reset between the transfer and the
       shadow's load clears that bit alone, while the transfer register
       keeps the new ``WIDTH``, so the shadow loads a setting that was
       never applied.
     - high
     - The copy's ``RESET_B`` moves to the tie-high net
       ``tie_split_net_1429``, and the patched RTL gives the bit no reset,
       like the rest of the transfer register.
     - The patched bench's run ``reset_assert``, phases "rst_ring_n K
       clk_smp edges after the transfer" (``make change-bench``); it fails on
       ``tests/cases/width_outside_transfer_reset.patch``, which resets the
       transfer copy with ``rst_ring_n``
   * - E2
     - A pulse longer than 65,535 samples with ``max = 65535`` and
       ``width_outside = 1`` would hit at 7 of 8 closing positions if the
       carried compare used the unclamped sum of count and position.
     - medium
     - None needed: the carried width is clamped at 65535, and the
       specification states the clamp.
     - The patched bench's run ``pulse``, phases "pulses over 65,535
       samples" with maximum 65535 and 65534 and ``MODE[5]`` 0 and 1: all
       eight closing positions hit or none do (``make change-bench``)
   * - E3
     - The change stage reroutes every touched net up to TopMetal1, so
       TopVia1 and TopMetal1 change if a touched net had or gets a wire
       there.
     - high
     - The change keeps its guides on Metal1 to Metal5, the touched nets'
       layers are listed before the change is applied and a net with wires
       above Metal5 stops the stage. None of the 51 existing nets that it
       touches had one.
     - ``layers.rpt`` of the stage, the change's sign-off with TopVia1,
       TopMetal1, TopVia2 and TopMetal2 in ``[frozen]`` layers, and ``make
       change-masks-top`` (``runs/width_outside.rst``)
   * - E4
     - Fifteen conditional inversions against one XOR2, XNOR2 and MUX2 a
       gate group: groups 300 to 400 um away from the qualifier, and the
       carried compares are one-cycle paths.
     - high
     - Every cut was listed with its slack and its nearest free spares
       before choosing. The in-word compares carry the top's worst path
       and took the nearest groups; the carried compares were cut at the
       registers' outputs, with 0.8 to 1.3 ns more slack than at their D
       inputs, and took the farther ones. ``width_outside`` and its
       inverse leave through spare buffers.
     - ``make change-cuts-top`` (``cuts.rpt``), the stage's
       ``named_nets.rpt`` before and after, and sign-off's timing in both
       modes at both corners
   * - E5
     - The release 1.2 constraints name the transfer register by instance,
       so the spare transfer copy would be timed as a synchronous crossing
       in a 2.5 ns window or left unconstrained.
     - medium
     - ``eco/width_outside/lluta_trg.func.sdc`` gives ``spare_20_dff`` the
       same ``set_max_delay`` and hold exception with the same reason, and
       the change's sign-off configuration names it in the crossing.
     - sign-off's ``crossings``, ``constrained``, ``exceptions`` and
       ``sdc`` in the change's run, and the stage's timing, where the path
       read +0.096 ns without the file

The review did not check the read-back gate's reach, the ring write data
net's slack after a new load, or the four-state behaviour of the transfer
copy before the first apply. The change measures the first two in
``cuts.rpt`` and ``named_nets.rpt``.


150 MHz speed grade (release 2.0)
---------------------------------

These rows come from the review of the plan for release 2.0, which keeps
release 1.3's function, ports, pins, outline, pipeline depth and sizing and
runs ``clk_smp`` at 6.666 ns. The review read the plan with the release
records and worked it through the stage boundaries at 6.666 ns, the SRAM
reads and their offsets, the reset bound, the latency formula, the
partition's area and the power caps. The covering runs are those of
release 2.0's development build (run 33 in ``runs/runs.rst``) and CI, and
their outcome follows the table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The partition keeps its core of 875,130 um2. Release 1.2 placed at
       54.9% of it (cells and banks) against the floorplan check's window
       of 51% to 55%, which leaves about 875 um2 for growth. Global
       placement alone added 12,100 um2 of repair at 7.5 ns, and the
       rebuilt spare pool takes 0.54 points, so the first placement at
       6.666 ns fails the floorplan check in CI. The planned cap of
       212,500 um2 of routed standard cells (56.7% of the core with the
       banks) contradicts the window.
     - high
     - The placed window is derived again in ``doc/floorplan.rst`` from
       routing evidence (release 1.0 routed at 56.0% with no routing DRC
       marker) before the first 150 MHz placement. The routed standard
       cells are capped at 212,500 um2, and growth beyond that is paid for
       in the RTL or in synthesis, never with a larger outline.
       Utilization at the floorplan stays 52%.
     - The floorplan check in CI (``make check-floorplan``) on the first
       6.666 ns placement, against the window derived again in
       ``doc/floorplan.rst``; ``make check-targets`` and ``make
       report-cell-classes`` on the routed partition
   * - G2
     - Release 1.3's workload power scaled by 7.5 / 6.666 gives 16.15 mW
       per partition and 134.2 mW at the top, of which the top's own cells
       and delay-line RAMs draw 69.6 mW (an estimate). A partition cap of
       20 mW, as first planned, lets four partitions at 18 mW each pass
       their own check while the top reaches 141.6 mW and fails its cap of
       140 mW.
     - medium
     - Each partition is capped at 17.5 mW, so that four partitions and
       the top's own 70 mW fit within 140 mW. The power is listed by group
       after the first routed run.
     - Sign-off's ``power`` check at both levels on the first routed
       6.666 ns build, with the testbench at 6.666 ns; a line in ``make
       check-targets`` that adds the four partitions to the top's own power
   * - G3
     - The plan gave the worst trigger latency as ``20 + 1/8`` clocks.
       With six taps the formula peaks at 20.25 (``R = 6``, ``j = 0``),
       which release 1.3 measured. The limit of 21 clocks holds, and no
       spare stage is left either way.
     - low
     - The plan gives 20.25 clocks with six taps (Outputs).
     - The locked testbench's ``workload`` run, ``FIGURE
       trigger_latency_cycles`` at most 21
   * - G4
     - The first timing plan for release 2.0 numbered the interpolator's
       stages 8 to 10 and the math stages 11 to 13. In the built pipeline
       stages 8 and 9 are the bank read and its register, the interpolator
       is stages 10 and 11, the math unit 12 and the threshold compare 13.
     - low
     - The plan uses the built pipeline's stage numbers (Pipeline). The
       partition pins' budgets (4.5 ns and 5.5 ns kept by the top, 1.941 ns
       and 0.941 ns left to the lane at 6.666 ns) are derived in
       ``doc/floorplan.rst`` (section Budgets from the period) and are to
       be split again between the levels from placed paths.
     - The path lists of the 150 MHz trial by unit and stage, in
       ``runs/speed_grade.rst``

The covering runs gave the following results:

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - ID
     - Outcome
     - Run
   * - G1
     - The partition placed at 54.7% of its core with the spare pool,
       inside the window of 51% to 56% that ``doc/floorplan.rst`` (section
       Placed window) derives, and the floorplan check passes on it. The
       routed standard cells take 201,371 um2 against the cap of
       212,500 um2, 55.4% of the core with the banks, with no routing
       marker. No RTL or synthesis change was needed.
     - CI's ``check_floorplan`` step; run 33's ``make check-targets`` and
       sign-off's ``goals``
   * - G2
     - The partition draws 16.15 mW at the workload against its cap of
       17.5 mW. ``make check-targets`` adds the top's own 68.71 mW to four
       partitions for 133.29 mW, and sign-off's top figure is 133.31 mW,
       both within 140 mW. Power by group at the top is 100.43 mW in
       macros (the partitions and the delay-line RAMs), 19.83 mW
       sequential, 6.74 mW clock and 6.31 mW combinational.
     - run 33's sign-off ``power`` at both levels and ``make
       check-targets``
   * - G3
     - The plan gives 20.25 clocks. The locked testbench's ``workload``
       run at 6.666 ns measures 20.125 clocks at both levels, which is
       under the plan's worst case and the limit of 21.
     - run 33's sign-off ``bench`` at both levels
   * - G4
     - The path lists of both levels are given by unit and built stage
       in ``runs/speed_grade.rst``, with the partition pins' budgets and
       the ``rst_smp_n`` bound. The top uses about 1.4 ns of its 4.5 ns
       into the partitions and about 4.4 ns of its 5.5 ns out of them, so
       the split stays. The ``rst_smp_n`` input got its own budget of
       3.8 ns in the partition (``doc/floorplan.rst``, section Budgets from
       the period).
     - the 150 MHz trial (run 32), ``make report-unit-paths``

The review found these paths to hold, taking their slack in the records at
7.5 ns less 0.834 ns: the bank read (about +0.76 ns) and the delay-line
read (about +1.03 ns) with the present offsets, the trigger locator's
division step (about +0.09 ns), the in-word width compare (about
+0.38 ns) and the flat half-cycle lockup path. The review did not check
the hold and insertion of the rebuilt trees, scan shift, the clock
controllers' capture at speed, IR drop or the synchronizers' MTBF.


Deep-delay top (release 2.1)
----------------------------

These rows come from the review of the plan for release 2.1, which adds the
deep-delay top ``lluta_trg_deep`` beside ``lluta_trg``. The derivative has
512-word delay lines and runs ``clk_smp`` at 7.5 ns, and it keeps
``lluta_trg``'s ports, pins, die and partition row and the same partition
build. The covering runs are release 2.1's (run 35 and later in
``runs/runs.rst``). Their outcome follows the table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The 512x32 RAM reads in 6.62 ns at the slow corner (datasheet and
       Liberty), which leaves 0.046 ns of the 6.666 ns period, less than
       the 225 ps uncertainty, and the 5% derate makes it 6.95 ns. An early
       RAM clock moves both edges of the RAM's cycle, so no offset helps,
       and no sign-off check sees a RAM's cycle time.
     - high
     - The derivative runs ``clk_smp`` at 7.5 ns, where the derated access
       with uncertainty (7.18 ns) fits. Two 256-word RAMs for each
       512-word one would keep 150 MHz, but were left out, because their
       24 SRAMs as four facing pairs leave about 100 um of the strip.
     - The derivation of each RAM's access against the period
       (``doc/floorplan.rst``, section Deep-delay top), and sign-off's
       timing of ``lluta_trg_deep`` at 7.5 ns in both modes at every
       corner, with the RAM read paths listed by ``make
       report-offset-paths``
   * - H2
     - A 512x32 RAM written and read in every clock takes 78.3 pJ against
       59.5 pJ for the 256x32 RAM (typical Liberty). At 150 MHz the four
       RAMs add 11.3 mW, and release 2.0's 133.31 mW becomes about
       144.6 mW against the cap of 140 mW.
     - high
     - At 133 MHz the RAMs add 10.1 mW to release 2.0's power scaled to
       about 118.5 mW. With the history and the longer wires the
       derivative is planned at about 132 mW with its partitions, capped
       at 140 mW, and its power is listed by group.
     - Sign-off's ``power`` check on ``lluta_trg_deep`` with the
       derivative's workload, and ``make check-targets``, which adds the
       four partitions
   * - H3
     - A depth parameter that chooses the RAM wrapper or the history needs
       a generate branch. The branch opens a scope (``genblk1``) in the base
       as well and renames its RAM and history instances and nets against
       release 2.0's DEF.
     - high
     - The derivative's variants come from its own file list
       (``rtl/rtl_deep.f``, with ``rtl/deep/trg_depth_pkg.sv``,
       ``rtl/deep/delay_ram.sv`` and ``rtl/deep/lluta_trg_deep.sv``) and
       from the depth package's constants. No generate branch depends on
       the depth.
     - Checksums of the base's synthesized netlists and final DEFs against
       a fresh build of release 2.0 (``runs/release_2_1.rst``, section Base
       against release 2.0)
   * - H4
     - The plan gave the 512-bit history 25,000 um2, but its flip-flops
       alone take 32,514 um2 after scan. With a write enable for each bit,
       the decoder and the two read multiplexers the history takes about
       59,000 um2, about 29,700 um2 more than the base's, and a cap of
       360,000 um2 left about 5,000 um2 for everything else.
     - medium
     - The growth is derived cell by cell and derived again from the first
       synthesis. The top's own cells are planned at 363,000 um2 routed
       and capped at 375,000 um2.
     - Cells and area by unit of the first synthesized derivative against
       the derivation (``make report-unit-areas``, ``doc/floorplan.rst``),
       and sign-off's ``cell_area_um2`` goal on the routed derivative
   * - H5
     - A fallback that reads the RAM over two clocks adds a stage and
       raises the worst latency from 20.125 to 21.125 clocks, over the
       limit of 21. Starting the read a clock early instead addresses the
       word being written at ``D = 0``, and the RAM has no conflict
       handling.
     - low
     - The fallback went with the 150 MHz draft. The derivative keeps the
       base's pipeline stages, and at 7.5 ns its read needs no second
       clock.
     - The derivative's testbench, ``workload`` with the latency measured
       at ``D = 0`` and ``D = 510``, and ``FIGURE
       trigger_latency_cycles``
   * - H6
     - The blanking after an apply counts 16 + the larger delay. In a
       9-bit counter it wraps for ``D`` above 495, and words that mix old
       and new delays leave as valid.
     - medium
     - The counter has 10 bits and counts up to 526 clocks at ``D = 510``.
     - The derivative's testbench, ``apply``, which moves a delay to 510
       and back with every output word checked against the model
   * - H7
     - Release 2.0 locked the testbench, its model and the coefficient
       data. Release 2.1 gives the model a depth and the testbench defines
       for the top and the depth, so the lock check would fail on the
       first edit.
     - low
     - For this release the lock holds only the three levels' limits
       files.
     - Sign-off's ``lock`` check in CI

The covering runs gave the following results:

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - ID
     - Outcome
     - Run
   * - H1
     - The case is met. At placement the RAM read had +0.044 ns with ideal
       clocks, before the RAMs' offset. Routed, the RAMs lead the registers
       by 1.13 to 1.15 ns at the slow corner, and the read keeps +0.854 ns
       of the 7.5 ns period there. Sign-off's timing of the derivative
       passes in both modes at every corner, with a worst setup slack of
       +0.491 ns and a worst hold slack of +0.072 ns.
     - run 35's sign-off, ``make report-offset-paths`` and ``make
       clock-report-deep``
   * - H2
     - The case is met. The derivative draws 138.49 mW at the workload with
       its partitions, against the cap of 140 mW and about 6.5 mW over the
       plan. ``make check-targets`` adds the top's own 73.89 mW to four
       partitions at 16.15 mW for 138.47 mW. By group the top gives
       106.54 mW in macros (the partitions and the delay-line RAMs),
       18.96 mW sequential, 6.74 mW combinational and 6.24 mW clock.
     - run 35's sign-off ``power`` and ``make check-targets``
   * - H3
     - The case is met. With the derivative's files in place, the base's
       synthesized netlists and final DEFs are those of a fresh build of
       release 2.0 byte for byte, and its GDS files hold the same layout,
       so no equivalence proof was needed.
     - run 35, checksums against release 2.0's build
       (``runs/release_2_1.rst``, section Base against release 2.0)
   * - H4
     - The case is met. Synthesis gave the history 28,826 um2 more after
       scan and the whole top 32,825 um2 more, which with 5,000 um2 of
       repeaters derives 363,038 um2 routed. The routed top holds
       358,803 um2 of cells, against the planned 363,000 um2 and the cap
       of 375,000 um2 (``doc/floorplan.rst``, section Deep-delay top).
       After the clock stage it held 367,240 um2, and the ECO's shared
       ties brought it down.
     - run 35's ``make report-unit-areas``, ``make report-cell-classes``
       and sign-off's ``goals``
   * - H5
     - The case is met. The trigger latency is 20.25 clocks at every
       ``D``, under the limit of 21, with 8 decisions per clock. The
       testbench's ``workload`` covers delays up to 510.
     - run 35's sign-off ``bench``, ``workload``
   * - H6
     - The case is met. The blanking counter has 10 bits (``BLANK_WIDTH``
       in ``rtl/deep/trg_depth_pkg.sv``). The testbench's ``apply``, which
       moves a delay to 510 and back, passes, and it fails on the fault
       ``deep_blank_nine_bits``, the same counter with 9 bits. A second
       load inside a blanking starts the count again with its own delays,
       as the specification states (section Output validity), and the
       ``apply`` run's double-apply case checks that rule on both tops.
     - run 35's sign-off ``bench``, ``make check-bench-faults-deep`` and
       the ``blanking_*`` faults
   * - H7
     - The case is met. Sign-off's ``lock`` check passes with the three
       levels' limits files, in run 35 and in CI.
     - CI's sign-off ``lock`` and run 35's sign-off
