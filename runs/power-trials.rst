Runs t25 to t29: power trials of release 1.2
============================================

These trials tried the fixes that the power breakdown of release 1.1 names
(record "Power breakdown of release 1.1 (run r17)"), each at the clock-tree
stage, against release 1.1 at the same stage. A database before routing has
no extracted wires, so the sign-off's power check cannot judge it. Each
figure here is therefore an estimate of the same kind for both sides:

- ``signoff run ... --only power -D odb=STAGE.odb`` ran the check's own
  simulation of the bench's workload on the stage database's netlist, so
  that every new or renamed net, gated clocks included, has its own
  simulated activity. The check then stops, since extraction finds no
  routed net.
- ``scripts/analysis/stage_power.tcl`` took that activity, the typical
  corner's cell and SRAM views and the database, estimated the wires from
  placement with the flow's fitted layer values, and summed every
  instance. No pin of the netlist was left without simulated activity.
- ``scripts/analysis/stage_timing.tcl`` read setup at the slow corner and
  hold at the fast one, one corner a session, and the core clock's arrival
  at every register and SRAM clock pin of the level.

The stage figures are lower than the sign-off's (release 1.1's partition
reads 49.94 mW at the clock-tree stage against 53.48 mW at sign-off),
because wires count only as placed. The top's figure is its own share: the
partitions' timing views carry no power, and the top's total is four times
the partition's own figure plus this share. Skew and insertion delay are
those of one level; the flat figures across both levels need both levels
routed and come with the release run.

Release 1.1 at the clock-tree stage is run r17's own database
(``4_cts.odb`` of each level, in the release clone's build folder). The
partition trials t25a to t25c started from run r17's placed partition and
ran only the clock-tree stage again. Trial t27 built the partition from
synthesis with the new RTL. The top trials t26a to t26c built the top from
synthesis against run r17's partition views.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - mW
     - Against r17
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Insertion, slow (ns)
     - Level skew, slow (ns)
     - Cells, area (um2)
   * - r17
     - release 1.1
     - 49.94
     -
     - -1.745
     - +0.062
     - 1.367
     - 0.333
     - 24,655, 419,143
   * - t25a
     - tree of ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` above
     - 39.64
     - -10.31
     - -1.813
     - +0.032
     - 1.457
     - 0.424
     - 24,685, 400,881
   * - t25b
     - tree of ``sg13g2_buf_8`` leaves, ``sg13g2_buf_16`` above
     - 44.54
     - -5.40
     - -1.807
     - +0.057
     - 1.367
     - 0.333
     - 24,667, 408,841
   * - t25c
     - t25a without dummy loads
     - 38.63
     - -11.32
     - -1.818
     - +0.030
     - 1.457
     - 0.426
     - 24,439, 398,087
   * - t27
     - t25c with the reorder buffer written only where the read differs,
       from synthesis
     - 36.71
     - -13.24
     - -0.167
     - +0.015
     - 1.457
     - 0.401
     - 24,496, 398,803

The worst setup path at the clock-tree stage of r17 and t25 runs from
``u_retire/marker_pending`` to ``u_retire/record_bitmap[96]``, a placement
path that the later stages of run r17 repaired; t27's placement is its own,
and its worst path is a port path into ``u_addr_gen``. The trials are judged
by power, hold, insertion delay and skew, and setup is judged again at the
release run's global route.

In t25a the clock tree buffers fell from 17.58 to 8.13 mW and the dummy
loads from 1.43 to 0.72 mW. Without dummy loads (t25c) the skew stayed
within 2 ps, so the partition's flow builds no dummy load. In t27 the SRAMs
fell from 9.08 to 7.04 mW: ``u_rob_lo`` and ``u_rob_hi`` are no longer
written on site 0, whose workload has no failing read. The weaker leaves
cost 0.09 ns of insertion delay and about 0.07 to 0.09 ns of level skew.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Own mW
     - Against r17
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Insertion, slow (ns)
     - Level skew, slow (ns)
     - Cells, area (um2)
   * - r17
     - release 1.1
     - 27.99
     -
     - -0.508
     - +0.042
     - 2.727
     - 0.147
     - 24,695, 488,378
   * - t26a
     - register trees of ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` above
     - 21.23
     - -6.76
     - -0.547
     - +0.074
     - 2.735
     - 0.288
     - 24,732, 465,410
   * - t26b
     - t26a with the fail merger's clock gates
     - 11.21
     - -16.78
     - +0.101
     - +0.047
     - 2.665
     - 0.227
     - 20,764, 437,570
   * - t26c
     - t26b with ``sg13g2_buf_8`` leaves and ``sg13g2_buf_16`` above
     - 13.10
     - -14.89
     - +0.077
     - +0.043
     - 2.749
     - 0.182
     - 20,784, 460,166

The partition clock pins see the clock at 1.079 ns in every top trial, as in
r17. In t26b the fail merger's flip-flops fell from 8.54 to 0.94 mW (0.60
free-running, 0.34 gated) and the clock tree buffers from 12.76 to 3.90 mW,
since the gated registers' branches now switch only when a record moves. The
21 new gates went onto the top's gate tree, and ``top_clock_match.tcl``
matched them with the others (83 own delay buffers and 12 common in t26a,
against 31 and 13 in r17). The gates replace 1,365 hold multiplexers, so the
top has 3,931 cells and 50,808 um2 less. The new worst setup path ends at the
enable of the spare beat's gate, with +0.101 ns.

