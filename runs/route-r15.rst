Run r15: the first release run, failed on the top's drc
=======================================================

Run r15 was the first release run: ``make -j2 signoff`` and then
``make handoff HANDOFF_RUN=r15`` once, from a fresh clone of commit 3b8b2b0
with build/ empty, on the committed sources alone. It began at 12:52 UTC on
2026-12-25 and ended at 18:06 UTC for the sign-off and 18:09 UTC for the hand-off views, 5 hours 17 minutes in all. Two trials, t17 and t18, ran beside it and are
recorded here too.

Before the run
--------------

Three changes went into the release commit after run r14. None had a full
routed run before the release run.

* ``make -j2 signoff`` (commit ffb9684). The top's flow runs beside the
  partition's routing, the partition's sign-off beside the top's ECO stage,
  and the scan and reset simulations beside the top's sign-off. The top's
  sign-off waits for the partition's, whose result its levels check reads,
  and the top's finish waits for the partition's ECO layout, which its GDS
  merges.
* A time limit on the ECO stage (commit ffb9684). In trial t15 the router of
  the diode step stalled on one thread in its fourth pass, at 96 violations,
  for more than 10 minutes. ``eco_run.sh`` stops a stage that has not ended
  within 45 minutes and runs it once more with 3 router passes for each
  routing of changed nets and 4 retries of the named nets; a second time-out
  fails the stage. In this run neither level reached the limit.
* An antenna diode beside each of the top's gates that a partition output
  drives (commit 3b8b2b0, ``top_antennas.tcl``). A stricter copy of the
  kit's antenna deck, run on run r14's merged top, flagged 107 of the top's
  output buffers behind the partitions' outputs at ratios of 252 to 1,132
  against 200. The top's repair takes the partition's pin for the driver,
  and the kit's deck and ``signoff`` passed them. Every other signal gate
  that the deck named read 219 or less.

A first start of the release run at commit ffb9684 was stopped 8 minutes in,
during the partition's clock tree, to take the diode change.

Trials
------

