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

The run took two passes of the sign-off stage in the same clone. The first
pass (14:14 to 21:55 UTC) built everything, signed off the partition and ran
the simulations and the stricter antenna deck; the top's recorded sign-off
was stopped in its drc at the end of that working session. The second pass
(22:06 UTC to 00:07 UTC on 2026-12-27) ran the sign-off stage alone on the
same databases, with no build step again:

::

   make -j2 -o site-abstract -o top-eco -o top-eco1 -o signoff-site -o signoff-beside signoff

The ``-o`` options keep make from running the build and ECO stages again,
whose targets have no file dates, and from running the partition's sign-off
and the simulations and stricter deck again: their results of the first pass
stand (``build/signoff_status/stx_site`` and ``beside`` both 0). Nothing else
ran on the machine during the second pass. Its recorded figures were then
committed (commit 94f584f, ``runs/signoff.csv`` alone), the clone was moved
to that commit, and ``signoff run --release`` on the top and ``make handoff
HANDOFF_RUN=r17`` ran from it. Between 49fd3d7 and 94f584f only the run
records, the README and the documents changed; no source, constraint, flow
script or configuration.

The run
-------

Times from the run's files and logs (8 threads for each flow, 5 for release 1.0's ECO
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
   * - Top, sign-off, first pass, with the simulations and the stricter
       antenna deck beside it
     - stopped at about 21:55
     - every check but drc passed by 19:52; simulations PASS; the stricter
       deck passed at about 20:20; drc (from 19:45) stopped unfinished
   * - Top, sign-off, second pass, alone
     - 00:07 (2026-12-27)
     - SIGNOFF PASS, 31 checks; drc 6,901 s (its longest KLayout run,
       ``extra0.drc``, 6,429 s)
   * - Own physical scripts, second pass
     - 00:07
     - all PASS
   * - Top, ``--release`` (from commit 94f584f)
     - 00:50
     - SIGNOFF PASS, 32 checks
   * - ``make handoff HANDOFF_RUN=r17`` (from commit 94f584f)
     - 00:30
     - 45 files, manifest PASS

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

``signoff run signoff/alanya_stx_eco1.toml --record``, first pass, as far
as it had printed at 21:27 UTC
(``runs/r17/alanya_stx_eco1_signoff_partial.txt``): 28 checks passed and
none failed, its drc still running. It was stopped at the end of that
working session, in its drc, and wrote no figures.

``signoff run signoff/alanya_stx_eco1.toml --record``, second pass, 22:06 UTC
to 00:07 UTC (``runs/r17/alanya_stx_eco1_signoff.txt``, the run's whole
output). Excerpts::

   PASS  antenna      1 of 1 items passed, 37 s
   PASS  slack        39 of 39 items passed, 96 s
   PASS  frozen       21 of 21 items passed, 244 s
   PASS  gatesim      24 of 24 items passed, 372 s
   PASS  routing      6 of 6 items passed, 471 s
   PASS  power        4 of 4 items passed, 490 s
   PASS  ir           2 of 2 items passed, 548 s
   PASS  lvs          10 of 10 items passed, 645 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  drc          3 of 3 items passed, 6901 s
           note: black boxes, not checked inside: stx_site (passed in .../signoff/stx_site/report.json)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alanya_stx_eco1: 31 passed; not applicable: rebuilt, faults, record

Its ``frozen`` check compared the ECO's top with release 1.0's top as
``make`` rebuilt it in this run: ports, netlist, clock tree, logic,
placement, base layers, pins, pin order and outline, and every routing and
cut layer but Metal2, each 0 changes; cells_added, cells_removed,
cells_resized and cells_moved 0, nets_rerouted 2. The drc ran 862 KLayout
rules, the kit's extra rules among them, on the merged GDS with the
partition as a black box passed by the partition's recorded run; its
longest KLayout run (``extra0.drc``) took 6,429 s, against a whole drc of
4,332 s in run r16. The 15 figures written to ``runs/signoff.csv`` for
``alanya_stx_eco1`` are those of ``alanya_stx`` in run r16, figure for
figure.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Partition, r16
     - Partition, r17
     - Top 1.0, r16
     - ECO top 1.1, r17
   * - Verdict (recorded run)
     - PASS (29)
     - PASS (29)
     - PASS (30)
     - PASS (31, ``frozen`` included)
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
     - 0.81% (9.72 mV)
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
     - pass, 1,265 s
     - pass, 2,396 s
     - pass, 862 rules, 4,332 s
     - pass, 862 rules, 6,901 s

Stricter antenna deck
---------------------

