Verification
============

The top testbench ``alanya_stx_tb`` checks ``alanya_stx`` at its ports
against the Alanya-STX interface. It was written from that specification and
the design review, without the RTL. It drives the register port as a host,
answers each site's command port with a model of the pin formatter and the
memory device, and takes the fail stream as the receiver. A reference model of
the site predicts every read and write command and every fail record, and a
checker of the fail merger follows the records of the four sites.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/alanya_stx_tb.sv``
     - Clocks, resets, register host, ``fail_ready`` driver, the runs
   * - ``tb/stx_site_model.sv``
     - Package with the register map, the expansion of a table into commands,
       the data generator and scrambler, and the record check of a run
   * - ``tb/stx_formatter_model.sv``
     - Formatter and device of one site, instantiated four times
   * - ``tb/stx_merger_model.sv``
     - Checker of the fail stream and of the round-robin merger
   * - ``tb/run_bench.sh``
     - Builds the testbench with Verilator and runs every run
   * - ``tb/cells/sg13g2_slgcp_1.v``
     - Model of the clock gate cell for own simulations

Run every run, or some of them, from the project's root:

.. code-block:: sh

   tb/run_bench.sh
   tb/run_bench.sh march resets

The script uses the SRAM models of the PDK with ``FUNCTIONAL`` defined and
builds in ``build/bench/verilator``, with 3 compile threads unless
``BENCH_THREADS`` says otherwise. Each run is started as
``+test=NAME +period_ns=7.518`` and passes when its last line, before
Verilator's own closing report, is ``BENCH PASS``. The first failed check
prints ``BENCH FAIL`` with the time, site and cycle, raises ``$error`` and
ends the run. A watchdog ends any run after 3 ms of simulated time.

Checks in every run
-------------------

Command port
~~~~~~~~~~~~

The formatter model samples each site's command port at every rising edge of
``core_clk`` from the first core reset on. It checks these rules.

* Every field is 0 while ``cmd_valid`` is 0, and codes 0 and 6 are never
  sent.
* ``ACT`` goes only to a closed bank, at least ``T_RDPRE`` after an ``RDA``
  and ``T_WRPRE`` after a ``WRA`` to that bank, and ``T_RP`` after ``PREA``.
  Its column bits, data, mask and tag are 0.
* ``RD``, ``RDA``, ``WR`` and ``WRA`` go only to an open bank with the same
  row, at least ``T_RCD`` after its ``ACT``. A read has ``cmd_data`` 0 and a
  write ``cmd_tag`` 0.
* ``PREA`` comes at least 256 cycles after the previous command, only during a
  drain, and with all other fields 0.
* Reads and writes use one phase and ``ACT`` and ``PREA`` the other, from the
  core reset on.

Each read and write is compared in order with the reference model (code,
bank, physical address, mask, and write data). The n-th read of a run carries
tag n modulo 256, and a tag is never issued again while the read that held it
is still unanswered. ``ACT`` and ``PREA`` are free within the rules above. The
device keeps a memory per bank and address, writes only the bytes that the
mask selects, and reads a location never written as a fixed pattern, or in the
workload as the expected data.

Responses
~~~~~~~~~

The formatter answers each read once, at a latency between 4 and
``MAX_LATENCY`` drawn for the run (random, fixed, or only the two extremes),
in any order and never in two consecutive cycles. Responses follow a grid of
one parity, chosen at random for each site, and are scheduled earliest
deadline first, so no read misses its deadline. The data is the device's word
with the bits flipped that the run injects. The run can also hold a read back
forever, or take over the response port with a script that sends responses
in consecutive cycles and responses for tags that are not outstanding. While
``rsp_valid`` is 0 the tag and data carry random values.

The formatter follows the site's two-entry response queue. Every response
takes a place, whatever its tag, and a compare slot comes in every second
cycle. A response that finds two places taken is unchecked. The slot falls
either in the issue cycles or between them, as seen at the ports. Both
choices are followed, and the first record that tells them apart fixes the
choice for the rest of the run on every site, so each later read must retire
exactly checked or exactly unchecked. The queue is not followed from a core
reset until the first command and a gap of 4 cycles without a response.

To measure the end of a drain, the formatter sends a response for a tag that
is not outstanding in every cycle of a window of 25 cycles around the
expected end. The site drops the responses before the end without a count,
so ``PROTO_ERRORS`` gives the first cycle after the drain as seen at the
response port.

