Run r13: clock alignment across the levels, repair margins and the grid off the reserved tracks
===============================================================================================

Run r13 rebuilt both levels from synthesis with the fixes that the findings of
run r12 called for, each at its cause: the clock skew across both levels, the
setup and electrical misses that the flow's repair had passed on its
estimates, the padding beside the router's antenna diodes, the supply shapes
on the reserved Metal5 tracks, the top's IR drop with the supply fed where the
chip feeds it, and the top's clock trunk. Both levels ran in the work folder
``build/orfs_r13`` (8 threads for the site, 6 for the top), from the checkout
of commits c712642 to a9a41ba. The trials to global routing that led to the
fixes below ran in the same folder and were overwritten.

Clock skew
----------

Cause
~~~~~

Flat, run r12's ``core_clk`` pins spread from 2.463 ns (``u_site3/u_addr_mask``
SRAM) to 3.856 ns (the top's gated registers), 1.393 ns against 0.8 ns. The
partition alone, from its own sign-off output, read::

   registers   3,155 pins   1.45 to 1.68 ns
   SRAM clocks     5 pins   0.75 (u_addr_mask), 1.09 to 1.20 ns

The tree builder gives the five SRAMs a tree of two levels of their own, so
they saw the clock up to 0.8 ns before the registers. Their read paths had
1.48 to 1.90 ns to spare, their address and control inputs 0.63 to 3.76 ns,
so no SRAM path needs the early clock. At the top the clock gates hung on the
registers' tree, and each gate's own tree added 0.49 to 0.76 ns::

   ungated registers  2,244 pins   3.054 to 3.250 ns, mean 3.142
   clock gate inputs     77 pins   2.676 to 3.093 ns
   gated registers    2,036 pins   3.262 to 3.856 ns, mean 3.450

The top's register root was delayed to the partition pins plus the middle of
the partition view's insertion range, whose minimum was the early SRAM.

Fix
~~~

* Site: after the band taps are matched, each SRAM clock is delayed by
  ``sg13g2_buf_2`` cells to the registers' mean. At the tree the five SRAM
  clocks read 1.573 to 1.599 ns against a register mean of 1.558 ns, with 26
  buffers (4 to 8 a macro).
* The partition's abstract writes its mean clock arrival at registers and
  SRAMs (``stx_site_clock.txt``, slow corner). The placed abstract now
  estimates the tree on Metal4 as the flow does; with the platform's clock
  wire it read 1.688 ns instead of 1.512 ns.
* Top: the clock gates get a root and a tree of their own beside the ungated
  registers' root. The ungated root is delayed until those registers' mean
  equals the partition pins' mean plus the partition's mean (target 3.082 ns:
  16 buffers, mean 3.066 ns), then the gates' root (13 buffers) and each gate
  (31 buffers over 77 gates) until every gate's registers reach it (gated
  mean 3.098 ns).

Setup, capacitance and slew
---------------------------

Cause
~~~~~

Between the flow's global-route estimate and sign-off the worst path lost
0.15 ns in the site (+0.089 to -0.061 ns, runs r11 and r12) and 0.39 ns at
the top (+0.108 to -0.280 ns), where the repair had stopped at its margin of
0.1 ns. Both worst paths ran through weak drivers on long wires: the site's
through ``u_retire/reorder_q[35]``, an ``sg13g2_sdfrbpq_1`` driving 270 fF
(1.30 ns), the top's through ``sg13g2_buf_1`` fanout buffers at 144 fF and an
``sg13g2_nor3_1`` at 93 fF (1.53 ns). Sign-off's capacitance and slew misses
were flop outputs up to 368 fF against 300 fF and nets with the router's
antenna diodes. The repair after global routing repairs timing after the
loads, and its rebuffering leaves loads that no later step looks at.

In the first trial of this run the site read -0.67 ns at global route. The
cause was a chain of 22 ``rebuffer`` cells that the repair after the tree had
strung between ``fail_ready`` and ``u_retire/fail_last``, 2.5 ns that no later
repair took back.

Fix
~~~

* Setup margin from the tree on: 0.25 ns in the site, 0.4 ns at the top
  (``REPAIR_SETUP_MARGIN``), from the losses above. Slew margin 30%,
  capacitance margin 25%.
* ``post_grt.tcl`` runs the design repair again after the timing repair, on
  the global routes.
* ``rebuffer_chains.tcl`` takes out every chain of two or more rebuffer cells
  after the repair at the tree, and the repair runs once more (site: 38 and
  14 cells; top: 20 and 13). At global routing ``remove_buffers`` stopped
  with a segmentation fault in ``grt::GlobalRouter::removeNet``, inside an
  incremental route as well as outside one, so the chains are taken out only
  after the tree.

At global route, before detailed routing:

