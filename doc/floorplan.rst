Alanya-STX floorplan
====================

Alanya-STX is built in two levels. The site partition ``stx_site`` is placed
once and used four times as ``u_site0`` to ``u_site3``, in a row along the
south edge of the top ``alanya_stx``. Its SRAMs set its shape. Each SRAM blocks
Metal1 to Metal4 and has all its signal pins on Metal2 along one long edge, so
every pin edge faces the logic that uses it, and north-south traffic runs in a
spine east of the SRAM column. The flow writes every part of the floorplan
with its own scripts under ``flow/scripts``, which find the instances, pins and
cell masters by query. This document gives the sizes and how they were
derived, the clock plan, the power grid and the manufacturability rules as the
flow builds them.

Site partition
--------------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1,010.88 um x 1,527.12 um (101 steps of 15.12 um tall)
   * - Core
     - 995.52 um x 1,512.00 um at (7.68, 7.56), 400 rows
   * - SRAM column
     - 784.48 um wide, flush with the west core edge
   * - Spine
     - 211.04 um wide, east of the SRAM column, 439 Metal2 and 439 Metal4 tracks
   * - Routing layers
     - Metal2 to Metal5
   * - Starting utilization
     - 52.0% (run r13)

The core follows from the first synthesis of the site. With the buffers of
the synthesis script removed and the tie cells added, the floorplan holds
731,516 um2, of which the five SRAMs take 443,572 um2. At 52% this asks for
1,406,762 um2, which is 930.4 um across at a height of 1,512 um. The spine then
sets the width. The plan expects about 340 nets at the busiest crossing of
the spine (the command fields, write and response data, tags and SRAM
controls). Counting each synthesized net once, through the buffers that the
flow adds, the site placed in run r8 had 439 nets crossing the mid-line of
``u_rob_hi``. To use no more than half of its upright tracks on Metal2 and
Metal4, the spine needs 439 tracks of 0.48 um on each, 210.7 um. The spine is
211.04 um wide and the core 995.52 um (2,074 sites). The synthesized netlist
fills 48.6% of that core, and the floorplan, with scan flip-flops, tie and
tap cells, 52.0% (run r13), which is the starting utilization as the
specification defines it. A first spine of 163.52 um, sized for 340 nets, routed
globally without overflow but left 4,723 violations in detailed routing (run
r9).

Bands
~~~~~

The SRAMs stand in five rows, south to north. Each lower edge lies on a
multiple of 1.68 um, so the SRAM grid's straps miss the reserved Metal5 tracks.
The lane bands are 134.9 um tall. At 96 um, their first height, the cells
filled 64% of the high lane band and its horizontal tracks to the spine ran
out, so the global router sent about 90 nets straight over each SRAM row.

.. list-table::
   :header-rows: 1

   * - Band or SRAM
     - y (um)
     - Orientation
     - Contents
   * - south band
     - 7.56 to 136.08
     -
     - command and response port registers, response queue
   * - ``u_exp_lo/u_sram``
     - 136.08
     - MX, pins up
     -
   * - low lane band
     - 254.86 to 389.76
     -
     - data generator, XOR and reorder-buffer read register, bits 63:0
   * - ``u_rob_lo/u_sram``
     - 389.76
     - R0, pins down
     -
   * - ``u_exp_hi/u_sram``
     - 510.72
     - MX, pins up
     - back to back with ``u_rob_lo``
   * - high lane band
     - 629.50 to 764.40
     -
     - the same for bits 127:64
   * - ``u_rob_hi/u_sram``
     - 764.40
     - R0, pins down
     -
   * - ``u_addr_mask/u_sram``
     - 885.36
     - MX, pins up
     - back to back with ``u_rob_hi``
   * - north band
     - 1,004.14 to 1,519.56
     -
     - address generator, sequencer, tag flags, retire, fail record path

