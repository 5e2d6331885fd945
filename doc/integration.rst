Alanya-STX integration notes
============================

Alanya-STX reaches the chip as one hard block, ``alanya_stx``, of 4,173.12 um
by 1,738.80 um with its origin at the lower-left corner. Its four site
partitions ``u_site0`` to ``u_site3`` and their 20 SRAMs are merged into its
GDS, so you place a single cell. The block runs on ``core_clk`` (133 MHz) and
``regport_clk`` (50 MHz), draws its supply from TopMetal2 straps that you feed
at the west and east edges, and leaves every fourth Metal5 track free for the
test-head bus that you route across it.

This is release 1.1, commit 94f584f: release 1.0 (commit eff7cfd, run r16)
with a metal-only ECO on the top that joins two antenna diodes to their
gates' wires on Metal2 (``eco/`` of that commit). The ECO adds, removes,
resizes and moves no cell and changes no pin, outline or base layer, so the
block's footprint, pins, timing figures and supply figures are those of
release 1.0. In its release run r17 (``make -j2 signoff`` from a fresh clone,
its sign-off stage once more alone on the same databases, then ``make
handoff HANDOFF_RUN=r17``) both levels passed sign-off, and the hand-off views
of that run are the ones you take. Figures below name their run: r16 where
that run measured them and run r17 gave the same, r12 to r15 where neither
did. Figures marked as estimates rest on the abstract views of the partition
or on a hand calculation.

Release 1.2, which lowers the block's power at the same clock, outline, pins
and function, is being prepared and is not released. Its power budget is
given in the section Power; every other figure here is that of release 1.1.

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the routed
databases of both levels and the outputs of their sign-off runs. Set
``HANDOFF_RUN`` to the run's name. The target fails when an input is missing
or a view is missing or empty, and ``make handoff-fails`` shows it doing so.
``build/handoff/MANIFEST`` lists each file with its size, the commit (with
``-dirty`` when the checkout differs from it) and the run.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Contents
   * - ``gds``
     - ``stx_site.gds``, ``alanya_stx.gds``
     - The layout of each level. The top's GDS holds the partition four times
       and the SRAM cells, which the target checks with KLayout.
   * - ``lef``
     - ``stx_site.lef``, ``alanya_stx.lef``
     - Abstracts with pins, obstructions over the outline on every routing
       layer, and the reserved Metal5 tracks opened where the layout leaves
       them free (see below)
   * - ``lib``
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), each written in a session with that corner alone. The
       top's models are estimates.
   * - ``netlist``
     - ``stx_site.v``, ``alanya_stx.v``
     - Final netlists with scan, as the sign-off run exported them
   * - ``spef``
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - The sign-off extraction of each level's own nets
   * - ``sdc``
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Self-contained constraints of each mode, written after reading the
       committed constraints as sign-off does
   * - ``scan``
     - ``LEVEL_chains.txt``
     - Each chain's ports, clock and length, traced in the routed database
   * - ``rules``
     - ``LEVEL_rules.txt``
     - The manufacturability report of each routed database
   * - ``tracks``
     - ``LEVEL_blocked.txt``
     - Every place where a layout shape blocks a reserved Metal5 track
   * - ``pins``
     - ``alanya_stx_pins.rst``
     - The pin table below, from the same database

The top's timing model is written from the functional constraints without
their driving cell, because ``write_timing_model`` would otherwise add that
cell's delay to every arc. It times the partitions by their own models, so
paths inside a partition appear only through the partition's boundary.

Pins
----

Every signal pin is a Metal2 rectangle 0.2 um wide that reaches 0.8 um into
the block from its edge. The command and response ports of site k lie on the
south edge under ``u_sitek``. The clocks, resets, test controls, the top's own
scan ports and the register port lie on the west half of the north edge, the
scan ports of site k above that site, and the fail stream at the north centre.

.. include:: integration_pins.rst

Clock
-----

``core_clk`` enters at the north-west corner (x 20.16 um on the north edge). A
trunk on Metal5 and TopMetal1 carries it to an H-tree that reaches each
partition's clock pin above its spine. ``regport_clk`` clocks only the
register side of the register port in the north-west.

