Top run r2: clock insertion of the partition's views
====================================================

The first placed top failed hold by 17.65 ns on every path out of a
partition::

     0.00    0.00 ^ u_site0/core_clk (stx_site)
   -17.98  -17.98 v u_site0/fail_data[46] (stx_site)

The views were written from the placed partition, which has no clock tree.
``write_timing_model`` wrote a ``min_clock_tree_path`` and
``max_clock_tree_path`` of 18.51 ns on ``core_clk``, the delay of the
unbuffered clock gate outputs, while its clock-to-output arcs (0.55 ns here)
start at ideal register clocks. The top subtracted the one from the other.
Hold repair then inserted 5,491 buffers and stopped (RSZ-0060).

``site_abstract.tcl`` now sets the clock insertion of a view written before
the tree to 0, and stops if it does not find exactly the two groups. With the
new views the same placement gave WNS -0.36 ns and a worst hold of +0.14 ns
(r3).
