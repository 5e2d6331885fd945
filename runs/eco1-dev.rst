Runs t20 and t21: the antenna ECO's development
===============================================

Trials t20 and t21 develop the metal-only antenna ECO of release 1.1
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

Not done in these trials: the stricter deck on a GDS of the ECO (it needs
the partition's final GDS, which the build had not yet written), and every
check of the sign-off command but ``frozen``.
