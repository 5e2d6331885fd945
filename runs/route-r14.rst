Run r14: the ECO stage on run r13's routed levels
=================================================

Run r14 took the routed databases of run r13 unchanged and ran the rebuilt
ECO stage on each level, with one repair round on the partition, the router's
leftover short routed again, the antenna diodes moved off padded cells and
added where the ratio was still broken, and the top's clock trunk drawn again
on its own layers. It ran in the work folder ``build/orfs_r14``, a copy of
``build/orfs_r13`` with the ECO outputs and the partition's views written
anew, from commits 01e52af (partition) and ea81b32 (top), at 5 threads
(``ECO_CORES``). The partition's views were then written a corner a session,
and each level's recorded sign-off ran on the ECO outputs.

Partition setup
---------------

Cause
~~~~~

Run r13's partition missed by -0.202 ns on 8 endpoints of the matcher and
by -0.024 ns at the output ``fail_data[1]``. The worst path runs through weak
drivers on long wires::

   u_matcher/transfer_low[12]/Q   sg13g2_sdfrbpq_1   156 fF   0.913 ns
   u_matcher/fanout2524/X         sg13g2_buf_1       163 fF   0.749 ns
   u_matcher/fanout2522/X         sg13g2_buf_1       108 fF   0.716 ns
   u_matcher/_13946_/Y            sg13g2_nand4_1      49 fF   0.839 ns
   u_matcher/_13957_/Y            sg13g2_nor2_1       75 fF   0.825 ns

A first repair round with every unchanged cell locked sized these cells up,
but legalization found no free site within 5 um for 4 of them (up to
41.5 um away, ``u_matcher/reorder_write_enable`` and
``u_retire/fail_data[1]`` among them), so the round took them back and
reached only +0.036 ns at its estimate. Its router then left 12 violations
after 10 passes: 11 in three spots between rerouted and unchanged nets, and
the old short of ``cmd_addr[0]``.

Fix
~~~

* Unchanged cells within 10 um of a new or resized cell, apart from those on
  a clock net, are left free during legalization, so that they can give way
  by a site or two (``ECO_RELEASE_RADIUS``). 218 cells were left free, and
  no cell was taken back.
* Setup margin of the round 0.1 ns (``ECO_SETUP_MARGIN``).
* When the router leaves violations, the nets that its report names lose
  their wires and are routed again, twice at most (``route_bounded``).

A second trial at a 0.15 ns margin, still with every neighbour locked,
estimated -0.004 ns after taking back the same cells and was stopped during
its routing. The first trial's router check stopped that stage as it should,
with the 12 violations named in ``6_1_fill.round1.drc.rpt``.

With the fix, the round changed 7 cells and 71 nets, moved no cell more than 4.7 um
(``u_matcher/fanout2059``) and routed to 0 violations in 12.4 minutes::

   round 1, extracted           setup  -0.202 ns  TNS  -0.691 ns  hold 0.084 ns  slew 0  cap 0  fanout 0
   round 1, estimated           setup   0.089 ns  TNS   0.000 ns  hold 0.063 ns  slew 0  cap 0  fanout 0
   round 1, extracted after     setup   0.077 ns  TNS   0.000 ns  hold 0.084 ns  slew 0  cap 0  fanout 0

Router short of ``cmd_addr[0]``
-------------------------------

``cmd_addr[0]`` runs from a buffer at (225.6, 1,017.7) um to its pin on the
south edge. Its global route went east on Metal5 in the gcell row from 1,000.8
to 1,008.0 um, which holds both the top edge of ``u_addr_mask`` (1,004.14 um)
and a reserved track (1,004.64 um). East of the SRAM the rails' via stacks
close the gap above that track, so the router took the track below it; over
the SRAM no Via4 reaches that track from Metal4, since the one usable landing
overlaps the SRAM's Metal4 by 65 nm. The router crossed the reserved track on
Metal5 instead, and when the net was routed again it put the via on the
SRAM's ``VSS!`` pin.