.. list-table::
   :header-rows: 1

   * - Figure, flow estimate at global route
     - Site r11
     - Site r13
     - Top r11
     - Top r13
   * - Worst setup slack, slow
     - +0.089 ns
     - -0.15 ns
     - +0.108 ns
     - -0.11 ns (``u_site3/scan_en``, which the flow's constraints time at
       the functional clock; no sign-off mode has this path)
   * - Slew, capacitance, fanout violations
     -
     - 0, 0, 1
     -
     - 0, 0, 1
   * - Hold buffers after the tree
     - 230
     - 481
     - 941
     - 129
   * - Overflow
     - 0
     - 0
     - 0
     - 0

The site's hold buffers doubled, since the SRAMs' address and data inputs now
see a later clock. The top's fell to a seventh, since its registers now see
the clock when the partitions' registers do.

Detailed routing
----------------

The top routed in 60 minutes at 6 threads (27,051 violations after the first
pass, 0 after the seventh), then three rounds of antenna repair left 3 nets
over the ratio. The partition took much longer at 8 threads beside it: its
first pass left 28,390 violations, like run r11's 28,319, and its passes fell
slowly through the SRAM rows' bands (3,368, 1,374, 995, 824, 670, 507, 322,
116, 94, 50, 38) to 1 violation, which the router's passes did not clear
before the antenna repair put in 226 diodes and routed again.

