Power breakdown of release 1.4 at 8 lanes
=========================================

What was run
------------

``make power-breakdown`` on release 1.4's clean build (the build of
``release_6`` at f2faaf7), which reads each level's sign-off power check
(``power/instances.tsv``, ``report.json``, the annotated activity) with its
final DEF and the ECO stage's change list, and ``make leakage`` on the same
DEFs. The sign-off runs are ``part_signoff_10`` and ``top_signoff_12`` (TT,
``workload``, 1.0 GHz). The script puts every instance into one class, traces
the clock network from the clock ports through buffers and gates, and fails
unless the classes plus the fixed macro powers (partition) or the four
partitions' own runs (top) add up to the sign-off's ``power_mw``. Both levels
add up to the last 0.001 mW.

Where the partition's 46.1 mW go
--------------------------------

The sign-off's instance table sums to 31.11 mW, and it adds the macros' fixed
15 mW. Of the 31.11 mW, 22.38 mW is the macros' own Liberty power: every clock
pin of the SRAM views draws 1.345 pJ an edge, unconditionally, which is
2.69 mW a clock pin at 1.0 GHz, and the six macros have eight clock pins
(21.52 mW). The partition's standard cells draw 8.74 mW, not the 31.1 mW that
the plan assumed. A 10% cut of the partition (4.6 mW) is therefore 53% of its
cells' power.

.. code-block:: text

   Sign-off figures (mW): power 46.11; internal 27.35, switching 2.97, leakage 0.795; clock 2.36, sequential 4.50, combinational 1.89, macro 37.38.
   The table's 82832 instances sum to 31.114 mW; with the fixed 15.00 mW that is 46.114 mW, against the sign-off's 46.114 mW.
   
   =================  =======  ==========  ===========  ==========  ========  ======
   class              cells    internal    switching    leakage     total     share
   =================  =======  ==========  ===========  ==========  ========  ======
   macro                    6      21.521        0.082      0.7734    22.376       -
   block                    0       0.000        0.000      0.0000     0.000       -
   clock_buffer           504       0.936        1.386      0.0029     2.325   26.6%
   clock_gate              72       0.029        0.001      0.0000     0.030    0.3%
   register_gated        4608       0.330        0.038      0.0014     0.370    4.2%
   register_free         3166       3.955        0.169      0.0012     4.125   47.2%
   hold_scan             3693       0.027        0.010      0.0003     0.037    0.4%
   hold_functional       1786       0.110        0.091      0.0002     0.202    2.3%
   repair_buffer         2516       0.106        0.671      0.0056     0.782    9.0%
   combinational        21828       0.337        0.520      0.0098     0.867    9.9%
   physical             44653       0.000        0.000      0.0000     0.000    0.0%
   =================  =======  ==========  ===========  ==========  ========  ======
   
   Cells other than macros and blocks: 8.738 mW (shares above are of this).
   Registers behind a clock gate: 4608; free-running: 3166.
   Clock gates: 72, enable-high share on the workload: least 0.001, median 0.031, mean 0.028, most 0.037; registers a gate: 56 to 128.
   SLVT cells: 1755, 0.118 mW, of it leakage 0.0105 mW.
   ECO stage: 118 cells added (0.008 mW), 19 swapped or sized (0.005 mW).

By unit, the free-running registers are the distance engine's pipeline
(``u_dist``, 1,068 registers, 1.58 mW), the slot table (1,148, 1.37 mW) and
smaller groups in the read sequencer, lane input, spill, result, visited and
hop queue (about 1,000, 1.0 mW). The beam and candidate stores are already
behind the RTL's 72 gates, whose enables are high 3% of the time. A register
draws 1.30 uW free-running and 0.08 uW behind a gate.

The top's own 8.3 mW
--------------------

