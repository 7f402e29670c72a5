150 MHz trial
=============

Release 2.0 runs ``clk_smp`` at 6.666 ns with release 1.3's function,
pipeline depth, floorplan and pins. This trial synthesized both levels at
the new period from release 1.3's RTL with ``MODE[5]`` folded in (commit
``8d2eac3`` with the partition's ``rst_smp_n`` budget below), placed them on
the release floorplan with scan flip-flops, clock gates, 5% derates and
225 ps of setup uncertainty, and took both through the clock tree and
routing (run 32 in ``runs/runs.rst``). You can repeat the path lists with
``make report-unit-paths``, which times a stage's database
(``UNIT_STAGE``, ``4_place`` by default) and writes the worst path into
each unit to ``build/LEVEL/unit_paths/STAGE.tsv``.

The first placement of the partition failed its one-period bound from
``rst_smp_n`` into the ring side's in-reset flag by 0.231 ns, because the
partition's input delay on that pin was still the 4.5 ns of the window
pins and counts from the mean clock arrival of 2.08 ns:

.. code-block:: text

   4.500    6.583 ^ input external delay
   0.113    6.696 ^ input2748/X (sg13g2_buf_8)
   6.666    6.666   max_delay
  -0.200    6.466   library recovery time
                   -0.231   slack (VIOLATED)

At the top the same bound runs from the reset synchronizer's last stage to
each partition's pin and had +3.142 ns at placement, so the top's reset
distribution uses about 3.3 ns of the period. The partition's pin now has
an input delay of its own, 3.8 ns, and its path met the bound with
+2.521 ns at placement and about +0.5 ns once the tree had put the
partition's registers 2.0 ns behind its pin.

Worst paths at placement
------------------------

Both levels met 6.666 ns at placement with positive slack, inside the
trial's aim of 5% of the period (-0.333 ns), so no register stage moved and
the RTL stands as release 1.3's function. The slacks are at the slow corner
with ideal clocks and placement wires. Each row is the worst path that ends
in the unit or at the pins named. The stage numbers are those of the built
pipeline (``doc/plan.rst``, section Pipeline).

.. list-table:: ``trg_lane``, ``make report-unit-paths-lane``
   :header-rows: 1

   * - Unit and stage
     - Slack (ns)
     - Worst path
   * - bank read register, stage 9
     - +0.265
     - ``g_bank[1]`` ``A_DOUT[29]`` to ``coefficients[29]``, before the
       banks' 1.0 ns offset
   * - interpolator products, stage 10
     - +0.307
     - ``carry[0]`` to ``u_interpolator_a_even.product[3][14]``
   * - interpolator sum and rounding, stage 11
     - +0.348
     - ``product[5][2]`` to ``u_interpolator_a_even.value[5]``
   * - math unit, stage 12
     - +0.389
     - ``u_interpolator_b_even.value[2]`` to ``u_math_unit.result[18]``
   * - south outputs, lane's 0.941 ns
     - +0.390
     - ``u_threshold_compare.math[3]`` to ``lane_math[3]``
   * - bank address compare, stage 7
     - +0.398
     - ``cfg_bank_phase[4]`` to ``g_bank[0].u_coef_bank.enable``
   * - threshold compare, stage 13
     - +0.739
     - ``u_math_unit.result[2]`` to ``u_threshold_compare.above``
   * - window inputs, lane's 1.941 ns
     - +1.164
     - ``cfg_bank_phase[21]`` to ``u_lane_input.bank_phase[21]``
   * - ``rst_smp_n`` into the in-reset flag
     - +2.521
     - ``rst_smp_n`` to ``u_in_reset_sync.stage1`` ``RESET_B``