The band contents are not fenced. The placer puts most of them there because
of the pins and the SRAM pin edges. After each global placement,
``site_bands.tcl`` moves the cells of ``u_addr_gen``, ``u_sequencer``,
``u_tag_alloc``, ``u_retire`` and ``u_control`` that lie south of
``u_addr_mask`` into the north band, all but the reorder-buffer read register,
which stays at its SRAM pins. Each moved cell keeps its x and goes to the
nearest bin of 24 um by four rows that stays at or below 65% full. The first
version packed the moved cells into a band 60 um deep, which the repair
buffers then filled to 90%, and detailed routing left most of its 4,723
violations there (run r9). The floorplan check holds at least 70% of the
cells of each of these units north of ``u_addr_mask``.

Each SRAM has a hard placement blockage over itself, 10 um beyond its pin edge
for the tie cells and pin escapes, and 2 um beyond its other edges except the
west one, which lies on the core edge.

The spine beside the four wide SRAMs is a hard placement blockage too, so it
carries wires only. With the spine open, the placer spread the per-tag flags of
the north band down the spine to the high lane band, and 830 nets crossed the
row of ``u_rob_hi``, where the spine offers about 580 tracks after the global
router's derating. The lane bands, the south band and the spine beside
``u_addr_mask`` stay open, so long nets still find room for repeaters.

Nets of more than 32 loads get a buffer tree that follows the placement
before design repair (``pre_resize.tcl``). The loads are halved across the
longer side of their box until a group has at most eight, and each group gets
a buffer at its centre. Buffering by gain, which ignores placement, had sent
the reset and scan enable trees back and forth across the SRAM rows, about 250
nets at each row.

Pins
~~~~

All pins are on Metal2, centred on its tracks, and placed by
``site_pins.tcl``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - south
     - ``rsp_data[i]``, ``rsp_data[i+64]``, ``cmd_data[i]``, ``cmd_data[i+64]``
     - in the column of SRAM bit i, over the SRAM column
   * - south
     - ``cmd_mask``
     - in the middle column of each byte
   * - south
     - ``cmd_valid``, ``cmd_op``, ``cmd_bank``, ``cmd_addr``, ``cmd_tag``,
       ``rsp_valid``, ``rsp_tag``
     - under the spine
   * - north
     - ``sts_``, ``cfg_``, ``tbl_``, ``ctl_``, ``fail_``
     - spread over the SRAM column, west to east in that order
   * - north
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - over the west half of the spine
   * - north
     - ``core_clk``
     - over the middle of the spine

Top level
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 4,173.12 um x 1,738.80 um, 2.4:1
   * - Core
     - (3.84, 3.78) to (4,169.28, 1,735.02)
   * - Partitions
     - x = 15.12, 1,058.40, 2,101.68 and 3,144.96 um, y = 15.12 um, R0
   * - Channels
     - 32.40 um
   * - South strip
     - 15.12 um, the port buffers
   * - North strip
     - 196.56 um, the top's logic
   * - Routing layers
     - Metal2 to TopMetal1

The partitions sit on the 15.12 um grid in both directions, which is 4 rows
and 9 groups of four Metal5 tracks, so their reserved tracks line up with the
top's. ``top_partitions.tcl`` takes the smallest pitch on the grid that leaves
a channel of at least 20 um, 1,043.28 um (69 steps), and centres the row on
the die on the same grid. The row is 3 x 1,043.28 + 1,010.88 = 4,140.72 um
wide, which leaves 15.12 um on the west and 17.28 um on the east of the die
of 4,173.12 um. The die height at 2.4:1 is 1,738.80 um.
Below the partitions lies a strip of 15.12 um, and above them 196.56 um for the
register bank, the register port, the fail merger and the clock trunk.

One hard placement blockage covers the row of partitions, its channels and its
two ends, and one row above it, so the channels stay plain. The top's cells go
in the north strip and its port buffers in the south strip.

The first synthesis of the top has 17,802 cells and 323,558 um2 at a table
depth of 16. That is 40% of the north strip, leaving room for scan, the clock
tree and repair, and for a depth of 32. After scan, port buffers and repair
the placed top fills 67.7% of the two strips.

