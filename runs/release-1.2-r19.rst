Run r19: ECO stages and sign-off of release 1.2
===============================================

Run r19 takes run r18's routed databases of both levels (record "Run r18:
first release run of 1.2") through the ECO stages again, with the two
mends that r18 left open, and signs the levels off. It ran on 2026-12-27
in r18's clone, whose build folder was kept: the partition's and the top's
sources, constraints and flow up to detailed routing are those of every
commit from 8ce1854 on, so the routed databases are what the current
commit builds up to that stage. The stages that changed ran again from
their input databases, each ECO stage at 5 threads:

::

   make -o site-final site-eco                                  # b13cb0f, 18:57 to 19:21
   make -o site-eco site-abstract
   make -o site-abstract signoff-site SIGNOFF_ARGS="--record -j 8"
   signoff run signoff/stx_site.toml --release -j 4 --out build/signoff/stx_site_release
   make -o top-final -o site-abstract top-eco                   # 0ec1888, 19:32, stopped 20:45
   make -o top-final -o site-abstract top-eco                   # aabbc9c, 20:46, stopped 21:42

The sign-off lines and the figures below are copied from the runs' output
(``runs/r19/``).

Partition
---------

The ECO round now sizes in place on the extracted wires before any repair
on estimates (``size_extracted.tcl``, see the constraints document, section
Wire parasitics in the flow). On r18's routed partition, as the round read it (setup
-0.287 ns, TNS -0.424 ns, hold +0.072 ns), it made 19 swaps in 4.7 minutes
and reached +0.057 ns setup and +0.050 ns hold at the timer, with no slew or
capacitance pin. The first ones, on the worst endpoint:

::

   size: u_matcher/_14632_   sg13g2_nand2_1 -> sg13g2_nand2_2   u_matcher/head_flags[2]$_DFF_PN0_/D -0.049 ns
   size: u_matcher/_14522_   sg13g2_nand2_1 -> sg13g2_nand2_2   u_matcher/head_flags[2]$_DFF_PN0_/D  0.023 ns
   size: u_matcher/_14528_   sg13g2_nand2_1 -> sg13g2_nand2_2   u_matcher/head_flags[2]$_DFF_PN0_/D  0.083 ns
   size: spine_repeater_316  sg13g2_buf_4   -> sg13g2_buf_8     u_matcher/head_flags[2]$_DFF_PN0_/D  0.115 ns
   size: 19 cells swapped in 4.7 minutes; setup 0.057 ns, TNS 0.000 ns, hold 0.050 ns, slew 0, cap 0

Legalization found no site within 5 um for ``fanout_tree_325``
(``sg13g2_buf_2`` to ``sg13g2_buf_16``, 6.7 um), so the round took that
swap back and the sizing swapped ``rebuffer3732`` on the same path instead.
No buffer was added and the resizer's repairs did not run. The round's line
(``runs/r19/stx_site_eco_rounds.txt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Minutes
     - Nets rerouted
     - Cells
     - Largest move
     - Antenna diodes
     - Setup before / estimated / after
     - Hold after
   * - 1
     - 19.1
     - 148
     - 19
     - ``output1673``, 3.8 um
     - 16 on 15 nets, then 2 on 2 nets, then none left
     - -0.297 / -0.083 / **+0.045 ns**
     - +0.069 ns

The global-route estimate of the 148 rerouted nets read -0.083 ns, and the
extraction of the routed result +0.045 ns: the estimate is pessimistic for
these nets, where for r18's repair buffers it was optimistic, and the round
no longer depends on it.

Sign-off of the partition (``runs/r19/stx_site_signoff.txt``):

::

   PASS  slack        42 of 42 items passed, 53 s
   PASS  drc          3 of 3 items passed, 1133 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS stx_site: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r18
     - r17 (release 1.1)
   * - Verdict
     - **SIGNOFF PASS**, 29 checks
     - SIGNOFF FAIL, ``slack``
     - SIGNOFF PASS
   * - Setup, func, slow
     - +0.045 ns
     - -0.203 ns
     - +0.065 ns
   * - Hold, fast
     - +0.069 ns
     - +0.073 ns
     - +0.069 ns
   * - ``power_mw`` (goal 48.1)
     - 42.11 (clock 8.96)
     - 42.12
     - 53.48
   * - Cell area
     - 418,588 um2
     -
     - 439,493 um2
   * - Clock skew, port skew, clock slew
     - 0.308 ns, 0.194 ns, 89.1 ps
     - 0.310 ns, 0.204 ns, 91.7 ps
     - 0.257 ns, 0.159 ns
   * - Static IR drop
     - 0.18%
     - 0.18%
     - 0.24%
   * - drc, lvs
     - pass (drc 1,133 s), pass
     - pass, pass
     - pass, pass

The same configuration with ``--release`` (``runs/r19/stx_site_release.txt``),
into a folder of its own, on the same databases:

::

   SIGNOFF PASS stx_site: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own scripts on the partition alone (``runs/r19/stx_site_own.txt``):
``make check-scan-site`` (3,155 scan flip-flops, all on the 2 chains, SCAN
PASS), ``make check-current PHYS_LEVELS=stx_site`` (0 segments over the
limit, Metal1 at 20.0% of its limit at worst), ``make check-utilization
PHYS_LEVELS=stx_site`` (57.3% against 70.0%), ``make check-rules
PHYS_LEVELS=stx_site`` (trunk 37.50 um off Metal4 and Metal5 against 95.00
um, padding 0 violations, reserved tracks clean) and ``make
check-rules-fails`` (each of the four faults refused) all pass.

.. image:: r19/stx_site_eco_routed.png
   :width: 300

Top
---

Neither start of the top's ECO stage got past the trunk step, so the top
has no ECO database and no sign-off in this run. The step draws the 12
trunk nets on their Metal5 runs with a shield track on each side, and routes
again the 62 nets that the new wires touch (``runs/r19/alanya_stx_trunk.txt``).

.. list-table::
   :header-rows: 1

   * - Start
     - Step as run
     - Router violations
   * - r18
     - 10 passes, no retry
     - 6 after 10 passes (39.6 minutes), stopped
   * - r19, first
     - the nets that the router names routed again, up to 2 retries (commit
       0ec1888)
     - 6 after 10 passes (37.5 minutes); 20 after the first retry (67.7
       minutes, 16 nets named); stopped by hand in the second retry
   * - r19, second
     - also each named or touched net's Metal5 guides in a run's gcell row
       moved one or two rows away (commit aabbc9c: 51 guides of 36 nets)
     - 17 after 10 passes (49.8 minutes), now at y 1,691 to 1,707 um among
       the fail merger's wires on Metal2 to Metal5; stopped by hand in the
       first retry

The shorts of every start lie within x 2,029 to 2,117 um, where the runs of
``core_clk_trunk_4`` (y 1,701.00 um), ``core_clk_h0`` (1,702.68 um) and
the ways of ``core_clk_trunk_5`` meet over the fail merger. The nets in
them are the register bank's long data nets (``net2293``, ``net2296``,
``net2302``, ``u_regbank/site_answer_data[68]``) and the fail merger's own.
Their global routes gave them Metal5 in the gcell row of the runs: the
global router never saw the runs, since the ECO stage draws them after
routing. The guide move was taken out again (commit 379b7ad); the retries
stay.

