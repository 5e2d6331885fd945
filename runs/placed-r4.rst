Runs r4: both levels placed
===========================

Both levels were placed and repaired through ``3_6_place_repair_timing``, the
top with the partition's views from this placement. The figures below come
from OpenSTA with estimated parasitics and ideal clocks, in the sign-off
modes. The top's figures rest on the partition's placed views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Hold, fast
   * - ``stx_site``
     - ``func``
     - -0.220 ns
     - -1.81 ns
     - -0.001 ns
     - +0.002 ns
   * - ``stx_site``
     - ``shift``
     - +36.06 ns
     - 0
     - -0.001 ns
     - +0.002 ns
   * - ``alanya_stx``
     - ``func``
     - -0.351 ns
     - -0.51 ns
     - +0.392 ns
     - +0.136 ns
   * - ``alanya_stx``
     - ``shift``
     - +35.93 ns
     - 0
     - +0.392 ns
     - +0.136 ns

Both meet the placed target of 5% of the period (-0.38 ns). The site's worst
paths run from ``fail_ready`` into ``u_retire/fail_data``, and the top's from
``scan_in[6]`` on the north-west to ``u_site3``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area
     - Utilization
   * - ``stx_site``
     - 23,182
     - 392,124 um2
     - 58.3% of the core, SRAMs included
   * - ``alanya_stx``
     - 27,335
     - 559,260 um2
     - 67.7% of the strips outside the partitions

The floorplan check passed on both databases, and ``signoff run --early``
gave SIGNOFF PARTIAL on both levels. Not run: clock tree, routing and every
later stage. The site's RTL was the working copy of that time, not a commit.