Each command and response port of site k lies on the south edge right under
the matching pin of ``u_sitek``. The scan ports of site k's two chains
(``scan_in[2k+1:2k]``, ``scan_out[2k+1:2k]``) lie on the north edge straight
above the partition's own scan pins. ``core_clk`` is at the north-west corner,
then the other clocks, the resets, ``scan_en``, ``test_mode``, the top's own
scan ports and the register port spread over the west half of the north edge.
The fail stream sits at the north centre.

The scan ports moved above their sites after run r5. From the west half, the
path from ``scan_in[6]`` to the first scan flip-flop of ``u_site3`` was 0.9 ns
longer than its 3.8 ns budget allows.

Clock plan
----------

``core_clk`` enters at the north-west corner. Its trunk runs on Metal5 to the
middle of the north strip and branches as an H-tree to the clock pin of each
site above its spine, so the four sites see trunks of equal length, about 3.8
mm. Inside a site the trunk runs on Metal4 down the spine to its mid-height
before the tree fans out. The budget is 2.6 ns from the die's pin to the site
pin and 2.3 ns from there to the registers and SRAM clocks, within the limit of
5.1 ns. ``regport_clk`` clocks only the register side of the register port in
the north-west.

The flow builds the trees with the stock tree builder, at most eight sinks a
cluster because of the cells' fanout limit. Left to choose, it put
``sg13g2_buf_16`` at every leaf, and the trees took 35% of the site's power
and half of the top's own (power breakdown of run r17). In the site it may
therefore use only ``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_8`` above
them, and builds no dummy loads; the weaker leaves add about 0.09 ns to the
site's insertion delay and skew (trials t25a and t25c). At the top, whose
registers lie farther apart, the leaves are ``sg13g2_buf_8`` with
``sg13g2_buf_16`` above them, which spread the top's registers over 0.182 ns
against 0.227 ns with the site's cells (trials t26b and t26c). The
hand-placed trunk buffers stay ``sg13g2_buf_16``. Before the tree, ``pre_cts.tcl``
sets the estimated clock wire to the trunk's layer (Metal4 in the site,
Metal5 at the top), since the platform's clock wire is about four times as
resistive. Repeaters stand 200 um apart in the site and 600 um apart at the
top. The global router keeps every clock net that drives no register, the
trunk, on Metal4 and Metal5 in the site and on Metal5 and TopMetal1 at the
top (``fastroute.tcl``). After the tree, ``clock_fanout.tcl`` splits any clock
net that still drives more than eight cells.

The skew limit covers every ``core_clk`` register and SRAM clock pin of both
levels together, so each level aims at one arrival:

* In the site, ``site_clock.tcl`` gives each band between the SRAM rows a tap
  of its own on the spine, and ``site_clock_match.tcl`` delays the taps to a
  common mean arrival and then each SRAM clock to the registers' mean. The
  tree builder gives the SRAMs a tree of two levels, so they would otherwise
  see the clock up to 0.8 ns before the registers (run r12). Their read paths
  had 1.5 ns or more to spare, and their address paths gain what the read
  paths give up.
* The partition's abstract writes the mean clock arrival at its registers
  and SRAMs (``stx_site_clock.txt``, slow corner) beside its timing views.
* At the top, ``top_clock.tcl`` builds the trunk from fixed buffers on a row
  whose Metal5 lies clear of the TopMetal2 stacks, and gives the ungated
  registers and the clock gates a root each. ``top_clock_match.tcl`` then
  delays the ungated root until those registers' mean arrival equals the
  partitions' clock pins plus the partition's mean, and delays the gates'
  root and each gate until its own registers reach the same mean. Each gate's
  tree adds 0.5 to 0.8 ns, so on one tree with the ungated registers the
  gated ones came 0.6 ns later (run r12).