Trial t17 ran the top's global route on trial t15's clock tree with the new
hook (4 threads). It placed 1,848 diodes beside the partitions' inputs and
1,767 beside the gates that the partitions drive; legalization moved them
0.4 um on average and 20.6 um at most. Global routing ended with 0 overflow
and the same setup estimate as trial t15 (-0.09 ns against -0.11 ns at the
flow's 0.4 ns margin, hold +0.08 ns), and its antenna repair began from 49
violations instead of 146. The trial was stopped at detailed routing once
the release run's own top had reached the same global route.

Trial t18 took the release run's routed top at 14:08, finished it, ran the
ECO stage and then the stricter deck on the merged GDS, with run r14's
partition, three hours before the release run reached those steps. The
release run's partition turned out identical to run r14's (same routing
violations pass by pass, and byte-identical timing views and abstract), and
the ECO stage's messages of both are the same line for line, so the trial's
deck result stands for the release run's top. It is not a figure of the
release run itself:

.. list-table::
   :header-rows: 1

   * - Stricter antenna deck, merged top
     - Run r14
     - Release top (trial t18)
   * - Places flagged, all layers
     - 1,084 (250 a layer on four layers, the report's limit)
     - 40
   * - Signal gates above 220
     - 107 output buffers, 252 to 1,132
     - 2: ``output1015`` 720.8 and ``output1380`` 345.4, both on Metal2
   * - Other signal gates named
     - 16, 219 or less
     - 3, 191.6 or less

The two left have their diode in the next site, but the partition's wire
reaches its pin on Metal2 and the router joined the diode through Metal3
(``net1012``: Metal2 from the gate at x 970.56 um up to the pin at
y 15.12 um, Metal3 from 970.56 to 972.48 um to the diode), so on Metal2 the
gate still holds the partition's wire alone. They stay open. A diode under
the gate's Metal2 wire, as the ECO stage's diode step already places for
nets that ``check_antennas`` finds, or a diode at each partition output pin
inside the partition, would close them; neither is built.

The run
-------

Both levels were built from synthesis to GDS, with the ECO stage, and then
judged. Times from the run's logs (8 threads for each flow, 5 for the ECO
stage):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Time
   * - Partition, synthesis to clock tree
     - 12:56
     - 4 minutes
   * - Top, synthesis to detailed routing (beside the partition's routing)
     - 14:06
     - detailed routing 60 minutes, 0 violations
   * - Partition, detailed routing and finish
     - 16:07
     - routing 3 hours 7 minutes, 0 violations
   * - Partition, ECO stage
     - 16:31
     - one round; setup -0.202 to +0.077 ns, hold +0.069 ns at its own
       extraction; diode step moved 15 diodes and added 2
   * - Partition, timing views (one corner a session)
     - 16:33
     - mean clock arrival 1.546 ns over 3,160 pins
   * - Partition, sign-off (beside the top's ECO stage)
     - 16:55
     - SIGNOFF PASS, drc 1,321 s
   * - Top, finish and ECO stage
     - 16:57
     - trunk step 0 violations in 8.2 minutes; diode step moved 39 diodes,
       added 2, left 0 antenna nets and 0 padding violations
   * - Scan and reset simulations (beside the top's sign-off)
     - 17:00
     - SCAN PASS, RESET PASS
   * - Top, sign-off
     - 18:03
     - SIGNOFF FAIL on drc, 3,954 s
   * - Flat timing, clocks, utilization, rules, current
     - 18:06
     - all PASS
   * - ``make handoff HANDOFF_RUN=r15``
     - 18:09
     - 45 files, manifest PASS

The partition came out identical to run r14's: routing passed through the
same violation counts pass by pass (24,219, 21,094, ...), and the timing
views, abstract and clock-arrival file are byte for byte those of run r14.
Its sign-off figures are run r14's. ``padding.tcl`` now names 21 masters
(19 in run r13), but the two added ones have no instance in the partition.

Sign-off
--------

``signoff run signoff/stx_site.toml --record``
(``runs/r15/stx_site_signoff.txt``)::

   PASS  antenna      1 of 1 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1321 s
   SIGNOFF PASS stx_site: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/alanya_stx.toml --record``
(``runs/r15/alanya_stx_signoff.txt``)::

   PASS  slack        39 of 39 items passed, 81 s
   PASS  ir           2 of 2 items passed, 413 s
   PASS  lvs          10 of 10 items passed, 498 s
   FAIL  drc          3 of 4 items passed, 3954 s
           fail rule/TM1.a: 9 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 μm.' at (1043.84, 12.99) in alanya_stx, ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL alanya_stx (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Partition, r14
     - Partition, r15
     - Top, r14
     - Top, r15
   * - Verdict
     - PASS (29)
     - PASS (29)
     - PASS (30)
     - FAIL (29 pass, drc fails)
   * - Setup WNS, slow, func
     - +0.065 ns
     - +0.065 ns
     - +0.146 ns
     - +0.175 ns
   * - Hold WNS
     - +0.069 ns
     - +0.069 ns
     - +0.045 ns
     - +0.054 ns
   * - Static IR drop
     - 0.24%
     - 0.24%
     - 0.81%
     - 0.81% (9.72 mV)
   * - Cell area
     - 439,493 um2
     - 439,493 um2
     - 504,868 um2
     - 514,041 um2 (the 1,767 new diodes among it)
   * - Power, bench workload
     - 53.48 mW
     - 53.48 mW
     - 243.96 mW
     - 243.92 mW
   * - drc
     - pass, 1,189 s
     - pass, 1,321 s
     - pass, 4,964 s
     - TM1.a, 9 edges at 3 places, 3,954 s

The drc failure
~~~~~~~~~~~~~~~

The 9 edges lie at three channel strap ends on the south edge: x 1,044,
3,130 and 4,166 um, y 12.75 to 13.23 um. They are three of the six ``VDD``
and ``VSS`` via stacks that the top's grid now moves off the reserved Metal5
tracks (commit 754150a, in the grid step since then, tested at the
floorplan only). At x 1,044 um the Metal4 strap of the channel ends inside
the ``VDD`` TopMetal2 strap (y 8.56 to 13.36 um); the stack's TopVia2 keeps
its TopMetal1 pad, 1.90 um wide, up to y 13.19 um, while the moved TopVia1,
now centred at y 12.60 um in the gap between two reserved tracks, brings a
TopMetal1 pad 1.26 um wide up to y 13.23 um. The 0.04 um step above the wide
pad is TopMetal1 narrower than 1.64 um. The move did its own work: the
hand-off's list of blocked reserved tracks reads 0 at the top (6 in run
r14). The fix, not made, is to keep the moved TopVia1's pad inside the
TopVia2's, or to cover both with one TopMetal1 rectangle of the wider pad's
width; it needs the top's grid and everything after it built again.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Run r14
     - Run r15
   * - Flat timing, slow setup
     - +0.121 ns
     - +0.121 ns, PASS
   * - Flat hold, slow and fast
     - +0.203 and +0.030 ns
     - +0.201 and +0.025 ns
   * - core_clk skew and insertion delay, flat
     - 0.580 ns, 3.504 ns
     - 0.575 ns (2.925 to 3.501 ns), 3.501 ns, PASS
   * - Arrival, top registers and each site (flat)
     - 3.272 to 3.504 ns; sites 2.924 to 3.208 ns
     - 3.284 to 3.501 ns; sites 2.943 to 3.213, 2.944 to 3.214, 2.929 to
       3.199 and 2.925 to 3.196 ns
   * - Rules report
     - PASS at both levels
     - PASS at both levels: trunks 91.92, 92.64, 81.14 and 84.68 um at the
       top and 1.02 um in the site, 0 padding violations, 0 signal and 0
       supply shapes on reserved tracks
   * - Utilization
     - 58.7% and 61.1%
     - 58.7% and 62.2%, PASS
   * - Current density, worst
     - 45.7% (Metal1, VDD, top)
     - 45.6% (Metal1, VDD, top), PASS; site 31.3% (Metal1, VSS)
   * - Scan shift
     - PASS, 10 chains
     - PASS, 10 chains (1,578 and 1,577 through each site, 4,280 and 90 at
       the top), 0 wrong bits
   * - Reset simulation, RTL and gates
     - PASS
     - PASS

Hand-off and release bars
-------------------------

``make handoff HANDOFF_RUN=r15`` wrote 45 files (300.8 MB) and its manifest
passed. The manifest names the commit as ``3b8b2b0...-dirty``: the only
change in the clone was ``runs/signoff.csv``, which the run's own
``--record`` had written. The hand-off's reserved-track list reads 0 blocked
tracks at both levels (1,036 at the top, 910 in the site).

``signoff run signoff/stx_site.toml --release`` on the release clone, with
its own output folder, after the run (18:15 to 18:21 UTC,
``runs/r15/stx_site_release.txt``)::

   PASS  drc          3 of 3 items passed, 329 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stx_site: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's ``--release`` run was not made: its sign-off fails, and the
release bars add to the checks, they take none away.

Release 1.0 is therefore not made: the partition is signed off, the top is
not. The top's trunks read 8 to 9 um longer off their layers than in run r14
(91.92 um against 82.68 um for ``u_site0``), within the 125 um allowance.

runs.csv carries one line for each level of run r15 and one for each trial.
The pictures ``runs/r15/stx_site_routed.png`` and ``alanya_stx_routed.png``
were written by ``flow/scripts/routed_image.tcl`` from each level's ECO
database of the run; the sign-off excerpts in ``runs/r15/`` are the check
lines of each run's output.

