Partition synthesis at both lane counts
=======================================

The lane count is now the define ``BSU_DIST_LANES`` of each level's design
description, and the RTL has no default. We synthesized ``bsu_part`` from the
same sources at 8 and at 16 lanes with the flow's settings (``make synth-part``
and ``make synth-part16``, gatesyn at the slow corner, registers kept, 7
threads), at commit 4f13381.

.. code-block:: text

   8 lanes   cells 29879  registers 7774  area 9337.224  worst slack -38.4764
   16 lanes  cells 31870  registers 8493  area 9673.264  worst slack -38.4575

The 8-lane netlist is byte for byte the one that release 1.1 signed off
(``release_2``, built from 4a6a473), and eqcheck proves the new 8-lane RTL
equal to that netlist (``make equiv-part-netlist
EQUIV_NETLIST=<release 1.1 synth.v>``: 1,073 compare points, 137 outputs, 720
macro pins, proved in 12 s). Rerouted from this synthesis with the same eight
threads, the partition's final DEF is also byte for byte release 1.1's.

Cells by unit
-------------

The flow's netlist is flat and most of its cells carry generated names, so the
count by unit comes from a sizing run that keeps each unit as a module of its
own (``make unit-sizes`` and ``make unit-sizes16``). It maps some 600 to 700
more cells than the flat run, because no logic moves across the unit borders.

.. list-table::
   :header-rows: 1

   * - unit
     - 8 lanes
     - 16 lanes
   * - ``bsu_beam``
     - 16,599
     - 16,671
   * - ``bsu_dist``
     - 3,194
     - 5,247
   * - ``bsu_slot_table``
     - 3,889
     - 3,897
   * - ``bsu_cand_ids``
     - 2,109
     - 2,114
   * - ``bsu_read_seq``
     - 1,082
     - 1,077
   * - ``bsu_result``
     - 1,021
     - 1,023
   * - ``bsu_visited``
     - 899
     - 904
   * - ``bsu_spill``
     - 838
     - 835
   * - ``bsu_lane_in``
     - 344
     - 344
   * - ``bsu_chunk_store``
     - 220
     - 220
   * - ``bsu_hop_queue``
     - 193
     - 191
   * - ``bsu_part`` (glue) and ``bsu_query_store``
     - 71
     - 70
   * - total, units kept
     - 30,459
     - 32,593
   * - total, flow netlist
     - 29,879
     - 31,870

Only the distance engine grows, by about 2,050 cells for eight more
subtract-and-square lanes and the wider adder tree. The requirements'
estimate of about 25,000 cells was made for 16 lanes. The flat netlist is
27% above it, and two thirds of the partition is the beam, which does not
depend on the lane count. The early 16-lane synthesis (``part_synth_1``) had
34,901 cells with the early RTL. Nothing was padded or cut, and the locked
ceiling of 50,000 cells holds at both settings.
