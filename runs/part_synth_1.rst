Partition synthesis, first sizing run
=====================================

The first synthesis of ``bsu_part`` at ``DIST_LANES`` = 16 gave 34,901 cells, of
which 7,566 are registers, against a planned 25,000. Synthesis ran at the slow
corner with all three thresholds, registers kept, and its estimate missed the
1,000 ps clock by 62 ps before layout.

.. code-block:: text

   cells 34901
   registers 7566
   area 9934.975
   worst slack -62.2845

The units were also synthesized one at a time, each as its own top at
1,000 ps, to see where the cells are. The beam is well over half of the
partition, and the distance engine is about a tenth, so ``DIST_LANES`` moves
the total by at most some 2,000 cells. Going to 8 lanes would not bring the
partition to 25,000.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``bsu_beam``
     - 20,271
     - 3,719
   * - ``bsu_cand_ids``
     - 4,170
     - 1,024
   * - ``bsu_dist``
     - 3,792
     - 950
   * - ``bsu_slot_table``
     - 3,580
     - 1,148
   * - ``bsu_result``
     - 997
     - 139
   * - ``bsu_spill``
     - 843
     - 158
   * - ``bsu_visited``
     - 711
     - 98
   * - ``bsu_read_seq``
     - 646
     - 113
   * - ``bsu_lane_in``
     - 353
     - 150
   * - ``bsu_chunk_store``
     - 219
     - 15

SLVT is 561 cells (1.6%), far under the 35% limit, with the leakage price at
0.2. The top's own logic, synthesized with the partition as a black box, is
14,327 cells (7,117 registers, 20 SLVT).

The outline follows from this netlist. Cells are 5,257 um2, the scan swap adds
551 um2 and the macros 4,775 um2, so the core at 54% and 1.6:1 is 110.7 by
177.1 um. That is taller than the 172 um that the two banks need stacked with
their halos, so the floorplan stacks them at the west edge.

Not checked: the unit counts come from separate runs whose ports had no real
budgets, so they do not add up to the partition's count exactly.
