Alanya-STX interface
====================

Alanya-STX drives four memory-device test sites. Each site walks a table of
march elements over the rows, columns and banks of the device, sends read and
write commands to its pin formatter, compares the read data that comes back
with the data it expects, and reports failing reads in command order on one
fail stream shared by the four sites. You program it through the register
port.

This document gives what you see at the ports and registers of the top level
``alanya_stx`` and of the site partition ``stx_site``. Every number that a
testbench needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``core_clk``
     - Core clock, 133 MHz (7.518 ns). Everything except the register side of
       the register port runs on it.
   * - ``regport_clk``
     - Register-port clock, 50 MHz, asynchronous to ``core_clk``. It may
       stop between accesses while the sites run, and the next access is
       answered normally once it runs again.
   * - ``core_rst_n``
     - Core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``core_clk``.
   * - ``regport_rst_n``
     - Register-port reset, active low, asserted asynchronously, released
       through a two-stage synchronizer on ``regport_clk``.
   * - ``test_mode``
     - Held at 0 in functional use. At 1 the reset synchronizers are bypassed
       so that the reset ports drive the flip-flops directly.
   * - ``scan_en``
     - Held at 0 in functional use. At 1 the scan chains shift and every clock
       gate is open.
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - Scan chains. Bits ``2k+1:2k`` pass through site ``k``, bit 8 holds the
       top's ``core_clk`` registers and bit 9 its ``regport_clk`` registers.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must stay asserted for at least 10 ``regport_clk`` cycles and at
least 27 ``core_clk`` cycles, which is about 200 ns at the nominal clocks. Both
clocks must run while a reset is asserted. The length follows from the
handshake between the two clocks.

* A core reset must be seen by the register side before the core leaves
  reset, so that a transfer in flight is answered with ``reg_err`` and its
  request is withdrawn. The register side sees the reset after at most 3
  ``regport_clk`` edges and withdraws the request one edge later, 4 cycles or
  80 ns. The core side then needs 2 ``core_clk`` edges to release its own
  reset synchronizer.
* A register-port reset can cut a request that the core side has already
  sampled. The core side completes it within 8 ``core_clk`` cycles (60 ns), and
  its acknowledge reaches the register side after 3 more ``regport_clk``
  edges (60 ns). The register side must see that acknowledge before it sends
  the next request, so the reset must outlast 120 ns plus the 2 cycles of its
  own synchronizer, 160 ns in all.

The round figure of 200 ns covers both with a margin of 40 ns. A shorter reset
is outside this specification.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``reg_req``
     - 1
     - in
     - One-cycle request pulse on ``regport_clk``
   * - ``reg_we``
     - 1
     - in
     - Write when 1, read when 0, valid with ``reg_req``
   * - ``reg_addr``
     - 12
     - in
     - Word address, valid with ``reg_req``
   * - ``reg_wdata``
     - 32
     - in
     - Write data, valid with ``reg_req``
   * - ``reg_ack``
     - 1
     - out
     - One-cycle answer pulse
   * - ``reg_err``
     - 1
     - out
     - The access was refused and had no effect, valid with ``reg_ack``
   * - ``reg_rdata``
     - 32
     - out
     - Read data, valid with ``reg_ack``

You raise ``reg_req`` for one cycle with the other request fields. The port
answers with a one-cycle ``reg_ack`` and, in the same cycle, ``reg_err`` and
``reg_rdata``. While ``reg_ack`` is low, ``reg_err`` and ``reg_rdata`` are 0.
``reg_rdata`` is 0 on writes and on refused accesses. You send the next
request only after the answer to the previous one. A ``reg_req`` while an
access is pending is ignored and gets no answer.

The request crosses to ``core_clk`` by a four-phase handshake. An access
normally takes 6 to 10 ``regport_clk`` cycles from ``reg_req`` to
``reg_ack``. With both clocks running it always ends within 20 cycles.

An access is refused with ``reg_err`` in these cases.

* The address is not in the register map below.
* The register is read-only and the access is a write.
* The access writes a configuration or table register of a site that is busy
  (``SITE_STATUS.busy`` is 1).
* The access writes ``CONTROL`` of a busy site with start set and abort clear.
* The access writes ``TABLE_LAST`` with a value of ``TABLE_DEPTH`` or more.
* The core domain is in reset, as seen by the register side.

Reads are never refused for a mapped address.

Register map
------------