Top, routed (flow extraction, the partition's clock-tree-stage views)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenSTA on the top's ``6_final.odb`` and its flow SPEF, with the functional
constraints, read setup +0.70 ns and hold +0.20 ns at the slow corner (run
r12 on its final views: -0.280 ns). The top's ``core_clk`` registers see the
clock from 3.231 to 3.441 ns (mean 3.312 ns, spread 0.21 ns), the partition
pins at 1.809, 1.815, 1.715 and 1.702 ns west to east. These figures rest on
the partition's abstract of its clock-tree stage and are estimates.

Rules report on the routed top (``5_route.odb``)::

   core_clk trunk to u_site0   332.40 um off its layers, allowed 125.00 um for 25 pins
   core_clk trunk to u_site1   333.12 um off its layers
   core_clk trunk to u_site2   142.32 um off its layers
   core_clk trunk to u_site3   145.86 um off its layers
   5429 padded cells, 47 padding violations
   0 signal shapes on reserved Metal5 tracks
   0 supply shapes on reserved Metal5 tracks

The reserved tracks are clear of both kinds of shape (3,264 supply shapes in
run r12). The east trunks lost most of their Metal4 drops (253 and 256 um in
run r12), the west ones did not: the drop from the west branch buffer on the
trunk row to the two west leaves ran 147 um down Metal4 at x 1,435 um, where
the east branch took TopMetal1, and the pin's own net now runs 22 um down
Metal4 to the trunk row, which lies 30 um below the north edge. Global
routing keeps these nets on Metal5 and TopMetal1; the detailed router leaves
its guides' layers for vertical runs. The third attempt should draw the
trunk's vertical runs on TopMetal1 before detailed routing.

Padding: the database after global routing had 0 violations, the routed one
47, every one of them beside a diode named ``ANTENNA_*`` that the router's
antenna repair put in after detailed routing. The padding was in force in
that session (``PRE_DETAIL_ROUTE_TCL``), so the repair after detailed routing
places its diodes without the legalizer's padding. Run r12's fix (the repair
after global routing, legalized with the padding) holds for the diodes of
global routing only.

ECO stage and views
-------------------

Both levels took the ECO stage without a repair round (``ECO_ROUNDS`` 0),
which names the port nets and, at the top, puts the partitions on their final
abstract. The partition's abstract first stopped on its own wire check: 95
wire points of the routed partition lay west of the core's obstruction, down
to x = 2.4 um, where the router had taken Metal2 and Metal3 wires of
``u_retire/reorder_q`` around the west side of the SRAM column. An
obstruction over the whole height out to those wires then put the top's VDD
on Metal2 at each partition's south-west corner inside it, and the top's
routing check found 4 shorts. The abstract now adds an obstruction of its own
on each layer over the wires that leave the core's, over their height only:
Metal2 and Metal3 from x = 1.8 um at y = 61 to 1,171 um, Metal4 and Metal5
from x = 3.72 um. The top's routing check then passed.

The router left 4 shorts on the partition between ``cmd_addr[0]`` and a
reserved track's obstruction at y = 1,004.64 um. The ECO stage can route the
nets that the router's report names again (``ECO_ROUTE_REPORT``); on this
partition it left 2 shorts of the same net with a VSS Metal4 bridge of the
grid after 10 passes, so the flow does not use it yet.

A repair round of the rebuilt ECO stage ran beside this run on its routed
partition, outside the flow. Its record is in the next run.

Sign-off
--------

Partition
~~~~~~~~~

``signoff run signoff/stx_site.toml --record`` on the partition (6 threads):
SIGNOFF FAIL, 25 checks passed, among them drc (1,913 s), lvs, ir, grid,
power, clocks, gatesim, equiv, rtl and mutants. Failed: ``routing`` (one
short of ``cmd_addr[0]`` with the reserved track's obstruction at 193.16,
1,004.64 um), ``antenna`` (``net3502`` on Metal2 at ``spine_repeater_31/A``,
ratio 402.9 against 200) and ``electrical``, whose only failing item was the
pending row of run r12: nothing fails under it any more. Open: ``slack``.
The pending rows were brought up to date and the partition's recorded run
repeated: SIGNOFF OPEN, 26 checks passed (drc in 1,483 s), open: routing,
antenna and slack, with the same figures. runs/signoff.csv holds that run.

.. list-table::
   :header-rows: 1

   * - Figure, partition, sign-off
     - Run r12
     - Run r13
   * - Setup WNS, slow, func
     - -0.061 ns, 1 endpoint
     - -0.202 ns, 8 endpoints, TNS -0.654 ns (``u_matcher/transfer_low[12]``
       to ``u_matcher/mirror_hit[1]``); output setup -0.024 ns at
       ``fail_data[1]``
   * - Hold WNS
     - +0.063 ns
     - +0.066 ns
   * - Capacitance, slew, fanout pins over the limits
     - 8, 0, 0
     - 0, 0, 0
   * - Router violations
     - 0
     - 1 (4 in the router's own report)
   * - Antenna nets
     - 0
     - 1
   * - Cell area
     - 432,410 um2
     - 439,713 um2
   * - Power
     - 52.9 mW
     - 53.5 mW

The partition's setup lost 0.14 ns against run r12 although its repair ran
at a 0.25 ns margin: the flow's own estimate had already read -0.15 ns at
global route, where the repair stopped short of its margin on the matcher's
paths, and the detailed route cost no more than that. The repair round of
the ECO stage, which took run r11's site to +0.061 ns at its own
extraction, is the next step for these 8 endpoints.

Top
~~~

The top's recorded run takes about 80 minutes, most of it in drc, and could
not finish within this session after the partition's views were written. A
run of every layout and timing check except drc and lvs
(``signoff run signoff/alanya_stx.toml --only placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``,
not recorded) on the top's final database with the partition's final views
gave:

.. list-table::
   :header-rows: 1

   * - Figure, top, sign-off checks
     - Run r12 (recorded)
     - Run r13 (partial run)
   * - Setup WNS, slow, func
     - -0.280 ns
     - +0.146 ns
   * - Hold WNS
     - +0.033 ns
     - +0.041 ns
   * - Slew, capacitance, fanout
     - 13, 13, 1 (``regport_clk`` root at 16)
     - pass
   * - Antenna nets
     - 2
     - 3 (ratios 259.9, 202.7 and 202.2 against 200)
   * - Static IR drop, fed at the TopMetal2 strap ends
     - 1.13% (3.0 um straps, measured on run r12's database)
     - 0.76% (4.8 um straps)
   * - Router violations, macros, grid, clocks, sdc, constrained
     - pass
     - pass

``slack`` and ``electrical`` failed that run only because their pending rows
of run r12 were left; nothing under them fails. Both rows are gone.

Own scripts
~~~~~~~~~~~

On the partition's recorded outputs and the top's partial run:

.. list-table::
   :header-rows: 1

   * - Script
     - Run r12
     - Run r13
   * - Flat timing, slow setup
     - -0.280 ns, TNS -3.166 ns (top's ``read_data[18]``, ``port_data[76]``
       into three sites)
     - -0.202 ns, TNS -2.615 ns, only the partition's own
       ``mirror_hit[1]`` path in each site; no path between the levels misses
   * - Flat hold, slow and fast
     - +0.146 and +0.033 ns
     - +0.203 and +0.041 ns
   * - core_clk skew, flat
     - 1.393 ns, FAIL
     - 0.444 ns, PASS (3.077 to 3.521 ns)
   * - Insertion delay
     - 3.856 ns
     - 3.521 ns
   * - Top registers, partition registers (flat)
     - 3.054 to 3.856 ns, 2.463 to 3.511 ns
     - 3.299 to 3.521 ns, 3.077 to 3.476 ns
   * - Utilization
     - site 58.2%, top 62.4% of the strips
     - site 58.7%, top 61.1%
   * - Current density, worst
     - 28.7%
     - 42.7% (Metal1, VDD, top north strip)
   * - Scan shift
     - PASS
     - PASS (12 chains, 0 wrong bits)
   * - Reset simulation
     - PASS
     - PASS
   * - Rules, site
     - padding 26
     - padding 18, 1 signal shape on a reserved track (``cmd_addr[0]``)
   * - Rules, top
     - trunks 326, 326, 253, 256 um; padding 53; 3,264 supply shapes on
       reserved tracks (not counted then)
     - trunks 332, 333, 142, 146 um; padding 47; 0 supply and 0 signal shapes

``make site-budgets`` was not run again on run r13; with no path between the
levels failing flat, the partition's budgets stay as they are.

What was not run
----------------

* The top's recorded sign-off run, and drc and lvs of the top. A drc-only run
  of the top was started beside the partition's repeat and had not finished
  when this record was written.
* A repair round of the ECO stage in the flow (``ECO_ROUNDS`` stays 0).
* The hand-off views of run r13 (``make handoff``).
