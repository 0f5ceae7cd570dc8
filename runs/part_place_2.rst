Partition, second placement and abstract
========================================

The RTL changed three times while this run was prepared. The beam was made
smaller, ``DIST_LANES`` was set to 8, and a last change came to the visited
bitmap. The content stamps of the flow saw both
changes and rebuilt the partition from synthesis each time, with no file dates
involved. The run also takes the partition port budgets of the plan, 450 ps for
the far side of every ``l_``, ``r_``, ``q_`` and ``cfg_`` port, where the first
run had 300 ps on the lane, descriptor and result ports and 500 ps on
``cfg_*``. The scan ports take the same 450 ps in every mode.

.. code-block:: text

   cells 28691
   registers 7211
   area 9120.318
   worst slack -49.5256
   check_floorplan: core 106.22 x 170.10 um (aspect 1.60), utilization 0.556,
     chains [902, 902, 902, 902, 902, 902, 902, 895], 2 unscanned synchronizer flops
   setup WNS slow 32.4
   setup TNS slow 0.0
   hold WNS fast -8.9

.. list-table::
   :header-rows: 1

   * - figure
     - ``part_place_1``
     - ``part_place_2``
   * - ``DIST_LANES``
     - 16
     - 8
   * - cells after synthesis
     - 34,901
     - 28,691
   * - core
     - 110.7 x 177.1 um
     - 106.2 x 170.1 um
   * - setup WNS at SS, placed
     - -18.1 ps
     - +32.4 ps
   * - hold WNS at FF, placed, before the tree
     - -9.1 ps
     - -8.9 ps
   * - SLVT share of the cells
     - 1.6% (synthesis)
     - 3.7% (placed)

The worst path is still the abort steering in the read sequencer, from
``u_read_seq.pending[4]`` to ``u_read_seq.reads_left[9]``, with 32 ps to spare,
ahead of the adder tree (``u_dist.group_sum[34]``, 37 ps) and the visited hash
(``u_visited.hash[9]``, 39 ps).
At 170.1 um the core is shorter than the 172 um that the stacked banks need
with their halos, so the macro script stood them side by side at the west edge
with the 12 um pin channel between them, as the plan provides, and the spill
and visited arrays below them. The floorplan check passed on the channel and on
the cells kept out of it.

A rerun after a further RTL change (``part_place_3``: 29,881 cells and 7,762
registers from synthesis) gave +24.7 ps at SS, now in the adder tree
(``u_dist.tree[3][0][18]``). Its core is 172.26 um tall, 0.06 um short of the
stacked column, so the banks still stand side by side. A change of a few cells
either way flips that choice, and with it the whole west side of the floorplan.

The placer leaves most of the area between the inner bank and the query store
empty and packs the cells to the east of it. This was not looked into.

Abstract
--------

``make abstract-part`` wrote ``bsu_part.lef`` (108.378 x 172.260 um, signal pins
on M4 at the east edge, VDD and VSS as M5 straps) and one Liberty view per
corner, each in a session of its own, from the partition SDC without its
boundary drivers. The clock-to-output of ``l_credit`` at the smallest load is
147 ps in the slow view, 96 ps in the typical and 67 ps in the fast, so the
corners did not mix.

These views come from the placed, unrouted partition with ideal clocks and
estimated wires. Every top-level figure that rests on them is an estimate
until the partition is routed and its views are written again.

Not run: clock tree, routing, IR drop. ``signoff run --early`` passed
(PARTIAL) only with a configuration that adds the modes and port budgets,
which the committed one lacks.
