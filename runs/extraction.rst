Extraction and hold margin
==========================

Release 1.0's top repaired hold to 0.1 ns in its ECO, because the flow's
own timing read up to 0.05 ns more hold than sign-off at the shift-mode
input ports (``runs/closure.rst``). This record finds the cause, brings the
flow's timing to sign-off's and sets the hold margins from the gap that is
left.

Cause
-----

Sign-off extracts the routed layout with OpenROAD's extractor and the kit's
rules, and times its slow and fast corners on that result with the
capacitance scaled by 1.12 and 0.88 (its note: "IHP_rcx_patterns.rules is
nominal only: max and min RC are its capacitance times 1.12 and 0.88"). The
flow extracted with the layout tool's own extractor, with the same rules
file, and timed every scene on the nominal result. Net by net on the
partition of an earlier build (15,132 nets), the two extractions compare
as follows.

.. list-table::
   :header-rows: 1

   * - Sign-off over the flow
     - 10th percentile
     - Median
     - 90th percentile
   * - Net capacitance
     - 0.894
     - 0.958
     - 1.005
   * - Net resistance
     - 2.92
     - 6.61
     - 7.93

On the top of that build, over sign-off's 300 worst fast-corner hold
endpoints of each mode, the flow read a median of 0.016 ns (func) and
0.033 ns (shift) more hold slack than sign-off, and up to 0.040 ns more.
Sign-off's own parasitics, read into the flow's session, came within
0.004 ns of sign-off at the same endpoints.

A second, smaller cause showed once the extraction matched. The port
delays count from the mean clock arrival at the port registers, and the
flow read its constraints before the extracted wires, so they counted from
the clock arrivals of the placement estimate. The partition's input ports
then read up to 0.039 ns more hold than in sign-off.

Fix
---

* Route, ECO and finish write the layout as DEF and extract it in OpenROAD
  (``flow/common/extract.tcl``, ``extract_wires`` in
  ``flow/common/procs.tcl``). Each scene reads a copy of the result scaled
  to its corner as sign-off scales it (``read_corner_wires``), and the
  partition's timing views are written from the same extraction.
* The constraints are read again after the wires, so that the port delays
  count from the extracted clock arrivals.
* ``make report-hold-gap`` times each finished level as the ECO does and
  compares every one of sign-off's 300 worst fast-corner hold endpoints of
  each mode. It runs among the own checks.

.. list-table:: Flow minus sign-off, hold slack at the fast corner (ns)
   :header-rows: 1

   * - Build
     - Level
     - func, median
     - func, most
     - shift, median
     - shift, most
   * - earlier build, the flow's own extraction
     - top
     - +0.016
     - +0.031
     - +0.033
     - +0.040
   * - run 22, OpenROAD's extraction
     - top
     - +0.000
     - +0.007
     - -0.000
     - +0.000
   * - run 23, constraints read before the wires
     - partition
     - +0.039
     - +0.039
     - -0.000
     - +0.000
   * - run 23, constraints read again after the wires
     - partition
     - -0.001
     - +0.000
     - -0.000
     - +0.000
   * - run 23, constraints read again after the wires
     - top
     - +0.000
     - +0.001
     - +0.000
     - +0.001

Setup agreed as well. In run 22 the flow read +1.198 ns at the top and
sign-off +1.198 ns, and +0.204 ns against +0.200 ns in the partition.

Margins
-------

With the gap at most 0.001 ns over the endpoints measured, the ECO repairs
hold to 0.02 ns at both levels. The repair on global routes aims at
0.03 ns, because global routing read up to 0.020 ns more hold than the
extracted wires in the partition and up to 0.006 ns at the top (runs 22 to
24), and the ECO then repairs whatever the extracted wires leave below
0.02 ns. Both margins are level settings in ``flow/<level>/setup.tcl``. Release 1.0 used 0.1 ns in the top's
ECO and 0.05 ns elsewhere.

The hold cells of the top, from the flow's reports (runs in
``runs/runs.rst``):

.. list-table::
   :header-rows: 1

   * - Run
     - Constraints
     - Margins (route, ECO)
     - After global-route repair
     - After the ECO
     - Hold area (um2)
     - Share
   * - 20 (release 1.0)
     - D pins timed in shift
     - 0.05, 0.1
     - n/r
     - 1,593
     - 20,655
     - 5.95%
   * - 22
     - D pins timed in shift
     - 0.05, 0.1
     - 1,430
     - 1,668
     - 20,949
     - 6.00%
   * - 23
     - D pins untimed in shift
     - 0.03, 0.02
     - 544
     - 558
     - 7,526
     - 2.39%
   * - 24
     - D pins untimed in shift, constraints read again
     - 0.03, 0.02
     - 613
     - 624
     - 8,379
     - 2.66%

In run 22 the ECO's margin of 0.1 ns added 238 cells to what the global-route
repair left. At 0.02 ns it added 14 (run 23) and 11 (run 24). Runs 22 and
23 also differ in the shift constraints (``runs/shift_d_pins.rst``) and in
tie sharing, so the table does not separate the margin's share of the
saving from the constraints' share. The partition's hold cells went from
162 (run 23, margins 0.05 ns) to 111 (run 24, margins 0.03 and 0.02 ns).
Run 24's top keeps 66 more hold cells than run 23's, because its port
delays now count from the extracted clock arrivals, which were later than
the estimate at the ports that needed them.

Not done
--------

The gap was measured at sign-off's 300 worst endpoints of each mode, not at
every endpoint. Sign-off's own figures on the release build are in
``runs/release_1_1.rst``.