With the partition's leaf cells the top's registers spread over 0.288 ns
(t26a) and 0.227 ns (t26b), against 0.147 ns in r17, since the top's
registers lie far apart and a weak leaf's delay follows its wire. With
``sg13g2_buf_8`` leaves (t26c) they spread over 0.182 ns for 1.89 mW more
than t26b, and the top keeps those cells: the goal of 27.0 mW leaves room,
and the skew across both levels had 0.225 ns to spare in release 1.1.

Global routing of the partition
-------------------------------

Trial t28 took t27 on through the partition's flow (placement repair and the
clock tree again at 8 threads, then global routing), and trial t29 built the
partition from an empty folder at 8 threads, as the release run does. Both
stopped in global routing with the same congestion, which shows that the
flow repeats exactly at either thread count:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          238230        113063           47.46%             0 /  1 /  2
   Metal3          352911        153184           43.41%             1 /  0 / 19
   Metal5          168236         26690           15.86%             1 /  0 / 17
   Total          1036978        348271           33.59%             2 /  1 / 38
   [ERROR GRT-0116] Global routing finished with congestion.

The 38 gcells lie at the east ends of the SRAM rows, where the band between
``u_exp_hi`` and ``u_rob_hi`` meets the spine (x = 770 to 785 um, y = 626 to
778 um), and a few at x = 698 um in the lowest bands. The reorder-buffer
change moved no wire there by itself; it changed the netlist enough that
global placement spread the logic differently between the bands, and 101
more nets crossed from one band to another (914 spine repeaters against 813
in run r17), each with its repeater in the spine. Release 1.1's placement
under the new clock tree (trial t25c, global routing alone) routed with no
overflow and less demand than run r17:

::

   Total          1036978        333774           32.19%             0 /  0 /  0

Trial t30 then built the partition from an empty folder at 8 threads with
release 1.1's RTL and the new clock tree, as the release run will, and
routed it globally with the same figures as t25c (812 spine repeaters, no
overflow, 32.19% of the resources).

The reorder buffer's write therefore stays as in release 1.1, and the
partition's RTL is that of release 1.1: its netlist synthesizes
identically, apart from the source paths in its attributes (trial t31), so
the release run places it as run r17 did. The change's saving of 2.03 mW on
site 0 is left for a release that can hold the band assignment of the
partition's logic, for example by a region for each band.

The partition routed (trial t30)
--------------------------------

Trial t30 went on through detailed routing (2 hours 22 minutes at 8 threads,
with the top's trial routing beside it; 0 violations after the antenna
rounds) and the flow's finish, and ``signoff run --only
power,slack,clocks,goals`` judged its final database before the ECO stage.
The power check, the one that signs the release, reads 42.12 mW against
53.48 mW in run r17 (21% less), within the goal of 48.1 mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release 1.1, after its ECO)
     - t30 (before the ECO stage)
   * - ``power_mw``
     - 53.48
     - 42.12
   * - ``clock_power_mw``
     - 20.16
     - 8.97
   * - ``sequential_power_mw``
     - 18.63
     - 18.44
   * - ``combinational_power_mw``
     - 5.62
     - 5.64
   * - ``macro_power_mw``
     - 9.08
     - 9.08
   * - Setup, slow (ns)
     - +0.065
     - -0.297 (4 endpoints at ``u_matcher/head_flags``), output -0.048 (2)
   * - Hold, fast (ns)
     - +0.069
     - +0.072
   * - ``clock_latency_ns``, slow
     - 1.472
     - 1.581
   * - ``clock_skew_ns``
     - 0.257
     - 0.308
   * - ``port_skew_ns``
     - 0.159
     - 0.193
   * - ``clock_slew_ps``, typical
     - 46.6
     - 90.8

