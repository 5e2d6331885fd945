Run r12: the ECO stage on both routed levels, and the recorded sign-off runs
==========================================================================

Run r12 took the routed databases of run r11 through the scripted ECO stage
(``eco.tcl``), wrote each level's final report and GDS as the flow variant
``eco``, wrote the partition's three timing views in a session each, and ran
``signoff`` with ``--record`` on the partition and then on the top, with the
project's own configurations. The partition's figures come from commit
2eef89e (its ECO stage and views at 6 threads; its final abstract's
obstructions from d99b05c), the top's from commit d99b05c (8 threads). The
own scripts ran on both recorded runs' outputs.

Site
----

Cause
~~~~~

The ECO of run r11 let the legalizer move every cell. With the unchanged cells
locked (commit 2eef89e), the first round again repaired 6 setup endpoints and
inserted 35 buffers for 3 slew, 13 fanout and 21 capacitance misses, and
rerouted 113 nets. The legalizer then stopped on the flow's antenna diodes:
26 of them stand against padded cells, the padding check failed (DPL-0033), so
the diodes are left free and the legalizer moves them away. One cell still
moved 110.8 um. Detailed routing of the 113 nets started at 6,801 violations,
almost all shorts on Metal2 and Metal3, and fell to 1,333 after six passes of
about 7 minutes each::

   pass     0      1      2      3      4      5      6
   viol  6801   2997   2467   1515   1389   1366   1333

Run r11's reroute had fallen the same way, to 43, and stalled there after 13
passes. The router walks the whole partition in each pass, and the new nets
cross the crowded lane bands, so each short costs neighbours' wires. The run
was stopped there.

What was done instead
~~~~~~~~~~~~~~~~~~~~~

The site's ECO stage ran with ``ECO_ROUNDS=0``: it renames the 18 port nets
of the spine repeaters (``port_nets.tcl``) and leaves the routed wires of run
r11 as they are. ``SITE_ECO_ROUNDS`` in the flow is 0 for that reason, so that
``make`` rebuilds this result. The partition's setup and capacitance misses
stay open.

Recorded sign-off
~~~~~~~~~~~~~~~~~

``signoff run signoff/stx_site.toml --record`` (22 minutes):
SIGNOFF OPEN, 26 checks passed, open: slack and electrical, both listed.

.. list-table::
   :header-rows: 1

   * - Figure, site, sign-off
     - Run r11 (copy of the configuration)
     - Run r12 (recorded)
   * - Setup WNS, slow, func
     - -0.061 ns, 1 endpoint
     - -0.061 ns, 1 endpoint (``u_retire/reorder_q[35]`` to ``record_needed``)
   * - Hold WNS
     - +0.063 ns
     - +0.063 ns
   * - Capacitance, pins over
     - 8
     - 8, worst ``u_retire/reorder_q[10]`` Q at 368 fF
   * - structure, equiv, rtl
     - open: 18 ports driven twice
     - pass
   * - DRC, LVS, antenna, IR, power, gate-level simulation, routing
     - pass
     - pass
   * - Checks passed
     - 19
     - 26 of 28 judged

Own scripts on the site (run r12): scan shift passes (chains of 1,578 and
1,577 flip-flops, 0 wrong bits); utilization 58.2% against 70% (51.0% at the
floorplan); current density passes, worst Metal1 of VSS at 28.1% of its limit;
the manufacturability report finds 0 signal shapes on reserved Metal5 tracks
and the trunk within its layers, and 26 cells against the flow's antenna
diodes (padding), which stays open.

Top
---

The top's ECO with a repair round on the flow's constraints started at
-1.48 ns on ``u_site1/scan_en`` and the other partitions' ``scan_en`` pins:
the flow's constraints leave ``scan_en`` free, and on the partition's final
views it is timed into each partition at the functional clock, a path that
neither sign-off mode has. The round was stopped, and the ECO now repairs on
the functional mode's constraints, where it starts at sign-off's -0.280 ns.
That round split the ``regport_clk`` root (16 loads into two branches of 8),
inserted 67 buffers for 13 slew, 20 fanout and 32 capacitance misses and 5
hold buffers, resized 5 cells for setup (estimated +0.106 ns), and legalized
with the unchanged cells locked (largest move 46.1 um). Detailed routing of
the 195 changed nets started at 18,628 violations and stood at 1,767 after
four passes, 2 to 7 minutes each, and the round was taken out of the run::

   pass     0      1      2      3
   viol 18628   4408   3737   1767

The top's ECO stage then ran with ``ECO_ROUNDS=0``: it puts the partition
instances on the final abstract. A copy of the repair round was left running
beside the sign-off runs at 6 threads, on the abstract that the partition had
at its start; it is not part of any result here (see What did not run).

First sign-off of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

On that database the recorded run failed two checks that had passed or been
hidden before:

- macros: the database still held the clock-tree-stage abstract under the
  name ``stx_site`` beside the final one, and sign-off compared that one with
  the partition's views (6 differences, the obstructions);
- routing: 4 shorts of the top's VDD via stacks, from the Metal1 rail to the
  Metal4 strap at x = 16.54 to 18.34 um and its copies, to the final
  abstract's Metal2 obstruction at each partition's south-west corner. The
  final abstract covered the whole outline on Metal2 to TopMetal1, the
  clock-tree-stage abstract the core only.

