Power recovery at 8 lanes: three attempts
=========================================

Release 1.5 recovers power at the 8-lane build by synthesis and layout, with
the RTL of release 1.4 (Wadena-BSU plan, Power recovery at 8 lanes). The
breakdown before any change is ``power_breakdown_1``: the partition's cells
draw 8.74 mW of its 46.1 mW, and the macros' Liberty clock pins 21.5 mW. This
record covers the three attempts on ``bsu_part`` and ``bsu_top`` and the
clock tree work that came with them. The targets of 41.5 mW a partition and
173.4 mW at the top are missed, as the breakdown predicted. The free-running
registers without an enable and the SRAM clock pins limit them, and only RTL
changes reach those.

What was run
------------

Every attempt was a development build in one cache folder, started from
copies of release 1.4's built levels, eight threads, then a partial sign-off
(``signoff run ... --only`` with the power, slack, clock and electrical checks
and, at the partition, equivalence, RTL, structure and crossings) into an
output folder of its own. No whole sign-off was run: the release run will run
them. The power figures are the sign-off's ``power_mw`` at TT on
``workload``. A partial top run does not add the partitions' own runs, so its
figure is the top's own cells.

Attempts
--------

**1. Clock gates by synthesis** (commits 5bea682 and 2ba98d1, run
``so_part_a1``). Synthesis turned the enables of 1,427 register bits into
265 ``ICGx1`` gates (984 of the slot table's 1,148 registers, none of the
distance pipeline's); the scan swap joins each gate's test enable to
``scan_en``; each gate is placed at its registers' centroid after global
placement. The equivalence job proves the gates as enables (8 s). The
partition drew 44.28 mW. Two faults showed: the flow's floorplan sized the
outline from the smaller netlist, to 108.918 x 173.340 um, so the tile was no
drop-in, and the tree stage gave 36.7 ps of skew against 17.8 ps in 1.4.

**2. The 1.4 tile, x4 gates and the tree** (commits b7f4bdc, b43d5dd and 44ffcf5,
builds of ``so_part_a2`` and ``so_top_a2``). The 8-lane levels take release
1.4's outlines and pin placements (``flow/bsu_*/tile8.mk``, ``pins8.tcl``;
``make dropin8``). The gate became ``ICGx4_ASAP7_75t_L`` (132 gates for 1,422
bits), which drives its registers without the BUFx12 that the tree builder put
behind each x1 gate. The partition starts at 53.10% utilization against the
54% bar (53.9% in 1.4), drew 44.04 mW and closed at +41.4 / +20.0 ps. The top's
own cells drew 8.13 mW (synthesis found only 29 gates there) and it closed at
+54.2 / +20.0 ps. ``make dropin8`` passes: the abstract's 436 pins and
outline, and the top's die, 822 pins and partition placements are release
1.4's (338 top pins 1 nm shorter at an edge, as the 16-lane check allows).