Release 1.1's partition read -0.202 ns of setup at the same point and its
ECO round took it to +0.065 ns (run r14). The clock check passed, with the port registers within their
window and the slowest clock edge at 91 ps against the limit of 150 ps. The
output of the check is ``runs/t30/stx_site_signoff_partial.txt`` and the
routed picture ``runs/t30/stx_site_routed.png``.

The top routed (trial t26c)
---------------------------

Trial t26c went on from synthesis through the top's flow to its final
database, against run r17's partition views (detailed route 2 hours 26
minutes beside t30's, 0 violations after the antenna rounds; global route
with no overflow). ``signoff run --only power,goals`` on that database,
before the ECO stage, reads the top's own share at **14.96 mW** against
29.996 mW on release 1.1's top, within the goal of 27.0 mW:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - r17 (release 1.1)
     - t26c (before the ECO stage)
   * - ``own_power_mw`` (``power_mw - macro_power_mw``)
     - 29.996
     - 14.959
   * - ``clock_power_mw``
     - 15.89
     - 8.53
   * - ``sequential_power_mw``
     - 13.13
     - 5.52
   * - ``combinational_power_mw``
     - 0.97
     - 0.91
   * - ``power_mw``
     - 243.92
     - 228.89

The check counts each partition with the figure of the partition's own
sign-off run, which in this build folder is run r17's 53.48 mW, so its
``power_mw`` goal fails there at 228.89 mW. With t30's partition at 42.12
mW the block would read 4 x 42.12 + 14.96 = 183.4 mW, an estimate that joins
two trials, against the goal of 219.5 mW. The output is
``runs/t26/alanya_stx_signoff_partial.txt`` and the routed picture
``runs/t26/alanya_stx_routed.png``.

ECO stages of the routed trials
-------------------------------

Both routed trials then entered their level's ECO stage (``make -o
site-final site-eco`` and ``make -o top-final -o site-abstract top-eco`` in
the trials' build folders), and neither had ended when this record was
written:

- t30's repair round estimated setup +0.036 ns and hold +0.068 ns after
  sizing and buffering, and rerouted 143 nets to 0 violations, with 29
  diodes on 8 nets in its antenna pass. It then did not end within the
  stage's 45-minute limit, and ``eco_run.sh`` started it again with 3
  router passes and 4 retries; that attempt's first reroute left 18
  violations on 14 nets, which it was routing again.
- t26c's stage, with no repair round, was routing its trunk again after 40
  minutes, with 50 violations left at its fifth pass. It too passed the
  45-minute limit and started again with 3 router passes and 4 retries.
- The partition's second attempt left 38 violations on 20 nets after its
  second reroute, and was routing them again.

Neither level's ECO stage passed its time limit in runs r16 and r17. Why it
did here, whether from the new trees' cells or from the trials running side
by side, is not yet known, and the release run has to be watched there.

So no ECO-stage figure of release 1.2 exists yet: the partition's setup
after its round, the jumper step on a rebuilt top and the stricter antenna
deck on it were not run. Both trials ran beside each other and beside the
other trials, unlike the release run.

Function and scan on the trial netlists
---------------------------------------

The check's workload simulation passed on each trial netlist (``BENCH
PASS``, 1,536 fail records from site 1, read rate 8,512 Mb/s).

The first trial netlists, t27's partition and t26b's top written from their
clock-tree databases, went through the project's own scan and reset
simulations (``make check-scan check-reset`` with ``SCAN_SITE_NETLIST`` and
``SCAN_TOP_NETLIST`` set to them). Scan shift passed through both partition
chains (1,578 and 1,577 flip-flops) and all ten chains of the top with the
partition under it, chain 8 now 4,280 flip-flops with the fail merger's
gated registers among them, with 0 wrong bits. The 21 new gates pass the
clock in shift mode because their test enable is on ``scan_en``. The reset
simulation passed on the RTL and on both netlists (``RESET PASS`` in every
run). The partition's netlist of t27 holds the reorder-buffer change that
release 1.2 then left out; its scan chains are otherwise those of release
1.1's netlist.

The sources of release 1.2 (commit eb3761c, the partition's RTL that of
release 1.1) then passed ``signoff run --only
lock,design,bench,coverage,mutants`` with both configurations:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants
   * - ``alanya_stx``
     - 16 of 16, 8,512 Mb/s
     - 1,019 of 1,019
     - 455 of 455
     - 30 of 30, control 19 of 20 (``bank_timer`` never reset, as in
       release 1.1)
   * - ``stx_site``
     - 15 of 15, 8,512 Mb/s
     - 778 of 778
     - 344 of 344
     - 30 of 30, control 20 of 20