Fail records
~~~~~~~~~~~~

The merger checker holds every beat that is not taken and flags any change
of ``fail_valid``, ``fail_data`` or ``fail_last`` before it moves. It checks
that ``fail_last`` marks exactly the third beat. A record goes to the site
named in its header and must be the next record that the site owes, with its
sequence number, physical address, bank, flags and bitmap. A read owes a
record when a bit that its mask selects differs, when it was held back (lost),
or when its response found the queue full (unchecked). The wrap marker
is owed before the first read numbered 0. At the end of each run no record may
be missing, and ``READS``, ``RECORDS``, ``PROTO_ERRORS``, ``UNCHECKED``,
``LOST`` and ``SITE_STATUS`` must match the model.

When a record is first offered, the checker looks at the sites between the
previous record's site and this one in round-robin order. If one of them had
a record surely waiting when the previous record was first offered, the
rotation was broken. The checker counts the decisions in which another site
was surely waiting, and ``backpressure`` needs at least 60 of them.

Register port
~~~~~~~~~~~~~

The host drives a request for one cycle and random values on ``reg_we``,
``reg_addr`` and ``reg_wdata`` between requests. The monitor checks that
``reg_ack`` is one cycle long, comes only for a pending request and within 20
``regport_clk`` cycles, and that ``reg_err`` and ``reg_rdata`` are 0 outside
``reg_ack``. ``reg_rdata`` must be 0 on writes and on refused accesses.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
     - Covers
   * - ``+test=workload``
     - All sites read 16 banks, 32 columns and 12 rows bank-interleaved
       (6,144 reads each) with random latency up to a ``MAX_LATENCY`` of 48.
       Site 1 fails columns 0 to 7 of every row, 1,536 records. Prints
       ``FIGURE read_mbps`` as the lowest site's rate over 8,192 cycles from its
       read 1,024, and fails below 8,500.
     - R1, R3, the throughput target, solid data (kinds 0, 5, 6 and 7)
   * - ``+test=march``
     - March C- on each site with its own geometry, order, data kind (address,
       checkerboard, row and column stripe), scrambler key and a map that
       keeps row and column bits apart (one with each source from 24 to 31 on
       a row bit). Byte
       masks on one element of three sites, fails injected in 12% of the
       reads, some only in bytes that the mask leaves out. ``fail_ready``
       drops in stretches of up to 300 cycles. Then every site runs eight
       short programs that write and read one address in each of its banks
       (site ``k`` has ``k+1``), with every address bit on a constant source
       from 24 to 31. Each site rotates the sources by one bit from program
       to program, so every physical address bit takes every constant source
       once, in the rows of its ``ACT`` commands and in the addresses of its
       reads, writes and records. On site 0 the last command is a read
       issued with no other read outstanding, and the run must not end
       before that read has retired.
     - Address scrambler, Data, Matching and retire, round-robin merge
   * - ``+test=backpressure``
     - 25% of the reads fail on every site. ``fail_ready`` is held low for
       2,000 cycles from the start, then held low for 32 to 48 cycles between
       6 to 9 cycles high for 4,000 cycles, toggled at random, held low for
       1,200 cycles, then held low in stretches. At the end of each long stall
       every site must have stopped issuing for 400 cycles, and no site may run
       more than 256 reads beyond its seventh unsent record. The short stalls
       leave records waiting at several sites, so the rotation is judged on
       about one record in six.
     - ``fail_ready`` held low, Tags, round-robin merge
   * - ``+test=registers``
     - Reset values of every register, read during the power-on drain. Writes
       refused during a drain, to a busy site's configuration and table, to
       read-only registers, to unmapped addresses, ``TABLE_LAST`` at
       ``TABLE_DEPTH`` or more, table addresses at ``TABLE_DEPTH``. Ones and
       random values written and read back. Start of a busy site, abort,
       drain timing, start and abort in one write to an idle site, abort of an
       idle site, counters after a run with a lost read, a start that clears
       counters and ``done``, ``error`` after a stray response, and a request
       while one is pending.
     - Register map, Where requests meet
   * - ``+test=protocol``
     - Site 0 gets two responses in consecutive cycles (both compared). Site
       1 gets eight in consecutive cycles, with the unchecked reads fixed by
       the queue. Site 2 gets a response for tag 200 and a second response for
       read 1 (``PROTO_ERRORS`` 2). Site 3 never gets read 3 (a lost record),
       then a late response for it. Then every site gets two bursts of nine
       responses, one starting in an issue cycle and one between, each
       followed closely by failing and clean reads, and one read that never
       comes among failing and clean reads. Each site must retire exactly six
       reads unchecked and one lost, and count the late response for the lost
       read. Then every site runs three laps of 256 reads. The first two laps
       are answered in consecutive cycles, one starting in an issue cycle and
       one between, so tags 3 to 255 must each retire unchecked exactly once.
       The third lap keeps the formatter's rule and must have no unchecked
       read. Last, all sites run with every response at exactly 64 cycles
       (``MAX_LATENCY``) or exactly 4.
     - R4, Matching and retire
   * - ``+test=resets``
     - A register-port reset during a write in mid-traffic, with a read in its
       first cycle after. An abort of site 2 while one of its records is half
       out, with reads outstanding at latencies of 450 and 600, late responses
       during the drain, starts until the first accepted one, and a stray
       response after the restart. Aborts of sites 0, 1 and 3 with reads in
       flight and ``MAX_LATENCY`` 100, 700 and 520. After each abort
       ``SITE_STATUS`` and ``STATUS`` show the drain, no read or write issues,
       ``READS`` stays at the count of the aborted run, the late responses are
       not counted, a start and a ``TIMING`` write are refused, and the drain
       probe finds its end. A core reset with ``MAX_LATENCY`` 3000 and reads in
       flight, a response and a read in the first cycle after it, a start at
       the end of its drain on site 0 and drain probes on the other sites.
       A core reset in mid-traffic with ``test_mode`` at 1, whose ``PREA``
       must come exactly 2 cycles earlier after the release than that of the
       core reset before it. Both resets together in mid-traffic. Each case
       ends with runs on every site.
     - R5, Drain, Starting and stopping a run, Where requests meet
   * - ``+test=reset_min``
     - Resets at their minimum length at random phases in random traffic. A
       register-port reset in each of the first 12 cycles of a write (the
       write takes effect or not, nothing else changes), a core reset alone
       and both together with an access in the first cycle after, and a core
       reset in each of the first 12 cycles of a read (true data or
       ``reg_err``). The run then goes on with the cuts of
       ``+test=regport_reset``.
     - R7, Minimum reset lengths
   * - ``+test=regport_reset``
     - Also the second half of ``+test=reset_min``, since sign-off takes at
       most twelve runs. A write to ``SCRATCH`` cut by a register-port reset of minimum length,
       45 times. The reset is asserted 0.9 ns after the first ``core_clk``
       edge that follows one of the first five ``regport_clk`` edges of the
       write (R0 to R4), and that core edge falls in each third of the
       ``core_clk`` period three times for each of these edges. In the first
       cycle of the reset the host makes a second write, to ``SCRATCH`` or
       to a site's ``PATTERN`` or table entry. After the release ``SCRATCH``
       must hold the cut write or its old value, the second write must have
       no effect, and neither write may be answered. The run prints how many
       cuts followed a core edge 5 ns or more after the ``regport_clk`` edge,
       and fails when one of the five edges has none.
     - R7, Where requests meet
   * - ``+test=table_depth``
     - Every table entry up to ``TABLE_DEPTH`` on all sites, entries without
       operations, op code 3, reads and writes in one entry, random reserved
       bits. Fails in the last element (and in element 21 at a depth above
       20), and around the wrap of ``SEQ_BASE`` values near 0xFFFFFFFF.
     - R2, Table entries, the wrap marker
   * - ``+test=bank_rows``
     - Each site runs 16 banks of 2 rows and 2 columns with its own timers
       (below): a write entry, a read entry and a read and write entry one
       bank at a time (order 1), then a bank-interleaved read entry. In the
       one-bank entries every read and write, and every ``ACT`` after an
       auto-precharge, must come in the earliest cycle that the timers and
       the phases allow. The interleaved entry must keep a read or write in
       every issue cycle. Then each site runs a program of one bank twice, and
       the first ``ACT`` of the second run must wait for the ``T_RDPRE`` of the
       last ``RDA`` of the first (181, 196, 213 and 250 cycles), to the cycle.
     - R3, Device timing