The ECO stage now moves such a net's Metal5 guide one gcell row away from the
SRAM edge before routing it again (``lift_edge_guides``). The net then
crossed the reserved tracks on Metal4 east of the SRAM with 0 violations.
Its wire grew from 1,688.7 um with 7 vias to 1,658.0 um with 29 vias; the
output's setup slack went from 3.000 to 2.894 ns against its 3.3 ns external
delay.

Antenna diodes and padding
--------------------------

The 18 padding violations in the partition and 47 at the top were all cells
beside diodes that the router's own antenna repair had placed after detailed
routing, without the padding. The new step of the ECO stage
(``antenna_diodes.tcl``) frees those diodes and legalizes them with every
other cell locked and the padding in force; the legalizer honours a locked
neighbour's padding. It then runs ``check_antennas`` on the whole level and
puts a diode at each gate over the ratio. ``net3502``, which had kept its
Metal2 ratio of 402.9 through three rounds of the router's repair, gets its
diode under the gate's own Metal2 wire: the router had joined the diode
beside the gate through Metal3, which leaves the Metal2 ratio as it was.

``padding.tcl`` now pads every flip-flop, as the rules report does; it had
left out the two plain flip-flops with four signal pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, r13
     - Partition, r14
     - Top, r13
     - Top, r14
   * - Diodes moved, largest move
     -
     - 15, 7.6 um
     -
     - 45
   * - Diodes added
     -
     - 2 (``net3502``, and ``fanout_tree_1538_net`` at 222.5 after the round)
     -
     - 5 (``net2342``, ``reg_wdata[14]``, ``u_regport/_103_``)
   * - Antenna nets, sign-off
     - 1
     - 0
     - 3
     - 0
   * - Padding violations, rules report
     - 18
     - 0
     - 47
     - 0

Top clock trunk, third attempt
------------------------------

Cause
~~~~~

Run r13 found the west trunks 332 and 333 um off Metal5 and TopMetal1 and the
east ones 142 and 146 um, against 125 um. From the routed top:

* The global router gave the west branch's 147 um drop a Metal4 guide. The
  clock layer range (Metal5 to TopMetal1) applies to every clock net that
  drives no register, the register trees' upper nets included, and in that
  column those nets filled TopMetal1. No supply shape or pin blocked it.
* The trunk buffers are placed but not fixed, so legalization spread them
  over three rows (y 1,701.00, 1,704.78 and 1,708.56 um). Each Metal5 run lay
  on one track and reached the pins on the other rows with Metal4 steps of
  3.8 to 7.6 um, and a branch of ``core_clk_root_net`` ran to a repair
  buffer 30 um below the trunk row. These made up the east trunks' figure.

Fix
~~~

The ECO stage draws the 12 trunk nets again as fixed wires
(``top_trunk_layers.tcl``): each net on one Metal5 run on the middle track
between two reserved tracks, a via stack at each pin, pins within 4.2 um of
the run stepping on Metal4 and farther pins climbing to TopMetal1 and back
down on the run. Every other net that the new wires touch is routed again.

The first trial of the drawing left the partition pins' clock 0.14 to
0.19 ns later than before at the slow corner. Length and resistance were
unchanged; the coupling had risen on 8 of 11 nets, up to 0.11 pF on a 1 mm
run, because signal wires now ran on the tracks beside the trunk over its
whole length. The step now puts a Metal5 obstruction on the track on each
side of every run (34 pieces) and routes the 50 nets under them again.

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Run r13
     - Run r14
   * - Trunks off their layers, u_site0 to u_site3 (allowed 125 um)
     - 332.40, 333.12, 142.32, 145.86 um
     - 82.68, 83.40, 80.30, 83.84 um
   * - Partition clock pins, slow, late (flow extraction)
     - 1.885, 1.893, 1.780, 1.766 ns
     - 1.627, 1.628, 1.616, 1.613 ns
   * - Partition clock pins, fast, early
     - 0.798, 0.803, 0.741, 0.730 ns
     - 0.668, 0.668, 0.664, 0.662 ns
   * - Router violations after the trunk step
     -
     - 0 (2,026, 153, 92, then 0), 14.1 minutes
   * - Signal and supply shapes on reserved tracks
     - 0, 0
     - 0, 0

