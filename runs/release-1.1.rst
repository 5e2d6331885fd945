Run r17: release 1.1
====================

Run r17 is the release run of Alanya-STX 1.1: ``make -j2 signoff`` and then
``make handoff HANDOFF_RUN=r17``, from a fresh clone of commit 49fd3d7 with
build/ empty, on the committed sources alone. It began at 14:14 UTC on
2026-12-26. ``make`` built both levels of release 1.0 to GDS and through
release 1.0's ECO stage, then the antenna ECO of release 1.1 on the top
(``eco/``, target ``top-eco1``), signed off the partition with
``signoff/stx_site.toml`` and the ECO's top with
``signoff/alanya_stx_eco1.toml`` (both with ``--record``), and ran the own
scripts. The development of the ECO (trials t20 to t24) is recorded in
"Runs t20 to t24: the antenna ECO's development".

The run
-------

Times from the run's files (8 threads for each flow, 5 for release 1.0's ECO
stage, 1 for the antenna ECO):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Time
   * - Partition, synthesis to clock tree
     - 14:18
     - 4 minutes
   * - Top, synthesis to detailed routing (beside the partition's routing)
     - 15:37
     - detailed routing 1 hour 9 minutes, 0 violations
   * - Partition, detailed routing with three rounds of antenna repair
     - 18:17
     - 3 hours 56 minutes (2 hours 31 minutes in run r16), 0 violations
   * - Partition, release 1.0's ECO stage and finish
     - 18:50
     - one round, 19.7 minutes; setup +0.077 ns, hold +0.069 ns at its own
       extraction, as in run r16
   * - Partition, sign-off (beside the top's ECO stages)
     - 19:31
     - SIGNOFF PASS, 29 checks, drc 2,396 s
   * - Top, finish and release 1.0's ECO stage
     - 19:31
     - 0 router violations; both diode steps ended with 0 violations
   * - Top, antenna ECO (``top-eco1``: jumpers, the router's check, final
       report and GDS)
     - 19:34
     - two jumpers, 0 markers
   * - Top, sign-off, with the simulations and the stricter antenna deck
       beside it, then the own scripts
     - not ended at 21:27
     - every check but drc passed by 19:52; the stricter deck passed at
       about 20:20; drc (from 19:45) still running at 21:27
   * - ``make handoff HANDOFF_RUN=r17``
     - not run
     -

The partition's detailed routing took longer than in run r16 and passed
through three rounds of antenna repair (131, 20 and 5 nets, 226, 41 and 6
diodes) as in the build of the same flow earlier on 2026-12-26.

Release 1.0 rebuilt
-------------------

The ECO starts from release 1.0's top as ``make`` rebuilds it, so the run
first checks that it did:

* The routed pictures of release 1.0's databases
  (``flow/scripts/routed_image.tcl`` on the partition's and the top's ECO
  database, flow variant ``eco``) are byte for byte those of run r16
  (``runs/r16/``).
* The DEF of the partition's ECO database, of release 1.0's top and of the
  ECO's top are line for line those of the build of the same commits'
  flow earlier that day (trials t20 to t23), apart from their header
  dates.
* The partition's recorded sign-off gave the same figures as run r16's
  (``runs/signoff.csv`` unchanged for ``stx_site``).

The antenna ECO
---------------

The stage's lines (``eco/antenna_jumpers.py`` and ``eco/check_jumpers.tcl``)
are those of trial t22 line for line, paths aside:

::

   eco1: output1015/A on net net1012 (driven by u_site0/cmd_tag[6]), diode partition_diode_2029/A 1.68 um from the gate
   eco1:   jumper (970.560, 10.500) (972.480, 10.500): clean, 1.920 um
   eco1: output1380/A on net net1377 (driven by u_site2/cmd_tag[3]), diode partition_diode_2910/A 1.68 um from the gate
   eco1:   jumper (3044.640, 10.500) (3046.560, 10.500): clean, 1.920 um
   eco1: output1015/A and partition_diode_2029/A joined below Metal3 after the jumper: yes
   eco1: output1380/A and partition_diode_2910/A joined below Metal3 after the jumper: yes
   eco1: wrote .../eco1/6_1_fill.odb: 2 jumpers on Metal2, 2 nets changed, no cell added, removed, resized or moved
   eco1-drc: output1015 box (961.04, -0.55) - (981.04, 19.45): 0 markers
   eco1-drc: output1380 box (3035.12, -0.55) - (3055.12, 19.45): 0 markers
   eco1-drc: PASS

Sign-off
--------

``signoff run signoff/stx_site.toml --record``
(``runs/r17/stx_site_signoff.txt``)::

   PASS  slack        42 of 42 items passed, 87 s
   PASS  gatesim      24 of 24 items passed, 454 s
   PASS  lvs          11 of 11 items passed, 600 s
   PASS  drc          3 of 3 items passed, 2396 s
   SIGNOFF PASS stx_site: 29 passed; not applicable: frozen, rebuilt, levels, faults, record


``signoff run signoff/stx_site.toml --release -j 6 --out build/release/stx_site``
on the release clone, 19:22 to 19:51 UTC, beside the top's sign-off
(``runs/r17/stx_site_release.txt``)::

   PASS  drc          3 of 3 items passed, 909 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stx_site: 30 passed; not applicable: frozen, rebuilt, levels, faults

As in run r16, the ``--release`` run's drc notes "the kit's extra rules were
not run: this is a release of over 10,000 cells"; the recorded run's drc ran
them.

``signoff run signoff/alanya_stx_eco1.toml --record``, as far as it had
printed at 21:27 UTC (``runs/r17/alanya_stx_eco1_signoff_partial.txt``):
28 checks passed and none failed, its drc still running. Excerpts::

   PASS  frozen       21 of 21 items passed, 410 s
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  ir           2 of 2 items passed, 808 s
   PASS  lvs          10 of 10 items passed, 960 s

The top's drc, which reads the whole merged GDS with the kit's extra rules,
began at 19:45 UTC; at 21:27 UTC one of its KLayout runs (``extra0.drc``)
had run 101 minutes and had not ended. In run r16 the whole drc took
4,332 s. The recorded run writes the figures of ``alanya_stx_eco1`` to
``runs/signoff.csv`` only at its end, so none is recorded here.

Stricter antenna deck
---------------------

``make check-antenna-strict`` on the ECO top's merged GDS, beside the
top's sign-off (4 threads, about 19:42 to 20:20 UTC;
``runs/r17/antenna_strict.txt``): PASS, with the same lines as trial t22.
Neither ``output1015`` nor ``output1380`` is named; 6 places between 200 and
220 stand, as on release 1.0's top (202.2, 200.7 and 200.2 at signal gates;
209.0, 200.6 and 200.6 at SRAM pins and a place under no cell); the
places a layer are 0, 4 and 10 on Metal2, Metal3 and Metal4 to TopMetal2.

