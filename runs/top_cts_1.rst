Top, first clock tree
=====================

The top's tree is built from ``core_clk`` with LVT ``BUFx12`` and clock wires
estimated on M5, as in the partition. The tree builder reads the partition's
insertion delay from its views (``max_clock_tree_path``, 286 to 332 ps at SS),
so it clocks the four partition pins early and the top's registers late by
about that much. The stock repair is skipped, and the hook sources the flow SDC
again with the tree built before it repairs setup and hold with a hold margin
of 20 ps.

.. code-block:: text

   [INFO CTS-0901]  Latency 209.8 - 528.7 ps, skew 318.9 ps, largest slew at a register 96.8 ps
   top regs: n 7027 min 504.8 mean 525.0 max 553.3
   partition pins: n 4 min 221.2 mean 234.3 max 246.3
   [INFO RSZ-0032] Inserted 3427 hold buffers.

The 319 ps of skew in the tree builder's line is the distance between the
partition pins and the registers, which is what we want. With the partition's
286 ps behind its pins, its own registers see the clock at about 520 ps, within
a few ps of the top's mean.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (``top_place_9``)
     - after the tree and repair
   * - setup WNS at SS, functional paths
     - +74.4 ps (ideal clock)
     - +16.8 ps (``scan_out[6]``)
   * - hold WNS at FF
     - -5.8 ps (ideal clock)
     - +14.4 ps
   * - own area
     - 4,054 um\ :sup:`2`
     - 4,720 um\ :sup:`2`

Once the port budgets count from the tree's mean arrival of about 545 ps,
``scan_en`` and ``scan_in[7]`` reach the APB-domain flops 267 ps after the
one-cycle bound that the flow SDC puts on every crossing between the two
clocks. Both ports are timed against ``core_clk``, so the bound takes in their
path to the APB flops of chain 7. No repair can mend that, and it takes the
repair's effort in every later stage. The sign-off modes hold ``scan_en`` by
case analysis, but ``scan_in[7]`` to the first APB flop's SI stays (see
``top_signoff_1``). The fix belongs in the constraints.
