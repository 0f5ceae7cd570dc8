Partition, routing and first sign-off
=====================================

Detailed routing
----------------

The first detailed route (``part_route_1``) stopped after its fourth pass with
539 markers and unrouted nets. Every marker lay on the west edge of the two
query-store arrays, where their M4 pins are.

.. code-block:: text

   Violations left: 265 Metal Spacing on M4, 159 Short on M4, 102 Lef58EolKeepOut on M4,
     8 Cut Spacing on V4, 2 Corner Spacing on M4, 2 Lef58SpacingEndOfLine on M4, 1 Open.
     15 at ( 70.57 99.41 ) - ( 70.62 100.73 ): pins or wires hemmed in by obstructions or supply wires
   Error: detail_route.tcl, 79 Design has unrouted nets.

The pins are 24 nm squares on a 144 nm pitch, between the macro's M4 supply
bars. With the arrays at x = 70.52 um an M5 track ran over every pin, so the
router reached them with V4 cuts stacked at the pin pitch, and these broke cut
and M4 spacing. The banks, whose pins face east after their MY flip, have their
pin edge 4 nm past an M5 track and routed clean. The macro script now snaps
the query store's west edge to that same offset (x = 70.48 um), and the next
route ended with no marker. The wider gap between the arrays (``part_grt_1``)
followed.

Sign-off
--------

The routed partition (``part_route_3``) went through the full sign-off once.
It took 12 minutes on 8 cores.

.. code-block:: text

   FAIL  structure    fail unread_input: 12 unread inputs not listed under [[allow]]
   FAIL  equiv        fail registers: 7772 of 7774 registers' next states differ from the synthesised netlist
   FAIL  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
   FAIL  rtl          fail registers: 7639 of 7651 registers' next states differ from the RTL
   FAIL  clocks       fail slew/func/TT: 82.516 ps (at most 60), u_dist.hop_end$_SDFF_PP0_/CLK; 72 of 7774 pins over
   PASS  ir           note: static, with ideal supplies: VDD over its 20 pin shapes on M5
   ERROR record       error run: runs/signoff.csv has no row for bsu_part

The equivalence and RTL checks compared the scan flops with ``scan_en`` free,
and the reset crossing had no entry, so the sign-off configuration now lists
the scan ports under ``[[inserted]]`` with ``scan_en`` held at 0 and the reset
synchronizer as a ``[[crossing]]`` in functional mode. The 72 slow clock pins
were the registers of the three leaf nets that also carried SRAM clock pins,
up to 36 um away. Each macro now gets a ``BUFx12`` of its own beside its clock
pins, fed from the net that feeds the nearest ungated leaf buffer, so the
leaves keep their own loads. A second full run on that layout (``part_route_4``)
passed every check except ``structure`` and ``record``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``part_route_3``
     - ``part_route_4``
   * - setup WNS at SS
     - +65.3 ps
     - +37.8 ps
   * - hold WNS at FF
     - +7.7 ps
     - +16.2 ps
   * - clock slew at a register, TT
     - 82.5 ps
     - 31.9 ps
   * - clock skew, registers on port paths
     - 17.3 ps
     - 17.4 ps
   * - mean clock latency at SS
     - 264 ps
     - 265 ps
   * - hold buffers from the tree step
     - 4,577
     - 4,425
   * - design area
     - 10,895 um\ :sup:`2`
     - 10,897 um\ :sup:`2`

The setup figure moves with each new tree. In ``part_route_4`` the worst path
runs inside the visited check, from ``u_visited.state[2]`` to
``u_visited.hash[9]``, whose capture register is clocked 47 ps ahead of the
launch.

IR drop and power
-----------------

The supplies are fed over the block pins, the M5 straps on which the top's M6
straps land. At the workload's 45.9 mW, of which 37.4 mW are counted for the
SRAMs, the static drop was 0.32% of the supply in ``part_route_3`` and 0.57%
(4.0 mV) in ``part_route_4``, against the partition's share of 1%. The SRAM
power rests on the figures of the specification, so the drop is an estimate.

Views
-----

``make abstract-part`` writes the LEF and one Liberty view per corner from the
routed database and its extracted parasitics, each corner in a session of its
own, from the view SDC without boundary drivers. The clock-to-output of
``l_credit`` at the smallest load is 398 ps in the slow view, 285 ps in the
typical and 221 ps in the fast, and now counts the tree's insertion delay.

Not checked
-----------

The 12 unread inputs (``l_head[1]``, ``q_desc[79:73]``, ``q_desc[87:86]``,
``q_desc[95:94]``) need an RTL decision, and stay on the pending list, as does
the ``record`` check, which needs a run with ``--record``. The DRC deck ran on
40 of the die's 198 windows, and 15,958 markers in rules that stock blocks
break too were not judged. The SRAM figures are estimates, because their
views are typical only.
