Alanya-STX integration notes
============================

Alanya-STX reaches the chip as one hard block, ``alanya_stx``, of 4,173.12 um
by 1,738.80 um with its origin at the lower-left corner. Its four site
partitions ``u_site0`` to ``u_site3`` and their 20 SRAMs are merged into its
GDS, so you place a single cell. The block runs on ``core_clk`` (133 MHz) and
``regport_clk`` (50 MHz), draws its supply from TopMetal2 straps that you feed
at the west and east edges, and leaves every fourth Metal5 track free for the
test-head bus that you route across it.

The design is not signed off. The figures below come from runs r12 and r13,
as each names, and will be replaced by those of the final run. Figures marked
as estimates rest on the abstract views of the partition or on a hand
calculation.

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

.. list-table:: Insertion delay of ``core_clk``, slow corner (run r13)
   :header-rows: 1

   * - Registers
     - Arrival (ns)
     - Source
   * - ``u_site0``, all clock pins
     - 3.198 to 3.468
     - flat timing of both levels, ``make check-clocks``
   * - ``u_site1``, all clock pins
     - 3.206 to 3.476
     - flat timing of both levels
   * - ``u_site2``, all clock pins
     - 3.092 to 3.362
     - flat timing of both levels
   * - ``u_site3``, all clock pins
     - 3.077 to 3.347
     - flat timing of both levels
   * - top registers, all clock pins
     - 3.299 to 3.521
     - flat timing of both levels

The latest arrival is 3.521 ns, within the specification's 5.1 ns, and the
skew over both levels is 0.444 ns against the specification's 0.8 ns (run
r13; 1.393 ns in run r12). The SRAM clocks are delayed to the partition's
register arrival, and the top's registers, gated or not, are aligned to the
partitions' mean. The east sites see the clock about 0.12 ns before the west
sites. The top's figures rest on a partial sign-off run of the top and are
estimates until its recorded run.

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

.. list-table:: Scan chains (run r12)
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

.. list-table:: Static IR drop at typical, 1.20 V, bench workload (run r12)
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
   * - ``stx_site``
     - 2.0%
     - 0.253% (3.04 mV)
     - 0.215% (2.58 mV)
   * - ``alanya_stx``
     - 1.0%
     - 0.481% (5.77 mV)
     - 0.135% (1.62 mV)
   * - both added
     - 3.0%
     - 0.734%
     - 0.350%

Each rail carries 202.4 mA for the whole block and 44.1 mA for each site, the
sum of the current through the top's TopMetal2 cuts and through the site's
TopMetal1 cuts in the sign-off run's current files (run r12). The table above
fed the top over its whole straps. From run r13 on, the top's sign-off
configuration feeds each strap at its two ends only, where you feed it. At
3.0 um that read 1.13% on run r12's database, over the top's share, so the
straps are 4.8 um wide, and the top's drop was 0.76% (9.13 mV) in run r13, a
partial sign-off run on the top's final database.

The current density check (``make check-current``) finds every segment and
cut of both grids within the kit's DC limits. The worst is Metal1 in the site
at 28.7% of its limit, and the worst at the top is Metal1 at 17.7%. Fed at
both ends, each strap end carries about 2.6 mA, 5% of the 48 mA that a 3.0 um
TopMetal2 strap allows (an estimate).

Reserved Metal5 tracks
----------------------

Every fourth Metal5 track from the die origin is reserved for the test-head
bus, at y = n * 1.68 um, 1,036 tracks over the block. In run r12 supply via
stacks of both levels blocked 423 of them. From run r13 on, the stacks keep
their Metal5 between reserved tracks, and the rules report of run r13 found 0
supply shapes on them at both levels. One signal shape of the partition,
``cmd_addr[0]`` in each site, still touches the track at y = 1,004.64 um of
the partition, an open item.

``tracks/alanya_stx_blocked.txt`` of ``make handoff`` lists each blocked place
as its track and x range; ``make handoff`` has not yet been run on run r13. A shape blocks a track when it comes within the minimum spacing
(0.21 um) of a 0.2 um wire on it.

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

These items stand open in run r13. The top's figures come from a partial
sign-off run without DRC and LVS, and rest on the partition's views.

.. list-table::
   :header-rows: 1

   * - Item
     - State in run r13
   * - Setup in ``stx_site``
     - -0.202 ns at slow in ``func`` on 8 of 6,665 endpoints, and -0.024 ns
       at the output ``fail_data[1]``
   * - Routing in ``stx_site``
     - one short of ``cmd_addr[0]`` with a reserved Metal5 track
   * - Antenna
     - 1 net in ``stx_site`` and 3 in ``alanya_stx`` over the ratio
   * - Levels
     - the partition's sign-off is open, which leaves the top open
   * - The top's recorded sign-off run, DRC and LVS
     - not run on run r13
   * - Flat setup over both levels
     - -0.202 ns at slow, the partition's own path in each site. Hold passes
       at slow (+0.203 ns) and fast (+0.041 ns)
   * - Clock trunks at the top
     - 332 and 333 um of the west trunks and 142 and 146 um of the east ones
       off Metal5 and TopMetal1, against 125 um
   * - Padding
     - 18 cells in the site and 47 at the top beside the router's antenna
       diodes
