Site run r1: first synthesis and the core width
================================================

The first synthesis of the site RTL was placed globally in a trial core of
999.84 um x 1,512 um, the plan's size, to count cells and the nets that
cross the SRAM column.

Synthesis gave 20,116 cells and 747,718 um2, of which 1,441 were the
synthesis script's buffers. The floorplan step removed 1,944 buffers and added
988 tie cells for the SRAMs' unused pins::

    [INFO RSZ-0026] Removed 1944 buffers.
    Design area 731017 um^2 48% utilization.

At 52% that area asks for a core of 1,405,802 um2, 930 um wide at 1,512 um.
The nets that cross the mid-line of each SRAM, and so must pass through the
spine, were counted on the placed netlist: 236, 264, 266 and 279 beside the
four wide SRAMs, and 428 beside ``u_addr_mask``, where the narrower SRAM leaves
another 188 um.

.. list-table::
   :header-rows: 1

   * - Core width
     - Spine
     - Upright tracks
     - Busiest spine crossing
     - Starting utilization
   * - 999.84 um (r1)
     - 215.4 um
     - 896
     - 279 nets, 31%
     - 48%
   * - 948.00 um (from r2)
     - 163.5 um
     - 680
     - 286 nets, 42%
     - 51%

The core was set to 948.0 um, the width at which the plan's 340 crossing nets
fill half of the spine's Metal2 and Metal4 tracks. The area alone would have
allowed 930 um.
