Deep-delay trial
================

Release 2.1 adds ``lluta_trg_deep``, the top with 512-word delay lines at
7.5 ns. This trial synthesized the derivative from its file list
(``rtl/rtl_deep.f``), placed it on its floorplan with scan flip-flops, clock
gates, 5% derates and 225 ps of setup uncertainty, and took it through the
clock tree and global routing (run 35 in ``runs/runs.rst``). The partition
is release 2.0's build, which the development build of this head rebuilt to
the same final DEF. You can repeat the path lists with ``make
report-unit-paths-deep`` (``UNIT_STAGE``, ``4_place`` by default), which
writes the worst path into each unit to
``build/lluta_trg_deep/unit_paths/STAGE.tsv`` and the level's 20 worst
endpoints to ``STAGE.worst.tsv``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lluta_trg`` (release 2.0)
     - ``lluta_trg_deep``
     - Growth
   * - cells
     - 10,111
     - 12,156
     - +2,045
   * - registers
     - 3,044
     - 3,310
     - +266
   * - area with the RAMs (um2)
     - 598,919
     - 845,415
     - +246,496
   * - RAMs (um2)
     - 385,067
     - 602,600
     - +217,534
   * - logic (um2)
     - 213,852
     - 242,815
     - +28,963

The top's netlist is flat and names only registers by unit, so ``make
report-unit-areas`` synthesizes each unit whose size follows the depth on
its own at both depths:

.. list-table::
   :header-rows: 1

   * - Unit
     - 256 words (um2)
     - 512 words (um2)
     - Growth (um2)
   * - ``valid_history``
     - 26,014
     - 51,108
     - +25,094
   * - ``delay_line``, without its two RAMs
     - 3,912
     - 4,006
     - +94
   * - ``config_shadow``
     - 12,945
     - 13,241
     - +296
   * - ``config_registers``
     - 26,840
     - 27,050
     - +210

The history takes 87% of the growth, as planned. Its 257 added registers
take another 3,730 um2 when scan swaps them (14.52 um2 each), which brings
it to about 28,800 um2 against the plan's 30,000 um2. The floorplan guide
(section Deep-delay top) carries the derivation on to the routed area.

Placement
---------

The derivative met 7.5 ns at placement with +0.044 ns at the slow corner,
inside the trial's aim of 5% of the period (-0.375 ns), so no register
stage moved and the RAM wrapper, history and counter stand as written.
Placement reported 58.9% of the strip used (release 2.0's top 43.1%),
16,406 cells, of which 4,166 buffers and 3,318 scan flip-flops.

.. list-table:: ``lluta_trg_deep`` at ``4_place``, ideal clocks
   :header-rows: 1

   * - Unit and stage
     - Slack (ns)
     - Worst path
   * - delay-line read data, stage 4
     - +0.044
     - ``u_delay_b.u_low`` ``B_DOUT[1]`` to ``read_data[1]``, before the
       RAMs' 1.0 ns offset
   * - edge qualifier, stage 15
     - +0.120
     - ``u_config_shadow.acknowledge`` to ``carried_fits[6]``
   * - trigger locator, stages 16 to 18
     - +0.810
     - ``denominator[0]`` to ``remainder_first[15]``
   * - window fan-out, stage 6
     - +1.071
     - ``shadow_word[221]`` to ``cfg_bank_carry[13]``
   * - valid history
     - +2.288
     - ``u_delay_a.read_address[4]`` to ``read_valid_a``
   * - rotators, stage 5
     - +2.328
     - ``shadow_word[211]`` to ``u_rotator_b.rotated[41]``
   * - hysteresis, stage 14
     - +2.363
     - ``u_lane0/lane_lo[0]`` to ``state``
   * - reset to the partitions
     - +2.403
     - ``u_smp_reset.stage2`` to ``u_lane1/rst_smp_n``
   * - ``smp_input``, stage 1
     - +2.622
     - ``smp_data[122]`` to ``word_data[122]``
   * - configuration shadow
     - +3.509
     - ``transfer[213]`` to ``blank_count[8]``
   * - east outputs
     - +3.583
     - ``math_valid`` to its port
   * - ``math_output``, stage 19
     - +4.017
     - ``acknowledge`` to ``trig_position[7]``
   * - delay-line write, stage 2
     - +4.102
     - ``write_pointer[8]`` to ``u_delay_b.u_high`` ``A_ADDR[8]``
   * - partition inputs, top's share
     - +4.924
     - ``cfg_upper[0]`` to ``u_lane0/cfg_upper[0]``
   * - write data to the farthest RAM
     - +5.716
     - ``word_data[99]`` to ``u_delay_b.u_high`` ``A_DIN[3]``, about 2.9 mm
   * - configuration registers
     - +6.823
     - ``acknowledge`` to ``u_acknowledge_sync.stage1``

With ideal clocks, the 20 worst endpoints of the level are all RAM read
data registers, from +0.044 to +0.048 ns (``4_place.worst.tsv``). They are
the paths that the RAMs' offset is for. The clock stage hung the eight RAM
clock pins on a branch of 5 cells 0.952 ns ahead of the registers, and with
propagated clocks the worst read then had +0.426 ns (``make
report-unit-paths-deep UNIT_STAGE=5_cts``), still the level's 20 worst
endpoints at +0.426 to +0.44 ns. The plan expected about +0.86 ns with
1.05 ns of offset. The write data to the farthest RAM kept +4.764 ns after
the tree, so the row's length costs nothing that the period needs.

The reset's paths into the window fan-out, the shadow, the history and the
outputs, which end on asynchronous reset pins, follow at +1.50 to
+2.12 ns.

Global routing
--------------

The same build went on to GDS. Its routing stage found no overflow after
global routing, and its detailed routing ended with no marker and no
antenna violation (run 35 in ``runs/runs.rst``).

Decision
--------

No path needed an RTL change or a new floorplan, so the derivative's RTL is
frozen as of this trial: the depth package, the 512-word RAM wrapper and the
shared top of ``rtl/deep/``.
