Design review
=============

The plan was read against the requirements, apart from its writing, and
concrete cases were worked through it; each fault that a case could show is
entered here. The plan was fixed for each of them before the RTL was written.
A second reading of the plan then found six more cases, entered here as S1 to
S6, and the layout of both levels found cases L1 and L2. The plan of release
1.2, power recovery at 133 MHz, was read again in the same way and found cases
P1 to P5. Each row names the testbench run, check or layout run that covers
it.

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
       ``regport_rst_n``, and they load only for a request that the port
       accepts out of that reset, so a request made during the reset cannot
       change them while the core side may still capture them.
     - bench runs ``test=reset_min`` (the reset in each cycle of a transfer)
       and ``test=regport_reset`` (the reset just after the first core edge
       behind each of the first regport edges, with a write made inside the
       reset)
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
       through Metal3. The antenna ECO after release 1.0 (``eco/`` of
       commit 94f584f) joined each diode to its gate's wire by a Metal2
       jumper, and from release 1.2 the top's ECO stage draws it (P4); on the ECO's top
       ``make check-antenna-strict`` names neither gate and passes (trial
       t22, run record "Runs t20 to t24: the antenna ECO's development"),
       and again in release 1.1's release run r17 on the ECO's merged top
       (run record "Run r17: release 1.1"): no signal gate above 220, 6
       places between 200 and 220 listed, worst signal gate 202.2
   * - P1
     - high
     - A power trial judged at placement, or with release 1.1's activity,
       reads low: it has no clock tree, no hold buffers, no routed wire, and
       its new gated clock nets have no activity. Judged by setup alone, a
       trial can spend the thinnest margins of release 1.1 (skew 0.575 of
       0.8 ns across both levels, fast hold +0.025 ns) unseen.
     - Each trial is measured at the clock-tree stage beside release 1.1's
       own database of that stage, with the same tool and corner, and with
       the activity of the sign-off's simulation of the trial's own netlist.
       Each trial records fast hold, insertion delay and level skew beside
       setup. The flat skew and hold across both levels are judged on the
       release run's routed levels.
     - trials t25a to t27 (record "Runs t25 to t29: power trials of release
       1.2" and runs.csv): power of release 1.1 and of each trial at the
       clock-tree stage, setup, hold, insertion and skew; the flat figures
       come from ``check-flat-timing`` and ``check-clocks`` in the release
       run, which has not been made yet
   * - P2
     - medium
     - The partition's figure is that of ``u_site0``, whose reads never fail
       in the workload, and the top counts each copy with that figure. The
       fail path's power counts nowhere, and the top's own share could rise
       while the top's total still passes.
     - A separate goal on the top's own share, ``power_mw -
       macro_power_mw`` at most 27.0 mW, in the top's sign-off
       configuration. The integration notes say which copy and workload the
       figures come from.
     - the goal ``own_power_mw`` of ``signoff/alanya_stx.toml``, seen to
       fail on release 1.1's top (29.99 mW) with ``signoff run --only
       power,goals``; the power section of the integration notes
   * - P3
     - high
     - A clock gate that synthesis inserts has no test enable on ``scan_en``,
       so in shift mode a gate whose enable is low stops its flip-flops and
       breaks a chain. The scan and reset simulations take the gate's model
       from the testbench's cell model only.
     - Every new gate is an ``stx_gated_register`` or ``stx_clock_gate``
       with its test enable on ``scan_en``, as the register bank's are. The
       flow's synthesis inserts no gate of its own. Scan shift and reset
       simulations run on the first trial netlists.
     - ``check-scan`` and ``check-reset`` on the clock-tree netlists of
       trials t27 (partition) and t26b (top), and again in the release run
   * - P4
     - high
     - The power goal would go into ``signoff/alanya_stx.toml`` while ``make
       signoff`` judged release 1.1's antenna ECO configuration, whose
       frozen start would become the rebuilt top. The stricter deck's
       refusal case expected release 1.0's ``output1015`` above 220.
     - ``signoff/alanya_stx.toml`` signs the rebuilt top. The antenna ECO of
       release 1.1 and its configuration leave main (they stay at commits
       eff7cfd and 94f584f). The top's ECO stage draws a Metal2 jumper from
       each partition-driven gate whose Metal2 ratio would exceed 200 to its
       diode. The refusal case is a committed one-gate layout whose diode is
       joined only on Metal3.
     - ``make signoff`` and ``make handoff`` of the release run (not yet
       made); the jumper step on release 1.0's top (the same two jumpers as
       release 1.1's ECO, every wire equal); ``check-antenna-strict-fails``
       in CI
   * - P5
     - high
     - The release run in two passes overruns a working session, and the
       partition's ``--release`` run before its figures are committed fails
       ``record``, since power moves by far more than its 2% band; the
       top's ``--release`` run reads that run. The breakdown needs release
       1.1's databases, which a new machine does not have.
     - Pass 1 builds both levels and signs off the partition with
       ``--record``. Pass 2 signs off the top with ``--record`` and runs the
       own scripts. The recorded figures are committed before either
       ``--release`` run and ``make handoff``. Each pass starts at the start
       of a working session with nothing heavy beside it.
     - the release run's record, with each pass's times (not yet made); the
       breakdown of release 1.1 was made from run r17's kept build folder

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