``make check-antenna-strict`` on the ECO top's merged GDS, beside the
top's sign-off (4 threads, about 19:42 to 20:20 UTC;
``runs/r17/antenna_strict.txt``): PASS, with the same lines as trial t22.
Neither ``output1015`` nor ``output1380`` is named; 6 places between 200 and
220 stand, as on release 1.0's top (202.2, 200.7 and 200.2 at signal gates;
209.0, 200.6 and 200.6 at SRAM pins and a place under no cell); the
places a layer are 0, 4 and 10 on Metal2, Metal3 and Metal4 to TopMetal2,
far below the report's limit of 250 places a layer, so no layer is cut
short.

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

The top's ``--release`` run
---------------------------

``signoff run signoff/alanya_stx_eco1.toml --release -j 6 --out
build/release/alanya_stx_eco1`` on the release clone at commit 94f584f,
after the recorded figures were committed (00:27 to 00:50 UTC on
2026-12-27, beside ``make handoff``; ``runs/r17/alanya_stx_eco1_release.txt``,
the run's whole output). Excerpts::

   PASS  frozen       21 of 21 items passed, 287 s
   PASS  lvs          10 of 10 items passed, 876 s
   PASS  drc          3 of 3 items passed, 1087 s
           note: black boxes, not checked inside: stx_site (passed in .../release/stx_site/report.json)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 1109 s
   PASS  mutants      2 of 2 items passed, 1422 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alanya_stx_eco1: 32 passed; not applicable: rebuilt, faults

Its ``record`` check compared this run's figures with the rows of
``alanya_stx_eco1`` that the recorded run wrote, and passed. Its drc took
the partition as a black box passed by the partition's ``--release`` run of
the first pass (commit 49fd3d7, whose sources are those of 94f584f) and did
not run the kit's extra rules; the recorded run's drc ran them.

Own scripts
-----------

The own physical scripts ran in the second pass after the top's recorded
sign-off, on the partition's ECO database and the ECO's top (flow variant
``eco1``); the simulations and the stricter deck ran in the first pass
beside the top's sign-off. Each passed.

.. list-table::
   :header-rows: 1

   * - Script
     - Run r16 (top 1.0)
     - Run r17 (ECO top 1.1)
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
     - PASS at both levels: trunks 91.92, 92.64, 81.14 and 84.68 um at the
       top and 1.02 um in the site, 0 padding violations, 0 signal and 0
       supply shapes on reserved tracks
     - the same, PASS at both levels
   * - Utilization
     - 58.7% and 62.2%, PASS
     - 58.7% and 62.2%, PASS
   * - Current density, worst
     - 45.6% (Metal1, VDD, top), PASS; site 31.3% (Metal1, VSS)
     - 45.6% (Metal1, VDD, top), PASS; site 31.3% (Metal1, VSS)
   * - Scan shift
     - PASS, 10 chains, 0 wrong bits
     - PASS, 10 chains, 0 wrong bits (first pass)
   * - Reset simulation, RTL and gates
     - PASS
     - PASS (first pass)
   * - Stricter antenna deck on the merged top
     - FAIL: ``output1015`` 720.8, ``output1380`` 345.4 (trial t19)
     - PASS: neither named, 6 places between 200 and 220 (above)

The rules report read the ECO's top as any routed database; the ECO drew
only two Metal2 jumpers (3.84 um in all), and the trunk, padding and
reserved-track figures it printed for the top are those of run r16's table.
Run r16's logs are not kept, so the rest of its lines were not compared.

Hand-off
--------

``make handoff HANDOFF_RUN=r17`` from commit 94f584f in the release clone
wrote 45 files (300.8 MB) by 00:30 UTC on 2026-12-27, beside the top's
``--release`` run, and its manifest passed. The manifest names the commit as
94f584f with no ``-dirty`` mark. The top's views come from the ECO's top
(flow variant ``eco1``, signed off by ``signoff/alanya_stx_eco1.toml``):
the GDS with the four partitions merged, the abstract, the timing models at
three corners (one corner a session), the netlist, the SPEF at slow and
fast, the SDC of each mode, the scan table (10 chains), the rules report and
the pin table. The partition's views are those of release 1.0 (flow variant
``eco``), rebuilt by the same flow. The reserved-track lists read 0 blocked
tracks at both levels (0 of 1,036 at the top, 0 of 910 in the site). The
pin table differs from run r16's only in its run name, and is committed as
the integration notes' pin table.

Open after the release
----------------------

* The block size, about 22% above the planned 80,000 cells.
* The run's length: on this machine the whole release run took longer than
  one working session (the top's recorded drc alone 6,901 s here, 4,332 s
  in run r16), so its sign-off stage ran in a second pass on the kept
  databases.

runs.csv carries one line for each level of run r17.