.. list-table:: ``lluta_trg``, ``make report-unit-paths-top``
   :header-rows: 1

   * - Unit and stage
     - Slack (ns)
     - Worst path
   * - delay-line read data, stage 4
     - +0.553
     - ``u_delay_a.u_low`` ``B_DOUT[0]`` to ``read_data[0]``, before the
       RAMs' 1.0 ns offset
   * - edge qualifier, stage 15
     - +0.605
     - ``u_hysteresis.fall[2]`` to ``carried_fits[1]``, a carried width
       compare
   * - trigger locator, stages 16 to 18
     - +0.637
     - ``divisor_first[0]`` to ``remainder_second[15]``, the division
       step
   * - smp_input, stage 1
     - +1.306
     - ``smp_valid`` to ``word_valid``
   * - hysteresis, stage 14
     - +1.535
     - ``u_lane0/lane_hi[0]`` to ``u_hysteresis.state``, the loop's input
       from the partition
   * - rotators, stage 5
     - +1.733
     - ``shadow_word[220]`` to ``u_rotator_a.rotated[59]``
   * - window fan-out, stage 6
     - +1.191
     - ``shadow_word[221]`` to ``cfg_bank_phase[47]``
   * - east outputs
     - +2.430
     - ``math_data[15]`` to its port
   * - synchronized reset into the partitions
     - +3.142
     - ``u_clock_reset.u_smp_reset.stage2`` to ``u_lane0/rst_smp_n``
   * - partition inputs, top's 4.5 ns
     - +4.238
     - ``u_window_fanout.current_a[17]`` to ``u_lane3/win_a[17]``

The twenty worst endpoints of each level (``reports/timing.rpt`` of
``4_place``) are all in the first row of its table: the partition's bank
reads and interpolator products, and the top's delay-line reads, which the
clock tree then moves 1.0 ns early. The suspects that the plan names all
stand with positive slack at placement: the locator's division step
(+0.637 ns), the carried width compares into the qualifier (+0.605 ns),
the hysteresis loop (+1.535 ns from the partitions' flags), the math unit
(+0.389 ns) and the interpolator's stages 10 and 11 (+0.307 and
+0.348 ns).

Budgets at the partition pins
-----------------------------

The paths across the boundary use far less than the shares that the
partition's constraints give the top. The top's window fan-out reaches the
farthest partition's pins with +4.238 ns against the partition's timing
model, so it needs about 1.4 ns of its 4.5 ns. The flags and math values
reach the hysteresis state with +1.535 ns, so the top needs about 4.4 ns of
its 5.5 ns. The split of 4.5 ns and 5.5 ns to the top therefore stays, and
leaves the lane 1.941 ns and 0.941 ns after uncertainty, which its own
paths meet with +1.164 ns and +0.390 ns.

After the clock tree and routing
--------------------------------

Both levels went on through the tree, routing and the ECO stage of the
flow without a change. The table gives the flow's figures at each stage
(``reports/summary*.txt``) against release 1.3's build at 7.5 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trg_lane`` 1.3 (7.5 ns)
     - ``trg_lane`` 2.0 (6.666 ns)
     - ``lluta_trg`` 1.3 (7.5 ns)
     - ``lluta_trg`` 2.0 (6.666 ns)
   * - synthesized cells
     - 10,762
     - 10,811
     - 9,995
     - 10,111
   * - WNS placed (ns)
     - +0.769
     - +0.265
     - +1.248
     - +0.553
   * - utilization placed
     - 54.9%
     - 54.7%
     - 43.2% of the strip
     - 43.1% of the strip
   * - WNS after the tree (ns)
     - +0.306
     - +0.163
     - +1.309
     - +0.857
   * - WNS and hold after the ECO (ns)
     - +0.341 / +0.041
     - +0.184 / +0.041
     - +1.211 / +0.068
     - +0.844 / +0.045
   * - routed cell area (um2)
     - 202,373
     - 201,371
     - 328,550
     - 325,213
   * - hold-buffer share
     - 0.84%
     - 0.60%
     - 2.84%
     - 2.72%

RTL changes
-----------

None. Every unit met the period at placement, so the grade's RTL is
release 1.3's function as folded into ``rtl/`` and is frozen as it stands.
The only changes for the grade are in the constraints: the period, the
one-period bounds and the partition's ``rst_smp_n`` budget.

Not checked here
----------------

The trial times the levels separately, the top through the partition's
timing model. Flat timing, both modes at every corner and the extracted
parasitics are sign-off's and the own checks', recorded with the release
run.
