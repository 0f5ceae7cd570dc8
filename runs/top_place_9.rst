Top placement on the routed partition
=====================================

The top was placed again with ``make place-top`` once the partition was
routed. Only the partition's views had changed, so the stamps redid the top's
synthesis and everything after it. Timing is at SS for setup and FF for hold,
on placement parasitics with ideal clocks, so every figure here is an estimate.

The top RTL describes the south path as a register-to-register wire from the
station beside each partition to its merger queue, which it places at the south
end with the arbiter. The flow's regions put each queue beside its partition
instead, so the long wire runs from the queue head through the arbiter's
source select to the south port register. We placed both ways and kept the
flow's placement.

.. code-block:: text

   queues beside the partitions
   u_merge.port_data[62]$_DFF_P_/D   935.73  846.36   89.36 (MET)   queue of P1 to port
   u_merge.g_partition[1].u_queue.count[2]$_DFF_P_/D  905.60  785.61  119.99 (MET)
   queues at the south end (region 100 um tall)
   u_merge.port_last$_DFFE_PP_/D     936.48  878.01   58.47 (MET)   queue of P2 to port
   u_merge.g_partition[0].u_queue.count[2]$_DFF_P_/D  907.26  830.43   76.83 (MET)
   scan_out[6] (output)              470.00  483.18  -13.18 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - queues beside the partitions
     - queues at the south end
   * - setup WNS at SS
     - +74.4 ps (dispatcher)
     - -13.2 ps (``scan_out[6]``)
   * - worst queue to south port
     - +89.4 ps
     - +58.5 ps
   * - worst station to queue
     - +120.0 ps
     - +76.8 ps
   * - hold WNS at FF
     - -5.8 ps
     - -5.8 ps

With the queues at the south end their 3,600 flops crowd the arbiter and the
port registers, and the paths inside the south end lose more than the long
wire gains. The reason stands in the region script.

On the routed views the worst setup path moved from the dispatcher's pick
(+33.3 ps on the placed views) to +74.4 ps, again in the dispatcher
(``u_dispatch.load[2][0]`` to ``u_dispatch.busy[2][3]``). The merger's arbiter,
from ``u_merge.last_source[0]`` to ``u_merge.port_data[79]``, has +78.6 ps.

The floorplan of this run did not route (see ``top_route_1``), so its regions
were changed afterwards.
