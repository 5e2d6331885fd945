Run r22: release 1.2 rebuilt from an empty build folder
======================================================

Run r22 built both levels of release 1.2 from committed files, in a fresh
clone with build/ linked to an empty folder, on 2026-12-28, and signed them
off. It ran in passes, since one ``make -j2 signoff`` takes longer than one
working session here and a session ended during the top's ECO stage; each
pass restarted ``make`` from the stage that had not yet ended, on the same
folder.

The top's floorplan from an empty folder
----------------------------------------

``make -j2 signoff`` at commit bdf3a54, from 10:19 UTC, exited 2. The top's
floorplan failed::

    Error: floorplan.tcl, 115 top_trunk_band: no trunk buffer of core_clk in the database

The top's global routing holds back half of Metal5 over the strip of the
core clock's trunk buffers (``top_trunk_band.tcl``), and ``fastroute.tcl``
sourced that script. The flow sources ``fastroute.tcl`` at the floorplan
stage as well as before global routing, and at the floorplan the clock-tree
stage has not yet placed the trunk buffers, so the script stopped the
stage. Runs r20 and r21 had routed again from a kept clock-tree database
and never ran the top's floorplan with the script in place. With
``make -j2`` the partition's detailed route, begun beside the top's
floorplan, went on to its end, so the last lines of the output were the
partition's route and the error stood further up.

Commit 724e145 sources the script from the two places where it took effect
in runs r20 and r21: the top's ``PRE_GLOBAL_ROUTE_TCL``
(``top_antennas.tcl``), after ``fastroute.tcl``, and the ECO stage
(``eco.tcl``) when it routes up to TopMetal1, that is at the top. Commit
09556ae takes release 1.1's ``alanya_stx_eco1`` rows out of
``runs/signoff.csv``: that configuration is only in ``eco/`` and runs at
commit 94f584f, so no sign-off on main compares or renews them.

Passes
------

Pass 1 ran at commit bdf3a54 and pass 2 at 724e145. Commit 09556ae was
pulled into the clone during pass 3; it changes ``runs/signoff.csv`` alone,
which only the sign-off reads, so every flow stage of passes 2 to 5 ran on
the flow files of 724e145. Passes 5 and 6 ran in a clone of 09556ae. The
flow's stages ran at 8 threads and the ECO stages at 5:

1. ``make -j2 signoff`` at bdf3a54 (above): the synthesis of both levels
   and the partition's placement and clock tree, whose inputs 724e145 does
   not change, and the partition's routing, which ran again in pass 3 since ``fastroute.tcl`` is an input of
   global routing.
2. ``make -o site-cts-abstract top-route``, 10:49 to 12:17: the top from
   synthesis to detailed routing, against the partition's clock-tree views
   of pass 1.
3. ``make site-abstract``, 11:31 to 12:59: the partition's routing,
   finish, ECO stage and views.
4. ``make -j2 signoff``, from 12:59: the top's finish and the partition's
   sign-off with ``--record`` (13:22 to 13:40). The session ended during the
   top's ECO stage, at 14:17, in its repair round.
5. ``make -o top-final -o site-abstract top-eco``, 14:57 to 16:07, in a new
   clone of the same commit on the same folder (the clone's files dated
   before the folder's results, so that ``make`` took the results as
   current).
6. ``make -j2 -o site-abstract -o top-eco -o signoff-site signoff``, from
   16:13: the top's sign-off with ``--record`` and the own scripts.

The partition
-------------

``runs/r22/stx_site_r22.txt``. Global routing 132 s and detailed routing
1 hour 2 minutes, 0 violations. The ECO stage repeated run r21's round
figures: setup -0.297 ns extracted, 19 cells swapped, 148 nets routed
again, +0.045 ns setup and +0.069 ns hold once extracted (18.4 minutes);
the diode step put diodes on the same two SRAM inputs of ``u_exp_lo/u_sram``
and left 0 antenna rules broken. The partition's views were written at all
three corners, one a session.

