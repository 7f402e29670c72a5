Closure of both levels
======================

This record covers the work from the limits with the outline goals to the
release run of commit ``8e292a4`` (run 20, ``runs/release_1_0.rst``). Runs
18 to 20 are in ``runs/runs.rst``.

What changed
------------

Run 18 built both levels from commit ``52d37de`` with the outline goals in
the limits and the kit's main and extra DRC rules at the top. Both levels
ended SIGNOFF PASS, the top with 31 checks, its ``drc`` taking 51 minutes,
``goals`` passing with a die of 5,387,299 um2 and an aspect of 1.9997, and
the partition's die at 898,932 um2. A clean clone of ``2cd3506`` repeated
the layouts to the byte and failed only ``record``, because that commit's
``runs/signoff.csv`` had no ``die_aspect`` yet.

The hand-off read-back then showed that the partition's three timing
models had all been written from the flow's nominal extraction, so the
slow model gave clock-to-output up to 46 ps early and the fast one up to
17 ps late. The top had been built and signed off against those models,
and the late fast model hid hold at the partition pins. Each model is now
written from the flow's extraction with its capacitance scaled as sign-off
scales the kit's nominal rules (1.12 at slow, 1.0 at typical, 0.88 at
fast). The partition's layout is unchanged, but the top was rebuilt on the
new models. Hold repair at the top then added 1,340 hold cells where it had
added 801, and sign-off found one miss in shift at the fast corner::

    FAIL  slack        47 of 48 items passed
          fail hold/shift/fast_1p32V_m40C: -0.012266 ns (at least 0), smp_data[88] to u_smp_input.word_data[88]$_DFF_P_/D

The flow had read +0.037 ns there. Scaling the flow's extraction to the
fast corner gave +0.032 ns, so most of the gap lies between the flow's
extraction and sign-off's own. The ECO of both levels is now one script
(``flow/common/eco.tcl``) that always repairs on the extracted wires, with
the hold margin a level's setting: 0.05 ns in the partition, as before,
and 0.1 ns at the top. The top's ECO added 253 hold cells and routed 208
nets again without a marker.

.. list-table::
   :header-rows: 1

   * - Top level
     - Run 18
     - Run 19, models from scaled wires
     - Run 20, with the ECO at 0.1 ns
   * - setup, slow (ns)
     - +1.326
     - +0.922
     - +0.922
   * - hold, fast (ns)
     - +0.030
     - -0.012
     - +0.080
   * - hold cells
     - 801
     - 1,340
     - 1,593
   * - hold share
     - 2.80%
     - 5.32%
     - 5.95%
   * - cell area (um2)
     - 338,808
     - 344,848
     - 347,158

Run 19's column is from a timing-only sign-off run on its layout. Runs 19
and 20 share the partition of run 18, whose routed DEF is the same to the
byte in all three.

Worst paths at sign-off
-----------------------

These are sign-off's worst setup path at the slow corner and worst hold
path at the fast corner of each mode, from run 20's whole runs
(``build/signoff/<level>.full/timing/<mode>/<corner>/``).

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - Slack (ns)
     - From
     - To
   * - ``trg_lane`` func setup
     - +0.179
     - ``rst_smp_n``
     - ``u_in_reset_sync.stage1`` (recovery)
   * - ``trg_lane`` func hold
     - +0.119
     - ``read_window_b[58]``
     - ``scan_lockup_1``
   * - ``trg_lane`` shift setup
     - +9.082
     - ``scan_lockup_7``
     - ``scan_out[7]``
   * - ``trg_lane`` shift hold
     - +0.063
     - ``win_b[25]``
     - ``u_lane_input.window_b[25]``
   * - ``lluta_trg`` func setup
     - +0.922
     - ``u_trigger_locator.remainder_first[0]``
     - ``u_trigger_locator.remainder_second[15]``
   * - ``lluta_trg`` func hold
     - +0.112
     - ``ring_in_data[29]``
     - ``u_ring_node.ring_out_data[29]``
   * - ``lluta_trg`` shift setup
     - +3.295
     - ``u_smp_control.capture_enable``
     - ``u_smp_control.u_gate`` (gating check)
   * - ``lluta_trg`` shift hold
     - +0.080
     - ``smp_data[28]``
     - ``u_smp_input.word_data[28]``

The partition's setup slack of +0.179 ns belongs to the ring side's reset
synchronizer. The crossing from ``rst_smp_n`` into ``clk_ring`` is bounded
to one sample period (7.5 ns) from the launch edge, and the input budget of
4.5 ns counts from the mean ``clk_smp`` arrival of 2.24 ns, so only 0.76 ns
remain for the pin, the input buffer (0.11 ns), two hold cells (0.24 ns)
and the 0.22 ns recovery time of the flop::

    Startpoint: rst_smp_n (input port clocked by clk_smp)
    Endpoint: u_in_reset_sync.stage1$_DFF_PN0_
                                  4.5000    6.7356 ^ input external delay
         2   10.1137    0.0300    0.1088    6.8603 ^ input2829/X (sg13g2_buf_8)
         1    3.2736    0.0365    0.0957    6.9560 ^ hold4869/X (sg13g2_buf_1)
         2   12.1012    0.0892    0.1412    7.0972 ^ hold4432/X (sg13g2_buf_1)
                                  7.5000    7.5000   max_delay
                                 -0.2233    7.2767   library recovery time
                                            0.1788   slack (MET)

