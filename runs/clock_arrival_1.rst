Mean clock arrival of the 1.1 GHz grade's top: where the 67.5 ps come from
=========================================================================

What was run
------------

``make clock-arrivals`` (``scripts/clock_arrivals.tcl`` in OpenROAD, then
``scripts/clock_arrivals.py``) on two routed tops, each read from its final
DEF with the parasitics that its sign-off extracted at SS, in func mode, with
the partition's slow timing view:

* ``bsu_top16`` of release 1.3 (the build of ``release_5``): ``make
  clock-arrivals VARIANT=16``;
* ``bsu_top16_1100`` of commit 96fd106 (the layouts of ``top16_1100_signoff_1``):
  ``make clock-arrivals VARIANT=16 GRADE=1100
  CLOCK_ARRIVALS_REF=<the first list>``.

The lists hold the rising arrival, early and late, at every register clock pin
of ``core_clk`` that ``all_registers`` returns (7,031, the four partitions'
clock pins among them, as in the sign-off's own mean). The mean of early and
late over them is the figure from which the port budgets count: 476.1 ps and
543.6 ps here, against 476.3 and 543.8 ps in the sign-off's constraints; the
0.2 ps difference was not traced.

Results
-------

.. code-block:: text

   mean clock arrival 543.6 ps, reference 476.1 ps, +67.5 ps (7031 registers)
   unit                             registers     late      ref   change
   u_merge                               3619    579.2    509.7    +69.5
   g_lane[*].u_station                   1564    575.7    505.8    +70.0
   u_router                              1007    579.8    509.0    +70.8
   u_ingress                              585    584.0    507.6    +76.4
   u_dispatch                             224    581.6    500.9    +80.7
   u_apb                                   26    579.6    514.4    +65.2
   u_core_reset_sync                        2    578.8    511.1    +67.7
   u_part0/core_clk                     block    263.2    219.6    +43.6
   u_part1/core_clk                     block    263.8    218.3    +45.5
   u_part2/core_clk                     block    257.3    227.2    +30.1
   u_part3/core_clk                     block    256.8    227.0    +29.8

Every unit of the top moved by 65 to 81 ps, so the whole tree is later, not a
branch. The launch clock paths in the two logs show where:

* The trunk. The first three stages, from ``core_clk`` to the five-way split
  ``clkbuf_2_0__f_core_clk`` that feeds the partitions' leaves and the rest of
  the tree, take 153.4 ps in ``bsu_top16`` (BUFx6f, BUFx6f, BUFx12) and
  193.5 ps in the grade (BUFx8, BUFx4, BUFx8): +40.1 ps. The tree builder sized
  the second stage as a BUFx4 driving 18.5 fF at 69 ps of slew, and the third
  as a BUFx8 with five loads. Nothing in the flow's settings differs between
  the two builds (``flow/bsu_top/cts.mk``); the builder chose so on the grade's
  own placement.
* The partitions. The grade's partition view gives a clock insertion
  (``max_clock_tree_path``, rising, least slew, SS) of 275.9 ps against
  258.5 ps at 16 lanes, +17.4 ps: its own tree reports latencies of 258.2 to
  274.0 ps after the tree stage, against 238.8 to 263.8 ps. The top's
  registers are balanced on the partitions' clock pins plus that insertion,
  and the partitions' pins arrive 30 to 46 ps later (the trunk's +40 ps, less
  a shorter leaf on the south pair).
* The remaining 10 ps or so lie in the lower stages, which the builder placed
  anew.

What was not done
-----------------

The grade's tree was not changed, since the plan allows the chip to rebalance
instead, and a changed tree would need the top's closure again. A fix would
size the trunk's first three stages (as in ``bsu_top16``) and hold the
partition's insertion to the 16-lane one; from the figures above that would
recover about 40 and 17 ps, which still leaves about 10 ps, at the plan's
limit. Neither was tried.

The script's reader fails on a cut line and on two lists with different
registers (``make grade-checks-faults``, which CI runs).