Trial t41 ran the top's global routing again from r18's clock-tree
database with half of Metal5 held back over the trunk buffers' strip (x
20.16 to 3,573.12 um, y 1,695.32 to 1,718.02 um; ``top_trunk_band.tcl``,
commit d35d27b), into a flow variant of its own. Signal nets' Metal5 guides
in the two gcell rows of the runs (y 1,699.2 to 1,713.6 um), counted on
both databases by the same script:

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Wire
     - Nets, guide length, whole strip
     - Nets, guide length, x 1,980 to 2,130 um
   * - r18
     - 0
     - 2,616,883 um
     - 60, 29.8 mm
     - 26, 3.24 mm
   * - t41
     - 0
     - 2,620,094 um
     - 30, 11.3 mm
     - 14, 1.61 mm

Over 150 um the two rows offer about 26 Metal5 tracks that are not
reserved, and three runs with their shields take 9 of them: r18's guides
asked for about 21.6 tracks there, t41's for about 10.7. This is judged at
global route only. The top's routing with the band held back (run r20) was
started from r18's clock-tree database in the same build folder at 21:43;
its ECO stage and the top's sign-off come after it.

Run r20: the top routed again with the trunk's Metal5 held back
---------------------------------------------------------------

Run r20 routed the top again from r18's clock-tree database, in the same
build folder, at commit d35d27b and 8 threads (its sources up to the tree
are unchanged since 8ce1854):

::

   make -o top-cts top-route                          # 21:43 to 23:11
   make -o top-route -o site-eco top-final            # 23:11 to 23:19
   make -o top-final -o site-abstract top-eco         # from 23:19, 5 threads

Global routing repeated trial t41 (0 overflow, 2,620,094 um). Detailed
routing took 1 hour 24 minutes in all, against 2 hours 20 minutes in r18:
the first route reached 0 violations at its 13th pass in 2,923 s, and the
flow's antenna repair then put 171, 22 and 3 diodes in three rounds, each
routed again to 0 violations.

.. image:: r19/alanya_stx_r20_routed.png
   :width: 500

The top's ECO stage then ran to its end (``runs/r19/alanya_stx_r20_eco.txt``,
``make`` exit 0 at 00:16 on 2026-12-28). The trunk step drew the 12 trunk
nets and routed the 75 other nets that they touched again to **0
violations** in its first attempt (49.4 minutes); no retry was needed. The
diode step left 0 antenna rules broken and 0 padded cells without a site,
and the jumper step joined 2 gates, with 0 markers in both boxes:

::

   trunk: 12 nets drawn, 75 other nets to route again
   trunk: attempt 1 leaves 0 router violations, 49.4 minutes
   diodes: 0 antenna rules broken and 0 padded cells without a free site left after 5.7 minutes
   jumper-drc: PASS (2 boxes without a marker)

The rules report on the top's ECO database (``make check-rules
PHYS_LEVELS=alanya_stx``, ``runs/r19/alanya_stx_rules.txt``) passes: the
trunk to each partition runs 93.52, 89.50, 88.36 and 88.12 um off Metal5
and TopMetal1 against 125.00 um, 0 padding violations, 0 signal and 0
supply shapes on reserved tracks.

Not run in this session: the top's sign-off, the own scripts on the top
and across both levels, ``--release`` on the top, the hand-off views and
the power breakdown of release 1.2. The ECO database of the top stays in
the kept build folder; the next pass starts at ``make -o site-abstract -o
top-eco -o signoff-site signoff``.
