Top, first placements
=====================

The top was placed on the floorplan of ``top_floorplan_1`` with ``make
place-top``, seven times, at the slow and fast corners on placement parasitics
with ideal clocks. The partitions are timed by their views from
``part_place_2``, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at SS
     - setup TNS
     - hold WNS at FF
   * - 1
     - first placement, chains not stitched
     - -188.7 ps
     - -142,550 ps
     - -5.8 ps
   * - 2
     - ``scan_en`` checked over ten cycles in the flow SDC
     - +22.6 ps
     - 0
     - -5.7 ps
   * - 3
     - top chains stitched after the timing-driven placement
     - -70.6 ps
     - -70.6 ps
     - -5.8 ps
   * - 4
     - chains stitched before it
     - +30.7 ps
     - 0
     - +0.5 ps
   * - 5
     - station bands split into lane and result bands
     - -68.0 ps
     - -352.2 ps
     - -5.8 ps
   * - 6
     - setup repair after detailed placement
     - +40.6 ps
     - 0
     - -5.8 ps
   * - 7
     - three bands a partition, barred cells kept out of the repair
     - +30.8 ps
     - 0
     - -5.8 ps

In run 1 all 400 listed misses ended on the SE pins of the scan flops.
``scan_en`` enters at the south edge with the 500 ps budget of that edge and
reaches every scan flop of the spine, and the partitions' own ``scan_en`` trees
take about 430 ps of the cycle behind their pins. The flow SDC times it at the
functional clock, so it could never meet. ``scan_en`` only changes between
shift and capture, and shift runs at 10 ns, so the flow SDC now checks its
setup over ten core cycles and keeps the single-cycle hold check. The sign-off
modes hold it by case analysis and are unchanged.

In run 3 the chains were stitched in the hook after global placement. The net
from ``scan_in[6]`` kept the repair buffers that had been placed for its old
route to ``u_part0``, 300 um north, and reached the first flop of its chain at
981 ps. Stitching after the placement without pins, before the timing-driven
placement, lets that placement buffer the new nets (run 4).

Run 5 split each partition's band so that the station's lane and descriptor
registers stand apart from its result registers, which share the lower band
with the merger queue. In run 4 the lane registers of P1 had gathered at 230 to
258 um, south of its lane pins (279 to 351 um), near the result pins. The
placement stage repairs only slew and load, so after the split the north
credit outputs and the router's OPEN queue missed by up to 68 ps, depending on
where the pins and registers happened to fall. A setup repair after detailed
placement (run 6) closed them, but it took 3,200 cells of the barred ``xp``
sizes, because the detailed placement step sets no dont-use list. Run 7 sets it
in the repair hook, and gives each partition three bands, matching its lane,
descriptor and result pin groups. The lane registers of P0 and P1 now stand at
278 to 301 um, beside the south end of their pins. Run 7 also took up an RTL
change of the top and the partition, so its partitions are 108.4 um wide.

.. code-block:: text

   setup WNS slow 30.8
   setup TNS slow 0.0
   hold WNS slow -4.8
   hold WNS fast -5.8
   cells 26536
   check_floorplan: core 271.67 x 353.16 um (aspect 1.30), channels 8.60 and 8.60 um,
     spine 54.92 um at 0.210 utilization, chains [878, 878, 878, 878, 878, 878, 878, 959],
     12 unscanned synchronizer flops

The worst paths run from the router's OPEN queue pointer
(``u_router.read_pointer[0]``) through the dispatcher's least-loaded pick, an
adder chain of full adders, into ``u_dispatch.available[5]`` (31 ps) and
``u_dispatch.load[0][3]`` (38 ps). The scan output ``scan_out[7]``, fed from
P3, has 37 ps. The merger's record arbiter, from ``u_merge.last_source[2]``
through the round-robin pick and the 128-bit source select to
``u_merge.port_data``, which synthesis estimated at -84 ps, had 55 ps in run 6.
No path needs an RTL change at this stage. The dispatcher's pick and the
arbiter are the first candidates once the clock tree and routed wires come in,
and a register between the OPEN queue and the pick would be the change. SLVT is
3.3% of the top's cells.

A last rerun on a newer RTL of both levels, with no flow change (``top_place_8``
in the table of runs), gave a setup WNS of +33.3 ps at SS, again at
``u_dispatch.available[5]``, and a hold WNS of +3.4 ps at FF.

Each top chain takes 878 core-domain flops of one column of the spine, climbs
it from its ``scan_in`` pin and enters the same-numbered chain of ``u_part0``.
The 82 APB-domain flops open chain 7 behind a lockup latch on ``apb_clk``. The
floorplan check follows each chain to ``u_part0``. It cannot follow it through
the four partitions, whose chains the RTL joins in order, so a shift
simulation of the whole chain is still to do.

Not run: clock tree, hold repair, routing, IR drop and the DRC of the grid.
``signoff run --early`` passed (PARTIAL) only with a configuration that adds
the modes and the budgets of the scan, clock and reset ports.
