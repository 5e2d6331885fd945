Alanya-STX specification
========================

Alanya-STX is the four-site protocol-aware transactor of the memory-device
tester ASIC. Each of its sites steps a table of march elements over the rows,
columns and banks of a device, sends read and write commands to the pin
formatter, matches the read data that returns at variable latency against the
data it expects, and retires fail bitmaps in command order. The top holds the
register bank and merges the four sites' fail records onto one stream.

The block is closed on IHP SG13G2 at 133 MHz (7.518 ns) at the slow corner
(1.08 V, 125 C). It is built in two levels: the site partition ``stx_site``,
hardened once and placed four times as ``u_site0`` to ``u_site3`` from west to
east, and the top ``alanya_stx``. What you see at the ports and registers is
given in *Alanya-STX interface*. The floorplan, power grid and clock trees are
given in *Alanya-STX floorplan*, and the timing constraints in *Alanya-STX
constraints*.

Site partition
--------------

A site alternates issue cycles and response cycles, marked by a phase bit that
reset clears. Reads and writes leave in issue cycles. Activates and
precharges leave in response cycles, which need no SRAM access. Each of the
five SRAMs is accessed at most once in any cycle, and its two kinds of access
fall on opposite phases.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Issue cycle
     - Response cycle
   * - expected data, 2 x 256x64
     - ``u_exp_lo``, ``u_exp_hi``
     - write at the read's tag
     - read at the response's tag
   * - address and mask, 256x48
     - ``u_addr_mask``
     - write at the read's tag
     - read at the retire pointer, flagged tags only
   * - reorder buffer, 2 x 256x64
     - ``u_rob_lo``, ``u_rob_hi``
     - write at the matched tag
     - read at the retire pointer, flagged tags only

The SRAMs are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``RM_IHPSG13_1P_256x48_c2_bm_bist`` behind the wrappers ``stx_sram_256x64``
and ``stx_sram_256x48``. Their ``A_DLY`` pins are tied to 1 and their BIST
ports are tied off.

Address generator
~~~~~~~~~~~~~~~~~

The address generator steps row, column and bank counters through the current
table entry in the entry's order and direction. It fetches the next entry over
the ``tbl_`` port while the current one runs, so an element change costs no
issue cycle. The scrambler maps the logical address to the physical one with a
per-bit XOR key and a bit permutation from the register bank. The generator
runs a few cycles ahead of the issue point through a short pipeline, since it
has to deliver only one access every two cycles.

Data generator
~~~~~~~~~~~~~~

The data generator derives the 128-bit write data and expected data from the
32-bit background pattern, the entry's data kind and polarity and the logical
address. The expected data of a read goes into the expected-data SRAMs at its
tag in the cycle in which the read issues.

Command sequencer
~~~~~~~~~~~~~~~~~

The sequencer holds a timer and an open or closed state for each of the 16
banks and sends at most one command a cycle. The last access of each visit to
a row uses auto-precharge. An activate look-ahead walks the same sequence of
row and bank visits as the access generator, ahead of it, and activates each
bank for its next row as soon as that bank is closed and its timer has
expired. A bank-interleaved program therefore keeps a read in every issue
cycle across row changes. Row changes within one bank are limited by that
bank's timers, which no schedule hides.

Every read takes the next tag in order (8 bits, 256 in flight). A tag is free
again only once it has retired, and issue stops while no tag is free.

Response matcher
~~~~~~~~~~~~~~~~

The matcher registers the response port in the south band, where every
response enters a two-entry queue, also one whose tag is not outstanding. A
second register carries the tag to the north band. There, a cycle after the
queue has taken the response, the tag is checked against the 256
outstanding-read bits and its bit is cleared in the same cycle. The bit is
clear 3 cycles after the response was on the port, against a limit of 6. A
mirror of the queue in the north band records whether each queued response
matched. The head of the queue leaves in the next response cycle, reads the
expected data, registers the SRAM outputs with no logic in front, XORs them
with the response data, and writes the raw difference into the reorder buffer
in the next issue cycle. The tag's difference flag is set when any bit
differs.

A response whose tag is not outstanding is counted as a protocol error and
leaves the queue in its turn without a comparison. A response for an
outstanding tag is never dropped: one that finds the queue full is not
compared, and its tag is marked unchecked. The matcher never stalls.

The outstanding, difference and unchecked flags are 768 flip-flops. The
one-cycle check and clear of 256 bits, the oldest-tag check and the SRAM read
paths are the timing risks of the site.

Retire stage
~~~~~~~~~~~~

Retire takes the oldest tag once its outstanding bit is clear and no matcher
stage still holds it. A tag with neither flag retires in one cycle with no
SRAM access, so retire runs at twice the issue rate and a backlog clears. A
flagged tag reads the reorder buffer and the address-and-mask SRAM in one
response cycle, applies the byte mask and sends a three-beat fail record when
a selected bit differs or the tag is unchecked. The sequence number, counted
at retire, identifies the failing read within the program, so no element index
is stored. A wrap marker record marks each wrap of the 32-bit count.

