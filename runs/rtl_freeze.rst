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
