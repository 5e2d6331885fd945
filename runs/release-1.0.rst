Run r16: release 1.0
====================

Run r16 is the release run of Alanya-STX 1.0: ``make -j2 signoff`` and then
``make handoff HANDOFF_RUN=r16``, from a fresh clone of commit eff7cfd with
build/ empty, on the committed sources alone. It began at 18:43 UTC on
2026-12-25. Both levels were built to GDS and through the ECO stage by
22:09 UTC. The first pass of the sign-off stage lost two checks to time-outs
while a second sign-off and a trial ran beside it (section The first pass of
the sign-off stage); it was stopped at 23:03 UTC, and the sign-off stage was
run again alone in the same clone from 23:03 to 00:19 UTC,
followed by the hand-off views at 00:21 UTC. No build step ran a
second time. Trial t19 ran beside the run and is recorded here too. The
first release run, r15, is recorded in "Run r15: the first release run,
failed on the top's drc".

Before the run
--------------

Two changes went into the release commit after run r15:

* The top's grid (commit 6303c34, ``pdn_reserved_tracks.tcl``). Run r15
  failed the top on drc rule TM1.a at three ``VDD`` stacks on the south edge,
  where the grid step moves a TopVia1 off a reserved Metal5 track and its
  1.26 um TopMetal1 pad stood 0.04 um out of the 1.90 um pad of the TopVia2
  above it. The step now covers a moved TopMetal1 pad and the pad of the
  TopVia2 it met before the move with one rectangle, 1.90 um wide, where the
  moved pad no longer lies inside the other. Before the run the grid step was
  run again on run r15's placed top and partition
  (``2_3_floorplan_tapcell.odb``): it moved the same six stacks at the top
  and drew three rectangles, and moved 2,630 stacks in the site, drew none
  and left the site's TopMetal1 shapes identical to run r15's. A width check
  of the merged TopMetal1 supply shapes (``scripts/analysis/tm1_width.py`` on
  the output of ``scripts/analysis/grid_shapes.tcl``) found the 9 edge pairs
  of run r15's drc report on run r15's top grid, and none on the new one.
* The hand-off manifest (commit eff7cfd) names each file that differs from
  the commit, so that a ``-dirty`` mark shows its cause.

The run
-------