The timers of ``bank_rows`` mix odd and even values, values with bit 2 set
and values of 8 or more, so that a timer counts through every bit.

.. list-table::
   :header-rows: 1

   * - Site
     - ``T_RCD``
     - ``T_RDPRE``
     - ``T_WRPRE``
     - ``T_RP``
   * - 0
     - 1
     - 13
     - 22
     - 5
   * - 1
     - 2
     - 6
     - 9
     - 12
   * - 2
     - 7
     - 4
     - 3
     - 2
   * - 3
     - 5
     - 11
     - 15
     - 8

The set also repeats ``march``, ``backpressure`` and ``reset_min`` with
``+seed=2``, so that their random latencies, fails, programs and reset
phases differ. Name such a run ``march@2`` when you give it to
``tb/run_bench.sh``.

Readings of the interface
-------------------------

Where the Alanya-STX interface leaves a choice, the testbench takes the
reading below.

* A reset lasts at least 8 ``regport_clk`` cycles and 22 ``core_clk``
  cycles, which is 165.4 ns at the nominal clocks, and not the 160 ns stated
  with them. The minimum resets last the longer of the two.
* The wrap marker is sent at every wrap of the sequence count, whether or not
  the read numbered 0 fails. It comes after the records of reads numbered up
  to 0xFFFFFFFF and before those numbered from 0. ``RECORDS`` counts it, and
  ``UNCHECKED`` and ``LOST`` do not. A run that starts at ``SEQ_BASE`` 0 sends
  none.
