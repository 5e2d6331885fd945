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
     - running at 19:55
     - gatesim, lvs, frozen and the simulations passed by 19:51; drc running
   * - ``make handoff HANDOFF_RUN=r17``
     - to come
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

The top's recorded sign-off, the own scripts, the top's ``--release`` run and
the hand-off views were running or still to come when this part of the
record was written (19:55 UTC).