Times from the run's files (8 threads for each flow, 5 for the ECO stage):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Time
   * - Partition, synthesis to clock tree
     - 18:48
     - 5 minutes
   * - Top, synthesis to detailed routing (beside the partition's routing)
     - 19:45
     - detailed routing 48 minutes, 0 violations
   * - Partition, detailed routing and finish
     - 21:23
     - routing 2 hours 31 minutes, 0 violations
   * - Partition, ECO stage
     - 21:45
     - one round; setup -0.202 to +0.077 ns, hold +0.069 ns at its own
       extraction
   * - Partition, timing views (one corner a session)
     - 21:46
     -
   * - Partition, sign-off (beside the top's ECO stage)
     - 22:07
     - SIGNOFF PASS, 29 checks, drc 1,265 s
   * - Top, finish and ECO stage
     - 22:09
     - 0 router violations; diode steps ended with 0 violations
   * - First pass of the top's sign-off and the simulations
     - stopped 23:03
     - gatesim and the gate-level reset simulation timed out under load
   * - Sign-off stage again, alone: top sign-off, simulations, own scripts
     - 00:19
     - 1 hour 16 minutes; top SIGNOFF PASS (30 checks, drc 4,332 s), SCAN PASS, RESET PASS, own scripts PASS
   * - ``make handoff HANDOFF_RUN=r16``
     - 00:21
     - 45 files, manifest PASS

Both levels came out as in run r15, apart from the three TopMetal1
rectangles:

* The partition's routing passed through the same violation counts pass by
  pass as in runs r14 and r15, and its sign-off figures are run r15's.
* The top's global route log differs from run r15's only in run times and in
  the router's count of TopMetal1 shapes (6,819 against 6,816); its detailed
  routing passed through the same violation counts, and the ECO stage wrote
  the same messages line for line. The routed pictures of both levels
  (``runs/r16/``, ``flow/scripts/routed_image.tcl`` on each level's ECO
  database) are byte for byte those of run r15.

Trial t19
---------

Trial t19 took the release run's routed top at 19:51, finished it, ran the
ECO stage with run r15's partition (identical to this run's) and then the
stricter copy of the kit's antenna deck (``scripts/analysis/antenna_strict.sh``)
and ``signoff run --only drc`` on it. The trial's ECO DEF and netlist are
byte for byte those that the release run wrote at 22:09. The deck found the
same result as trial t18 on run r15's top: two of the top's output buffers
above a ratio of 220, ``output1015`` at 720.8 and ``output1380`` at 345.4 on
Metal2, and three other signal gates named at 191.6 or less. The trial's drc
was stopped after about 2 hours 25 minutes, unfinished, to free the cores for the
release run's sign-off (section The first pass of the sign-off stage); the
release run's own drc judged the same layout.

The first pass of the sign-off stage
------------------------------------

The partition's sign-off passed at 22:07 (``runs/r16/stx_site_signoff.txt``).
At 22:08 and 22:12 ``signoff run --release`` was started on each level from
the release clone, each with its own output folder, beside the run's own
top sign-off and simulations and trial t19's drc. The load average reached
48 on 15 cores. Two checks of the run's own sign-off stage then failed on
their time limits:

* the top's ``gatesim``: "fails from seed3: no verdict after 20 minutes" in
  ``synth/test=resets``, and the four items after it not run, 19 of 24
  items;
* the gate-level reset simulation's ``together`` order on its own limit of
  1,200 s (it ran 1,561 s; ``core_first`` and ``regport_first`` passed).

Neither is a result of the design: the ``--release`` run of the same
databases, beside it, passed ``gatesim`` 24 of 24, and in run r15 the same
stage passed both. The top's sign-off was stopped at 23:03 in its drc, and
the sign-off stage ran again alone in the same clone:

::

   make -j2 -o site-abstract -o top-eco -o signoff-site signoff

The ``-o`` options keep make from running the ECO stages again, whose
targets have no file dates; the partition's recorded sign-off of 22:07
stands. Nothing else ran on the machine during this pass.

Sign-off
--------

``signoff run signoff/stx_site.toml --record``, first pass
(``runs/r16/stx_site_signoff.txt``)::

   PASS  antenna      1 of 1 items passed, 34 s
   PASS  slack        42 of 42 items passed, 58 s
   PASS  lvs          11 of 11 items passed, 335 s
   PASS  ir           2 of 2 items passed, 358 s
   PASS  drc          3 of 3 items passed, 1265 s
   SIGNOFF PASS stx_site: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/alanya_stx.toml --record``, second pass
(``runs/r16/alanya_stx_signoff.txt``)::

   PASS  gatesim      24 of 24 items passed, 337 s
   PASS  power        4 of 4 items passed, 352 s
   PASS  ir           2 of 2 items passed, 393 s
   PASS  lvs          10 of 10 items passed, 483 s
   PASS  drc          3 of 3 items passed, 4332 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS alanya_stx: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Partition, r15
     - Partition, r16
     - Top, r15
     - Top, r16
   * - Verdict
     - PASS (29)
     - PASS (29)
     - FAIL (29 pass, drc fails)
     - PASS (30)
   * - Setup WNS, slow, func
     - +0.065 ns
     - +0.065 ns
     - +0.175 ns
     - +0.175 ns
   * - Hold WNS
     - +0.069 ns
     - +0.069 ns
     - +0.054 ns
     - +0.054 ns
   * - Static IR drop
     - 0.24%
     - 0.24%
     - 0.81%
     - 0.81% (9.72 mV)
   * - Cell area
     - 439,493 um2
     - 439,493 um2
     - 514,041 um2
     - 514,041 um2
   * - Power, bench workload
     - 53.48 mW
     - 53.48 mW
     - 243.92 mW
     - 243.92 mW
   * - drc
     - pass, 1,321 s
     - pass, 1,265 s
     - TM1.a, 9 edges at 3 places
     - pass, 862 rules, 4,332 s

Release bars
------------

``signoff run signoff/stx_site.toml --release`` on the release clone, with
its own output folder (22:08 to 22:45 UTC, under the load above;
``runs/r16/stx_site_release.txt``)::

   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stx_site: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/alanya_stx.toml --release`` on the release clone, with
its own output folder, on the top's final databases of 22:09 (22:12 to
22:52 UTC; ``runs/r16/alanya_stx_release.txt``)::

   PASS  gatesim      24 of 24 items passed, 2110 s
   PASS  lvs          10 of 10 items passed, 2238 s
   PASS  drc          3 of 3 items passed, 2260 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alanya_stx: 31 passed; not applicable: frozen, rebuilt, faults