The path is short, and its time goes to the budget. The two hold cells
serve only the shift mode, where the removal check of ``rst_smp_n`` at
``u_in_reset_sync.stage2`` has +0.084 ns (``make report-hold-modes``). If
the slack went negative, the next step would be to cut that shift-mode
removal check with a written reason, since the tester holds both resets
inactive while the chains shift, and to take the two cells off.

The top's setup slack of +0.922 ns is the trigger locator's division step,
from one remainder register to the next through 35 cells, 5.9 ns of logic
between registers on the same tree. It is bounded by the logic depth of the
step, which is fixed in the frozen RTL. If it went negative, the next step
would be a scheduled offset that delays ``remainder_second``'s clock,
listed in ``doc/clock_offsets.rst``, because the paths that it launches
have 2.97 ns to spare at the slow corner (an OpenROAD session on run 20's
database and parasitics with the functional constraints).

The top's hold slack of +0.080 ns is a sample input in scan shift. The
minimum input budget of 0 ns counts from the mean clock arrival at the
port registers (1.397 ns at fast), and this register's clock comes 0.19 ns
later, so the path through the port buffer needs the two hold cells that the
ECO gave it::

    Startpoint: smp_data[28] (input port clocked by scan_clk)
    Endpoint: u_smp_input.word_data[28]$_DFF_P_
                                  0.0000    1.3968 ^ input external delay
         1   21.9139    0.0358    0.0557    1.4551 ^ port_buffer_1237173/X (sg13g2_buf_2)
         1    3.9911    0.0195    0.1245    1.5796 ^ hold8418/X (sg13g2_dlygate4sd2_1)
         1    4.7442    0.0190    0.0411    1.6208 ^ hold9563/X (sg13g2_buf_1)
                        0.0325    0.0010    1.5905 ^ u_smp_input.word_data[28]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.6405   clock uncertainty
                                 -0.0992    1.5413   library hold time
                                            0.0797   slack (MET)

If it went negative, the next step would be a larger hold margin on the
input ports alone, where setup has more than 3 ns to spare in both modes.

Flat timing
-----------

``make check-flat-timing`` in run 20 linked both levels' routed netlists
flat, read the top's parasitics and the partition's once for each copy, and
timed each mode at each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - ``func`` slow
     - +0.875
     - ``scan_lockup_5`` to the first flop of ``u_lane0``'s chain 5
     - +0.381
     - ``u_lane0/u_ring_node.ring_out_data[21]`` to ``u_lane0/scan_lockup_7``
   * - ``func`` fast
     - +2.514
     - the same
     - +0.119
     - ``u_lane0/read_window_b[58]`` to ``u_lane0/scan_lockup_1``
   * - ``shift`` slow
     - +3.295
     - ``capture_enable`` to the gate of ``u_smp_control``
     - +0.209
     - ``smp_data[28]`` to ``u_smp_input.word_data[28]``
   * - ``shift`` fast
     - +5.648
     - the same
     - +0.059
     - ``u_lane2/u_coef_loader.acknowledge`` to the first stage of its
       synchronizer in ``u_coef_request``

The flat worst setup path is a half-cycle path: the top's lockup latch
opens on the falling edge at the end of the top's tree, and the first flop
of ``u_lane0``'s chain captures on the next rising edge from the partition's
own tree. Its slack is 0.047 ns below the top's own worst (+0.922 ns),
because flat timing follows it into the partition's tree, where sign-off at
the top reads the partition's model. The flat worst hold path is
the partition's acknowledge crossing, which shift times as one clock. Both
are bounded by the clock trees around them. If either went negative, the
next step would be a hold cell on the crossing's first stage or, for the
lockup latch, its clock from the branch that feeds ``u_lane0``.

Not run
-------

* The kit's density rules, which the block leaves to the chip. Every
  check of both levels' whole sign-off runs ran.
* The top's run times the partitions through their models, and the flat
  timing above covers the paths across the partition pins.

Release 1.1
-----------

On release 1.1's layout (runs 24 and 25) every slack rose or stayed
positive. The worst path of each level, mode and corner in sign-off's
reports:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - ``trg_lane``
     - func, slow
     - +0.308, ``rst_smp_n`` to ``u_in_reset_sync.stage1`` (recovery)
     - +0.164, ``win_b[28]`` to ``u_lane_input.window_b[28]``
   * - ``trg_lane``
     - func, fast
     - +1.508, output ``lane_math[6]``
     - +0.058, ``ring_in_data[3]`` to ``u_coef_request.hold_data[3]``
   * - ``trg_lane``
     - shift, fast
     - +9.416, output ``scan_out[6]``
     - +0.041, ``rst_smp_n`` to ``u_in_reset_sync.stage2`` (removal)
   * - ``lluta_trg``
     - func, slow
     - +0.954, ``u_config_shadow.shadow[20]`` to
       ``u_edge_qualifier.denominator[15]``
     - +0.242, ``u_scan_en_sync`` stage 1 to stage 2 on ``clk_ring``
   * - ``lluta_trg``
     - func and shift, fast
     - +2.592 (func), +5.563 (shift)
     - +0.073, the same synchronizer

The partition's setup is bound, as in release 1.0, by the ``rst_smp_n``
bound of 7.5 ns into the ring side's reset synchronizer, now 0.13 ns
further from it. Its hold is bound by the removal check of that
synchronizer in shift, whose reset input keeps its timing there. The top's
worst hold is now a synchronizer stage on the free ring clock, which no hold
cell serves. The D pins that shift used to bind are untimed in that mode
(``runs/shift_d_pins.rst``), and hold is repaired to 0.02 ns on extracted
wires that agree with sign-off's (``runs/extraction.rst``).
