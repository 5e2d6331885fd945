Run r10: the widened site routes clean, the top routes on the site's clock-tree views
=====================================================================================

Run r10 took the site from synthesis to GDS and the top from synthesis to
detailed routing, at commit 6bbed64 (the RTL and bench change of commit
7530666 leaves the synthesized site netlist unchanged byte for byte). The site
ran at 8 threads and the top at 4 to 6, side by side.

Site
----

The violations of run r9 sat in one band above ``u_addr_mask`` at x 600 to
900 um. The band move had packed the north-band units' cells into a strip
60 um deep, and the repair, clock and spine buffers then filled it to 90%
(57,264 um2 in 64,000 um2 at global route). The move now fills bins of 24 um
by four rows to 65% at most. With the 163.52 um spine that alone gave 3,598
edges of overflow, nearly all wires laid straight over SRAM rows (capacity
0) because the spine was full. The site was then widened to 1,010.88 um, as
the floorplan's spine rule asks. The floorplan check now counts 330 nets
across ``u_rob_hi`` over 878 upright tracks (439 over 680 in run r8). The
horizontal layers got their full capacity, since 54 edges still overflowed at
the via stacks of the last two TopMetal1 straps before the spine::

   Metal2   238230   112001   47.01%   0 / 0 / 0
   Metal3   352911   146997   41.65%   0 / 0 / 0
   Metal4   278005    50451   18.15%   0 / 0 / 0
   Metal5   169198    25688   15.18%   0 / 0 / 0

Detailed routing converged to 0 violations (19,468 after the first pass),
then three rounds of antenna repair added 296, 60 and 8 diodes and ended at 0
router violations with 2 nets still over the antenna ratio (ANT-0002). The
finish stage wrote the GDS, the final netlist and the SPEF. No ECO was run.

.. list-table::
   :header-rows: 1

   * - Figure, site, slow corner, func
     - Run r9 (clock tree)
     - Run r10 (routed, flow extraction)
   * - Setup WNS
     - -0.16 ns
     - -0.41 ns, TNS -10.89 ns
   * - Hold WNS (slow)
     - 
     - +0.13 ns
   * - Register clock arrival
     - 
     - 1.197 to 1.560 ns
   * - SRAM clock arrival
     - 
     - 0.749 to 0.924 ns
   * - Router violations
     - 4,723, stopped
     - 0

The worst paths end at ``u_retire/record_needed`` (-0.41 ns),
``u_matcher/head_flags[1]`` (-0.39 ns) and ``u_exp_lo/u_sram/A_MEN``
(-0.37 ns). The figures come from OpenSTA on the flow's SPEF, slow corner
only.

A sign-off run on this database (a copy of the site's configuration pointed
at the base variant, since the ECO variant does not exist) stopped two
checks: ``equiv`` and ``crossings`` could not read the final netlist, because
``site_clock.tcl`` named a trunk buffer and its output net alike
(``core_clk_trunk_1``), which Yosys refuses. The script now names the nets
``core_clk_feed_N``. The routed site predates that fix, so it must be built
again. The other checks of that run, as far as it got before the session
ended (drc and the rest still running, not judged)::

   PASS  lock design size placement grid bench corners macros routing
         exceptions clocks constrained sdc lvs (11 of 11)
   FAIL  antenna, parasitics (0 of 3), electrical (11 of 19),
         slack (39 of 42), coverage (2 of 3), mutants (1 of 2)
   ERROR rtl, structure, equiv, crossings (the netlist name clash),
         power, ir, gatesim (1 of 2)

None of these failures was diagnosed in this run.

Top
---

With the partitions 47.52 um wider the row leaves no channel west of
``u_site0``, and cut_rows had removed the third row of the port-buffer strip,
so 11 port buffers could not be legalized (DPL-0036). ``top_rows.tcl`` keeps
that row. The chain split looped forever when the placement order ended on a
synchronizer's first stage; that flip-flop now starts the order. Obstructions
on the reserved Metal5 tracks, put in before global routing, took a third of
the global router's Metal5 capacity (180,047 against 272,854) and left 4,118
edges of overflow, most of them wires laid over ``u_site1``. They now go in
after global routing, which then had 0 overflow. Detailed routing took
44 minutes at 6 threads and ended at 0 violations and 0 antenna nets after
three rounds of repair (190, 26 and 1 diodes).

After the clock tree the partition clock pins see core_clk at 1.4027,
1.4044, 1.4051 and 1.4058 ns, west to east (placement parasitics), so the east
site is still the latest, by 0.7 ps. The top's setup slack was 0.00 ns there.

Not done
--------

The top's finish stage was started but stopped, since the RTL commit had
made the flow's make rebuild the top from synthesis. Neither level went
through the ECO, the partition's final views, the top's GDS or a complete
``signoff`` run, and the own scripts were not run. A study of the top's
fail merger found that the platform's Metal5 capacitance (0.086 fF/um) is
half of what the extraction gives (0.175 to 0.181 fF/um), so the flow's repair
at global route sees half the load; placing the merger's registers over the
fail-stream pins gave -0.042 ns at global route with the measured value. Both
are left for the next run.

Pictures: ``runs/r10/stx_site_routed.png`` (routed site) and
``runs/r10/alanya_stx_routed.png`` (routed top, before finish).