Addresses are word addresses. A site's registers lie at a base address of
``0x100 * (k + 1)`` for site ``k`` (0x100, 0x200, 0x300, 0x400). Fields not
listed read as 0 and ignore writes. Every register resets to 0 unless the table
gives another value. ``core_rst_n`` resets all of them.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - Reads 0x53545801
   * - 0x001
     - ``CAPS``
     - RO
     - ``[5:0]`` ``TABLE_DEPTH``, ``[9:8]`` number of sites minus one (3)
   * - 0x002
     - ``SCRATCH``
     - RW
     - ``[31:0]`` free for software
   * - 0x003
     - ``STATUS``
     - RO
     - ``[3:0]`` busy, ``[7:4]`` done, ``[11:8]`` draining, ``[15:12]`` error,
       bit ``k`` of each group for site ``k``

Site registers
~~~~~~~~~~~~~~

Offsets are from the site's base address. Registers marked RW-idle can be
written only while the site is idle, and are refused with ``reg_err``
otherwise. They reach the site as static ``cfg_`` wires, which therefore never
change while the site runs.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``PATTERN``
     - RW-idle
     - ``[31:0]`` background pattern
   * - 0x01
     - ``SCRAMBLE_KEY``
     - RW-idle
     - ``[23:0]`` XOR key of the address scrambler
   * - 0x02 to 0x05
     - ``SCRAMBLE_MAP0`` to ``SCRAMBLE_MAP3``
     - RW-idle
     - Word ``j`` holds the source bits of physical address bits ``6j`` to
       ``6j+5``, 5 bits each at ``[5m+4:5m]`` for bit ``6j+m``. Reset value:
       the identity map (0x0A418820, 0x16A4A0E6, 0x2307B9AC, 0x2F6AD272)
   * - 0x06
     - ``GEOMETRY``
     - RW-idle
     - ``[15:0]`` ``ROW_LAST``, ``[23:16]`` ``COL_LAST``, ``[27:24]``
       ``BANK_LAST``
   * - 0x07
     - ``TIMING``
     - RW-idle
     - ``[7:0]`` ``T_RCD``, ``[15:8]`` ``T_RP``, ``[23:16]`` ``T_RDPRE``,
       ``[31:24]`` ``T_WRPRE``, all in ``core_clk`` cycles
   * - 0x08
     - ``MAX_LATENCY``
     - RW-idle
     - ``[11:0]`` longest response latency in ``core_clk`` cycles. Reset value
       0xFFF
   * - 0x09
     - ``TABLE_LAST``
     - RW-idle
     - ``[4:0]`` index of the last table entry of the program
   * - 0x0A
     - ``SEQ_BASE``
     - RW-idle
     - ``[31:0]`` sequence number of the first read of a run, for a program
       that continues an earlier one
   * - 0x0B
     - ``CONTROL``
     - WO
     - ``[0]`` start, ``[1]`` abort. Reads 0. With both bits set, only the abort
       acts
   * - 0x10
     - ``SITE_STATUS``
     - RO
     - ``[0]`` busy, ``[1]`` done, ``[2]`` draining, ``[3]`` error
   * - 0x11
     - ``READS``
     - RO
     - ``[31:0]`` read commands issued since the last start
   * - 0x12
     - ``RECORDS``
     - RO
     - ``[31:0]`` fail records that have left the site since the last start
   * - 0x13
     - ``PROTO_ERRORS``
     - RO
     - ``[15:0]`` responses dropped because their tag was not outstanding,
       saturating
   * - 0x14
     - ``UNCHECKED``
     - RO
     - ``[15:0]`` reads retired as unchecked, saturating
   * - 0x15
     - ``LOST``
     - RO
     - ``[15:0]`` reads retired as lost, saturating
   * - 0x40 + i
     - ``TABLE[i]``
     - RW-idle
     - Table entry ``i``, for ``i`` below ``TABLE_DEPTH``

A site is busy from an accepted start until its run has ended, and from an
abort or a core reset until its drain has ended. After an abort during a fail
record, ``busy`` stays 1 until that record has left the site, even when the
drain has ended earlier. ``SITE_STATUS.draining`` is 1 for the drain's length
only. ``done`` rises when a run ends normally and falls at the
next start. ``error`` is 1 while ``PROTO_ERRORS`` is not 0. A start clears the
counters. The counters and ``error`` are registered behind the events that
they count, so a count reaches its register up to three ``core_clk`` cycles
after the response, command or record at the site's ports.