After the tree, ``post_cts.tcl`` reads the constraints again, so every port
budget counts from the mean arrival at the registers, and repairs setup and
hold against the built tree. ``rebuffer_chains.tcl`` then takes out every
chain of rebuffer cells that the repair strung along one net (22 on the path
into ``u_retire/fail_last`` in run r13), and the repair runs once more.

The router does not keep the top's trunk on Metal5 and TopMetal1: in run
r13 it took a 147 um drop of the west branch on Metal4, where the register
trees' upper clock nets filled TopMetal1, and Metal4 steps to buffer pins on
neighbouring rows. The ECO stage therefore draws the 12 trunk nets again as
fixed wires (``top_trunk_layers.tcl``), each on one Metal5 run in the middle
of a gap between reserved tracks, with via stacks to its pins and TopMetal1
for the drops, and puts an obstruction on the Metal5 track on each side of
every run. Without those obstructions, signal wires on the neighbouring
tracks added up to 0.11 pF to a 1 mm run and 0.14 to 0.19 ns to the
partitions' clock. A run and its two shield tracks take three of the four
Metal5 tracks of its band, and global routing, which comes first, would give
those tracks to other nets. The top's global routing therefore holds back
half of Metal5 over the trunk buffers' strip, from the westmost to the
eastmost trunk buffer and from three bands and a shield below their rows to
three bands and a shield above (``top_trunk_band.tcl``). The top's hook
before global routing applies it after the router's layer settings, and the
ECO stage again before its own routing; the flow also reads those settings
at the floorplan, where no trunk buffer stands yet. Without it, the
register bank's long data nets had their Metal5 guides in the gcell row of
the runs of ``core_clk_trunk_4``, ``core_clk_h0`` and ``core_clk_trunk_5``
above the fail merger, and the trunk step left 6 shorts after 10 router
passes (run r18). The step routes the nets that the router names again, up
to the stage's retries, which on r18's top left 20 (run r19, first start);
moving their guides one
row away at the ECO stage put them among the fail merger's own wires and left
17 (run r19, second start; that move was taken out again). With the band
held back, global routing from r18's clock-tree database has 0 overflow and
11.3 mm of other nets' Metal5 guides in the two rows of the runs in place of
29.8 mm (trial t41). On the top routed so (run r20) the trunk step routed
the 75 nets that the trunk touches to 0 violations at its first attempt.
In run r14 the trunks ran 80 to 84 um off their layers (125 um allowed), and the partition pins saw the clock at 1.613 to
1.628 ns at the slow corner, 0.15 to 0.26 ns earlier than before.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - site
     - Metal1
     - rails on every row, 0.44 um
   * - site
     - Metal5
     - 1.0 um, 0.68 um apart, 20.16 um pitch, over the SRAMs only
   * - site
     - TopMetal1
     - 2.2 um, 2.0 um apart, 75.6 um pitch; the partition's supply pins
   * - top
     - Metal1
     - rails on every row of the strips
   * - top
     - Metal4
     - 1.8 um, 1.8 um apart, 45.36 um pitch, over both strips
   * - top
     - TopMetal2
     - 4.8 um, 2.08 um apart, 45.36 um pitch, over the whole die to its west
       and east edges

In the site the rails join TopMetal1 through stacked vias. The SRAMs' supply
pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stand upright on Metal4, so a grid of
its own crosses each SRAM with Metal5 straps and joins them to TopMetal1. The
Metal5 straps run only over the SRAMs, because a strap of the other net over a
rail would cut that rail's via stack. Each strap covers the three free tracks
between two reserved ones.

