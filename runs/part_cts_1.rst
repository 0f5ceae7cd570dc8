Partition, first clock tree
===========================

The clock plan for ``bsu_part`` is one tree of LVT ``BUFx12`` from ``core_clk``
with an insertion delay near 280 ps at SS and under 30 ps of skew between
registers. The eight SRAM clock pins are taken off ``core_clk`` before the tree
is built and joined afterwards to the nearest leaf net that reaches the root
through buffers alone, so the macros see the registers' clock and no clock
gate. Clock wires are estimated on M5. The stock repair in the tree step is
skipped, and the hook sources the flow SDC again with the tree built, so that
the port budgets count from the mean register arrival, before it repairs setup
and hold at both corners with a hold margin of 20 ps. The SRAM inputs carry
the 50 ps hold of their Liberty views on top of that.

This first run took the current RTL, whose synthesis gave 29,988 cells, and
the query store still stood flush with the core's top edge.

.. code-block:: text

   [INFO CTS-0901]  Latency 266.0 - 281.5 ps, skew 15.5 ps, largest slew at a register 37.0 ps
   cts_post: u_chunk_store.g_bank\[1\].u_sram.u_macro/clk on clknet_leaf_49_core_clk, 29.4 um from its driver
   worst slack max -0.8
   worst slack min -53.7
   [INFO RSZ-0046] Found 3767 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4581 hold buffers.
   worst slack max 35.6
   worst slack min 19.9

Before the repair, setup missed by 0.8 ps at one scan enable, and hold missed
at 3,767 endpoints, almost all scan inputs. A chain links neighbouring flops
QN to SI with no logic, so any skew between their leaves and the flop's own
hold time show directly. The repair put 4,581 buffers on them (3.4% of the
area). The worst remaining hold paths at FF start at ``q_desc`` and ``l_head``
inputs, whose minimum input delay is 0.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (``part_place_3``)
     - after the tree and repair
   * - setup WNS at SS
     - +24.7 ps (ideal clock)
     - +35.6 ps
   * - hold WNS at FF
     - -7.9 ps (ideal clock)
     - +19.3 ps
   * - design area
     - 10,281 um\ :sup:`2`
     - 10,803 um\ :sup:`2`
   * - instances
     - 35,094
     - 40,947

The report at the tree shows 190 ps of setup skew and an SRAM clock pin at
327 ps against about 280 ps at the registers. The first is between a beam
register and the clock gate of another entry (gates sit higher in the tree),
the second the leaf's wire to the macro. Both are timed, and neither broke
setup or hold. Timing here is still on placement parasitics.
