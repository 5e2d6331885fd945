Runs t20 to t24: the antenna ECO's development
==============================================

Trials t20 to t24 develop and judge the metal-only antenna ECO of release 1.1
(``eco/``) on a top that the flow of release 1.0 builds. They ran on
2026-12-26 beside a build of both levels (``make -j2 signoff-site top-eco``
of commit f627a6b, whose flow, RTL and constraints are those of release 1.0's
commit eff7cfd). Neither is a release run: the ECO is judged on the
release 1.0 top that ``make`` rebuilds in the release run of 1.1.

Trial t20: the top's final database early
-----------------------------------------

The top routes from the partition's clock-tree views and does not wait for
the partition's routing; only its finish and its ECO stage read the
partition's final views. Trial t20 copied the build's routed top
(``5_route.odb``, detailed routing 3,746 s, 0 violations) into a scratch
work area as soon as it was written, and ran there the top's fill and final
report and release 1.0's ECO stage (``flow/scripts/eco.tcl``, no repair
round) with the partition's clock-tree views in place of its final views,
at 4 threads (the release runs the stage at 5). The stage's own lines:

::

   eco: up to 0 repair rounds, cells move at most 5.0 um, 10 router passes and 2 retries, 10 for the trunk
   eco: the router's report holds 0 violations on 0 signal nets
   eco: diodes_pass1 routing attempt 1 leaves 0 router violations on 0 signal nets
   eco: diodes_pass2 routing attempt 1 leaves 0 router violations on 0 signal nets

It took from 09:29 to 09:54 UTC. The trial's database shows the layout of
the two gates as release 1.0's flow draws them; the router's result in the
ECO stage depends on its thread count, so the ECO itself is run again on the
build's own database before it counts.

Trial t21: the ECO on trial t20's top
-------------------------------------

``eco/antenna_jumpers.py`` read trial t20's ``eco/6_final.odb``. Its lines
(whole output in ``runs/t21/jumpers.txt``):

::

   eco1: output1015/A on net net1012 (driven by u_site0/cmd_tag[6]), diode partition_diode_2029/A 1.68 um from the gate
   eco1:   gate  Metal2 (970.455, 10.355) - (970.665, 10.645) net1012
   eco1:   gate  Metal2 (970.460, 9.140) - (970.660, 13.120) net1012
   eco1:   gate  Metal2 (970.700, 15.120) - (970.900, 15.920) u_site0/cmd_tag[6]
   eco1:   diode Metal2 (972.375, 10.355) - (972.585, 10.645) net1012
   eco1: output1015: 60 Metal2 shapes of other nets and cells within 12 um
   eco1:   jumper (970.560, 10.500) (972.480, 10.500): clean, 1.920 um
   eco1: output1380: 61 Metal2 shapes of other nets and cells within 12 um
   eco1:   jumper (3044.640, 10.500) (3046.560, 10.500): clean, 1.920 um
   eco1: output1015/A and partition_diode_2029/A joined below Metal3 after the jumper: yes
   eco1: output1380/A and partition_diode_2910/A joined below Metal3 after the jumper: yes
   eco1: wrote .../eco1/6_1_fill.odb: 2 jumpers on Metal2, 2 nets changed, no cell added, removed, resized or moved

The script ran in seconds. Its first version stopped on the Python
binding, which applies an instance's transform to points and not to
rectangles; it now places a master's boxes corner by corner. Its first
jumper lay on the lowest clean row (y = 10.455 um); candidates of equal
length now prefer the row of the pads' centres (10.5 um), under the
Metal3 jog.

Design-rule check in a 20 um box around each gate (``eco/check_jumpers.tcl``,
``runs/t21/check_jumpers.txt``): 0 markers at both gates before and after
the ECO. On the failure case of ``tests/cases/bad_jumper.py``, whose
jumpers run on 3 um past the diode's pad, it found one short in each box and
failed.

