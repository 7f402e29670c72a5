RTL freeze
==========

The RTL of both levels is frozen at commit ``dec0c3a`` (the partition's
own reset synchronizer). From this commit on, an RTL change needs a reason
from a report, a review or a failing test, and is recorded here with it.

Changes between the first synthesis and the freeze, each with the report
that asked for it:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``d30f59f``
     - six interpolator taps, 48-bit banks and ring data
     - first synthesis (``runs/synthesis_first.rst``): six taps come nearest
       the planned 15,000 cells per partition
   * - ``2c66b5a``
     - node 0 takes configuration from the low 32 bits of the wider frame
     - follows the 48-bit ring data of ``d30f59f``
   * - ``dec0c3a``
     - ``rst_smp_n`` passes a two-stage synchronizer in the partition
     - sign-off ``crossings`` on the routed partition: the single reset
       register fed sixteen registers besides the next stage
       (``runs/route_lane_signoff.rst``)

The limits of the specification were not changed. Figures after the freeze
are those of the runs listed in ``runs/runs.rst`` from run 16 and 17 on.

Changes after the freeze
------------------------

Release 1.1 changes ``coef_bank`` and the partition's connections to it, and
nothing else in the RTL.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``86d7d85``, ``7634705``
     - each bank reads only after a reset, a phase change or a write, on
       release 1.0's edges, and its coefficient register loads through a
       clock gate in the cycle after each access (``doc/plan.rst``, section
       Coefficient loading)
     - the release 1.0 power run (sign-off ``power`` of the partition,
       release 1.0 build): 34.56 mW in all, of which 19.90 mW in the four
       bank macros, each enabled on every ``clk_smp`` edge

The release 1.0 power report of the partition, by group (milliwatts):

.. list-table::
   :header-rows: 1

   * - Macros
     - Sequential
     - Clock
     - Combinational
     - Total
   * - 19.902
     - 8.454
     - 2.725
     - 3.476
     - 34.558

Each bank macro reads 4.976 mW in the report's instance list, for
example::

    g_bank[0].u_coef_bank.g_wide.u_sram.u_macro  RM_IHPSG13_1P_256x48_c2_bm_bist  internal 0.004975 W  total 0.004976 W

Release 1.2 adds spare pins to the partition and ties them at the top. No
register or function changes, and the locked testbench runs unchanged.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``9a13c42``
     - ``trg_lane`` gets inputs ``cfg_spare[3:0]``, read by nothing, and
       outputs ``lane_spare[1:0]``, tied low; ``lluta_trg`` ties each
       partition's ``cfg_spare`` low and leaves ``lane_spare`` open
     - the release 1.2 review (``doc/design_review.rst``, row S2): a new
       lane setting or lane flag crosses the partition's edge, and with no
       spare pin and the pins frozen such a change could not be made in
       metal alone
