Layout runs
===========

Each row is one run of the flow up to the stage named, at the slow corner
with ideal clocks, 5% derate and 225 ps of setup uncertainty. WNS, TNS and
hold are in ns. Area is that of the cells and macros in the core, and of
the cells and RAMs in the strip at the top, in thousands of um2, and
utilization is that area over the core (621,798 um2 for the four-tap
partition, 875,130 um2 for the six-tap one) or the strip (1,581,596 um2).
Overflow and DRC count come from routing and read n/r for runs that did not
reach it. From the clock tree on, clocks are propagated, hold is the worst
over the slow and fast corners in both modes, and routed figures come from
extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Netlist
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Utilization
     - Cells
     - Record
   * - 1
     - ``trg_lane``
     - four taps
     - 4_place
     - +0.811
     - 0
     - -0.023
     - n/r
     - n/r
     - 333
     - 53.5%
     - 8,877
     -
   * - 2
     - ``lluta_trg``
     - four taps
     - 4_place
     - +0.086
     - 0
     - -0.566
     - n/r
     - n/r
     -
     -
     - 14,080
     -
   * - 3
     - ``trg_lane``
     - six taps
     - 4_place
     - -0.531
     - -4.636
     - -0.035
     - n/r
     - n/r
     - 471
     - 53.8%
     - 12,607
     - ``place_lane_legalized_slew.rst``
   * - 4
     - ``trg_lane``
     - six taps
     - 4_place
     - +0.818
     - 0
     - -0.035
     - n/r
     - n/r
     - 471
     - 53.8%
     - 12,618
     - ``place_lane_legalized_slew.rst``
   * - 5
     - ``lluta_trg``
     - six taps
     - 4_place
     - +0.335
     - 0
     - -0.577
     - n/r
     - n/r
     - 682
     - 43.1%
     - 14,739
     - ``place_top_ports_and_repair.rst``
   * - 6
     - ``lluta_trg``
     - six taps
     - 4_place
     - -0.240
     - -0.662
     - -0.583
     - n/r
     - n/r
     - 682
     - 43.1%
     - 14,648
     - ``place_top_ports_and_repair.rst``
   * - 7
     - ``trg_lane``
     - six taps
     - 4_place
     - +0.824
     - 0
     - -0.035
     - n/r
     - n/r
     - 473
     - 54.1%
     - 13,007
     - ``place_top_ports_and_repair.rst``
   * - 8
     - ``lluta_trg``
     - six taps
     - 4_place
     - +0.439
     - 0
     - -0.556
     - n/r
     - n/r
     - 680
     - 43.0%
     - 14,313
     - ``place_top_ports_and_repair.rst``
   * - 9
     - ``lluta_trg``
     - six taps
     - 4_place
     - +0.547
     - 0
     - -0.555
     - n/r
     - n/r
     - 680
     - 43.0%
     - 14,231
     -
   * - 10
     - ``trg_lane``
     - six taps
     - 7_finish
     - +0.502
     - 0
     - +0.043
     - 3
     - 0
     - 486
     - 55.5%
     - 13,679
     - ``route_lane_first.rst``
   * - 11
     - ``trg_lane``
     - six taps
     - 7_finish
     - +0.272
     - 0
     - +0.067
     - 0
     - 0
     - 489
     - 55.8%
     - 14,633
     - ``route_lane_signoff.rst``
   * - 12
     - ``lluta_trg``
     - six taps
     - 4_place
     - +1.252
     - 0
     - -0.640
     - n/r
     - n/r
     - 678
     - 42.9%
     - 14,082
     - ``route_top.rst``
   * - 13
     - ``lluta_trg``
     - six taps
     - 6_route
     - +0.760
     - 0
     - +0.050
     - 347
     - n/r
     - 726
     - 45.9%
     - 19,184
     - ``route_top.rst``
   * - 14
     - ``lluta_trg``
     - six taps
     - 6_route
     - +0.964
     - 0
     - +0.075
     - 0
     - 2
     - 723
     - 45.7%
     - 18,852
     - ``route_top.rst``
   * - 15
     - ``lluta_trg``
     - six taps
     - 7_finish
     - +0.849
     - 0
     - +0.038
     - 0
     - 0
     - 722
     - 45.7%
     - 18,849
     - ``route_top.rst``
   * - 16
     - ``lluta_trg``
     - six taps
     - 7_finish
     - +1.143
     - 0
     - +0.071
     - 0
     - 0
     - 731
     - 46.2%
     - 19,659
     - ``route_top.rst``
   * - 17
     - ``trg_lane``
     - six taps
     - 7_finish
     - +0.245
     - 0
     - +0.065
     - 0
     - 0
     - 490
     - 56.0%
     - 14,662
     - ``route_lane_signoff.rst``
   * - 18
     - ``trg_lane``
     - six taps
     - 7_finish
     - +0.245
     - 0
     - +0.065
     - 0
     - 0
     - 490
     - 56.0%
     - 14,662
     - ``closure.rst``
   * - 18
     - ``lluta_trg``
     - six taps
     - 7_finish
     - +1.453
     - 0
     - +0.049
     - 0
     - 0
     - 724
     - 45.8%
     - 19,370
     - ``closure.rst``
   * - 19
     - ``lluta_trg``
     - six taps
     - 7_finish
     - +0.962
     - 0
     - +0.037
     - 0
     - 0
     - 730
     - 46.2%
     - 19,568
     - ``closure.rst``
   * - 20
     - ``trg_lane``
     - six taps
     - 7_finish
     - +0.245
     - 0
     - +0.065
     - 0
     - 0
     - 490
     - 56.0%
     - 14,662
     - ``release_1_0.rst``
   * - 20
     - ``lluta_trg``
     - six taps
     - 7_finish
     - +0.962
     - 0
     - +0.109
     - 0
     - 0
     - 732
     - 46.3%
     - 19,821
     - ``release_1_0.rst``
   * - 21
     - ``trg_lane``
     - six taps
     - 7_finish
     - +0.242
     - 0
     - +0.065
     - 0
     - 0
     - 479
     - 54.7%
     - 13,115
     - ``cell_classes.rst``
   * - 21
     - ``lluta_trg``
     - six taps
     - 7_finish
     - +1.004
     - 0
     - +0.109
     - 0
     - 0
     - 711
     - 45.0%
     - 16,949
     - ``cell_classes.rst``
   * - 22
     - ``trg_lane``
     - reads on change
     - 7_finish
     - +0.204
     - 0
     - +0.069
     - 0
     - 0
     - 494
     - 56.4%
     - 14,903
     - ``extraction.rst``
   * - 22
     - ``lluta_trg``
     - reads on change
     - 7_finish
     - +1.198
     - 0
     - +0.109
     - 0
     - 0
     - 734
     - 46.4%
     - 20,257
     - ``extraction.rst``
   * - 23
     - ``trg_lane``
     - reads on change
     - 7_finish
     - +0.197
     - 0
     - +0.078
     - 0
     - 0
     - 480
     - 54.9%
     - 13,191
     - ``shift_d_pins.rst``
   * - 23
     - ``lluta_trg``
     - reads on change
     - 7_finish
     - +1.307
     - 0
     - +0.063
     - 0
     - 0
     - 700
     - 44.3%
     - 16,368
     - ``shift_d_pins.rst``
   * - 24
     - ``trg_lane``
     - reads on change
     - 7_finish
     - +0.311
     - 0
     - +0.040
     - 0
     - 0
     - 480
     - 54.8%
     - 13,140
     - ``extraction.rst``
   * - 24
     - ``lluta_trg``
     - reads on change
     - 7_finish
     - +0.954
     - 0
     - +0.071
     - 0
     - 0
     - 700
     - 44.3%
     - 15,969
     - ``extraction.rst``
   * - 25
     - ``trg_lane``
     - reads on change
     - 7_finish
     - +0.311
     - 0
     - +0.040
     - 0
     - 0
     - 480
     - 54.8%
     - 13,140
     - ``release_1_1.rst``
   * - 25
     - ``lluta_trg``
     - reads on change
     - 7_finish
     - +0.954
     - 0
     - +0.071
     - 0
     - 0
     - 700
     - 44.3%
     - 15,969
     - ``release_1_1.rst``
   * - 26
     - ``trg_lane``
     - spare pins
     - 7_finish
     - +0.341
     - 0
     - +0.041
     - 0
     - 0
     - 486
     - 55.5%
     - 13,579
     - ``release_1_2.rst``
   * - 26
     - ``lluta_trg``
     - spare pins
     - 7_finish
     - +1.495
     - 0
     - +0.066
     - 0
     - 0
     - 713
     - 45.1%
     - 17,554
     - ``release_1_2.rst``
   * - 27
     - ``trg_lane``
     - spare pins
     - 7_finish
     - +0.341
     - 0
     - +0.041
     - 0
     - 0
     - 486
     - 55.5%
     - 13,579
     - ``release_1_2.rst``
   * - 27
     - ``lluta_trg``
     - spare pins
     - 7_finish
     - +1.198
     - 0
     - +0.068
     - 0
     - 0
     - 714
     - 45.2%
     - 17,042
     - ``release_1_2.rst``
   * - 28
     - ``lluta_trg``
     - spare pins
     - 7_finish
     - +1.211
     - 0
     - +0.068
     - 0
     - 0
     - 714
     - 45.1%
     - 16,995
     - ``release_1_2.rst``
   * - 29
     - ``trg_lane``
     - spare pins
     - 7_finish
     - +0.341
     - 0
     - +0.041
     - 0
     - 0
     - 486
     - 55.5%
     - 13,579
     - ``release_1_2.rst``
   * - 29
     - ``lluta_trg``
     - spare pins
     - 7_finish
     - +1.211
     - 0
     - +0.068
     - 0
     - 0
     - 714
     - 45.1%
     - 16,995
     - ``release_1_2.rst``
   * - 30
     - ``lluta_trg``
     - width_outside
     - change
     - +0.517
     - 0
     - +0.068
     - 0
     - 0
     - 714
     - 45.1%
     - 16,995
     - ``width_outside.rst``
   * - 31
     - ``trg_lane``
     - spare pins
     - 7_finish
     - +0.341
     - 0
     - +0.041
     - 0
     - 0
     - 486
     - 55.5%
     - 13,579
     - ``release_1_3.rst``
   * - 31
     - ``lluta_trg``
     - spare pins
     - 7_finish
     - +1.211
     - 0
     - +0.068
     - 0
     - 0
     - 714
     - 45.1%
     - 16,995
     - ``release_1_3.rst``
   * - 31
     - ``lluta_trg``
     - width_outside
     - change
     - +0.517
     - 0
     - +0.068
     - 0
     - 0
     - 714
     - 45.1%
     - 16,995
     - ``release_1_3.rst``
   * - 32
     - ``trg_lane``
     - 150 MHz
     - 4_place
     - +0.265
     - 0
     - +0.286
     - n/r
     - n/r
     - 479
     - 54.7%
     - 13,065
     - ``speed_grade.rst``
   * - 32
     - ``trg_lane``
     - 150 MHz
     - 7_finish
     - +0.184
     - 0
     - +0.041
     - 0
     - 0
     - 485
     - 55.4%
     - 13,523
     - ``speed_grade.rst``
   * - 32
     - ``lluta_trg``
     - 150 MHz
     - 4_place
     - +0.553
     - 0
     - -0.628
     - n/r
     - n/r
     - n/r
     - 43.1%
     - 14,209
     - ``speed_grade.rst``
   * - 32
     - ``lluta_trg``
     - 150 MHz
     - 7_finish
     - +0.844
     - 0
     - +0.045
     - 0
     - 0
     - 710
     - 44.9%
     - 16,972
     - ``speed_grade.rst``
   * - 33
     - ``trg_lane``
     - 150 MHz
     - 7_finish
     - +0.184
     - 0
     - +0.041
     - 0
     - 0
     - 485
     - 55.4%
     - 13,523
     - ``release_2_0.rst``
   * - 33
     - ``lluta_trg``
     - 150 MHz
     - 7_finish
     - +0.844
     - 0
     - +0.045
     - 0
     - 0
     - 710
     - 44.9%
     - 16,972
     - ``release_2_0.rst``
   * - 34
     - ``trg_lane``
     - 150 MHz
     - 7_finish
     - +0.184
     - 0
     - +0.041
     - 0
     - 0
     - 485
     - 55.4%
     - 13,523
     - ``release_2_0.rst``
   * - 34
     - ``lluta_trg``
     - 150 MHz
     - 7_finish
     - +0.844
     - 0
     - +0.045
     - 0
     - 0
     - 710
     - 44.9%
     - 16,972
     - ``release_2_0.rst``
   * - 35
     - ``trg_lane``
     - 150 MHz
     - 7_finish
     - +0.184
     - 0
     - +0.041
     - 0
     - 0
     - 485
     - 55.4%
     - 13,523
     - ``release_2_1.rst``
   * - 35
     - ``lluta_trg``
     - 150 MHz
     - 7_finish
     - +0.844
     - 0
     - +0.045
     - 0
     - 0
     - 710
     - 44.9%
     - 16,972
     - ``release_2_1.rst``
   * - 35
     - ``lluta_trg_deep``
     - 512 words, 133 MHz
     - 4_place
     - +0.044
     - 0
     - -0.476
     - n/r
     - n/r
     - 932
     - 58.9%
     - 16,406
     - ``deep_trial.rst``
   * - 35
     - ``lluta_trg_deep``
     - 512 words, 133 MHz
     - 5_cts
     - +0.426
     - 0
     - +0.053
     - n/r
     - n/r
     - 970
     - 61.3%
     - 20,541
     - ``deep_trial.rst``
   * - 35
     - ``lluta_trg_deep``
     - 512 words, 133 MHz
     - 7_finish
     - +0.491
     - 0
     - +0.072
     - 0
     - 0
     - 961
     - 60.8%
     - 19,356
     - ``release_2_1.rst``
   * - 36
     - ``trg_lane``
     - 150 MHz
     - 7_finish
     - +0.184
     - 0
     - +0.041
     - 0
     - 0
     - 485
     - 55.4%
     - 13,523
     - ``release_2_1.rst``
   * - 36
     - ``lluta_trg``
     - 150 MHz
     - 7_finish
     - +0.844
     - 0
     - +0.045
     - 0
     - 0
     - 710
     - 44.9%
     - 16,972
     - ``release_2_1.rst``
   * - 36
     - ``lluta_trg_deep``
     - 512 words, 133 MHz
     - 7_finish
     - +0.491
     - 0
     - +0.072
     - 0
     - 0
     - 961
     - 60.8%
     - 19,356
     - ``release_2_1.rst``
   * - 37
     - ``trg_lane``
     - 150 MHz
     - 7_finish
     - +0.184
     - 0
     - +0.041
     - 0
     - 0
     - 485
     - 55.4%
     - 13,523
     - ``release_2_1.rst``
   * - 37
     - ``lluta_trg``
     - 150 MHz
     - 7_finish
     - +0.844
     - 0
     - +0.045
     - 0
     - 0
     - 710
     - 44.9%
     - 16,972
     - ``release_2_1.rst``
   * - 37
     - ``lluta_trg_deep``
     - 512 words, 133 MHz
     - 7_finish
     - +0.491
     - 0
     - +0.072
     - 0
     - 0
     - 961
     - 60.8%
     - 19,356
     - ``release_2_1.rst``
   * - 38
     - ``trg_lane``
     - 150 MHz
     - 7_finish
     - +0.184
     - 0
     - +0.041
     - 0
     - 0
     - 485
     - 55.4%
     - 13,523
     - ``release_2_1.rst``
   * - 38
     - ``lluta_trg``
     - 150 MHz
     - 7_finish
     - +0.844
     - 0
     - +0.045
     - 0
     - 0
     - 710
     - 44.9%
     - 16,972
     - ``release_2_1.rst``
   * - 38
     - ``lluta_trg_deep``
     - 512 words, 133 MHz
     - 7_finish
     - +0.491
     - 0
     - +0.072
     - 0
     - 0
     - 961
     - 60.8%
     - 19,356
     - ``release_2_1.rst``