Table entries
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - ``[1:0]``
     - ``op_a``
     - 0 none, 1 read, 2 write, 3 none
   * - ``[2]``
     - ``pol_a``
     - data polarity of ``op_a``
   * - ``[4:3]``
     - ``op_b``
     - as ``op_a``
   * - ``[5]``
     - ``pol_b``
     - data polarity of ``op_b``
   * - ``[6]``
     - ``down``
     - 0 ascending, 1 descending addresses
   * - ``[7]``
     - ``order``
     - 0 bank fastest, then column, then row (bank-interleaved); 1 column
       fastest, then row, then bank (one bank at a time)
   * - ``[10:8]``
     - ``data``
     - 0 solid, 1 checkerboard, 2 row stripe, 3 column stripe, 4 address in
       data, 5 to 7 solid
   * - ``[15:11]``
     - reserved
     - not stored, read as 0
   * - ``[31:16]``
     - ``mask``
     - byte mask, bit ``i`` for data bits ``8i+7:8i``. Reads compare and
       writes write only the bytes whose bit is 1

Site operation
--------------

A run executes table entries 0 to ``TABLE_LAST`` in order. An entry visits
every logical address of the geometry, rows 0 to ``ROW_LAST``, columns 0 to
``COL_LAST`` and banks 0 to ``BANK_LAST``, in the order that ``order`` and
``down`` give. Descending order runs each counter from its last value down to
0. At each address the site issues ``op_a`` and then ``op_b``, leaving out an
operation that is none. An entry whose two operations are none issues
nothing.

Both orders visit all the columns of one row of one bank before that bank
moves to its next row. The last command of such a visit, which is the last
operation at the last column visited, uses auto-precharge (``RDA`` or
``WRA``). Every visit therefore starts with an activate and ends with the bank
closed, and every bank is closed when an entry ends.

Data
~~~~

The data of an operation at logical row ``r``, column ``c`` and bank ``b``,
with polarity ``p``, is built from the pattern ``P = PATTERN`` as follows.

