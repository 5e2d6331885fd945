Site run r2: timing repair after placement
==========================================

The first placement at the final core width went through ``repair_design``
and detailed placement with WNS -11.90 ns at the slow corner. The worst path
ran from ``ctl_abort`` through chains of ``sg13g2_buf_1`` fanout buffers::

     4    0.155    0.985    0.911    5.748 ^ fanout2797/X (sg13g2_buf_1)
     5    0.133    0.843    0.903    6.651 ^ fanout2796/X (sg13g2_buf_1)

``repair_timing`` after placement (stage ``3_6_place_repair_timing``) brought
it to -1.00 ns with 2,129 failing endpoints. Of the failing paths, 938 began
at ``ctl_abort``, 686 at ``scan_en`` and 342 at ``core_rst_n``.

Three changes followed. The placement stage now ends with ``repair_timing``.
A ``PRE_RESIZE_TCL`` hook runs ``repair_design -buffer_gain`` first, which
builds shallow trees of strong buffers for the reset and scan enable. The
flow's constraints give ``scan_en`` and ``test_mode`` 1.0 ns in place of 3.8
ns, since they change only between shift and capture and each sign-off mode
holds them by case analysis.

.. list-table::
   :header-rows: 1

   * - Stage
     - r2 WNS
     - r2 TNS
     - r3 WNS
     - r3 TNS
   * - detailed placement
     - -11.90 ns
     - -12,634 ns
     - -4.68 ns
     - -2,320 ns
   * - after ``repair_timing``
     - -1.00 ns
     - -717 ns
     - -1.07 ns
     - -150 ns

In r3 the remaining 489 of 515 failing paths began at ``ctl_abort``, which
reached the 32-bit status counters through about 20 levels of logic. This
went back to the RTL.