Run 9 reads partition views written without the 5% derate, which the top
applies to the views' arcs itself, so that the partitions' own delays are
no longer derated twice.

Runs 10, 11 and 17 reach the routed and finished partition. Their timing is
that of the flow on its own extraction, with propagated clocks, over the
functional and shift modes at the slow and fast corners. Overflow counts
the gcell edges over their capacity after global routing, and DRC the
router's markers left after detailed routing. Area and cells there include
the clock tree, ties and hold cells and leave out fill.

Runs 12 to 16 read the partition's routed views, run 16 those of its newer
netlist. Run 13 stopped before detailed routing on its overflow, with the
figures of its global routes, and run 14 ended with two spacing faults on
TopMetal1 over the RAMs.

Run 2 counted the partitions into the top's utilization, so its figure is
left out. The hold figures are those of ideal clocks and show the SRAMs'
input hold of 0.85 to 1.08 ns, which the scheduled clock offsets cover
(``doc/floorplan.rst``, section Clocks).

Run 18 built both levels from commit ``52d37de``, and a clean clone of
``2cd3506`` repeated both layouts to the byte. Run 19 rebuilt the top on
partition views written from the extraction scaled to each corner, and run
20 is the release run of ``8e292a4``, whose top ECO repairs hold to 0.1 ns.
Its partition is the same to the byte as that of run 18, and its top the
same as that of run 19 after the ECO. The top's WNS and hold in runs 19 and
20 are the flow's own, before and after that ECO.