.. code-block:: text

   
   =================  =======  ==========  ===========  ==========  ========  ======
   class              cells    internal    switching    leakage     total     share
   =================  =======  ==========  ===========  ==========  ========  ======
   macro                    0       0.000        0.000      0.0000     0.000       -
   block                    4       0.000        0.000      0.0000     0.000       -
   clock_buffer           846       0.640        1.236      0.0018     1.877   22.7%
   clock_gate              39       0.015        0.001      0.0000     0.017    0.2%
   register_gated        4698       0.511        0.164      0.0014     0.676    8.2%
   register_free         2420       3.009        0.178      0.0007     3.188   38.5%
   hold_scan             1164       0.035        0.011      0.0001     0.045    0.5%
   hold_functional       1610       0.224        0.057      0.0001     0.280    3.4%
   repair_buffer         5502       0.253        1.443      0.0057     1.701   20.5%
   combinational         7104       0.046        0.448      0.0084     0.502    6.1%
   physical             75784       0.000        0.000      0.0000     0.000    0.0%
   =================  =======  ==========  ===========  ==========  ========  ======
   
   Cells other than macros and blocks: 8.287 mW (shares above are of this).
   Registers behind a clock gate: 4698; free-running: 2420.
   Clock gates: 39, enable-high share on the workload: least 0.001, median 0.001, mean 0.051, most 0.470; registers a gate: 39 to 146.
   SLVT cells: 2598, 0.021 mW, of it leakage 0.0112 mW.

The top's free-running registers are the router (1,007, 0.91 mW), the
ingress (585, 0.66 mW) and the spine stations outside the lane gates (about
0.5 mW a lane). The repair buffers' 1.70 mW is mostly the switching of the
spine's long wires.

Leakage
-------

``make leakage`` (no activity, default state probabilities):

.. code-block:: text

   bsu_part leakage TT: cells 0.0176 mW (38338 cells, SLVT 0.0081 mW), macros and blocks 0.7734 mW
   bsu_part leakage SS: cells 0.1603 mW (38338 cells, SLVT 0.0478 mW), macros and blocks 0.7734 mW
   bsu_top leakage TT: cells 0.0153 mW (23400 cells, SLVT 0.0088 mW), macros and blocks 0.0000 mW
   bsu_top leakage SS: cells 0.1306 mW (23400 cells, SLVT 0.0532 mW), macros and blocks 0.0000 mW

The partition's 0.79 mW of leakage at TT is the macros'; its cells leak
0.02 mW, so Vt raises can recover at most about 0.01 mW. The SRAM views have
one corner, so their leakage is the same figure at SS.

Fixes by class and their expected savings
-----------------------------------------

================================  ==================================  ===============
class                             fix                                 expected saving
================================  ==================================  ===============
free registers with an enable     gates inserted by synthesis         about 1.9 mW a partition, 0.15 mW at the top
hold buffers on scan links        none                                at most 0.04 mW (they draw 0.037 mW)
combinational and repair cells    downsizing as the ECO stage's       at most 0.15 mW
                                  last pass
Vt raises                         with the downsizing pass            at most 0.01 mW of leakage
free registers without enable     RTL: gate by the stage's valid      1.6 mW (``u_dist``); 3 mW at the top
SRAM clock pins                   RTL: gate each clock with its       up to 21.5 mW, by access rate
                                  enable in the wrappers
================================  ==================================  ===============

A trial synthesis with gates found 265 gates for 1,427 register bits at 8
lanes (984 of the slot table's 1,148, none of the distance pipeline's), and
29 gates for 134 bits in the top. The expected saving for a gated register is
its 1.22 uW less a share of its gate's 0.42 uW, plus the leaf clock wiring
that no longer toggles. From these figures the partition can reach about
44.0 mW by synthesis and layout, against the target of 41.5 mW, and the top
about 184 mW against 173.4 mW (own cells about 8.1 mW against 7.4 mW). The
targets need the RTL changes in the last two rows, which this release does not
make.

What was not done
-----------------

The hold buffers on scan links were not changed, since their power is below
the measurement's own rounding at the level. The grade and the 16-lane levels
were not broken down.