The routed partition draws nothing west of x = 6.42 um or east of the core:
its wires reach the north and south edges, and 10 points of wires at
x = 6.72 um are its westmost. Both abstracts now hold every layer's
obstruction to the core and 2 um west and east of it (Metal1 to the core and
0.5 um above and below), and the final abstract checks every wire point of
the routed partition's DEF against that span; with 0.5 um in place of 2 um
it fails on those 10 points. The top's ECO stage writes the top through DEF
and reads it again with the kit's LEFs and the final abstract alone (116,805
instances, 27,645 nets, 1,459 pins, 1,036 obstructions and 2,074 rows before
and after). That run was stopped in drc, its other checks judged.

Recorded sign-off of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/alanya_stx.toml --record`` on the reloaded top (1 hour
22 minutes, drc 4,897 s of it): SIGNOFF OPEN, 26 checks passed, open: slack,
electrical, antenna and levels, each listed. DRC, LVS, routing, macros, IR,
power, gate-level simulation, structure, equiv and rtl pass.

.. list-table::
   :header-rows: 1

   * - Figure, top, sign-off
     - Run r11 (before the ECO, clock-tree-stage views)
     - Run r12 (recorded, final views)
   * - Setup WNS, slow, func
     - -0.280 ns, 1 endpoint
     - -0.280 ns, 1 endpoint (``u_site_regs1/local_offset[2]`` to
       ``read_data[18]``)
   * - Hold WNS
     - 
     - +0.033 ns
   * - Slew, pins over (slow)
     - 7, worst 2.667 ns
     - 13, worst ``u_regbank/_1291_/B_N`` and its antenna diode at 2.947 ns
   * - Capacitance, pins over (slow)
     - 13
     - 13, worst ``u_regbank/site_answer_data[77]`` Q at 356 fF
   * - Fanout
     - ``clkbuf_0_regport_clk_registers`` 16
     - the same
   * - Antenna nets
     - 2
     - 2 (``u_regport/_072_`` 358, ``net2336`` 330, against 200)
   * - Routing shorts
     - 4 (Metal1 rail against the first abstract)
     - 0
   * - DRC, LVS
     - not reached
     - pass
   * - Checks passed
     - 19 of 29 judged
     - 26; levels open while the partition is OPEN

The slew misses moved with the partition's final views, whose input pins
carry the routed wires' load. The figures of the recorded run: 31,540 timed
endpoints, 242.88 mW, die 7.2562 mm2, cell area 515,780 um2, wire length
2,311,200 um (runs/signoff.csv).

Own scripts (run r12)
---------------------

Run with ``make`` on the recorded runs' outputs (``build/signoff``) and the
final databases:

- scan shift: pass; 2 site chains of 1,578 and 1,577 flip-flops, 10 top
  chains (8 through the partitions, 4,280 and 90 at the top), 0 wrong bits;
- reset simulation of the gate-level top with the partition under it: pass,
  no control output unknown;
- flat timing, both netlists with their sign-off SPEF in one session a corner:
  setup -0.280 ns at slow, TNS -3.166 ns; next after the top's path are
  ``u_matcher/port_data[76]`` in ``u_site3``, ``u_site2`` and ``u_site0``
  (-0.277, -0.270, -0.169 ns), paths from the top into the partitions that
  each level meets on its own budget; hold +0.146 ns (slow) and +0.033 ns
  (fast). A miss.
- clock tree, flat: insertion delay 3.856 ns (limit 5.1 ns); skew 1.393 ns
  against 0.8 ns, from the partitions' ``u_addr_mask`` SRAM clocks at 2.463
  ns to the top's gated register clocks at 3.856 ns (partition registers
  2.463 to 3.511 ns, top registers 3.054 to 3.856 ns). A miss.
- utilization: site 58.2% (51.0% at the floorplan), top 62.4% of the strips
  between the partitions; limit 70%. Pass.
- current density: pass at both levels, worst Metal1 of VDD at 28.7% of the
  kit's limit.
- manufacturability: the top's core_clk trunks have 326, 326, 253 and 256 um
  off Metal5 and TopMetal1 against 125 um, 53 cells at the top and 26 in the
  site stand against the flow's antenna diodes, and no signal shape lies on a
  reserved Metal5 track. A miss.

What did not run
----------------

Neither level's repair round is in a result. The copy of the top's round that
ran beside the sign-off runs at 6 threads reached 0 router violations after
27 passes (about 1 hour 45 minutes) and was in its antenna rounds (39 and
then 8 and 3 nets), which left 3 antenna nets. Its own extraction then read
setup at -1.22 ns and TNS -24.91 ns, against -0.280 ns before the round and
+0.106 ns that the round had estimated; its second round was stopped. The
round repaired with the routed parasitics read from SPEF, and every net that
it made had none: the log warns ``EST-0027 no estimated parasitics. Using
wire load models`` before each repair, so the new buffers' nets were timed
without their wires. The next ECO needs estimated parasitics for changed nets
(global-route estimates after the incremental route) before it repairs. That
copy also used the abstract with the whole-outline obstructions and predates
the DEF reload. The site's round was stopped at 1,333 violations. The layout
of both levels is the routing of run r11 (pictures in runs/r11; the site's
picture of run r12 is byte for byte that of run r11).
