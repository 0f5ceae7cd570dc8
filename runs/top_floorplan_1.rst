Top, first floorplan
====================

The top was synthesized with ``make synth-top``, with ``bsu_part`` kept as a
black box and timed by the slow view of the placed partition. The outline then
follows from the partition abstract. Two partitions and a plain channel of
8.64 um set the core height, and 1.3:1 sets the width, so the spine gets what
the two columns leave.

.. code-block:: text

   cells 14249
   registers 7117
   # partition 108.378 x 172.260 um, channel 8.640 um
   # own cells 14245, cell area 2698.8 um2, scan growth 518.0 um2
   # core 271.674 x 353.160 um (aspect 1.300), spine 54.918 um at 0.166 utilization

.. list-table::
   :header-rows: 1

   * - quantity
     - plan
     - this run
   * - partition outline
     - 103 x 165 um
     - 108.4 x 172.3 um
   * - channel between the partitions of a column
     - 10 um at most
     - 8.60 um
   * - core
     - 261.5 x 340 um
     - 271.7 x 353.2 um
   * - spine
     - 55.5 um
     - 54.9 um, 52.8 um of rows
   * - spine utilization
     - about 15%
     - 16.6% from synthesis, 21.0% placed

The west pair is placed R0 and the east pair MY by ``place_macro`` on the M4
tracks of the partition pins. The first attempt put the north pair flush with
the core's top edge, and the snap to the tracks lifted it 12 nm past the core,
so the north pair is now asked for one track lower. Rows exist only in the
spine. The rows of the channel and beside the partitions were removed, because
no cell belongs there.

The spine holds fifteen exclusive regions, filled by instance-name prefix
with the registers of each unit. The combinational cells of the top have no
module name in the flat netlist, so they follow their registers freely. The
first placements had one band for each partition, and ``top_place_1`` tells
why it became three.

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - box
   * - ``lane_0`` to ``lane_3``
     - the station's lane registers and lane credit, 146 each
     - a 16 um band along the partition's pin edge, beside its lane pins (north
       45% of the partition)
   * - ``descriptor_0`` to ``descriptor_3``
     - the station's descriptor and slot-free registers, 112 each
     - the same band, 31% to 55% of the partition's height
   * - ``result_0`` to ``result_3``
     - the station's result registers and the merger queue, 934 each
     - the same band, south 31% of the partition
   * - ``north``
     - ingress, router and dispatcher, 1,825
     - middle strip, top 100 um
   * - ``apb``
     - APB block, 122
     - middle strip, 30 um at mid-height
   * - ``south``
     - the rest of the merger, 445
     - middle strip, bottom 40 um

The fabric pins are over the spine on the north edge on M5 and M7, with the
APB pins in the last 9 um toward the east. The gather pins and, east of them,
the scan pins are on the south edge. The power grid has rails and M5 straps in
the spine, M6 straps (5.4 um pitch) over everything, which drop vias onto the
partitions' M5 supply pins, M7 straps at 10.8 um, and M8 and M9 straps of
1.6 um at a 25 um pitch for bumps on a 50 um grid. The bump sites themselves
are not yet given to the IR analysis.

Not checked: DRC of the grid's via arrays (the M6 to M7 and M8 to M9 cut
pitches follow the kit notes but have not been through the deck), and IR drop.
