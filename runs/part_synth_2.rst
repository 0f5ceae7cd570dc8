Partition synthesis at both lane counts
=======================================

The lane count is now the define ``BSU_DIST_LANES`` of each level's design
description, and the RTL has no default. We synthesized ``bsu_part`` from the
same sources at 8 and at 16 lanes with the flow's settings (``make synth-part``
and ``make synth-part16``, gatesyn at the slow corner, registers kept).

Equivalence with release 1.1
----------------------------

At commit 4f13381, which brought in the define and changed nothing else in
the RTL, the 8-lane netlist was byte for byte the one that release 1.1 signed
off (``release_2``, built from 4a6a473), and eqcheck proved the new 8-lane RTL
equal to that netlist (``make equiv-part-netlist EQUIV_NETLIST=<release 1.1
synth.v>``: 1,073 compare points, 137 outputs, 720 macro pins, proved in
12 s). Rerouted from that synthesis on eight threads, the partition's and the
top's final DEFs were byte for byte release 1.1's too.

The first 16-lane testbench runs then found the result credit loop one cycle
too long (design review D5): ``apb_reset`` and ``config_writes`` at 16 lanes
failed with ``no word in a cycle inside a record of kind 2 after its word 6,
with s_ready high``. The fix lets the partition spend a credit from its input
register in the cycle it arrives (``bsu_result``), at both lane counts. The
same equivalence run against release 1.1's netlist then fails as it must
(``NOT-EQUIVALENT``, first difference at ``r_data[68]``), and both released
levels were signed off again (``part_signoff_6``, ``top_signoff_7``).

Cell counts
-----------

.. code-block:: text

   commit 4f13381, before the credit fix
   8 lanes   cells 29879  registers 7774  area 9337.224  worst slack -38.4764
   16 lanes  cells 31870  registers 8493  area 9673.264  worst slack -38.4575

   with the credit fix
   8 lanes   cells 29785  registers 7774  area 9326.479  worst slack -38.6784
   16 lanes  cells 32016  registers 8493  area 9685.716  worst slack -32.7938

The fix adds one gate to the credit test. The counts move by about a hundred
cells each way because synthesis maps the whole netlist again.

Cells by unit
-------------

The flow's netlist is flat and most of its cells carry generated names, so the
count by unit comes from a sizing run that keeps each unit as a module of its
own (``make unit-sizes`` and ``make unit-sizes16``, with the credit fix). It
maps some 700 more cells than the flat run, because no logic moves across the
unit borders.

.. list-table::
   :header-rows: 1

   * - unit
     - 8 lanes
     - 16 lanes
   * - ``bsu_beam``
     - 16,609
     - 16,661
   * - ``bsu_dist``
     - 3,215
     - 5,292
   * - ``bsu_slot_table``
     - 3,906
     - 3,901
   * - ``bsu_cand_ids``
     - 2,106
     - 2,103
   * - ``bsu_read_seq``
     - 1,075
     - 1,071
   * - ``bsu_result``
     - 1,022
     - 1,025
   * - ``bsu_visited``
     - 900
     - 916
   * - ``bsu_spill``
     - 845
     - 847
   * - ``bsu_lane_in``
     - 343
     - 342
   * - ``bsu_chunk_store``
     - 219
     - 221
   * - ``bsu_hop_queue``
     - 191
     - 192
   * - ``bsu_part`` (glue) and ``bsu_query_store``
     - 71
     - 70
   * - total, units kept
     - 30,502
     - 32,641
   * - total, flow netlist
     - 29,785
     - 32,016

Only the distance engine grows, by about 2,080 cells for eight more
subtract-and-square lanes and the wider adder tree. The requirements'
estimate of about 25,000 cells was made for 16 lanes. The flat netlist is 28%
above it, and two thirds of the partition is the beam, which does not depend
on the lane count. The early 16-lane synthesis (``part_synth_1``) had 34,901
cells with the early RTL. Nothing was padded or cut, and the locked ceiling of
50,000 cells holds at both settings.
