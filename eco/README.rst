Antenna ECO of the top (release 1.1)
====================================

This ECO made release 1.1 from release 1.0's top. The top's own ECO stage
now draws such jumpers itself (floorplan document, section Antenna diodes at
the partition edges), so the build and CI of this tree do not include
``eco.mk``, and ``alanya_stx_eco1.toml`` is kept here beside it. Both run at
commit 94f584f, where the Makefile includes ``eco/eco.mk`` and the
configuration stands as ``signoff/alanya_stx_eco1.toml``: check out that
commit and run ``make top-eco1``, then ``signoff run
signoff/alanya_stx_eco1.toml``.

What it changes
---------------

Wires alone, on Metal2, of two nets of the top: ``net1012`` and
``net1377``, the input nets of the output buffers ``output1015`` and
``output1380``. Each net gets one Metal2 jumper, 1.92 um long, between the
Metal2 pad under the net's Via2 on the gate's side and the Metal2 pad of the
via that joins the antenna diode beside the gate, right under the Metal3 jog
by which the router joined the diode. No cell is added, removed, resized or
moved, fill included, no via is added and no other net is touched. The
partition is not touched.

Why
---

Release 1.0's top (run r16) passes ``signoff`` and the kit's antenna deck,
but a stricter copy of that deck, which counts a diode only from the layer on
which a lower metal joins it, finds two output buffers above the ratio that
may stand: ``output1015`` at 720.8 and ``output1380`` at 345.4 on Metal2
(limit 200; up to 220 may stand). Each input net comes from a partition
output. The partition's abstract carries no antenna values, so the top's
antenna check and repair take the partition's pin for the driver, while the
real driver sits inside the partition and joins the net only through higher
metal. Before global routing the top's flow places an ``sg13g2_antennanp``
beside each such gate (floorplan document, section Antenna diodes at the
partition edges), but on these two nets the router reached the diode
through Metal3, so while Metal2 is etched the gate holds the partition's
Metal2 wire alone. A jumper on Metal2 joins the diode to the gate's wire
before Metal3 exists.

How
---

``antenna_jumpers.py`` (run by ``openroad -python``, called from
``eco.mk`` as the target ``top-eco1``) reads the top's final database of
release 1.0 (``build/orfs/results/ihp-sg13g2/alanya_stx/eco/6_final.odb``,
as ``make`` rebuilds it), and for each named gate:

1. finds its input net and the nearest antenna diode on that net;
2. groups the net's shapes on Metal1, Via1 and Metal2 with the gate's and
   the diode's pins into the parts that those layers join, which is what
   the stricter deck counts on Metal2;
3. where the gate and the diode are in different parts, tries Metal2 paths
   of the layer's width between a Metal2 shape of the gate's part and one
   of the diode's, shortest first, straight or with one bend, and takes the
   first that, widened by Metal2's spacing, meets no Metal2 shape of another
   net, no special wire and no cell pin or obstruction;
4. appends the path to the net's wire, and checks that Metal1, Via1 and
   Metal2 now join the gate to the diode.

``check_jumpers.tcl`` then runs the router's design-rule check
(``drt::check_drc``) on the written database in a box of 20 um by 20 um
around each gate, and fails on any marker. The target ``top-eco1-fails``
shows it failing: ``tests/cases/bad_jumper.py`` writes a copy whose jumpers
run on 3 um past the diode's pad, over the neighbouring Metal2 tracks, and
the check must report markers in both boxes.

The script stops with an error, and writes nothing, where a gate, its net or its
diode is missing, where no clean jumper exists or where the jumper does not
join. It writes ``6_1_fill.odb`` of the flow variant ``eco1``, which the
flow then reports and streams (``do-6_report do-gds``) as it does the
variant ``eco`` of release 1.0.

The sign-off configuration ``signoff/alanya_stx_eco1.toml`` judges the
result with the top's limits, modes and macros, and its ``[frozen]`` table
compares it with release 1.0's database: ports, netlist, clock tree, logic,
placement, base layers, pins, pin order and outline kept, and every routing
and cut layer but Metal2 listed under ``layers``, which the command compares
and requires unchanged. Metal2 is the one layer that may change.

The layout at both gates
------------------------

Both gates sit in the same place of their partition's south edge (sites 0
and 2): the buffer's input pin on Metal1 at y = 9.1 to 9.4 um, one Via1, and
a Metal2 wire up to the partition's pin at y = 15.12 um. The top's own
Metal2 on each net is about 6 um long, so the deck's figures of 720.8 and
345.4 must come mostly from the partition's share of that Metal2 island. The diode
stands 1.92 um east of the gate's wire; its pin reaches Metal2 through one
Via1 at y = 10.5 um, and the router joined that pad to the gate's wire by a
Via2 on each side and a Metal3 jog. On the Metal2 row at y = 10.5 um between
them the script finds no other net's Metal2 within spacing, and no pin or
obstruction of a cell on Metal2. The pictures and the figures are
in the run record "Runs t20 to t24: the antenna ECO's development" of
``runs/``.

Result
------

On the build's own top of release 1.0 (trial t22, commit 9c834bc's files)
the stage took under two minutes, the final report and the GDS included.
The stricter deck on the merged GDS (``make check-antenna-strict``) no longer
names either gate, where it read 721.5 and 346.1 on release 1.0's top, and
passes with 6 places between 200 and 220 listed, all of them as on release
1.0's top. ``signoff run --only`` on the ECO's top (trial t23, every check
but drc and the source and simulation checks) passed 25 checks, ``frozen``
among them with cells_added, cells_removed, cells_resized and cells_moved 0
and nets_rerouted 2; setup +0.175 ns, hold +0.054 ns and IR drop 0.81%, as
on release 1.0's top in run r16. Release 1.1's own release run, from a fresh
clone, has not been made.
