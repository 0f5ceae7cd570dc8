Released levels signed off again after the result credit fix
============================================================

The fix of the result credit loop (design review D5, commit ef2da61) changes
the 8-lane build, so both released levels were rebuilt from synthesis to GDS
(``make handoff-part gds-top``, eight threads) and signed off again with the
lock check (``signoff run signoff/bsu_part.toml --record``, then
``bsu_top``). Before the fix, the same rebuild from commit 4f13381 had given
byte for byte release 1.1's synthesized netlist and final DEFs at both levels.

.. code-block:: text

   SIGNOFF PASS bsu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals/die_area_um2: pass 19139 (at most 19600)
   goals/die_area_um2: pass 99686 (at most 1.006e+05)
   goals/cycles_per_lane_dimension: pass 1.0003 (at most 1.05)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``part_signoff_5``, ``top_signoff_6``)
     - now (``part_signoff_6``, ``top_signoff_7``)
   * - partition setup at SS, hold
     - +26.0 ps, +7.8 ps
     - +29.7 ps, +9.0 ps
   * - top setup at SS, hold
     - +51.7 ps, +10.2 ps
     - +52.9 ps, +8.2 ps
   * - partition IR drop, VDD and VSS
     - 0.41%, 0.57%
     - 0.47%, 0.48%
   * - top IR drop, VDD and VSS
     - 1.20%, 1.08%
     - 1.18%, 1.09%
   * - power, partition and top
     - 46.0 mW, 192.2 mW
     - 46.1 mW, 192.5 mW
   * - partition die
     - 109.782 x 174.420 um, 19,148.2 um\ :sup:`2`
     - 109.728 x 174.420 um, 19,138.8 um\ :sup:`2`
   * - top die
     - 99,685.7 um\ :sup:`2`
     - 99,685.7 um\ :sup:`2`
   * - cells, partition and top
     - 29,863, 14,249
     - 29,769, 14,264
   * - mutants, partition and top
     - 28 of 30 and 19 of 20 at both
     - 28 of 30 and 19 of 20; top 27 of 30 and 19 of 20

Worst paths, func mode:

.. code-block:: text

   bsu_part SS setup  29.7  u_dist.tree[2][0][0] -> u_dist.tree[3][0][18]
   bsu_part FF hold    9.0  u_lane_in.lane_data[57] -> u_chunk_store.g_bank[0].u_sram.u_macro/wd_in[57]
   bsu_top  SS setup  52.9  u_merge.g_partition[0].u_queue.count[2] -> u_merge.port_data[121]
   bsu_top  FF hold    8.2  n_data[44] -> u_ingress.g_lane[0].data[44]

The top's mutation draw now leaves mutant 26 surviving (``spill_cleared``
bit 5 of ``u_part0`` set at the first ready report), a new survivor listed in
the README. The released figures of release 1.1 stay those of its tag.

The own checks ran on these runs too (``own_checks_5``) and all passed: floorplan
and scan targets, equivalence of the placed partition, scan shift, SLVT 2.4%
at both levels, flat timing (+29.7 ps setup and +8.2 ps hold over all paths,
+95.6 ps and +70.1 ps across a partition edge), tap latency (north worst
+212.0 ps, south +52.9 ps), port budgets with no finding, the bus plan record,
hand-off views within 3.5 ps of the sign-off, and every faulty input.