A read whose tag is still outstanding after it has been the oldest for
``MAX_LATENCY + 16`` cycles retires with a lost record. The 16 cycles cover
the command output register, the response port and tag transfer registers and
the check, with margin, so a legal late response never meets a reissued tag.

A full fail path stalls retire only. All four sites together can report at
most one failing read in six at full rate, since a record is three beats on
one 64-bit stream. Beyond that, retire stalls and issue slows.

Control and drain
~~~~~~~~~~~~~~~~~

The control unit holds the run state, the phase bit, the status flags and the
counters. After a core reset or an abort a drain counter runs. Until it ends,
responses are dropped, a start is refused, and in its 256th cycle the
sequencer precharges all banks. After an abort the drain runs for
``MAX_LATENCY + 16`` cycles and at least 512. After a core reset the latency
register holds its reset value and the latency in force before the reset is
unknown, so the drain runs for the largest value the register can hold plus
16, which is 4,111 cycles.

An abort stops issue at once. A fail record whose header has already been
offered completes through its last beat, so the merger always sees whole
records, and the site stays busy until it has.

Top
---

Register port
~~~~~~~~~~~~~

The register port runs on ``regport_clk``. It takes a request, holds it, and
answers with a one-cycle ``reg_ack`` with ``reg_rdata`` and ``reg_err``. The
request crosses to ``core_clk`` by a four-phase handshake through two-stage
synchronizers, with the address and data held stable while the core side
samples them. The holding registers load only when the port accepts a
request, never while ``regport_rst_n`` holds the port, and that reset does not
clear them. A request sampled in the two cycles in which the reset
synchronizer still holds the port after ``regport_rst_n`` ends is kept in a
second set of registers and moves to the holding registers when the port
accepts it. The core side can capture a request up to three ``core_clk`` edges
after a reset has withdrawn it, and it then finds the fields of that request,
so an access cut by ``regport_rst_n`` takes effect once or not at all and a
request presented during the reset has no effect. The core side's read
data and error registers are not reset either. They are loaded before the
acknowledge rises and held until the next request, so the register side never
samples data that a core reset has just cleared. While the core domain is in
reset, the register side answers every request itself with ``reg_err``.

Register bank
~~~~~~~~~~~~~

The register bank runs on ``core_clk``. It holds the global registers and,
for each site, its configuration and its sequence table of ``TABLE_DEPTH``
32-bit entries. Each configuration word and table entry has its own clock
gate, since they are written rarely. The configuration reaches a site as
static ``cfg_`` wires. A write to the configuration or table of a busy site is
refused, so these wires never change while a site runs. The table is read
through a registered port, with ``tbl_index`` from the site and ``tbl_entry``
back 2 cycles later.

Fail merger
~~~~~~~~~~~

The merger takes each site's record stream through a skid register near that
site, arbitrates round-robin between whole records, stamps the site number
into the header and drives ``fail_valid``, ``fail_data`` and ``fail_last``
from registers. ``fail_ready`` goes only into registers. The data registers
of each skid stage and the arbiter's spare beat load through clock gates,
since records are rare and those 1,365 flip-flops would otherwise take the
clock on every cycle.

Clocks, resets and test
-----------------------

``core_clk`` (133 MHz) enters at the north-west corner of the die.
``regport_clk`` (50 MHz) is asynchronous to it and clocks only the register
side of the register port. Both resets are asserted asynchronously and
released through two-stage synchronizers in the top. Each site gets the
synchronized core reset. The minimum reset lengths and their derivation are
in *Alanya-STX interface*, section Minimum reset lengths.

The block has full scan. Every flip-flop is replaced by a scan flip-flop
before the power grid is built. The chains are stitched by location, one
clock domain to a chain, two chains in each site and two in the top. In
``test_mode`` the reset synchronizers are bypassed, and ``scan_en`` opens every
clock gate. Scan shift runs every clock at 20 MHz (mode ``shift``).

Sizes
-----

``TABLE_DEPTH`` is the parameter that moves the size most. The plan counts on
about 17,000 cells in each site and 12,000 in the top, 80,000 in all.

.. list-table:: First synthesis, at ``TABLE_DEPTH`` 16 (run s01)
   :header-rows: 1

   * - Level
     - Cells
     - Buffers among them
     - Flip-flops
     - Cell area
   * - ``stx_site``
     - 19,702
     - 1,865
     - 3,045
     - 0.744 mm2 with its SRAMs
   * - ``alanya_stx`` without the sites
     - 22,739
     - 1,547
     - 5,266
     - 0.414 mm2
   * - Block, four sites and top
     - 101,547
     -
     -
     -