The insertion delay is measured at the slow corner from the block's
``core_clk`` pin. Align the formatter's clock with the arrival at the port
registers.

.. list-table:: Insertion delay of ``core_clk``, slow corner (run r16)
   :header-rows: 1

   * - Registers
     - Arrival (ns)
     - Source
   * - ``u_site0``, all clock pins
     - 2.943 to 3.213
     - flat timing of both levels, ``make check-clocks``
   * - ``u_site1``, all clock pins
     - 2.944 to 3.214
     - flat timing of both levels
   * - ``u_site2``, all clock pins
     - 2.929 to 3.199
     - flat timing of both levels
   * - ``u_site3``, all clock pins
     - 2.925 to 3.196
     - flat timing of both levels
   * - top registers, all clock pins
     - 3.284 to 3.501
     - flat timing of both levels

The latest arrival is 3.501 ns, within the specification's 5.1 ns, and the
skew over both levels is 0.575 ns against the specification's 0.8 ns (run
r16, on both levels' sign-off netlists and extraction). The four sites see
the clock within 19 ps of each other. The SRAM clocks are delayed to the
partition's register arrival. The top's registers, gated or not, were aligned
to the partitions' arrival of run r13, and the trunk drawn again in run r14
brought the partitions' clock 0.15 to 0.26 ns earlier, so the top's registers
now see it about 0.3 ns after the sites' registers.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of that port,
which the constraints name as the ``-reference_pin`` of each delay. Minimum
delays are 0 ns. The self-contained constraints in ``sdc`` give the pin that
sign-off chose at the slow corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - command
     - ``sitek_cmd_*``, out
     - ``core_clk``
     - 2.8 ns output delay
     - 10 ns
   * - response
     - ``sitek_rsp_*``, in
     - ``core_clk``
     - 3.0 ns input delay
     - 10 ns
   * - fail stream
     - ``fail_valid``, ``fail_data``, ``fail_last`` out, ``fail_ready`` in
     - ``core_clk``
     - 3.8 ns each way
     - 10 ns
   * - register port
     - ``reg_*``
     - ``regport_clk``
     - 9.0 ns each way
     - 10 ns
   * - scan chains 0 to 8
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 3.8 ns each way
     - 10 ns
   * - scan chain 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``regport_clk``
     - 9.0 ns each way
     - 10 ns
   * - test controls
     - ``scan_en``, ``test_mode``
     - both
     - held at 0
     - held at 1
   * - resets
     - ``core_rst_n``, ``regport_rst_n``
     - none
     - one period of their clock to the synchronizers
     - 50 ns

In ``shift`` both clocks run at 20 MHz (50 ns). Every output is timed with a
load of 20 fF and every input as driven by a ``sg13g2_buf_2``.

Resets
------

Both resets are active low and asserted asynchronously, and each is released
through a two-stage synchronizer on its own clock inside the block. You may
assert and release them in either order, alone or together. Hold each low for
at least 10 ``regport_clk`` cycles and 27 ``core_clk`` cycles, about 200 ns at
the nominal clocks, with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the ports do
   * - ``core_rst_n`` alone
     - ``sitek_cmd_valid`` and ``fail_valid`` fall at once, and a fail record in
       progress is cut off, so you discard it. Responses are dropped during the
       reset and for 4,111 ``core_clk`` cycles after it, while each site
       drains. The register port answers every request with ``reg_err`` until
       it has seen the core leave reset (up to 3 ``regport_clk`` cycles).
       Every register is reset.
   * - ``regport_rst_n`` alone
     - An access in progress takes effect once or not at all and gets no
       answer. The register bank is not reset, and the command, response and
       fail ports go on undisturbed. A request in the first cycle after the
       reset is accepted once the cut access has finished its handshake.
   * - both together
     - Every register is reset, and the first request afterwards is handled as
       after each reset alone.

Scan
----

The block has full scan with ten chains. Chains 0 to 7 run through the
partitions, two in each, and chains 8 and 9 hold the top's own registers. To
shift, set ``scan_en`` and ``test_mode`` to 1 and clock both clocks at 20 MHz.
``scan_en`` opens every clock gate, and ``test_mode`` bypasses the reset
synchronizers, so the reset ports drive the flip-flops directly. Hold the
resets high while you shift. Both controls are 0 in functional use.