Run 21 rebuilt both levels from run 20's netlists with tie sharing turned
on (``tie_loads`` at 8 in each level's ``setup.tcl``), the top on run 21's
own partition views.

Runs 22 to 24 build the release 1.1 RTL, whose banks read only on a change
(``rtl_freeze.rst``), with the routed levels extracted in OpenROAD as
sign-off extracts them. Run 22 keeps release 1.0's shift constraints and
hold margins. Run 23 leaves the scan flip-flops' D pins untimed in shift,
shares ties among up to eight loads and repairs the top's hold to 0.03 ns
at global routing and 0.02 ns in the ECO. Run 24 reads the constraints
again after the extraction and gives the partition the top's margins.
Their WNS and hold are the flow's own after the ECO.

Run 25 is the release run of ``8e732d5`` from a fresh clone. Both levels'
final DEFs are the same to the byte as those of run 24.

Run 26 builds the release 1.2 RTL, with the partition's spare pins, and
adds the spare groups at both levels after global placement. Ties are
shared at placement as well as in the ECO, and the top keeps 5% of Metal2
for pin access instead of 10%. Its WNS and hold are the flow's own after
the ECO. Its top was synthesized with the partition's placed timing view in
``build/``. Run 27 is the release run of ``d3c8244`` from a fresh clone.
Its partition is the same to the byte as run 26's. Its top was synthesized
without that view, and failed sign-off on the slew of the ``scan_en`` tree.
Run 28 builds the top of ``264cb8b``, whose repairs after routing lift
``scan_en``'s case analysis, from run 27's synthesized netlist.
Run 29 is the release run of ``3a20611`` from a fresh clone, whose top's
synthesis reads no partition view. Its partition's final DEF is the same
to the byte as run 27's, and its top's synthesized netlist and final DEF
the same as run 28's.

Run 30 is the development build of release 1.3: both levels rebuilt from
the committed files, then the metal-only change ``width_outside`` on the
top (``eco/width_outside/``), which connects 30 spare cells and adds,
removes, moves or resizes none. Its figures are the change stage's own,
with the change's constraints, on the flow's extraction of the changed
top. Its area and cells are the base's, since the spares were placed
before.

Run 31 is the release run of ``dfc8741`` from a fresh clone, release 1.3:
both levels, then the change on the top. Its partition's and top's final
DEFs and the top's synthesized netlist are the same to the byte as run
30's and as those of a fresh build of release 1.2's commit ``3a20611``, and
its changed top's final DEF is the same as run 30's.

Run 32 is the 150 MHz trial and development build of release 2.0: release
1.3's function folded into the RTL, every constraint at a ``clk_smp``
period of 6.666 ns, both levels synthesized and laid out anew from the
committed files of ``43715ee``. Its WNS and hold are the flow's own at
6.666 ns, and its placed rows have ideal clocks. Both levels met the period
at placement, so no RTL change followed (``speed_grade.rst``).

Run 33 is release 2.0's development build: both levels built again from
the committed files of ``f562707`` with ``make final-lane final-top`` in an
empty ``build/``, which gave run 32's stage figures to the digit, then the
partition's whole sign-off, the top's whole sign-off with ``--record`` and
``make own-checks``, all passing (``release_2_0.rst``). The figures of
``doc/clock_offsets.rst`` and ``doc/integration.rst`` come from this run,
and the change stage's rehearsal ran on its levels (``eco_rehearsal.rst``).

Run 34 is release 2.0's release run: one uninterrupted ``make signoff`` of
commit ``f926d7c`` in a fresh clone with an empty ``build/``, then the
release bars, ``make handoff`` and ``make check-views``
(``release_2_0.rst``). Its synthesized netlists and final DEFs are the same
to the byte as run 33's.

Run 35 is release 2.1's development build: the partition and
``lluta_trg`` built again at this head with ``make final-lane final-top``,
whose synthesized netlists and final DEFs are release 2.0's to the byte,
and ``lluta_trg_deep`` synthesized, placed, routed and finished on its own
floorplan at 7.5 ns (``deep_trial.rst``), then signed off with
``--record`` and run through ``make own-checks-deep``
(``release_2_1.rst``). The derivative's area and utilization count its
cells and its four 512x32 RAMs (602,600 um2) over the same strip of
1,581,596 um2.

Run 36 is release 2.1's release run: one uninterrupted ``make signoff`` of
commit ``2b363f4`` in a fresh clone with an empty ``build/``, SIGNOFF PASS
at all three levels with every own check, then the release bars, ``make
handoff`` and ``make check-views`` (``release_2_1.rst``). Its synthesized
netlists and final DEFs are run 35's to the byte.

Runs 37 and 38 are each one uninterrupted ``make signoff`` in a fresh clone
with an empty ``build/``, of ``58c82af`` (81 min) and of ``207317b``
(69 min, exit 0). Both gave SIGNOFF PASS at ``trg_lane`` (30 checks),
``lluta_trg`` (31) and ``lluta_trg_deep`` (31), with every own check of
both tops passing. Their synthesized netlists and final DEFs have run 36's
md5 sums, so their stage figures are run 36's. The release bars, ``make
handoff`` and ``make check-views`` were not run in them.