* Issue and response cycles alternate without a break from the core reset on,
  across runs, aborts and drains.
* Every response takes a place in the response queue, whatever its tag, and
  a compare slot comes in every second cycle at a phase fixed against the
  issue cycles. A slot frees its place before a response in the same cycle
  is judged, since otherwise the third response of a burst could find the
  queue full. The phase is the one choice that the testbench learns.
* After an abort, at most two records of the aborted run may still come (the
  one that was under way and one whose header was offered at the site's port),
  and the one under way must complete.
* A site's next record counts as waiting at the merger 24 cycles after its
  previous record left the top and its read and all earlier reads were
  answered, plus 2 cycles for each read in between. The interface does not
  give this latency.
* The ``PREA`` of a drain comes within 256 and 272 cycles of the release of
  ``core_rst_n``, or of the access that aborted the site.
* The drain probe takes the ``PREA`` as cycle 256 or 257 of the drain. The
  first counted response must then come within 6 cycles of the drain length
  after the start that this gives, and every drain of a run must show the
  same offset within one cycle, whatever its length. The offset covers the
  latency of the two ports, and the cycle covers the phase of the ``PREA``.
* The site sends every command of a one-bank-at-a-time entry as early as the
  timers and the phases allow, except the first ``ACT`` of each bank, which
  it may place ahead. Likewise the first ``ACT`` of a run waits for the
  timers of the previous run and no longer.
* The refusal of ``TABLE_LAST`` compares the 5-bit field. The testbench
  writes only values that fit the field, and does not read back the reserved
  bits of table entries.
* Start and abort in one write is tested only on an idle site, where it is
  accepted and has no effect. On a busy site the interface allows both a
  refusal and an abort.
* The first cycle after a reset ends is the first rising edge of the clock of
  that side after the release at the port.
* A request that ``regport_clk`` samples while ``regport_rst_n`` is asserted
  is never performed and gets no answer, because a port in reset accepts no
  transfer.
* The two-stage synchronizer releases the flip-flops two ``core_clk`` edges
  after the release at the port. With ``test_mode`` at 1 they leave reset at
  the release itself, so everything that counts from the end of the reset,
  the ``PREA`` of the drain among it, comes exactly 2 cycles earlier.
  ``test_mode`` changes only while both resets are inactive and settled.

Results
-------

The figures below come from ``tb/run_bench.sh`` on the RTL as it stood when
this page was last updated, with Verilator 5.046 and the testbench compiled
without optimization. The last three runs repeat a run with ``+seed=2``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Fail records
     - Wall time (s)
   * - ``+test=workload``
     - pass, ``FIGURE read_mbps 8512``
     - 17,913
     - 1,536
     - 5.5
   * - ``+test=march``
     - pass
     - 20,009
     - 263
     - 1.6
   * - ``+test=backpressure``
     - pass
     - 16,644
     - 490
     - 1.6
   * - ``+test=registers``
     - pass
     - 15,354
     - 28
     - 1.3
   * - ``+test=protocol``
     - pass
     - 16,016
     - 1,419
     - 1.3
   * - ``+test=resets``
     - pass
     - 40,206
     - 1,108
     - 3.5
   * - ``+test=reset_min``
     - pass
     - 18,291
     - 50
     - 1.9
   * - ``+test=table_depth``
     - pass
     - 6,878
     - 17
     - 0.5
   * - ``+test=bank_rows``
     - pass
     - 10,552
     - 82
     - 1.0
   * - ``+test=march +seed=2``
     - pass
     - 20,201
     - 281
     - 1.8
   * - ``+test=backpressure +seed=2``
     - pass
     - 16,232
     - 489
     - 1.3
   * - ``+test=reset_min +seed=2``
     - pass
     - 18,177
     - 51
     - 1.7

The twelve runs took 23.1 s together at ``TABLE_DEPTH`` 8. In the workload
each site issued 4,096 reads in its window of 8,192 cycles, one read every
15.036 ns or 8,512.9 Mb/s, the most that alternating issue and response
cycles allow. In ``bank_rows`` every one-bank entry took exactly the model's
count (448, 288 and 576 cycles on site 0, for example), and the first ``ACT``
of each second run came 181, 197, 213 and 251 cycles after the last ``RDA``,
the earliest response cycles. Every drain probe in ``resets`` found the end 5
cycles before the drain length after the ``PREA``. The ``PREA`` came 262
cycles after the release of a synchronized core reset and 260 after one in
test mode. In ``protocol`` the compare slots fall in the issue cycles.
``backpressure`` judged 80 rotation decisions with several sites waiting (86
at ``+seed=2``). In ``reset_min`` 11 of the 12 cut writes took effect, and a
core reset during a read gave the true data 8 times and ``reg_err`` 4 times.

Coverage
~~~~~~~~

Line and branch coverage of the RTL over all twelve runs is measured by the
sign-off command:

.. code-block:: sh

   signoff run signoff/alanya_stx.toml --only coverage --out build/coverage

A module counts once, however many instances it has, and the bar is 90% of
its lines and of its branches, both arms of each ``if`` and ``?:`` and each
``case`` item.

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Share
   * - Lines
     - 1,024 of 1,024
     - 100%
   * - Branches
     - 463 of 463
     - 100%

These are the figures of the RTL of release 1.2, whose skid registers in
the fail merger load through clock gates and whose register port takes a
request made just after its reset through a second set of registers (1,030
lines and 462 branches in release 1.1).

No code is excluded, so ``signoff/alanya_stx.toml`` has no
``[[coverage.exclude]]`` entry. The test-mode arm of the reset synchronizers
is reached only by the core reset in test mode in ``resets``. Without it the
runs reach one branch fewer.

Not checked
-----------

The testbench does not check the scan ports or ``scan_en``, which are held at
0, and it sets ``test_mode`` to 1 only around one core reset in ``resets``.
It does not check the saturation of the 16-bit counters, ``fail_data`` while
``fail_valid`` is 0, or a reset shorter than the minimum.
The tag-to-outstanding-bit limit and the retire of clean tags within 2 cycles
are assertions of the RTL, not of the testbench.

The drain of site 2's abort in ``resets`` and the drains of ``registers``
are seen through register reads, which come about every 25 ``core_clk``
cycles. The drain probe measures the others within one cycle. The round-robin
check can judge only decisions in which another site surely had a record
waiting, which the short stalls of ``backpressure`` provide, while a
sustained rotation of four sites is too fast for the margin above.

``T_RP`` is never met at its minimum. A ``PREA`` is sent only at cycle 256 of
a drain that lasts at least 512 cycles, and no ``ACT`` can come before the
next start, so a ``T_RP`` of 255 or less always holds with room to spare.

A register of the bank state that a core reset fails to clear cannot be seen
at the ports. This holds for the open-bank flags and the bank timers. After
every core reset, even from a random start state, the drain issues nothing
until its ``PREA``, which closes every bank and loads every timer from
``T_RP``, and the reset has returned ``T_RP`` to 0. The mutants that remove
these resets therefore survive every test.