Sign-off with ``--record``: **SIGNOFF PASS**, 29 checks, with figures equal
to run r21's as ``runs/signoff.csv`` holds them: power_mw 42.109, setup
+0.045048 ns, hold +0.068707 ns, 20,386 timed endpoints, drc 1,076 s.

The top
-------

``runs/r22/alanya_stx_r22_eco.txt``. Global routing held back half of
Metal5 over the trunk buffers' strip (the same box as run r20) with 0
overflow; detailed routing 1 hour 17 minutes, 0 violations (run r20: 1
hour 24 minutes).

The ECO stage ran as in run r21, now in one ``make top-eco`` and on the
partition's final views of this run: the trunk step drew the 12 trunk nets
and routed the 75 nets that they touch to 0 violations at its first attempt
(52.0 minutes). The round read hold -0.064 ns and 1 capacitance pin, put 20
hold buffers and 14 capacitance buffers, took 16 back, routed 114 nets and
read setup +0.234 ns and hold +0.036 ns once extracted (7.2 minutes). The
stage then finished the round's database in a session of its own, which
ran inside ``make`` for the first time: its electrical step gave
``u_fail_merger/gen_lane[2].u_site_skid/u_main_data/value[18]$_DFF_PN0_`` a
wider drive (``sg13g2_sdfrbpq_1`` to ``_2``), routed 6 nets and read 0 pins
over; its diode step moved 47 diodes and left 0 antenna rules broken; its
timer named no net or pin of its extraction as not found. The jumper step
drew the same 2 jumpers, with 0 markers.

.. image:: r22/alanya_stx_r22_routed.png
   :width: 500

Sign-off
--------

``runs/r22/alanya_stx_signoff.txt``, pass 6, 1 hour 14 minutes, ``make``
exit 0:

- ``signoff run signoff/alanya_stx.toml --record``: **SIGNOFF PASS**, 30
  checks (frozen, rebuilt, faults and record not applicable). Setup +0.236
  ns, hold +0.035 ns, power_mw **182.62** (goal 219.5), the top's own share
  **14.186 mW** (goal 27.0), drc 3,924 s. Its 16 figures equal those of
  ``runs/signoff.csv``: the file is unchanged after ``--record``.
- Scan shift (2 chains of the partition, 10 of the top, 17,035 flip-flops)
  and the reset simulations: PASS.
- Stricter antenna deck: PASS, the same 2 gates between 200 and 220 (200.5
  and 200.3 on Metal4), none above, 0 places in a macro.
- Flat timing: slow setup +0.045 ns, slow hold +0.131 ns, fast hold
  +0.006 ns. Clocks: insertion 3.655 ns, skew 0.655 ns. Utilization 57.3%
  and 59.8%. Rules report PASS on both levels (partition trunk 37.50 um
  against 95.00 um; top trunks 93.52, 89.50, 88.36 and 88.12 um against
  125.00 um). Current density PASS, worst Metal1 26.6% (top, VDD).

Release bars
------------

``signoff run signoff/stx_site.toml --release`` and then
``signoff run signoff/alanya_stx.toml --release``, each with its own
``--out``, at commit 09556ae with ``runs/signoff.csv`` as committed, 17:27
to 17:40 UTC (``runs/r22/release.txt``): **SIGNOFF PASS** with 30 checks
(partition) and 31 (top), the ``record`` check passing on 16 and 18 items.
Their drc (261 s and 453 s) left out the kit's extra rules, as the command
does for a release of over 10,000 cells; the ``--record`` runs' drc ran
them. Neither checked density; the partition's read the SRAMs and the
top's the partitions as black boxes.

Not run in run r22: the hand-off views and the power breakdown, which run
r21 wrote from the same figures.

Every figure of these sign-offs equals run r21's. Run r21 is release 1.2 as
signed off at commit bc11e7a; run r22 shows that the committed files of
commit 09556ae (whose flow files are those of 724e145) rebuild it from
an empty folder.