The partitions now see the clock 0.15 to 0.26 ns earlier and within 15 ps of
each other. The top's register tree was matched to the later arrival, so the
top's registers now come after the partitions' (see the flat figures below).

Sign-off
--------

Partition
~~~~~~~~~

``signoff run signoff/stx_site.toml --record`` (8 threads, drc 1,189 s)::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1189 s
   figures: ... setup_slack_ns=0.064572 hold_slack_ns=0.069338 ...
   SIGNOFF PASS stx_site: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, partition, sign-off
     - Run r13
     - Run r14
   * - Setup WNS, slow
     - -0.202 ns, 8 endpoints; output -0.024 ns
     - +0.065 ns
   * - Hold WNS
     - +0.066 ns
     - +0.069 ns
   * - Router violations, antenna nets
     - 1, 1
     - 0, 0
   * - Cell area
     - 439,713 um2
     - 439,493 um2
   * - Verdict
     - SIGNOFF OPEN (26 pass)
     - SIGNOFF PASS (29 pass)

The full log is in ``runs/r14/stx_site_signoff.txt``. The cell counts of
runs.csv for run r14 count every instance but fill and decap cells; run r13's
partition gives 26,083 that way (26,078 in its row).

Top
~~~

``signoff run signoff/alanya_stx.toml --record`` (12 jobs, drc 4,964 s) on the
top's ECO output with the partition's views, abstract and GDS of run r14::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 4964 s
   PASS  levels       1 of 1 items passed
   figures: ... setup_slack_ns=0.14561 hold_slack_ns=0.045387 ...
   SIGNOFF PASS alanya_stx: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, top, sign-off
     - Run r13 (partial run)
     - Run r14 (recorded)
   * - Setup WNS, slow, func
     - +0.146 ns
     - +0.146 ns
   * - Hold WNS
     - +0.041 ns
     - +0.045 ns
   * - Antenna nets
     - 3
     - 0
   * - Static IR drop, fed at the TopMetal2 strap ends
     - 0.76%
     - 0.81% (9.72 mV, at most 1.0%)
   * - drc, lvs
     - not run
     - pass
   * - levels
     - open
     - pass (the partition's run reads PASS)
   * - Cell area, power
     - 504,840 um2
     - 504,868 um2, 243.96 mW
   * - Verdict
     - partial
     - SIGNOFF PASS (30 pass)

A partial run before the recorded one (antenna, levels and the timing
checks) failed antenna and levels only on their stale pending rows, which
were then removed. The list of checks is in ``runs/r14/alanya_stx_signoff.txt``.

Own scripts
~~~~~~~~~~~

On both levels' recorded sign-off outputs and the ECO stage's databases:

.. list-table::
   :header-rows: 1

   * - Script
     - Run r13
     - Run r14
   * - Flat timing, slow setup
     - -0.202 ns, TNS -2.615 ns
     - +0.121 ns, PASS
   * - Flat hold, slow and fast
     - +0.203 and +0.041 ns
     - +0.203 and +0.030 ns
   * - core_clk skew, flat
     - 0.444 ns (3.077 to 3.521 ns)
     - 0.580 ns, PASS (2.924 to 3.504 ns)
   * - Arrival, top registers and each site (flat)
     - 3.299 to 3.521 ns; sites 3.077 to 3.476 ns
     - 3.272 to 3.504 ns; sites 2.937 to 3.207, 2.938 to 3.208, 2.927 to
       3.197 and 2.924 to 3.194 ns
   * - Rules report
     - FAIL at both levels
     - PASS at both levels: trunks 82.68, 83.40, 80.30 and 83.84 um at the
       top and 1.02 um in the site, 0 padding violations, 0 signal and 0
       supply shapes on reserved tracks
   * - Utilization
     - 58.7% and 61.1%
     - 58.7% and 61.1%, PASS
   * - Current density, worst
     - 42.7%
     - 45.7% (Metal1, VDD, top), PASS; site 31.3% (Metal1)
   * - Scan shift
     - PASS
     - PASS: 10 chains (1,578 and 1,577 through each site, 4,280 and 90 at
       the top), 0 wrong bits
   * - Reset simulation, RTL and gates
     - PASS
     - PASS

The partitions' clock now comes before the top's registers: the top's
register tree was matched to run r13's partition pins, and the trunk drawn
again brought them 0.15 to 0.26 ns earlier. The skew grew from 0.444 to
0.580 ns and stays within 0.8 ns; flat hold at fast fell from +0.041 to
+0.030 ns.

``make handoff HANDOFF_RUN=r14`` wrote its 45 files in 2 minutes, with the
rules report PASS at both levels. Its list of blocked reserved tracks, which
counts a shape within the Metal5 spacing (0.21 um) of a track's wire where
the rules report counts only shapes on it, names 6 places at the top: the
``VDD`` via stacks from Metal4 to TopMetal2 at x 1,043.24, 3,129.80 and
4,165.16 um on the track at y 11.76 um, and the ``VSS`` stacks at x 1,039.40,
3,125.96 and 4,161.32 um on the track at y 1,545.60 um, whose Metal5 pads
stand 0.07 and 0.11 um from the track's wire. The partition has none.

Trial t15: the top rebuilt with the committed flow
-------------------------------------------------

To try the flow that the release run will use, the top was rebuilt from its
floorplan in the work folder ``build/orfs_t15`` (commit 6ac1208, 8 threads,
the partition's views of run r14), not recorded at sign-off:

* The grid step moved the 6 supply stacks beside reserved tracks into their
  gaps (``reserved tracks: moved 6 supply via stacks ... 0 left in place``).
* Placement, tree and global routing ran as in run r13 (global route
  estimate -0.11 ns setup, +0.08 ns hold, as before). Detailed routing took
  49 minutes (27,057 violations after the first pass, 0 at the end) and left
  3 antenna nets.
* The ECO stage's trunk step planned all 12 nets on the new layout, put 34
  obstructions beside the runs and routed the 65 disturbed nets to 0
  violations in 12.4 minutes.
* The diode step found 47 padded cells beside the router's diodes and 5 nets
  over the ratio, moved 47 diodes and added 6. Its router then fell from 1,692 to
  147 and 96 violations, and its next pass sat at 30% with one busy thread
  for more than 10 minutes. The trial was stopped there (12:24) to end the
  session between runs, so the trial's rules report and timing were not
  measured. In run r14 the trunk step's third router pass stalled the same
  way for several minutes and then finished. The ECO stage bounds the number
  of router passes but not their time, which is a risk for the release run.

Not run or left open
--------------------

* The release run: ``make signoff`` and ``make handoff`` from a clean
  checkout with build/ empty. Run r14 rests on run r13's routed databases,
  and the flow's ECO settings now match what run r14 ran (``ECO_CORES`` 5,
  one partition round at a 0.1 ns margin and a 10 um release radius, the
  trunk and diode steps). A rebuild from synthesis routes both levels anew,
  so its ECO stage meets other leftovers.
* The six blocked places of the reserved tracks at the top, named above, stay
  in run r14's layout. Where a channel's Metal4 strap ends inside a TopMetal2
  strap, the grid's single row of cuts sits in the middle of the shorter
  overlap. Commit 754150a moves those stacks into the gap when the top's grid
  is built; on run r14's floorplan it moved exactly these six, left no stack
  within spacing and kept every grid shape connected. No routed run has used
  it yet.
* The kit's antenna deck in the stricter form of the tool's notes ran on the
  top's GDS (21 minutes). It flagged 1,084 places, up to 250 a layer, with
  ratios up to 1,226 on TopMetal2, where the supply nets count without their
  diffusion. The signal nets were not sorted out of them, so the partition
  inputs, which sign-off's antenna check leaves out for want of
  ``ANTENNAGATEAREA`` in the abstract, are judged only by the diode beside
  each input.
* The ECO stage's router results depend on the thread count; run r14 ran at
  5 threads, which the flow now pins.