The top's ``--release`` run, first attempt
------------------------------------------

``signoff run signoff/alanya_stx_eco1.toml --release -j 6 --out
build/release/alanya_stx_eco1`` was started at 20:11 UTC, beside the
recorded run's drc, on the guess that its record check would come after the
recorded run had written its figures. It did not: the run ended at about
20:35 UTC and failed on ``record`` alone
(``runs/r17/alanya_stx_eco1_release_first.txt``)::

   PASS  frozen       21 of 21 items passed, 284 s
   PASS  lvs          10 of 10 items passed, 779 s
   PASS  drc          3 of 3 items passed, 928 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for alanya_stx_eco1: run once with --record, and commit it
   figures: ... setup_slack_ns=0.17461 hold_slack_ns=0.054343 ...
   SIGNOFF FAIL alanya_stx_eco1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Its drc took the partition as a black box passed by the partition's
``--release`` run and did not run the kit's extra rules ("this is a release
of over 10,000 cells"). The attempt is not a sign-off: ``--release`` has to
run again after the recorded run's figures are committed.

Where the run stands
--------------------

At 21:27 UTC, with less time left in the working session than the top's drc
and a second ``--release`` run need, this record was written and landed.
Release 1.1 is not released:

* done: release 1.0 rebuilt exactly, the ECO, the partition's recorded
  sign-off and ``--release`` (both SIGNOFF PASS), every check of the top's
  recorded sign-off but drc, the simulations (scan shift, reset simulation at
  RTL and gate level: PASS) and the stricter antenna deck (PASS);
* not done: the end of the top's recorded drc and with it the figures of
  ``alanya_stx_eco1`` in ``runs/signoff.csv``, the own physical scripts
  (flat timing, clocks, utilization, rules, current density), the top's
  ``--release`` run after that, and ``make handoff HANDOFF_RUN=r17``.

The release clone's build folder holds every database of the run. Where it
is kept, the rest is the sign-off stage alone on those databases, as in run
r16's second pass (``make -j2 -o site-abstract -o top-eco -o top-eco1 -o
signoff-site signoff``), the top's ``--release`` run and the hand-off.