``[frozen]`` (``signoff run --only frozen -v`` on a copy of
``signoff/alanya_stx_eco1.toml`` whose start and database point at the two
trials' files; ``runs/t21/frozen.txt``). The first copy listed
``layers = ["Metal2", "Via1"]``, read as the layers that may change; the
command compares the listed layers and requires them unchanged, and it
failed on Metal2 with the two new wires:

::

   fail layer/Metal2: 2 changes: net1012 (wire new at 970.56 10.5), net1377 (wire new at 3044.64 10.5)

The configuration now lists every routing and cut layer but Metal2. With it:

::

   PASS  frozen       21 of 21 items passed, 51 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

Pictures (Metal1 blue, Metal2 red, Metal3 green; the gate's cell name stands
at its lower left corner):

* before, Metal1 to Metal3: the gate's Metal2 wire rises from the buffer's
  pin to the partition's pin above the picture, and the Metal3 jog at
  y = 10.5 um joins the diode's pad on its right:
  ``runs/t21/output1015_before_metal1_to_metal3.png``,
  ``runs/t21/output1380_before_metal1_to_metal3.png``;
* before, Metal1 and Metal2 alone (what the stricter deck sees while Metal2
  is etched): the diode's pad stands apart from the gate's wire:
  ``runs/t21/output1015_before_metal1_metal2.png``,
  ``runs/t21/output1380_before_metal1_metal2.png``;
* after, Metal1 and Metal2: the jumper joins them:
  ``runs/t21/output1015_after_metal1_metal2.png``,
  ``runs/t21/output1380_after_metal1_metal2.png``.

.. image:: t21/output1015_before_metal1_to_metal3.png
   :width: 400

.. image:: t21/output1015_before_metal1_metal2.png
   :width: 400

.. image:: t21/output1015_after_metal1_metal2.png
   :width: 400

Trial t21 ran no deck on a GDS of the ECO (that needs the partition's final
GDS, which the build had not yet written) and no check of the sign-off
command but ``frozen``; trials t22 and t23 did, on the build's own top.

Trial t22: the ECO on the build's release 1.0 top
-------------------------------------------------

The build (``make -j2 signoff-site top-eco``, from 08:13 UTC) wrote the
partition through its ECO stage (one round, setup +0.077 ns and hold
+0.069 ns at its own extraction; the partition's sign-off, unrecorded:
SIGNOFF PASS, 30 checks) and the top through release 1.0's ECO stage by
12:37 UTC. Trial t22 then ran, from commit 9c834bc's files, ``make top-eco1
-o top-eco`` (12:37:49 to 12:39:35 UTC, the jumpers, the router's check, the
final report and the GDS), ``make top-eco1-fails``, the stricter deck on both
tops (``make check-antenna-strict`` on the ECO's merged GDS and ``make
check-antenna-strict-fails`` on release 1.0's, 4 threads each, 12:40 to
13:06 UTC) and the kit's deck on two windows of each GDS
(``scripts/analysis/clip_drc.py``, committed with this record).

The build's release 1.0 top holds the same shapes at both gates as trial
t20's, and the ECO drew the same two jumpers (``runs/t22/jumpers.txt``):

::

   eco1:   jumper (970.560, 10.500) (972.480, 10.500): clean, 1.920 um
   eco1:   jumper (3044.640, 10.500) (3046.560, 10.500): clean, 1.920 um
   eco1: wrote .../eco1/6_1_fill.odb: 2 jumpers on Metal2, 2 nets changed, no cell added, removed, resized or moved
   eco1-drc: output1015 box (961.04, -0.55) - (981.04, 19.45): 0 markers
   eco1-drc: output1380 box (3035.12, -0.55) - (3055.12, 19.45): 0 markers
   eco1-drc: PASS

``make top-eco1-fails`` gave a short in each box on the jumpers run on by
3 um and passed (``runs/t22/check_jumpers_fails.txt``).

The stricter deck (``runs/t22/antenna_strict.txt``), each gate at the
cumulative ratio of its worst layer:

.. list-table::
   :header-rows: 1

   * - Gate
     - Release 1.0's top (flow variant ``eco``)
     - The ECO's top (``eco1``)
   * - ``output1015`` (``net1012``)
     - 721.5, Ant.b_Metal2, above 220
     - not named
   * - ``output1380`` (``net1377``)
     - 346.1, Ant.b_Metal2, above 220
     - not named
   * - signal gates between 200 and 220
     - 3: 202.2 (a scan flop inside site 0, Metal3), 200.7 and 200.2 (two
       register-bank gates of the top, Metal4)
     - the same 3
   * - SRAM pins and places under no cell between 200 and 220
     - 3: 209.0, 200.6 and 200.6 (site 0, Metal4)
     - the same 3
   * - places a layer (Metal2, Metal3, Metal4 to TopMetal2)
     - 4, 8, 14 each
     - 0, 4, 10 each
   * - verdict
     - FAIL, 2 gates above 220
     - PASS, 6 places listed between 200 and 220

No layer's report comes near its limit of 250 places. The figures of
release 1.0 differ from those of trial t19 (720.8 and 345.4) because the
verdict reads the cumulative ratio that the rule compares, and t19's sorting
read the layer's own.

The kit's deck on 20 um windows around both gates (``runs/t22/clip_drc.txt``)
gave the same 23 markers in each window before and after the ECO, counted
rule by rule: Cnt.g2 4, M2.a 1, NW.c 1, NW.e 12, pSD.c 1, pSD.c1 4. Each
of the 92 markers of the four reports touches its window's edge (read from
the reports' marker coordinates): they come from wells, implants, contacts
and a Metal2 wire that the window cuts, and none lies at a jumper. This is an analysis of two windows, not the
sign-off drc of the whole top.

Pictures of the build's own databases, Metal1 and Metal2:
``runs/t22/output1015_before_metal1_metal2.png``,
``runs/t22/output1015_after_metal1_metal2.png``,
``runs/t22/output1380_before_metal1_metal2.png``,
``runs/t22/output1380_after_metal1_metal2.png``.

.. image:: t22/output1380_after_metal1_metal2.png
   :width: 400

Trial t23: the sign-off command on the ECO's top, drc aside
-----------------------------------------------------------

``signoff run signoff/alanya_stx_eco1.toml -j 4 --out build/signoff/t23-eco1
-v --only`` with every check but bench, coverage, mutants, gatesim, drc,
rebuilt, faults and record, from 12:42 to 12:52 UTC, beside the decks
(``runs/t23/alanya_stx_eco1_partial.txt``, the whole output). 25 checks
passed: lock, design, size, placement, structure, grid, antenna, crossings,
equiv, macros, parasitics, electrical, corners, slack, frozen, clocks,
constrained, exceptions, rtl, sdc, routing, power, ir, lvs and levels.
goals stopped with an error on its bench figure, which the bench (left out
of the run) measures; its die-area goal passed. Excerpts:

::

   PASS  frozen       21 of 21 items passed, 244 s
   PASS  lvs          10 of 10 items passed, 537 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2 ...
   ... router_violations=0 ... ir_drop_pct=0.81 ... setup_slack_ns=0.17461 hold_slack_ns=0.054343 ...

Against run r16's release 1.0 top: setup +0.175 ns and hold +0.054 ns
(both as in r16), static IR drop 0.81% (as in r16), and 2 nets rerouted.

Trial t24: the sign-off drc of the ECO's top
--------------------------------------------

``signoff run signoff/alanya_stx_eco1.toml -j 8 --out build/signoff/t24-drc
-v --only drc`` was started at 13:08 UTC on the same build. The top's drc
took 4,332 s in run r16 and 6,776 s on a slower machine of this kind; it had
not ended when this record was written, and its result is not recorded
here. The whole top's drc on the ECO's GDS comes with release 1.1's release
run.
