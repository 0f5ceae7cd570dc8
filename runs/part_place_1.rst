Partition, first placement
==========================

The partition was taken from the netlist of ``part_synth_1`` through global and
detailed placement with ``make place-part``, at the slow and fast corners. The
flow swapped 7,564 flops for scan flops after the floorplan and stitched eight
chains by location after global placement. The two reset synchronizer stages
stay unscanned.

.. code-block:: text

   check_layout bsu_part bsu_part.flow.sdc: passed
   check_layout bsu_part bsu_part.func.sdc: passed
   check_layout bsu_part bsu_part.shift.sdc: passed
   check_floorplan: core 110.70 x 177.12 um (aspect 1.60), utilization 0.559,
     chains [946, 946, 946, 946, 946, 946, 946, 942], 2 unscanned synchronizer flops
   setup WNS slow -18.1
   setup TNS slow -35.6
   hold WNS fast -9.1

Timing is on placement parasitics with ideal clocks, before the clock tree and
hold repair. Six endpoints miss setup, all within 18 ps. The worst path runs in
the read sequencer from ``u_read_seq.pending[5]`` to ``u_read_seq.reads_left[8]``
(929 ps of logic), which is the abort steering. The next group runs from
``u_dist.accumulator`` to the beam entries (``u_beam.g_set[1].u_set.entries[116]``,
8 ps to spare), which is the partial-sum compare and insert in one cycle.

The core was 177.1 um tall, enough for the stacked banks, so the pin channel
between side-by-side banks did not arise in this run.

Not run: clock tree, routing, IR drop and ``signoff run --early``, whose
configuration did not exist yet.
