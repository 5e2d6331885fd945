Run r11: wires estimated as sign-off extracts them, both levels routed and judged
==================================================================================

Run r11 took the site from its clock tree to GDS with the trunk nets renamed,
and the top from its floorplan to its final report on the site's
clock-tree-stage views, at commits 700f042 and 1aede8f. The site ran at 8
threads and the top at 4, side by side. Both levels then went through a
complete ``signoff`` run on copies of the configurations that name the routed
databases before their ECO (``build/exp``, not committed). The site's ECO was
stopped in detailed routing to land the run.

Cause
-----

On the routed site of run r10 the flow's final report read -0.41 ns of setup
and sign-off -1.09 ns on the same wires. Both extract with the same rules, but
sign-off multiplies the capacitance by 1.12 at the slow corner and gives each
via cut 20 ohm. The larger part came earlier: the platform estimates Metal5 at
0.086 fF/um, and a fit of the extracted nets against their routed lengths
gives 0.148 fF/um in the site and 0.180 fF/um in the top, so the repairs at
the tree and at global routing saw half the load of every long net::

   reorder_q[35]/Q   flow  0.26 pF  1.24 ns     sign-off  0.289 pF  1.35 ns
   u_retire/_2989_   flow  1.02 ns              sign-off  1.12 ns
   slack             flow -0.41 ns              sign-off -1.09 ns

Fix
---

``layer_rc.tcl`` sets each level's fitted capacitance per layer times the
corner's sign-off factor, and sign-off's via resistance, from the clock tree
on. ``repair_margins.tcl`` keeps 0.1 ns of setup and 10% of slew and
capacitance in hand there. The ECO extracts the level itself with sign-off's
settings; on run r10's site it read -1.09 ns, as sign-off did. The top fixes
the fail merger's registers over the fail-stream pins during global placement,
and its H-tree's centre and east branch stand east of the middles (see the
top's section).

Site
----

Global routing had no overflow (2,946,938 um), and its repair ended at
+0.045 ns with the new estimates. Detailed routing took 2 hours with three
antenna rounds (287, 22 and 3 diodes) and ended at 0 violations and 0 antenna
nets.

.. list-table::
   :header-rows: 1

   * - Figure, site, slow corner, func, sign-off
     - Run r10
     - Run r11
   * - Setup WNS
     - -1.09 ns, 403 endpoints
     - -0.061 ns, 1 endpoint
   * - Recovery WNS
     - -0.40 ns, 202 endpoints
     - met
   * - Hold WNS
     - 
     - +0.063 ns
   * - Slew, pins over
     - 163
     - 0
   * - Capacitance, pins over
     - 41
     - 8
   * - Checks passed
     - 13, several stopped by the trunk names
     - all but structure, equiv, rtl, slack, electrical and record

The worst path is still ``u_retire/reorder_q[35]`` to ``record_needed``. The
complete run found a new fault: the spine repeaters moved each output port that
they serve onto their own net and left the port's name on the net that feeds
them, so the final netlist drove 18 ports twice and looped through them
(structure, equiv and rtl). The repeater script and a renaming step in the ECO
now give the port's name to the port's net (commit 21c304d). The structure
check also listed ``tbl_entry[15:11]``, which are reserved, and ``test_mode``
as unread; both are now allowed with their reasons. DRC, LVS, antenna, IR,
power and gate-level simulation passed.

The ECO first stopped in detailed routing with DRT-1010 (a diagonal segment on
``cmd_data[47]`` and ten more nets). A test route of the same database without
extraction read those wires cleanly, since OpenRCX reorders the wires that it
extracts. The ECO now extracts in a session of its own. Its first round
repaired 6 setup endpoints and 35 slew, capacitance and fanout nets and
rerouted 134 nets, but the legalizer moved cells up to 110 um onto other nets'
wires, and routing fell from 7,646 violations to 43 in 13 passes and then
stayed there. It was stopped there, unfinished, to land the run; the legalizer's
long moves are the next thing to look at.

Top
---

The first clock tree of this run put ``u_site3`` 3.9 ps after ``u_site2``,
since the leaves' input pins sit east of their cells' origins. The H-tree's
centre now stands 50 um east of the pins' middle and the east pair's branch
40 um east of its middle. On the routed top (flow extraction) the partition
pins see the clock at 1.822, 1.821, 1.720 and 1.713 ns, west to east.

Global routing had no overflow (2,818,008 um) and ended at +0.11 ns. Detailed
routing took 1 hour 36 minutes at 4 threads, including antenna rounds, and
ended at 0 violations and 2 antenna nets. No Metal5 signal shape lies on a
reserved track (878 in run r9).

.. list-table::
   :header-rows: 1

   * - Figure, top, sign-off, slow, func
     - Run r9 (second ECO)
     - Run r11 (before the ECO)
   * - Setup WNS
     - -0.756 ns, 34 endpoints in the fail merger
     - -0.280 ns, 1 endpoint
   * - Slew, pins over
     - 14
     - 7
   * - Signal shapes on reserved tracks
     - 878
     - 0
   * - Clock trunk off Metal5 and TopMetal1
     - up to 370 um
     - 326, 326, 253 and 256 um (125 um allowed)

Sign-off also found 4 shorts of the top's south row rail to the partition's
Metal1 obstruction, which covered the partition's whole height; the abstract
now holds Metal1 to the core and 0.5 um round it. LVS at the top waits for a
clean sign-off of the partition's own final layout.

What did not run
----------------

The site's ECO was stopped unfinished, so neither level has final timing views,
final netlists after the ECO or a recorded sign-off run. The own scripts that
need the final netlists (flat timing, clock tree, scan shift, reset
simulation, current density, utilization) were not run on run r11. The top's
sign-off run passed IR and was still in drc and gate-level simulation when
the run was recorded.