**3. The ECO stage's recovery pass** (merge 75eaeeb and c50ff91, run
``eco_recovery_1``, then this build). Downsizing and Vt raises after the
repair passes, on cells whose paths keep the floor. On the partition it
downsized 926 cells and raised 190, and setup went from +41.4 to +41.1 ps.
At the top the pass could not keep its edits: after four rounds some
endpoints still missed the target, so the stage kept the state before the
pass. The partition drew 44.03 mW, 0.004 mW under attempt 2, and its cells'
leakage at TT fell from 0.0177 to 0.0169 mW (``make leakage``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - attempt 1
     - attempt 2
     - attempt 3
   * - partition power at TT
     - 46.11 mW (``part_signoff_10``)
     - 44.28 mW
     - 44.04 mW
     - 44.03 mW (``so_part_a3``)
   * - partition cells' power
     - 8.74 mW
     - 6.91 mW
     - 6.67 mW
     - 6.66 mW
   * - top's own cells
     - 8.29 mW (``top_signoff_12``)
     - not run
     - 8.13 mW
     - 8.17 mW (``so_top_a3``)
   * - top with four partitions
     - 192.74 mW
     - not run
     - 184.3 mW (sum)
     - 184.30 mW (sum)
   * - partition setup, hold
     - +44.3, +20.0 ps
     - +46.3, +20.0 ps
     - +41.4, +20.0 ps
     - +41.1, +20.0 ps
   * - top setup, hold
     - +43.0, +20.0 ps
     - not run
     - +54.2, +20.0 ps
     - +43.9, +20.0 ps
   * - cell leakage at TT, SS (partition)
     - 0.018, 0.160 mW
     - not run
     - 0.018, 0.164 mW
     - 0.017, 0.159 mW
   * - hold buffers on scan links (partition)
     - 3,693
     - not counted
     - 4,594
     - 4,593

Where the power went
--------------------

From ``make power-breakdown`` on attempt 2 against release 1.4 (partition):
the free-running registers fell from 3,166 and 4.13 mW to 1,744 and
2.41 mW, the clock buffers from 2.33 to 1.84 mW, and the 204 gates (72 of
the RTL's and 132 new) draw 0.11 mW. The gates' enables are high 0.8% of the
time (median). The 901 more hold buffers on scan links, which the larger skew
brought, draw 0.008 mW. The remaining free registers are the distance
pipeline's 1,068 (1.58 mW), which load every cycle, and the macros keep their
22.4 mW.

The partition's tree
--------------------

The plan holds the partition's insertion within 5 ps of 1.4's and its skew
within 1.4's after the tree stage (``make check-part-tree``), because gating
takes sinks off the register tree. The tree builder balances gated against
free branches in whole BUFx12 stages: with about 1,400 registers behind small
gates, part of the free registers came one stage (about 30 ps) early and the
registers behind the new gates one stage late. Probes of the tree step alone
on the placements of attempts 1 and 2 (``cts_probes_p15``):

.. code-block:: text

   ICGx1, stock leaves                       229.8 - 266.4 ps, skew 36.7 ps
   ICGx1, -max_skew 15, 20 or 25              274.5 - 304.8 ps, skew 30.3 ps
   ICGx1, -max_skew 60                        266.7 - 297.6 ps, skew 30.9 ps
   ICGx1, -may_skew 0 or -useful_skew 0       unchanged
   ICGx1, BUFx4 to BUFx12                     248.5 - 282.1 ps, skew 33.6 ps
   ICGx1, leaves of 16 within 20 um           241.1 - 270.3 ps, skew 29.2 ps
   ICGx2 LVT, stock leaves                    266.1 - 306.5 ps, skew 40.3 ps
   ICGx4 LVT, stock leaves                    241.3 - 268.3 ps, skew 27.0 ps
   ICGx4 LVT, leaves of 16 within 20 um       250.2 - 271.7 ps, skew 21.5 ps
   same, in release 1.4's tile                245.0 - 281.0 ps, skew 36.0 ps
   ICGx4 LVT, stock leaves, 1.4's tile        235.3 - 275.9 ps, skew 40.7 ps
   release 1.4                                252.6 - 270.4 ps, skew 17.8 ps

No setting held the skew across placements, so the stock leaves stay and the
check fails: insertion +5.5 ps, skew 40.7 ps, a listed miss. At sign-off the
partition's clock latency is 241.9 ps against 244.0 ps, its skew 42.1 ps
against 21.7 ps and its port-register skew 18.8 ps against 9.1 ps, within
the 30 ps limit. Giving up the gates would keep the tree and lose 2.1 mW.

The top's mean clock arrival
----------------------------

On the gated netlist's placement the top's tree came out 34.8 ps earlier than
release 1.4's after the tree stage (506.4 against 541.2 ps, ``make
clock-arrivals-cts``) and 26.6 ps earlier routed (523.9 against 550.5 ps),
though the partitions' insertion moved 2 ps: the builder reached the same
balance with less delay. A BUFx2 between ``core_clk`` and the tree's root
moves every sink by the same time: one gave -12.1 ps after the tree stage,
two +11.0 ps. One stands (commit ece13da), and the routed mean is 541.7 ps, 8.8 ps before 1.4's,
inside the bar (``make clock-arrivals`` on ``so_top_a3``'s parasitics):

.. code-block:: text

   mean clock arrival 541.7 ps, reference 550.5 ps, -8.8 ps (7031 registers)
   bar: mean 541.7 ps against bsu_top's 550.5 ps at route, -8.8 ps (at most 10 ps)
   ARRIVALS PASS

What failed or was not run
--------------------------

* The targets: 41.5 mW a partition, 173.4 mW at the top and 7.4 mW of the
  top's own cells. The limiting classes are the free-running registers that
  load every cycle (the distance pipeline, the router, the ingress and the
  spine stations, about 4.6 mW over a partition and the top) and the SRAM
  clock pins (21.5 mW a partition). The RTL changes that would recover the
  rest: gate the pipeline registers with their valid bits, and each SRAM's
  clock with its enable in the wrappers.
* ``make check-part-tree`` fails, as above.
* No whole sign-off, no release run, no CI run on these builds; the 16-lane
  levels and the grade were not rebuilt here.
