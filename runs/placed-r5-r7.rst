Runs r5 to r7: both levels placed from commits
==============================================

Runs r5 to r7 took both levels from a clean build to
``3_6_place_repair_timing`` with ``make top-place`` at 8 threads, each from the
commit in the table, at ``TABLE_DEPTH`` 8. Slack was read with OpenSTA on the
placed databases, with the ``func`` SDC at the slow corner, placement
parasitics and ideal clocks. The top's figures rest on the site's views from
the same run and are estimates. The cell counts are those of synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Site WNS
     - Site TNS
     - Top WNS
     - Top TNS
     - Site cells
     - Top cells
   * - r5
     - 628e782
     - -0.62 ns
     - -6.28 ns
     - -0.89 ns
     - -0.95 ns
     - 19,623
     - 19,037
   * - r6
     - 3701b9d
     - -0.47 ns
     - -2.75 ns
     - -0.02 ns
     - -0.02 ns
     - 19,695
     - 19,037
   * - r7
     - ba3d75f
     - -0.01 ns
     - -0.02 ns
     - +0.01 ns
     - 0.00 ns
     - 20,010
     - 19,037

In r5 the site's worst path ran from ``cfg_row_last``, budgeted at 3.8 ns,
through a 16-bit decrement into ``u_addr_gen/row_before_last`` (-0.62 ns). The
top's ran from ``scan_in[6]`` into ``u_site3`` with the 3.8 ns functional
budget (-0.89 ns). The geometry inputs are now registered at the port, and
``scan_in`` gets the 1.0 ns budget of the other test inputs in functional
mode. The shift mode still times it at 20 MHz.

In r6 the site's worst path was the 32-input AND of the sequence number into
``u_retire/marker_pending`` (-0.47 ns), then ``fail_ready`` into
``u_retire/fail_data`` (-0.36 ns). The last number before the wrap is now
flagged one retire ahead. The ``fail_ready`` budget is now 2.5 ns, because
the signal leaves the ready flip-flop of the top's skid register in the strip
just north of the site.

The r7 layout pictures are ``runs/r7/stx_site_placed.png`` and
``runs/r7/alanya_stx_placed.png``. At the block level synthesis gives
4 x 20,010 + 19,037 = 99,077 cells, 24% above the planned 80,000.

After r7 both budget changes were taken back, because sign-off's ``sdc``
check holds every port to at least 3.8 ns (``fail_ready`` at the site,
``scan_in`` at the top). The ``fail_ready`` path then stands near its r6
figure of -0.36 ns, and the top's ``scan_in[6]`` path into ``u_site3`` near
its r5 figure of -0.89 ns, which misses the placed target. Both are estimates
from the earlier runs, since r7 was not repeated with these budgets. The
``scan_in`` path needs a fix in the design, for example a scan input register
near each site, rather than a budget.

Not run: clock trees, global and detailed routing, and every later stage.
The global-routing overflow of the site (run r3) has not been tried again.
