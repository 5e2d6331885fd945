Top run r1: macro placer and power grid
=======================================

The first floorplan of the top stopped twice.

The macro placer ran although all four partitions were fixed, counted the
hard blockage over the row of partitions as lost area, and gave up::

    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The blockage now goes in after the macro placer, in ``POST_MACRO_PLACE_TCL``
(``top_keepouts.tcl``), and the placer skips the fixed partitions::

    [INFO MPL-0017] No unfixed macros.

The power grid then found no way up for the three rows south of the
partitions::

    [WARNING PDN-0178] Remaining channel (103.6600, 3.5600) - (4100.7400, 14.6700) on Metal4 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

The Metal4 straps there stop at the partitions, and the first TopMetal2 pair
lay above them. The TopMetal2 straps are now 3.0 um wide, 2.2 um apart, with
the first pair inside the 11.34 um strip, and the grid builds.