The ``--release`` run's drc ran 590 of the kit's rules and notes "the kit's
extra rules were not run: this is a release of over 10,000 cells"; the
recorded run's drc ran all 862, extra rules included, and passed. The
TopMetal1 width rule TM1.a, which failed in run r15, is among the 590.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script (second pass of the sign-off stage)
     - Run r15
     - Run r16
   * - Flat timing, slow setup
     - +0.121 ns, PASS
     - +0.121 ns, PASS
   * - Flat hold, slow and fast
     - +0.201 and +0.025 ns
     - +0.201 and +0.025 ns
   * - core_clk skew and insertion delay, flat
     - 0.575 ns (2.925 to 3.501 ns), 3.501 ns, PASS
     - 0.575 ns (2.925 to 3.501 ns), 3.501 ns, PASS
   * - Rules report
     - PASS at both levels
     - PASS at both levels: trunks 91.92, 92.64, 81.14 and 84.68 um at the
       top and 1.02 um in the site, 0 padding violations, 0 signal and 0
       supply shapes on reserved tracks
   * - Utilization
     - 58.7% and 62.2%, PASS
     - 58.7% and 62.2%, PASS
   * - Current density, worst
     - 45.6% (Metal1, VDD, top), PASS
     - 45.6% (Metal1, VDD, top), PASS; site 31.3% (Metal1, VSS)
   * - Scan shift
     - PASS, 10 chains
     - PASS, 10 chains, 0 wrong bits
   * - Reset simulation, RTL and gates
     - PASS
     - PASS (first pass: the gates' ``together`` order timed out, above)

Every line that these scripts print, apart from their run times, is the same
as in run r15's log.

Hand-off
--------

``make handoff HANDOFF_RUN=r16`` wrote 45 files (300.8 MB) at 00:21 UTC and
its manifest passed. The manifest names the commit as ``eff7cfd`` with no
``-dirty`` mark and no changed file: the recorded figures that the sign-off
wrote to ``runs/signoff.csv`` are those already committed from run r15. The
reserved-track lists read 0 blocked places at both levels. The pin table of
the hand-off differs from run r14's only in its run name, and is committed as
the integration notes' pin table.

Open after the release
----------------------

* The two output buffers that the stricter antenna deck finds above 220
  (trial t19, above). ``signoff`` and the kit's deck pass them; the
  ``signoff`` command's own notes for this kit say that such a ratio above
  220 should not stand. A diode joined to the gate's Metal2 wire, or a diode
  at each partition output pin inside the partition, would close them;
  neither is built, and either needs a new routed run of the top (and, for
  the second, of the partition).
* The block size, about 22% above the planned 80,000 cells.

runs.csv carries one line for each level of run r16 and one for trial t19.