.. list-table:: Scan chains (run r16, ``make check-scan``)
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flip-flops
   * - 0, 2, 4, 6
     - ``scan_in[2k]`` to ``scan_out[2k]``, through chain 0 of ``u_sitek``
     - ``core_clk``
     - 1,578 each
   * - 1, 3, 5, 7
     - ``scan_in[2k+1]`` to ``scan_out[2k+1]``, through chain 1 of ``u_sitek``
     - ``core_clk``
     - 1,577 each
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``core_clk``
     - 4,280
   * - 9
     - ``scan_in[9]`` to ``scan_out[9]``
     - ``regport_clk``
     - 90

Power
-----

The block's grid ends in 39 TopMetal2 straps for each of ``VDD`` and ``VSS``,
4.8 um wide on a 45.36 um pitch, which run from the west edge to the east
edge. The centres of the ``VDD`` straps lie at y = 10.96 + n * 45.36 um and
those of ``VSS`` at y = 4.08 + n * 45.36 um (run r13; the straps of run r12
were 3.0 um wide). Each strap is a pin, with a
2 um stub at each end. Feed every strap at both ends.

The specification holds the static drop to 3% of the supply on each rail,
shared as 1.0% to the top and 2.0% to the site. The two shares use the whole
3%, so the drop of your own grid up to the strap ends is not part of them.

.. list-table:: Static IR drop at typical, 1.20 V, bench workload (run r16)
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
   * - ``stx_site``
     - 2.0%
     - 0.217% (2.60 mV)
     - 0.239% (2.87 mV)
   * - ``alanya_stx``, fed at the strap ends
     - 1.0%
     - 0.809% (9.71 mV)
     - 0.810% (9.72 mV)
   * - both added
     - 3.0%
     - 1.026%
     - 1.049%

The power that the sign-off's power check measures on the bench's workload
(``+test=workload``, 17,914 core cycles) at the typical corner, 1.20 V, with
the activity of a simulation of the final netlist, is given below for run
r17. The partition's figure is that of ``u_site0``, whose reads never fail in
that workload, and the top counts each of its four partitions with it, so the
power of a site's fail path counts nowhere. Leakage is under 0.01 mW at each
level. Use the block's figure, with margin for your own workload's fail
rate, in the chip's supply budget.

.. list-table:: Power at typical, bench workload (run r17, release 1.1)
   :header-rows: 1

   * - Level
     - Power
     - Clock tree
     - Flip-flops
     - SRAMs or partitions
     - Budget from release 1.2
   * - ``stx_site`` (``u_site0``)
     - 53.48 mW
     - 20.16 mW
     - 18.63 mW
     - 9.08 mW
     - 48.1 mW
   * - ``alanya_stx`` without its partitions
     - 29.99 mW
     - 15.89 mW
     - 13.13 mW
     -
     - 27.0 mW
   * - ``alanya_stx``, four partitions included
     - 243.92 mW
     -
     -
     - 213.93 mW
     - 219.5 mW

The record "Power breakdown of release 1.1 (run r17)" in runs/ splits these
figures by unit and kind of cell. The clock trees' buffers take 35% of the
partition's power and half of the top's own, and the fail merger's
free-running flip-flops 8.5 mW of the top's own.

Each rail carries 202.4 mA for the whole block and 44.1 mA for each site, the
sum of the current through the top's TopMetal2 cuts and through the site's
TopMetal1 cuts in the sign-off run's current files (run r12). The top's
sign-off configuration feeds each strap at its two ends only, where you feed
it. At 3.0 um that read 1.13% on run r12's database, over the top's share, so
the straps are 4.8 um wide. The top's worst ``VSS`` drop in run r16 lies
over ``u_site2``, in the middle of the die, and its worst ``VDD`` drop over
the top's register strip north of ``u_site1``.

The current density check (``make check-current``) finds every segment and
cut of both grids within the kit's DC limits (run r16). The worst is Metal1
at the top at 45.6% of its limit, and the worst in the site is Metal1 at
31.3%. Fed at both ends, each strap end carries about 2.6 mA, 5% of the 48 mA
that a 3.0 um TopMetal2 strap allows (an estimate).