At the top the rails run east to west like TopMetal2, so upright Metal4 straps
over both strips join them, stacked up to TopMetal2. A macro grid joins
TopMetal2 to each partition's TopMetal1 pins. The chip feeds the block at the
ends of its TopMetal2 straps, so each strap carries its share 2 mm to the
middle of the die. At 3.0 um the straps dropped 1.13% there (run r12, with
sign-off's sources at the strap ends), over the top's share of 1.0%, so they
are 4.8 um wide. The top's sign-off configuration feeds the grid at those
ends only (``scripts/power_sources.tcl`` writes the points). The static IR
drop is shared as 1.0% to the top and 2.0% to the site.

Manufacturability rules
-----------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - As built
   * - Every fourth Metal5 track, from the die origin at 0.42 um pitch, free of
       signal and supply shapes
     - ``tracks.tcl`` gives Metal5 three track patterns of pitch 1.68 um at
       0.42, 0.84 and 1.26 um, so no router puts a wire on a reserved track.
       The site's Metal5 straps lie between reserved tracks, and so do the
       Metal5 parts of both levels' via stacks
   * - One site of padding on each side of every cell with five or more
       signal pins and of every flip-flop
     - ``padding.tcl`` finds these masters by their signal pins (19 of the
       kit's cells) and adds every flip-flop, and pads them before every
       legalization. The router's own antenna repair places its diodes
       without the padding, so the ECO stage moves those diodes into free
       sites (``antenna_diodes.tcl``)
   * - Clock trunks on Metal5 or TopMetal1 at the top and Metal4 or Metal5 in a
       partition
     - fixed trunk buffers, with the trunk's nets kept on those layers by the
       global router. At the top the ECO stage draws the trunk's nets again on
       Metal5 runs and TopMetal1 lines (``top_trunk_layers.tcl``), since the
       detailed router took Metal2 to Metal4 for the drops

In the site the rails of every fourth row lie on a reserved track, and the
rails of the other net within 0.01 um of one, so their via stacks up to
TopMetal1 put Metal5 on or next to the track (873 and 1,757 stacks in run
r12). ``pdn_reserved_tracks.tcl`` moves the upper part of each such stack,
Via4, TopVia1 and its Metal5, to the middle of its gap between two tracks and
joins it to the stack's Metal4 pad with a short Metal4 bridge, so every rail
keeps its own stack. At the top every stack from Metal4 up to TopMetal2 put
2.6 um of Metal5 across a track (1,632 in run r12). These stacks keep one row
of cuts, and each TopMetal2 strap's centre lies 0.72 or 0.88 um above a
reserved track, which leaves their Metal5 in the gap. Where a channel's
Metal4 strap ends inside a TopMetal2 strap, the row sits in the middle of the
shorter overlap instead, and six such stacks stood 0.07 or 0.11 um from a
track in run r14. ``top_pdn.tcl`` therefore runs ``pdn_reserved_tracks.tcl``
as the site does. On run r14's floorplan it moved exactly those six stacks,
left no stack within spacing of a track, and the grid analyzer's connectivity
check found every shape of both nets connected. In the release run r15 the
hand-off's list of blocked tracks reads 0 at the top, but ``signoff`` drc
fails the top on TopMetal1 width (TM1.a) at the three ``VDD`` stacks on the
south edge: the moved TopVia1, centred at y 12.60 um, brings a TopMetal1 pad
1.26 um wide up to y 13.23 um, 0.04 um past the 1.90 um pad of the stack's
TopVia2, and that step is TopMetal1 narrower than 1.64 um. Since then
``pdn_reserved_tracks.tcl`` covers a moved TopMetal1 pad and the pad of the
TopVia2 it met before the move with one rectangle, 1.90 um wide, wherever the
moved pad no longer lies inside the other. On run r15's placed top (its
``2_3_floorplan_tapcell.odb``, grid step run again) it moved the same six
stacks and drew three such rectangles; in the site it moved 2,630 stacks,
drew none, and left the site's TopMetal1 shapes identical to run r15's.
``scripts/analysis/tm1_width.py``, a width check of the merged supply shapes
on TopMetal1 fed by ``scripts/analysis/grid_shapes.tcl``, finds the 9 edge
pairs that ``signoff`` reported on run r15's top grid and none on the new top
grid or the site's. It is an analysis of the grid alone; ``signoff`` drc on
the routed top stays the judge, and in the release run r16 it passed the top
(TM1.a included), with the hand-off's list of blocked reserved tracks at 0 on
both levels.

Antenna diodes at the partition edges
-------------------------------------

The partition's abstract carries no antenna values, so the top's antenna
check and repair see only the top's part of a net that crosses a partition
edge. Before global routing ``top_antennas.tcl`` therefore places an
``sg13g2_antennanp`` 6 um outside each partition input pin, since the gates
behind that pin are out of the top's sight, and one beside each of the top's
gates that a partition output drives, since the top's repair takes the
partition's pin for the driver while the real driver sits inside the
partition, and up to the layer that first joins it, the gate holds the
partition's wire alone. The second kind came from a stricter copy of the
kit's antenna deck, which counts a driver only where a lower metal joins it
(``scripts/analysis/antenna_strict.sh``, an analysis that gives no verdict).
On run r14's merged top it flagged 107 of the top's output buffers behind the
partitions' outputs, at ratios of 252 to 1,132 against 200, where the kit's
deck and the flow's check passed them; every other signal gate it named read
219 or less (its report lists at most 250 places a layer, and four layers
reached that). On trial t15's clock tree the hook placed 1,848 diodes of the
first kind and 1,767 of the second, and legalization moved them 0.4 um on
average and 20.6 um at most (trial t17, commit 3b8b2b0).

On the top of run r15, routed and through the ECO stage with run r14's
partition merged in (trial t18, run record "Run r15: the first release run,
failed on the top's drc"), and again on the top of the release run r16
(trial t19, run record "Run r16: release 1.0"), the same deck flagged 5 signal gates in all: 2 above 220, the output buffers
``output1015`` (720.8 on Metal2) and ``output1380`` (345.4 on Metal2), and 3
at 191.6 or less. Each of the two has its diode in the next site, but the
partition's wire reaches its pin on Metal2 and the router joined the diode
above Metal2, so on that layer the gate still holds the partition's wire
alone. Both stay open in release 1.0 (integration notes, section Open
items).

Release 1.1 closed both with a metal-only ECO on release 1.0's final
database, one Metal2 jumper of 1.92 um on each of the two nets. The top's
own ECO stage now draws such jumpers itself, so the rebuilt top needs no ECO
after it.

Antenna jumpers
~~~~~~~~~~~~~~~

``make top-eco`` ends with a step between ``eco.tcl`` and the final report
and GDS. It moves the ECO's database aside as
``6_1_fill.before_jumpers.odb``, and ``top_antenna_jumpers.py`` (run by
``openroad -python``, target ``top-jumpers``) writes a copy with the
jumpers as ``6_1_fill.jumpers.odb``. ``top_jumper_drc.tcl`` then runs the
router's check (``drt::check_drc``) in a box of 20 um around each jumper,
and only when no box holds a marker does the copy take the name
``6_1_fill.odb``. The step lists every gate that it judged in
``jumpers.tsv`` among the variant's reports, and the two logs are
``6_0_antenna_jumpers.log`` and ``6_0_jumper_drc.log`` among its logs.

The step takes every gate of the top whose input net a partition output
drives and that has an ``sg13g2_antennanp`` on that net. It groups the net's
Metal1, Via1 and Metal2 shapes and pins into the parts that those layers
join, which is the net as the stricter deck sees it while Metal2 is etched.
A gate in the same part as a diode is joined below Metal3 and left alone.
For any other gate the step adds up the Metal1 and Metal2 area of its part,
with the partition's share behind the partition's pin, which it reads from
the partition's final database since the abstract carries no antenna values.
A driver or diode that joins that share inside the partition protects the
gate. Otherwise the area over the LEF's gate area of the gates in the part
estimates the deck's ratio on Metal2, and where it exceeds 200
(``JUMPER_RATIO_LIMIT``) the step draws a jumper to the nearest diode. A
jumper is a Metal2 path of the layer's width between a Metal2 shape of the
gate's part and one of the diode's, a horizontal run with a bend at either
end where needed, at most 12 um long, shortest first. It is taken only where,
widened by Metal2's spacing, it meets no other net's wire, supply wire, cell
pin or obstruction on Metal2. The step fails and writes nothing where a gate
over the ratio gets no clean jumper, or where the jumper does not join the
gate to its diode.

Note that most gates behind a partition are not joined to their diode below
Metal3, and that joining them all is neither needed nor possible with such
jumpers. On release 1.0's final top (the rebuild of run r17) the step found
1,767 gates. 870 were joined to a diode below Metal3 and 897 were not. Of
these, 113 were joined to their driver inside the partition and 782 read
113.5 or less. Only ``output1015`` and ``output1380`` read above 200, at
725.4 and 350.0 where the deck read 720.8 and 345.4. With the limit set to
100, the step stopped at ``output1371`` (107.5), for which no clean jumper
exists, and wrote nothing.

On that database the step drew one jumper of 1.92 um on each of the nets
``net1012`` and ``net1377``, from x = 970.56 to 972.48 um and from 3,044.64
to 3,046.56 um at y = 10.5 um, and the router's check found 0 markers in
both boxes. The wires of all 26,896 nets, every instance and the supply wires
of its output equal those of release 1.1's ECO database, so the stricter
deck's verdict of run r17 on that top (no signal gate above 220) stands for
it. Run on its own output, the step found both gates joined and drew
nothing. The stricter deck has not been run on a top rebuilt with the step.

``make top-jumpers-fails`` shows the check refusing a faulty copy of the
step's database (``JUMPER_CASE_DB``, the variant's ``6_1_fill.odb``), in
which ``tests/cases/bad_jumper.py`` runs each jumper on into the nearest
Metal2 wire of another net, or, where the step drew no jumper, does the same
from the first gate's Metal2. The check must report markers in every box.
On the step's output above, it reported a short in each of the two boxes.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the targets above. It prints each check and exits non-zero on any
failure, or when a file or setting is missing. A database from global
placement is first legalized with the flow's own padding.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - utilization
     - cells and macros over the core in the site, cells over the free strips
       at the top, at most 70% at both
   * - macros
     - fixed, in the core, on the grid; the SRAMs flush west in band order and
       orientation; the partitions R0 on the 15.12 um grid with channels of
       at most 40 um
   * - bands-and-spine
     - the north-band units and the spine's nets at half its tracks (site)
   * - keep-outs
     - a hard blockage around every macro, and no cell in one
   * - pin-sides
     - command and response ports south, the others north; the clock over the
       spine or at the north-west corner; the register port west and the fail
       stream centre
   * - scan
     - every flip-flop a scan flip-flop on exactly one chain from its
       ``scan_in`` to its ``scan_out``, with ``scan_en`` on its enable
   * - routing-layers
     - ``MAX_ROUTING_LAYER`` Metal5 in the site and TopMetal1 at the top, and no
       signal wire above it
   * - reserved-tracks
     - no Metal5 track and no signal shape on a reserved track
   * - padding
     - the hooks in place, and a free site beside every padded cell

A check that fails and whose key (``floorplan-LEVEL-CHECK``) stands in
``signoff/pending`` is printed as a failure and counted as open. The script
then ends with OPEN and exits 0, as ``signoff`` does for its own pending
items. A listed check that passes fails the script, so the list must be kept
true. The spine check of the site is listed: 439 nets cross the mid-line of
``u_rob_hi`` in the placed site of run r8, above the 340 that half of the
spine's tracks allow. By the spine rule the spine must be 211 um wide. The
routed site has no global-route overflow with its spine repeaters, and the
wider spine is left for the next floorplan.

Run it with ``make check-floorplan``. ``make check-floorplan-fails`` builds a
copy of the placed site with four known faults (``tests/cases/bad_floorplan.tcl``)
and passes only if the check refuses it.

The flow itself stops at global placement of either level when
``ci_checks.tcl`` finds an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or a supply pin off its net. ``make ci-gate-fails``
plants one of each in the placed site (``tests/cases/bad_placement.tcl``) and
passes only if all four are refused.

