Site run r3: global routing trial
=================================

The placed site of r3 was routed globally outside the flow, to see whether
the spine holds. It does not limit. The overflow lies in the north band and
in the SRAM rows west of the spine.

.. list-table::
   :header-rows: 1

   * - Layer adjustment
     - Overflow
     - North band, west
     - North band, spine
     - SRAM rows and lanes, west
     - SRAM rows and lanes, spine
   * - 0.65, 0.50, 0.15, 0.15 (Metal2 to Metal5)
     - 51,265
     - 16,243
     - 7,076
     - 27,641
     - 305
   * - 0.15 on every layer
     - 19,811
     - 1,800
     - 1,223
     - 16,774
     - 14

With the first setting the router reported::

    Metal2           92381         92238           99.85%             1 /  8 / 14596
    Metal3          156063        148047           94.86%            11 /  2 / 12830
    [INFO GRT-0018] Total wirelength: 5088938 um

The flow's global routing now derates every layer by 0.15. The remaining
overflow sits where only Metal5 passes over the SRAMs, a quarter of whose
tracks are reserved and an eighth taken by the SRAM grid. It is not solved
yet. Each trial took 12 to 15 minutes. The next steps are a sparser SRAM grid
and a placement density below 0.62 beside the SRAM pin edges.
