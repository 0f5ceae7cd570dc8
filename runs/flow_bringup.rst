Layout flow bring-up
====================

Before the partition's RTL was complete, the flow was brought up on a scratch
netlist with the partition's ports and its six macros (8,000 cells, not kept in
the repository), with the banks side by side in a 134 um core. The checks of
``make check-part`` failed on each of these faults before the fix.

.. list-table::
   :header-rows: 1

   * - what failed
     - cause
     - fix
   * - check_layout: 1,350 unclocked register pins
     - the scan swap reconnected only pins of type SIGNAL, and CLK is CLOCK
     - the swap reconnects SIGNAL and CLOCK pins
   * - check_layout: supply pins of ``scan_out_buffer_*`` on no net
     - buffers made after the power grid missed its global connection
     - the stitch runs ``global_connect``
   * - check_layout: three macros outside the core
     - ``place_macro`` snaps to the M4 tracks, up past the core's top edge
     - the top macros are set one track lower
   * - check_layout: ``check_power_grid`` found the outer column cut off
     - rows cut in the pin channel took the rails that joined it
     - rows stay whole between the banks and the beam arrays
   * - power grid: remaining channels on M2
     - M4 straps blocked the rails' stacked vias to M5
     - no M4 straps in the partition grid
   * - check_floorplan: flops in the pin channel
     - the placer ignores a soft blockage, and a hard one met the end caps
     - the rows are cut in the channel beside the macros
   * - check_floorplan: chain 7 broken after 90 flops
     - the check stopped at a repair buffer on the chain
     - the check follows chains through buffers

The same run placed in about half a minute, with a setup WNS of 29 ps at the
slow corner on placement parasitics.