.. list-table::
   :header-rows: 1

   * - ``data``
     - 128-bit word before polarity
   * - solid
     - ``{4{P}}``
   * - checkerboard
     - ``{4{P}} ^ {128{r[0] ^ c[0]}}``
   * - row stripe
     - ``{4{P}} ^ {128{r[0]}}``
   * - column stripe
     - ``{4{P}} ^ {128{c[0]}}``
   * - address in data
     - ``{4{P}} ^ {4{4'h0, b[3:0], r[15:0], c[7:0]}}``

The word is then inverted when ``p`` is 1. A write sends this word. A read
expects it.

Address scrambler
~~~~~~~~~~~~~~~~~

The logical address is ``A = {r[15:0], c[7:0]}``. Physical address bit ``i``
is ``A[s] ^ SCRAMBLE_KEY[i]``, where ``s`` is the 5-bit source field of bit
``i`` in ``SCRAMBLE_MAP``. A source value of 24 or more gives 0 before the key.
The physical row is bits 23:8 and the physical column bits 7:0. The bank is
not scrambled. The map must send row bits to row bits and column bits to
column bits. Otherwise one logical row spans several physical rows, and the
commands are illegal for the device. The site does not check this.

Command port
------------

.. list-table::
   :header-rows: 1

   * - Site port
     - Top port
     - Width
     - Description
   * - ``cmd_valid``
     - ``sitek_cmd_valid``
     - 1
     - A command is present in this cycle
   * - ``cmd_op``
     - ``sitek_cmd_op``
     - 3
     - Command code, see below
   * - ``cmd_bank``
     - ``sitek_cmd_bank``
     - 4
     - Bank
   * - ``cmd_addr``
     - ``sitek_cmd_addr``
     - 24
     - Physical address, row in bits 23:8
   * - ``cmd_data``
     - ``sitek_cmd_data``
     - 128
     - Write data
   * - ``cmd_mask``
     - ``sitek_cmd_mask``
     - 16
     - Byte mask of the entry
   * - ``cmd_tag``
     - ``sitek_cmd_tag``
     - 8
     - Tag of a read

Commands are valid-only words with no back-pressure, one cycle each, at most
one a cycle. While ``cmd_valid`` is 0, every other command field is 0.

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - Command
     - Fields used (others 0)
   * - 1
     - ``ACT`` activate
     - ``cmd_bank``, ``cmd_addr[23:8]`` row
   * - 2
     - ``RD`` read
     - ``cmd_bank``, ``cmd_addr``, ``cmd_mask``, ``cmd_tag``
   * - 3
     - ``RDA`` read with auto-precharge
     - as ``RD``
   * - 4
     - ``WR`` write
     - ``cmd_bank``, ``cmd_addr``, ``cmd_data``, ``cmd_mask``
   * - 5
     - ``WRA`` write with auto-precharge
     - as ``WR``
   * - 7
     - ``PREA`` precharge all banks
     - none

Codes 0 and 6 are never sent.

A site alternates issue cycles and response cycles. Reads and writes leave in
issue cycles, and activates and precharges in response cycles, so commands
are at least two cycles apart within each kind. A bank-interleaved program
keeps one read or write in every issue cycle, including across row changes.

Device timing
~~~~~~~~~~~~~

The site keeps one timer per bank and sends only commands that meet these
rules, in ``core_clk`` cycles between the cycles in which the commands are on
the port.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Rule
   * - ``ACT`` to bank ``b``
     - ``RD``, ``RDA``, ``WR``, ``WRA`` to bank ``b``
     - at least ``T_RCD``, same row only
   * - ``RDA`` to bank ``b``
     - ``ACT`` to bank ``b``
     - at least ``T_RDPRE``
   * - ``WRA`` to bank ``b``
     - ``ACT`` to bank ``b``
     - at least ``T_WRPRE``
   * - ``PREA``
     - any ``ACT``
     - at least ``T_RP``
   * - any command
     - ``PREA``
     - at least 256
   * - closed bank
     - ``ACT`` only
     -
   * - open bank
     - no ``ACT``
     -

``T_RDPRE`` and ``T_WRPRE`` count from the auto-precharge command to the next
activate of that bank, so you include the device's read-to-precharge or
write-recovery time, its precharge time and any wait for its active time in
them. The timers keep counting between runs, so a new run meets these rules
against the end of the previous one. Each timer counts down the ``TIMING``
value that was in force when its command loaded it, so a new value takes
effect at each bank's next command.

Tags
~~~~

Every read carries a tag. A run starts at tag 0 and takes tags in order, modulo
256. A tag is free again only when its read has retired. When all 256 tags are
in use, the site stops issuing until the oldest read retires.

Response port
-------------

.. list-table::
   :header-rows: 1

   * - Site port
     - Top port
     - Width
     - Description
   * - ``rsp_valid``
     - ``sitek_rsp_valid``
     - 1
     - A response is present in this cycle
   * - ``rsp_tag``
     - ``sitek_rsp_tag``
     - 8
     - Tag of the read
   * - ``rsp_data``
     - ``sitek_rsp_data``
     - 128
     - Read data

The formatter returns one response for each read, in any order, with no
back-pressure. The response latency ``L`` of a read counts the ``core_clk``
edges from the edge at which the read command is sampled on the command port
to the edge at which its response is sampled on the response port. The
formatter keeps ``4 <= L <= MAX_LATENCY`` and sends at most one response in
any two consecutive cycles. The site handles responses that break the second
rule as described below. ``rsp_tag`` and ``rsp_data`` are ignored while
``rsp_valid`` is 0.

Matching and retire
~~~~~~~~~~~~~~~~~~~

A response is matched against the outstanding reads. If its tag is not
outstanding, it is dropped and ``PROTO_ERRORS`` counts it. Otherwise its data
is compared with the expected data of the read, and the read can retire. The
outstanding bit of a tag is clear at most 6 cycles after its response is on
the port.

Every response waits for a comparison slot in a two-entry queue, also one
whose tag is not outstanding. That one leaves the queue in its turn without a
comparison, so it can still take the place of a later response. A response
that arrives while two earlier ones are waiting and neither leaves the queue in
that cycle is not compared, and its read retires as unchecked. A response for
an outstanding tag is never dropped. Responses that keep the formatter's rule
are never unchecked, and the first three responses of a burst in consecutive
cycles that finds the queue empty are always compared or dropped. Which of the
later ones are unchecked depends on the phase at which the burst starts.

Reads retire in tag order. Each retired read takes the next sequence number,
starting at ``SEQ_BASE`` and counting modulo 2^32. A read retires with a fail
record when one of these is true.

* A compared bit that its byte mask selects differs from the expected data.
* Its response found the queue full (unchecked).
* It is still outstanding after it has been the oldest unretired read for
  ``MAX_LATENCY + 16`` cycles (lost). A response that arrives for it later is
  dropped as a protocol error.

A read without such a condition retires without a record. A differing bit in
a byte that the mask leaves out is not reported.

When the sequence count wraps from 0xFFFFFFFF to 0, the site sends a wrap
marker record when the read numbered 0xFFFFFFFF retires, whether or not any
read near the wrap fails. It comes after that read's record and ahead of every
later one, so that you can extend the numbers beyond 32 bits. ``RECORDS``
counts the marker.

Fail stream
-----------

.. list-table::
   :header-rows: 1

   * - Top port
     - Site port
     - Width
     - Direction
     - Description
   * - ``fail_valid``
     - ``fail_valid``
     - 1
     - out
     - A beat is present
   * - ``fail_data``
     - ``fail_data``
     - 64
     - out
     - Beat data
   * - ``fail_last``
     - ``fail_last``
     - 1
     - out
     - Last beat of a record
   * - ``fail_ready``
     - ``fail_ready``
     - 1
     - in
     - The receiver takes the beat

A beat moves in a cycle in which ``fail_valid`` and ``fail_ready`` are both 1.
Once ``fail_valid`` is 1 it stays 1, with ``fail_data`` and ``fail_last``
unchanged, until the beat moves. ``fail_ready`` may be held low for as long as
you like. Retire then stalls, the site stops issuing once its tags are used
up, and nothing is lost.

A record is three beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0, header
     - ``[63:32]``
     - sequence number of the read
   * -
     - ``[31:8]``
     - physical address of the read
   * -
     - ``[7:4]``
     - bank
   * -
     - ``[3:2]``
     - site number (0 at the site's own port, set by the top)
   * -
     - ``[1]``
     - unchecked
   * -
     - ``[0]``
     - lost
   * - 1
     - ``[63:0]``
     - fail bitmap, bits 63:0
   * - 2, ``fail_last``
     - ``[63:0]``
     - fail bitmap, bits 127:64

The bitmap has a 1 for each data bit that differs and that the byte mask
selects. It is 0 in an unchecked or lost record. A wrap marker has both the
unchecked and the lost bit set, a sequence number of 0, address and bank 0,
and a zero bitmap.

The top merges the sites' records round-robin between whole records. After a
record of site ``k``, the next record comes from the first of sites ``k+1``,
``k+2``, ``k+3`` and ``k`` (modulo 4) that has one waiting. The records of
one site stay in their order. Which site goes first after reset is free.

Starting and stopping a run
---------------------------

1. Write the site's configuration and table while it is idle.
2. Write ``CONTROL.start``. The site becomes busy and begins the program.
3. The run ends when every entry has been issued, every read has retired and
   every record has left the site. ``busy`` falls and ``done`` rises.

An abort stops issue within two cycles of reaching the site and discards the
reads that have not retired, without records, except that a record whose
header has already been offered on the site's fail port completes through its
last beat. The site then drains. Starting again is refused until the drain has
ended. ``LOST`` and ``UNCHECKED`` count a read when retire takes it, which can
be long before its record is offered while ``fail_ready`` is low. After an
abort they can therefore count reads whose records the abort discarded.

Drain
~~~~~

After an abort or a core reset, the site drops every response without counting
it, refuses a start, and closes all banks.

* After an abort the drain lasts ``MAX_LATENCY + 16`` cycles, and at least 512.
* After a core reset it lasts 4,111 cycles (0xFFF + 16), because the reset has
  returned ``MAX_LATENCY`` to its reset value and the latency in force before
  the reset is unknown.
* In the first response cycle at or after cycle 256 of the drain, the site
  sends ``PREA``. Cycle 256 lies past the longest timer value, so the
  precharge meets every rule against the commands before the drain.

A response that arrives after the drain for a tag that is not outstanding is a
protocol error as usual. At the end of the drain no tag is outstanding and the
next run starts at tag 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to a configuration or table register of a busy site
     - Refused with ``reg_err``, no effect
   * - Start of a busy or draining site
     - Refused with ``reg_err``, no effect
   * - Abort of an idle site
     - Accepted, no effect
   * - Start and abort in one write
     - Abort only, accepted whether the site is busy or idle
   * - Response for a tag that is not outstanding
     - Dropped, ``PROTO_ERRORS`` counts it, ``error`` rises
   * - Two responses for one tag
     - The first is matched, the second is a protocol error unless the tag has
       been reissued in between, which the latency rule rules out
   * - Responses in consecutive cycles
     - Queued. A response that finds two waiting is unchecked
   * - Response during a drain
     - Dropped, not counted
   * - Response on the port up to 3 cycles before the read command that
       takes its tag
     - May be matched to that read, whose own response then counts as a
       protocol error. The formatter never sends a response before its
       command
   * - Abort during a drain
     - The drain restarts and never ends earlier than the drain already
       running
   * - Response that never comes
     - The read retires as lost
   * - Response at exactly ``MAX_LATENCY``
     - Matched normally
   * - ``fail_ready`` held low
     - Retire stalls, then issue stops. Register accesses still work
   * - Abort during a fail record of that site
     - The record completes. The merger and the other sites are not disturbed
   * - ``TABLE_LAST`` at or above ``TABLE_DEPTH``
     - Refused with ``reg_err``
   * - Table address at or above ``TABLE_DEPTH``
     - Refused with ``reg_err``
   * - ``regport_rst_n`` alone during an access
     - The access takes effect once or not at all. No answer is given for it.
       The register bank is not reset
   * - ``core_rst_n`` alone during an access
     - Answered with the true result if the access completed before the reset,
       otherwise with ``reg_err``. The register bank is reset
   * - Request while the core is in reset
     - Answered with ``reg_err``. The register side sees ``core_rst_n`` up to
       3 ``regport_clk`` cycles late, so a request in the last cycles of a core
       reset may be performed once the core leaves reset instead
   * - Request in the first cycle after ``regport_rst_n`` ends
     - Accepted and answered, after any access cut by the reset has finished
       its handshake
   * - Request in the first cycle after ``core_rst_n`` ends
     - Answered with ``reg_err`` if the register side has not yet seen the
       core leave reset (up to 3 ``regport_clk`` cycles), otherwise performed
   * - Response in the first cycle after ``core_rst_n`` ends
     - Dropped, because the drain has begun
   * - ``core_rst_n`` during a fail record
     - The fail stream stops at once. You discard the incomplete record
   * - Both resets together
     - Every register is reset, and the first request after both have ended is
       handled as after each reset alone

Site partition ports
--------------------

The site has the command and response ports above on its south edge, without
the ``sitek_`` prefix, and these on its north edge. ``core_rst_n`` at the site
is the top's synchronized core reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``core_clk``, ``core_rst_n``
     - 1, 1
     - in
     - Clock and synchronized reset
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - Test control
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - Scan chains
   * - ``fail_valid``, ``fail_data``, ``fail_last``, ``fail_ready``
     - 1, 64, 1, 1
     - out, out, out, in
     - The site's fail stream, with the site number bits at 0
   * - ``cfg_pattern``, ``cfg_scramble_key``, ``cfg_scramble_map``
     - 32, 24, 120
     - in
     - ``PATTERN``, ``SCRAMBLE_KEY``, ``SCRAMBLE_MAP0`` to ``3`` (bit ``i``'s
       source at ``[5i+4:5i]``)
   * - ``cfg_row_last``, ``cfg_col_last``, ``cfg_bank_last``
     - 16, 8, 4
     - in
     - ``GEOMETRY``
   * - ``cfg_t_rcd``, ``cfg_t_rp``, ``cfg_t_rdpre``, ``cfg_t_wrpre``
     - 8 each
     - in
     - ``TIMING``
   * - ``cfg_max_latency``, ``cfg_table_last``, ``cfg_seq_base``
     - 12, 5, 32
     - in
     - ``MAX_LATENCY``, ``TABLE_LAST``, ``SEQ_BASE``
   * - ``tbl_index``
     - 5
     - out
     - Table entry wanted, from a register
   * - ``tbl_entry``
     - 32
     - in
     - ``TABLE[tbl_index]``, from a register, 2 cycles after ``tbl_index``
       changes. 0 for an index at or above ``TABLE_DEPTH``
   * - ``ctl_start``, ``ctl_abort``
     - 1, 1
     - in
     - One-cycle pulses of an accepted start and of an abort
   * - ``sts_busy``, ``sts_done``, ``sts_draining``, ``sts_error``
     - 1 each
     - out
     - ``SITE_STATUS``
   * - ``sts_reads``, ``sts_records``
     - 32, 32
     - out
     - ``READS``, ``RECORDS``
   * - ``sts_proto_errors``, ``sts_unchecked``, ``sts_lost``
     - 16 each
     - out
     - ``PROTO_ERRORS``, ``UNCHECKED``, ``LOST``

The top raises ``ctl_start`` only for an idle site. It drives the ``cfg_``
wires from the RW-idle registers, so they are stable whenever ``sts_busy`` is
1.
