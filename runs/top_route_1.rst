Top, global and detailed route
==============================

The first global route of the top overflowed by 164,623 tracks and stopped
ahead of detailed routing. All of it lay in the spine, most between 180 and
280 um, just below the north region.

.. code-block:: text

   [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill,
     up to 224% near (126.5, 245.1) um.
   Total          5956335       2432062           40.83%            37 / 36 / 164623

The regions were exclusive, so each took its named registers and kept every
other cell out. The logic of the ingress, the router and the dispatcher could
not follow its registers into the north region, and the bands beside it were
closed too, so it was pushed into the 22 um strip below. Inclusive regions let
it follow. Most of what remained came from the router, whose lane registers
all feed the four-entry OPEN queue and are pulled south by the lanes of P2 and
P3. Held in the north region, or in a region of its own below it, the router
piled up at the region's lower edge (up to 225,245 tracks). Without a region it
settles between 140 and 260 um, and the overflow fell to 94. Its registers then
reach below mid-height, so the floorplan check's rule for the north units fails
for the router.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - wire length
   * - ``top_grt_1``
     - exclusive regions
     - 164,623
     - 1,618 mm
   * - ``top_grt_2``
     - inclusive regions
     - 19,659
     - 1,217 mm
   * - ``top_grt_3``
     - lane and descriptor bands 8 um wide
     - 14,168
     - 1,072 mm
   * - ``top_grt_4``
     - router without a region, layer adjustments 0.15 and 0.10
     - 94
     - 748 mm
   * - ``top_grt_5``
     - placement density 0.35, adjustments 0.10 and 0.05
     - 4
     - 763 mm
   * - ``top_grt_6``
     - south region between the narrow bands, adjustment 0.05
     - 2
     - 768 mm

A north region 120 um tall, a router region, a density of 0.30 and south
regions 30 and 50 um tall were each worse and were taken back. With the stock
repair on global-route parasitics, one run buffered 54,621 nets and ended with
1.26 million tracks of overflow, so the top keeps the repair of the tree step
(``SKIP_INCREMENTAL_REPAIR``). The last two tracks of overflow sit at the lower
edge of the north region, and we started detailed routing with them.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Took 52 seconds: detailed_route
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed, extracted
   * - setup WNS at SS, functional paths
     - +6.3 ps
     - +35.2 ps (``u_dispatch.load[1][1]``)
   * - hold WNS at FF
     - -25.8 ps (station result registers of P0)
     - +9.5 ps
   * - router violations
     -
     - 0

Detailed routing, antenna repair (the technology LEF has no rules), fill and
the GDS merge with the four partition instances ran clean. Signals use M2 to
M7, and M8 and M9 carry only the grid. The worst paths are still the
dispatcher's pick and the merger's skid and port registers. These figures come
from the flow's own extraction and SDC, with the scan paths into the APB flops
left out (see ``top_cts_1``).
