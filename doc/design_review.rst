Design review
=============

The plan was read against the requirements, apart from its writing, and
concrete cases were worked through it; each fault that a case could show is
entered here. The plan was fixed for each of them before the RTL was written.
A second reading of the plan then found six more cases, entered here as S1 to
S6, and the layout of both levels found cases L1 and L2. Each row names the testbench
run, check or layout run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Retire read two SRAMs for every tag, so it ran only at the issue rate.
       One failing row of 64 reads stalled it for 64 cycles, the backlog never
       cleared and the read rate fell to 8,447 Mb/s.
     - A difference flag per tag. A clean tag retires in one cycle without an
       SRAM access, so retire runs at twice the issue rate.
     - bench run ``test=workload`` (periodic failing rows on one site, figure
       ``read_mbps`` held at 8,500 or more)
   * - R2
     - medium
     - The address-and-mask word had room for a 4-bit element index only, so
       at a table depth of 32 a fail in element 20 was reported as element 4.
     - No element index is stored. The record carries the read's sequence
       number, counted in order at retire.
     - bench run ``test=table_depth``, at the delivered ``TABLE_DEPTH`` of 8
       (a fail in the last element, checked by sequence number). A depth of
       32 is not built, so the case of element 20 is not run
   * - R3
     - medium
     - With activates and precharges only in response cycles, 16 banks with 32
       reads a row needed 32 row commands in 31 response cycles and lost one
       read slot in 513.
     - The last access to a row uses auto-precharge, and each bank's activate
       is issued ahead inside its own window.
     - bench runs ``test=workload`` and ``test=bank_rows``
   * - R4
     - high
     - Two responses in consecutive cycles left one without an expected-data
       read slot. Dropping it retired a stale reorder-buffer word, and keeping
       its bit set hung retire.
     - A two-entry response queue. A response that finds it full is marked
       unchecked, never dropped. A read with no response retires as lost.
     - bench run ``test=protocol``
   * - R5
     - high
     - After a core reset or an abort, late responses of the earlier run met
       reissued tags and were compared with the new expected data.
     - A drain after each core reset and abort, during which responses are
       dropped and a start is refused.
     - bench run ``test=resets``
   * - R6
     - high
     - The spine carried up to 650 north-south wires against 449 Metal4
       tracks.
     - Address generator, scrambler, table prefetch, sequencer, tag flags and
       retire sit in the north band beside the ``cfg_`` and ``tbl_`` pins.
     - global routing of the site in run r8 (overflow 20,687 to 0, with the
       congestion by band in its record), and the band checks of
       ``scripts/check_floorplan.tcl``, whose spine check still fails (439
       crossing nets for 340) and is listed as open
   * - R7
     - medium
     - A register-port reset in mid-transfer cleared the held address and data
       while the core side sampled them, so a mixed write could reach a
       running site.
     - The register side's holding registers are not reset by
       ``regport_rst_n``.
     - bench run ``test=reset_min`` (the reset in each cycle of a transfer)
   * - R8
     - medium
     - The top's rails and TopMetal2 both ran east to west, so the strip cells
       had no via path to the supply.
     - Vertical Metal4 straps over both strips, stacked up to TopMetal2.
     - top floorplan run and its grid check; ``signoff`` grid passes at the
       top in run r9, and ir waits for the partition's GDS
   * - S1
     - high
     - An abort or a core reset left rows open, and the next run activated a
       bank whose row was still open.
     - The drain sends ``PREA`` once 256 cycles have passed, which is beyond
       every timer value, and a start is refused until the drain ends.
     - bench run ``test=resets`` (the formatter model checks the bank state
       of every activate)
   * - S2
     - high
     - The drain after a core reset used ``MAX_LATENCY``, which the same reset
       had returned to its reset value, so late responses of the old run met
       reissued tags.
     - After a core reset the drain lasts for the largest latency that the
       register can hold (4,111 cycles in all).
     - bench run ``test=resets`` (long latency, reads in flight, restart
       without false fails)
   * - S3
     - high
     - An abort in the middle of a fail record could leave the merger waiting
       for beats that never came, which stopped all four sites.
     - A record whose header has been offered completes through its last
       beat. The site stays busy until it has, so a start is refused.
     - bench run ``test=resets`` (abort during a record)
   * - S4
     - medium
     - The lost timeout ignored the command and response pipelines, so a tag
       could be freed and reissued just before its legal response arrived.
     - Latency is defined from port to port, and a read is lost only after it
       has been the oldest outstanding read for ``MAX_LATENCY + 16`` cycles.
     - bench run ``test=protocol`` (a response at exactly ``MAX_LATENCY``)
   * - S5
     - medium
     - The 32-bit sequence number wraps in a long program, so a fail in
       element 16 could carry the same number as one in element 0.
     - A wrap marker record in order at each wrap, and ``SEQ_BASE`` to start
       a run at any number.
     - bench run ``test=table_depth`` (``SEQ_BASE`` just below the wrap)
   * - S6
     - medium
     - A core reset during a register read cleared the returned data after the
       acknowledge had been raised, so the host could get zero without
       ``reg_err``.
     - The core side's read-data and error registers are not reset. They are
       loaded before the acknowledge rises and held until the next request.
     - bench run ``test=reset_min`` (core reset in each cycle of a read)
   * - L1
     - high
     - Supply shapes blocked reserved Metal5 tracks, which the rules report did
       not count. In the site, the rails in every fourth row (y a multiple of
       15.12 um) lie on a reserved track, and their via stacks up to TopMetal1
       put Metal5 on it (873 stacks in run r12). The stacks of the other net
       came within 0.01 um of a track, below the 0.21 um Metal5 spacing that
       the bus wire needs. At the top, every stack from Metal4 up to TopMetal2
       had 2.6 um of Metal5 across a track (1,632 stacks in run r12).
     - The rules report counts supply shapes on reserved tracks beside signal
       shapes, and fails on either. In the site, the Metal5 part of each stack
       that comes within spacing of a track is moved to the middle of its gap
       between two tracks and joined to the rail's stack by a short Metal4
       bridge, so every rail keeps its own stack. At the top, the stacks up to
       TopMetal2 have one row of cuts, which leaves 0.62 um of Metal5 between
       two tracks.
     - rules report of both levels in runs r13 and r14 (0 supply shapes on
       reserved tracks at both levels), ``make check-rules-fails`` (a supply
       strap on a track), ``signoff`` grid, ir and drc of both levels in run
       r14. The hand-off's list of blocked tracks in run r14 named 6 places at
       the top where a stack's Metal5 stood 0.07 or 0.11 um from a track's
       wire, which the rules report does not count; the top's grid now moves
       those stacks too, and in run r15 the list reads 0 at both levels. The
       three moved ``VDD`` stacks on the south edge broke the TopMetal1
       width rule (``signoff`` drc of the top in run r15); the grid step now
       covers each moved TopMetal1 pad and the TopVia2 pad it met with one
       rectangle, and ``signoff`` drc passed the top in the release run r16,
       whose list of blocked tracks reads 0 at both levels
   * - L2
     - high
     - Gates at the top that a partition output drives broke the antenna
       rule in the merged layout, unseen by the flow's check, the kit's deck
       and ``signoff``: the partition's abstract carries no antenna values,
       so the top takes the partition's pin for the driver, while inside the
       partition the net reaches its driver only through higher metal. A
       stricter copy of the kit's deck read 107 of the top's output buffers
       at 252 to 1,132 against 200 in run r14.
     - Before global routing the top places an antenna diode beside each of
       its gates that a partition output drives, as it already did outside
       each partition input (``top_antennas.tcl``).
     - the stricter deck on the release tops through the ECO stage (trial
       t18 for run r15, trial t19 for the release run r16, the same result):
       2 signal gates left above 220, ``output1015`` at 720.8 and
       ``output1380`` at 345.4 on Metal2, whose diodes the router joined
       through Metal3. The antenna ECO after release 1.0 (``eco/``) joins
       each diode to its gate's wire by a Metal2 jumper; on the ECO's top
       ``make check-antenna-strict`` names neither gate and passes (trial
       t22, run record "Runs t20 to t24: the antenna ECO's development"),
       and again in release 1.1's release run r17 on the ECO's merged top
       (run record "Run r17: release 1.1"): no signal gate above 220, 6
       places between 200 and 220 listed, worst signal gate 202.2

Budgets that held
-----------------

These were recomputed in the reading and found to hold: the SRAM area of a site
(443,572 um2), the site core at 52% utilization (1.51 mm2), the die at 2.4:1
(7.21 mm2), the 321 south-edge pins of a site on 1,000 um, the SRAM read path
(about 6.2 ns of 7.518 ns with derate, uncertainty and setup), the top clock
trunk (about 1.5 ns of its 2.6 ns share), the site clock tree rooted in the
spine (within 2.3 ns), the top's share of the IR drop and the SRAM input hold
time at the slow corner.

Not reached by the review were the reset synchronizer and scan-mode entry
details, the number of hold buffers, and the utilization of the north strip
at a table depth of 32.