Each 16 table entries add about 5,400 cells to the top, so even the smallest
accepted depth leaves the block above the plan. ``TABLE_DEPTH`` is therefore
set to 8, the value nearest the planned total. At that depth the block
synthesizes to 99,077 cells (run r7), some 19,000 or 24% above the plan. The
excess lies mostly in the top, whose register bank keeps a registered copy of
each access beside every site, a clock gate for every configuration word and
table entry, and relay stages in the fail merger, all added to meet timing
across the 4.2 mm die. The sites are within 5% of their planned 17,000 cells
once the buffers are left out. Nothing was added or removed to approach the
plan.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that adds this section. The first full pass
to routing (runs r8 and r9) called for no RTL change: placed and clock-built
setup slack is within 5% of the period at both levels, the bench passes with
full line and branch coverage, and the failures that remain lie in the
floorplan and the flow. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit. Release 1.2 changed the RTL
once for power, for a row of the power breakdown of release 1.1: the fail
merger's clock gates (the fail merger's flip-flops at the top). It changes
no port and nothing that is seen at the ports.

.. list-table:: Frozen sizes
   :header-rows: 1

   * - Item
     - Value
   * - ``stx_site`` cells (synthesis, with the SRAM wrappers' tie cells)
     - 19,666
   * - ``alanya_stx`` cells without the sites (synthesis)
     - 19,033
   * - Block, four sites and top
     - 97,697
   * - Die
     - 4,173.12 um x 1,738.80 um, 2.4:1
   * - Partition
     - 1,010.88 um x 1,527.12 um, 52.0% starting utilization
   * - Channels
     - 32.40 um

Starting utilization is the area of the standard cells and SRAMs in the
floorplanned partition over its core area. It counts the scan flip-flops, tie
cells and tap cells that the floorplan holds, and no buffer that placement
adds. For the frozen outline it is 52.0% (``check-utilization`` on the
floorplan database of run r13). The plan's 52% was meant for the synthesized
netlist without scan, which fills only 48.6% of this core (731,516 um2),
because the partition's width follows the spine and not that target. The site
placed in run r8, with a partition of 963.36 um, showed 439 nets crossing the
row of ``u_rob_hi`` for the 340 that its spine could take by the spine rule of
the floorplan, and its detailed routing did not converge (run r9). The
partition is therefore 47.52 um wider, with a spine of 211.04 um. The die
stays as frozen, with channels of 32.40 um.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Core clock period
     - 7.518 ns, slow corner with 5% OCV
   * - Clock uncertainty
     - 225 ps setup, 50 ps hold
   * - Command outputs
     - 2.8 ns output delay at the top's ports
   * - Response inputs
     - 3.0 ns input delay at the top's ports
   * - Fail stream
     - 3.8 ns each way
   * - Register port
     - 9 ns each way on ``regport_clk``
   * - Core insertion delay
     - at most 5.1 ns, of which 2.6 ns trunk to the site pin, 2.3 ns inside
       the site and 0.2 ns margin
   * - Skew
     - at most 0.8 ns over all registers and SRAM clocks of both levels
   * - Response port to outstanding bit
     - 3 cycles, limit 6
   * - Static IR drop
     - 1.0% in the top and 2.0% in the site

The SRAM clocks may arrive earlier than their capturing registers, since the
SRAM inputs have slack and the read path does not. The read path takes 5.15 to
5.57 ns from clock to output at the slow corner, the 256x48 being the
slowest.

Power
-----

Power is the sign-off's figure on the bench's workload (``+test=workload``)
at the typical corner, with the activity of a simulation of the final
netlist. The partition's figure is that of ``u_site0``, whose reads in the
workload never fail, and the top counts each of its four partitions with it.

.. list-table:: Power budget from release 1.2
   :header-rows: 1

   * - Item
     - Limit
   * - ``stx_site``
     - 48.1 mW
   * - ``alanya_stx``, four partitions included
     - 219.5 mW
   * - ``alanya_stx`` without its partitions
     - 27.0 mW

The clock is gated where registers load rarely: every configuration word and
table entry in the register bank, and the data registers of the fail
merger. Each gate is an ``sg13g2_slgcp_1`` behind the clock-gate wrapper,
with ``scan_en`` on its test enable, and synthesis adds none of its own. An
SRAM's chip enable is high only on a cycle that reads or writes it. The
partition's clock tree is built from ``sg13g2_buf_4`` leaves and
``sg13g2_buf_8`` above them, and the top's register trees from
``sg13g2_buf_8`` leaves, in place of ``sg13g2_buf_16`` at every leaf.

Throughput
----------

Each site issues one read or write in every issue cycle, so it reads at most
128 bits every 2 cycles, which is 8,513 Mb/s at 7.518 ns. The target is 8,500
Mb/s in steady state for the lowest of the four sites, so a bank-interleaved
program may lose no more than one issue slot in 650.
