Run r21: the top's repair round, an electrical step and SRAM antenna diodes
==========================================================================

Run r21 finished release 1.2 from the databases of runs r19 (partition) and
r20 (top) in the kept build folder, on 2026-12-28. It follows the top's
first sign-off of release 1.2, on run r20's ECO database, which failed.

The top's sign-off of run r20
-----------------------------

``make -j2 -o site-abstract -o top-eco -o signoff-site signoff`` at commit
c6c02e7, from 00:41 UTC (``runs/r21/alanya_stx_r20_signoff.txt``). The
command judged the top in 57 minutes: **SIGNOFF FAIL**, 28 checks passed,
``slack`` and ``electrical`` failed. Among the passing checks: drc (3,404
s), lvs, power 182.62 mW against the block's goal of 219.5 mW, the top's own
share 14.18 mW against 27.0 mW, static IR drop 0.64%, setup +0.230 ns.

- ``slack``: hold at the fast corner -0.063 ns on 11 of 10,737 endpoints,
  from the partitions' ``fail_data`` outputs into the fail merger's spare
  data registers of lanes 2 and 3 (``u_site2/fail_data[54]``, clock to
  output 0.858 ns in the partition's final fast view).
- ``electrical``: two relay registers of the fail merger drove 302.4 and
  302.2 fF against their limit of 300 fF.
- The stricter antenna deck (``make check-antenna-strict``) failed on one
  gate inside ``u_exp_lo/u_sram`` of each partition: Ant.b on Metal3 238.5
  against 200, above the 220 that may stand.

The scan shift and reset simulations of the same pass ran and passed; the
make was stopped after the stricter deck, before the checks across both
levels, since the database was to change, and the sign-off command ran on
to its end.

Causes
------

The top is placed and routed against the partition's clock-tree-stage
views, and its ECO stage ran no repair round (``TOP_ECO_ROUNDS`` was 0 until
a partition round had passed sign-off, which run r19's did). Judged on the
final views, the paths from the partitions' outputs into the fail merger
were short of hold. The flow's own repairs judge wires by estimates before
extraction, and left the two capacitance pins.

``check_antennas`` passed the SRAM input at 182.8 (cumulative, Metal3),
where no diffusion joins the pin below Metal4: it leaves out the pin's own
metal inside the SRAM, which the SRAM's LEF gives as
``ANTENNAPARTIALMETALAREA`` (10.95 um2 on Metal2 for ``A_ADDR[6]``, 54.5 of
the ratio) and the kit's deck finds in the layout. The judgement that the
diode step now makes (``flow/scripts/antenna_diodes.tcl``) names it on run
r19's partition at 237.30, and ``A_DIN[39]`` of the same SRAM at 206.02, of
1,346 SRAM inputs, in 6 seconds; the deck found 238.5 and 207.3.

Mends
-----

- Commit 146fc6d: the top's ECO stage runs one repair round
  (``TOP_ECO_ROUNDS`` = 1).
- Commit 847341b: the partition's diode step judges each SRAM input with its
  own metal added and puts a diode at each pin over the ratio so
  (``ECO_MACRO_LEFS``; constraints document, section Wire parasitics in the
  flow).
- Commit 1136b28: an electrical step swaps the driver of each pin over its
  slew or capacitance limit on the extracted wires to a wider drive, routes
  the changed nets again and fails if a pin is left. Commit bc11e7a moved it
  from the finished database into the session that finishes the round's
  database (``ECO_ELECTRICAL``; see the top's section below for why).

Partition
---------

``make -o site-final signoff-site`` at commit 847341b, 01:14 to 01:59 UTC, 5
threads for the ECO stage (``runs/r21/stx_site_r21.txt``). The repair round
repeated run r19's exactly: setup -0.297 ns extracted, 19 swaps, 148 nets
routed again, +0.045 ns setup and +0.069 ns hold once extracted. The diode
step named the two SRAM inputs and put a diode on each; legalization placed
them 13.8 um from the pins, in a row 13.5 um above the SRAM's edge, and the
next pass found 0 SRAM inputs and 0 nets over the ratio.

The partition's views written after the stage differ from run r19's by at
most 2.4 ps (fast) and 7.8 ps (slow), on the timing of a few pins
(``cmd_mask[7]``, ``rsp_data[20]``, ``rsp_tag[3]``), through the nets that
the diode step routed again; the LEF is the same. The top's round below used
run r19's views.

Sign-off with ``--record``: **SIGNOFF PASS**, 29 checks, power_mw 42.109,
setup +0.045 ns, hold +0.069 ns, drc 1,049 s. With ``--release`` (02:16 to
02:29): **SIGNOFF PASS**, 30 checks.

Top
---

``make -o top-final -o site-abstract top-eco`` at commit 146fc6d from run
r20's routed top, 01:10 to 02:29 UTC, 5 threads
(``runs/r21/alanya_stx_r21_eco.txt``):

- The trunk step drew the 12 trunk nets and routed the 75 nets that they
  touch to 0 violations at its first attempt (47.2 minutes).
- The round read hold -0.064 ns and 1 capacitance pin on its extraction,
  put 20 hold buffers and 14 buffers on 20 nets over capacitance, took 16 of
  them back where legalization found no site within 5 um, and repaired
  again; it routed 114 nets, put 6 diodes on 5 nets, and read setup +0.234
  ns and hold **+0.036 ns** once extracted (10.4 minutes), with one
  capacitance pin left on a net that it had changed.
- The diode step moved 47 diodes and added none; the jumper step joined 2
  gates with 0 markers.

The stage's own report and GDS were stopped for the electrical step.

The electrical step first ran on that finished database in a session of its
own (``make top-electrical`` at commit 1136b28, 02:30 to 02:47). Its timer
read setup +0.548 ns, hold -0.025 ns and no capacitance pin, and the step
changed nothing. ``signoff run signoff/alanya_stx.toml --only timing``
(own ``--out``) on the result then read hold +0.035 ns and setup +0.236 ns,
``slack`` passing, and ``electrical`` failing on one pin:
``u_fail_merger/gen_lane[2].u_site_skid/u_main_data/value[18]$_DFF_PN0_/Q``
at 314 fF against 300. The stage writes its database through DEF, which
leaves it without the netlist's hierarchy, and a session that extracts that
database reads the extraction back only in part: the timer named hundreds of
nets and pins of its own SPEF as not found (the warning's limit of 1,000 was
reached for each kind), where the round's own database gave none. The
round's database read 0.31 pF on that pin in the same step (a trial on a
copy, ``runs/r21/alanya_stx_r21_finish.txt``).

With commit bc11e7a the stage finishes the kept round's database in a
session of its own that begins with the electrical step. Run r21 ran that
session by hand with the environment that ``eco.tcl`` gives it, on the
round's database of the same stage, and then the rest of ``make top-eco``
(jumpers, report, GDS), from 02:52 (``runs/r21/finish_r21.sh``). The
partition's views were run r21's there, and run r19's in the stage's first
session.

The finishing session read the round's figures again (setup +0.234 ns, hold
+0.036 ns, 1 capacitance pin), swapped
``u_fail_merger/gen_lane[2].u_site_skid/u_main_data/value[18]$_DFF_PN0_``
from ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2`` (output limit 0.6 pF), which
legalization left in place, routed 6 nets to 0 violations and read 0 pins
over once extracted, with setup and hold unchanged. Its diode step moved 47
diodes, added 4 in a second pass and left 0 antenna rules broken; its timer
named no net or pin of its SPEF as not found. The jumper step joined the
same 2 gates with 0 markers (``runs/r21/alanya_stx_r21_finish.txt``).

.. image:: r21/alanya_stx_r21_routed.png
   :width: 500

Sign-off
--------

``make -j2 -o site-abstract -o top-eco -o signoff-site signoff`` at commit
bc11e7a, 03:09 to 04:19 UTC, ``make`` exit 0
(``runs/r21/alanya_stx_signoff.txt``):

- ``signoff run signoff/alanya_stx.toml --record``: **SIGNOFF PASS**, 30
  checks (frozen, rebuilt, faults and record not applicable). Setup +0.236
  ns (slow), hold +0.035 ns (fast), 0 slew, capacitance or fanout pins
  (worst capacitance 266.8 fF against 300), power_mw **182.62** against the
  block's goal of 219.5, the top's own share **14.19 mW** against 27.0,
  static IR drop 0.64%, clock skew 0.219 ns and port skew 0.099 ns at the
  top, drc (3,971 s) and lvs pass. The levels check read the partition's
  ``--release`` run of r21.
- Scan shift through all 10 chains of the top (17,035 flip-flops, 0 wrong
  bits) and the reset simulations: PASS.
- Stricter antenna deck on the merged GDS: PASS, 0 places in a macro, 2
  signal gates between 200 and 220 (200.5 and 200.3 on Metal4, as on run
  r20's top), none above.
- Flat timing across both levels: slow setup +0.045 ns, slow hold +0.131
  ns, fast hold **+0.006 ns**. Clocks: insertion 3.655 ns (limit 5.1 ns),
  skew 0.655 ns (limit 0.8 ns), the partitions' registers 3.000 to 3.337 ns
  and the top's 3.425 to 3.655 ns.
- Utilization 57.3% (partition) and 59.8% of the top's strips; rules report
  PASS on both levels (partition trunk 37.50 um off its layers against
  95.00 um; the top's trunks 93.52, 89.50, 88.36 and 88.12 um against 125.00
  um; 0 padding violations; 0 shapes on reserved tracks); current density
  PASS, worst Metal1 26.6% (top, VDD).

The flat fast hold of +0.006 ns is on
``u_fail_merger/gen_lane[2].u_site_skid/u_spare_data/value[64]$_DFF_PN0_/D``,
one of the paths from the partitions' ``fail_data`` outputs that the top's
round repaired to +0.035 ns on the partition's views; flat timing, which
reads the partition's netlist and extraction, finds them 29 ps shorter of
hold than the views do. It passes, with 6 ps to spare. The views are
written from the partition's flow constraints, whose ``set_driving_cell`` on
every input also drives the clock port, and a driving cell on the clock port
counts into every clock-to-output arc of such a view: a likely cause of the
difference, not measured in this run. The views' constraints are unchanged.

Release, hand-off and power
---------------------------

``signoff run signoff/alanya_stx.toml --release`` (own ``--out``, 04:17 to
04:24 UTC): **SIGNOFF PASS**, 31 checks, the ``record`` check comparing the
figures of ``runs/signoff.csv`` as committed with this record
(``runs/r21/alanya_stx_release.txt``). Its drc took 441 s: it left out the
kit's extra rules, as the command does for a release of over 10,000 cells,
which the ``--record`` run's drc (3,971 s) ran. Both read the partitions as
black boxes, passed in their own runs, and neither checked density.

``make handoff HANDOFF_RUN=r21``: 45 files, manifest PASS, 0 of 910 reserved
tracks of the partition and 0 of 1,036 of the top blocked
(``runs/r21/handoff.txt``). The manifest names the commit as bc11e7a with
changes: ``runs/signoff.csv`` held the two ``--record`` runs' figures, which
this record commits unchanged. ``make integration-pins
INTEGRATION_RUN=r21`` wrote the pin table of the integration pins document,
whose pins are those of run r17.

``make power-breakdown POWER_RUN=r21`` grouped both levels' sign-off power
(``runs/r21/power_stx_site.csv``, 28 groups, 42.109 mW;
``runs/r21/power_alanya_stx.csv``, 42 groups, 182.621 mW). In the partition
the matcher's free-running flip-flops (10.09 mW), the SRAMs (9.08 mW) and
the clock tree's buffers (8.81 mW) lead; at the top the four partitions take
168.44 mW (92.2%) and the clock tree's buffers 6.55 mW.
