Power breakdown of release 1.1 (run r17)
========================================

This record splits the power of release 1.1, as the sign-off's power check
measured it in run r17, by unit and by kind of cell, and names a candidate
fix for each large group. It is the starting point of release 1.2, whose
goal is at least 10% less at each level at the same clock, outline, function
and sign-off.

Source and method
-----------------

The figures come from run r17's recorded sign-off runs, on the final
databases of release 1.1 (the partition's ``eco`` variant and the top's
``eco1`` variant), at the typical corner, with the activity that the check
simulated on the final netlist with the bench's workload. ``make
power-breakdown POWER_RUN=r17`` with the release clone's build folder wrote
the group tables ``runs/r17/power_stx_site.csv`` and
``runs/r17/power_alanya_stx.csv``. It walks each clock from its port
through buffers, delay cells and clock gates on the final database
(``scripts/analysis/clock_roots.tcl``), and then groups every row of the
check's ``power/instances.tsv`` (``scripts/analysis/power_breakdown.py``).
A flip-flop counts as gated when a clock gate lies between it and the port.
The top counts each partition copy with the partition's own figure, as the
check does, so the top's own share is its total less four times the
partition's.

The check's own figures:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``stx_site``
     - ``alanya_stx_eco1``
   * - ``power_mw``
     - 53.48
     - 243.92
   * - ``clock_power_mw``
     - 20.16
     - 15.89
   * - ``sequential_power_mw``
     - 18.63
     - 13.13
   * - ``combinational_power_mw``
     - 5.62
     - 0.97
   * - ``macro_power_mw``
     - 9.08 (SRAMs)
     - 213.93 (4 x 53.48)
   * - ``internal_power_mw``
     - 41.89
     - 22.65
   * - ``switching_power_mw``
     - 11.58
     - 7.34
   * - ``leakage_power_mw``
     - 0.007
     - 0.007

The top's own share is 243.92 - 213.93 = 29.99 mW, which is
``power_mw - macro_power_mw`` exactly: the top holds no SRAM.

Partition, 53.48 mW
-------------------

Groups of 0.1 mW or more; the rest (logic of the other units, tie, fill and
diode cells) is 0.2 mW in all. The estimates were made from the group's cells
before any trial.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Share
     - Candidate fix
     - Estimated saving
     - Cost in timing and area
   * - Clock tree buffers
     - 614
     - 18.59
     - 34.8%
     - Build the tree from ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8``
       above them. The tree builder chose ``sg13g2_buf_16`` for all 435
       leaves, each of which drives seven or eight register clock pins
       (about 25 fF and its wire), and for every level above.
     - 8 to 10 mW
     - Insertion delay and skew up by about 0.1 ns from the weaker leaves.
       Area down by about 13,000 um2.
   * - Flip-flops of ``u_matcher``, free-running
     - 1,696
     - 10.19
     - 19.1%
     - Clock gates on the 256-tag flags in groups of 16 tags, and on the
       128-bit response, queue, compare and difference registers, which
       load on one cycle of two or less.
     - 6 to 7 mW
     - About 55 gates in the partition. The partition's tree builder works
       from the band taps only, so each gated branch needs its own tree and
       a delay match in its band, and ``port_data`` behind a gate risks the
       300 ps window of port registers. Area about +1,700 um2.
   * - SRAMs
     - 5
     - 9.08
     - 17.0%
     - Chip enables are already low on cycles with no access (the views
       give no clock power with ``A_MEN`` low). The reorder-buffer SRAMs
       ``u_rob_lo`` and ``u_rob_hi`` (1.02 mW each) are written on every
       response, although retire reads them only for a tag whose difference
       flag is set: write them only where the difference is not zero.
     - 2.0 mW on site 0, whose workload has no failing read
     - The write enable gains one AND-OR gate after its flip-flops. No area.
   * - Flip-flops of ``u_retire``, free-running
     - 511
     - 2.94
     - 5.5%
     - Clock gates on the SRAM output registers (load one cycle after a
       read) and the record registers.
     - 2 mW
     - As for ``u_matcher``.
   * - Flip-flops of ``u_sequencer``, ``u_addr_gen``, ``u_control``
     - 938
     - 5.45
     - 10.2%
     - None. Their loads spread over many enables, and the bank timers
       count on most cycles.
     - None
     -
   * - Clock tree dummy loads
     - 248
     - 1.43
     - 2.7%
     - Build the tree without dummy loads.
     - 1.0 to 1.4 mW
     - Skew, to be measured.
   * - Spine repeaters
     - 813
     - 1.43
     - 2.7%
     - None. They carry the nets between bands along the spine.
     - None
     -
   * - Fanout trees, repair, port and hold buffers
     - 5,041
     - 3.32
     - 6.2%
     - None. Hold buffers take 0.19 mW of this.
     - None
     -
   * - Logic of ``u_matcher`` (128-bit compare, queue muxes, tag flags)
     - 7,090
     - 0.45
     - 0.8%
     - Operand isolation of the compare could save this much at most, and
       the data generator's 128-bit datapath reads 0.00 mW in the workload.
       None.
     - Under 0.45 mW
     -
   * - Clock delay cells (band and SRAM matching)
     - 30
     - 0.14
     - 0.3%
     - None.
     - None
     -

Top, own share 29.99 mW
-----------------------

The top's repair buffers (``wire*`` and ``rebuffer*``, which buffer its
long wires) read 0.01 mW, and its hold buffers 0.002 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Share of own
     - Candidate fix
     - Estimated saving
     - Cost in timing and area
   * - Clock tree buffers
     - 913
     - 14.53
     - 48.4%
     - As in the partition: ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8``
       above them, in place of ``sg13g2_buf_16`` (282 leaves).
     - 6 to 7 mW
     - Skew of the top's registers. Area down.
   * - Flip-flops of ``u_fail_merger``, free-running
     - 1,466
     - 8.54
     - 28.5%
     - Clock gates, through ``stx_gated_register``, on the two 65-bit data
       registers of each of the ten skid stages and on the arbiter's spare
       beat, 1,365 flip-flops in all. They load only when a fail record
       moves, which is rare in the workload.
     - 7 to 8 mW, and some of the group above
     - 21 gates on the top's gate tree, whose root delay is already
       matched. Enables come from flip-flops. Area about +650 um2 for the
       gates, less the hold muxes that the gates replace.
   * - Flip-flops of ``u_regbank`` and ``u_site_regs0`` to ``3``,
       free-running
     - 768
     - 4.31
     - 14.4%
     - Clock gates on the register-access path (the site answer data, read
       and write data), which loads only on register accesses.
     - 3.5 to 4 mW
     - Some 20 gates. Not needed for the goal if the two fixes above hold.
   * - Port buffers, dummy loads, delay cells, ``u_regport``, gates
     - 1,798
     - 2.32
     - 7.7%
     - Build the tree without dummy loads (0.74 mW).
     - Up to 0.7 mW
     -