Reserved Metal5 tracks
----------------------

Every fourth Metal5 track from the die origin is reserved for the test-head
bus, at y = n * 1.68 um, 1,036 tracks over the block. In run r12 supply via
stacks of both levels blocked 423 of them. From run r13 on, the stacks keep
their Metal5 between reserved tracks, and in runs r14 to r16 the rules report found 0
signal and 0 supply shapes on them at both levels.

In run r14 six places at the top still blocked a track, where a via stack
from Metal4 to TopMetal2 at the end of a channel's Metal4 strap stood
0.07 um (``VDD``, south strip) or 0.11 um (``VSS``, north strip) from the
track's wire: on the tracks at y = 11.76 um and 1,545.60 um, near x = 1,044,
3,130 and 4,166 um (south) and 1,040, 3,127 and 4,162 um (north). The flow
now moves these stacks into the gap when it builds the top's grid, and in
runs r15 and r16 ``tracks/alanya_stx_blocked.txt`` of ``make handoff`` lists 0
blocked places at the top (1,036 tracks) and 0 in the site (910 tracks). A
shape blocks a track when it comes within the minimum spacing (0.21 um) of a
0.2 um wire on it. The three moved ``VDD`` stacks on the south edge broke
the TopMetal1 width rule in run r15; the grid now covers each moved
TopMetal1 pad and the TopVia2 pad above it with one 1.90 um rectangle, which
keeps them off the tracks and passed ``signoff`` drc in run r16.

The abstract leaves each free track open between the wires of its neighbour
tracks, 0.32 um either side of its centre line, and covers it again at every
blocked place. Its Metal5 obstructions carry ``DESIGNRULEWIDTH 0.2``, because
they stand for the block's minimum-width wires, and a wide-metal spacing would
close the tracks.

Routing over the block
----------------------

The block uses every routing layer of the kit, Metal1 to TopMetal2, and its
abstract obstructs each of them over the whole outline. You may route over the
block only on the free reserved Metal5 tracks. Keep your cells, wires and fill
out of the outline otherwise. Reach the signal pins from outside the north and
south edges on Metal2, and the supply at the strap ends on the west and east
edges on TopMetal2.

What the views leave out
------------------------

* The abstracts have no antenna values. Protect each net that drives a block
  input with a diode beside the pin, since your antenna check cannot see the
  gate area inside.
* The timing models hold the boundary arcs only. The top's models are
  estimates, because the partitions inside them are timed by their own
  abstract views.
* The constraints name register clock pins inside the block as reference
  pins, so they read only with the block's netlist.
* Each SPEF covers its own level's nets. To time the block flat, read the
  top's netlist and the partition's, link ``alanya_stx``, and read the
  partition's SPEF once for each instance (``-path u_sitek``).
* The GDS holds no metal fill.
* The current for each rail is a sum over run r12's current files.

Open items
----------

``signoff/pending`` is empty. These remain after the release run r17:

.. list-table::
   :header-rows: 1

   * - Item
     - State in run r17
   * - Partition inputs, antenna
     - sign-off's antenna check cannot see the gates behind the partition's
       pins; each input has a diode beside its pin, and each of the top's
       gates that a partition output drives has one beside it. A stricter
       copy of the kit's antenna deck on the merged GDS names no signal gate
       above 220 and lists 6 places between 200 and 220 (worst signal gate
       202.2)

The two output buffers that release 1.0 left above that deck's ratio,
``output1015`` at 720.8 and ``output1380`` at 345.4 on Metal2, each had its
diode in the next site joined through Metal3; release 1.1 joins each diode
to the gate's wire by one Metal2 jumper of 1.92 um, and the deck no longer
names either (run record "Run r17: release 1.1"). From release 1.2 the top's
own ECO stage draws such a jumper wherever a partition-driven gate's Metal2
ratio would pass 200.

When you place the block, put an antenna diode beside each of your gates
that a block output drives, joined below the layer on which your wire meets
the block's pin: the block's abstract carries no antenna values, so your
check takes the pin for a driver, while inside the block that net reaches
its driver only through higher metal.
