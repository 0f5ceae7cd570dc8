Partition, global routing
=========================

The first global route of the partition ended with overflow, so detailed
routing was not started. All of it lay above and between the two query-store
arrays, which stood flush with the core's top edge and 2.16 um apart.

.. code-block:: text

   [INFO GRT-9010] 34 gcell edges exceed the adjusted capacity by 34 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (70.7, 172.1) (73.0, 175.0) um: 106% of what detailed routing can fill
   bbox = (70.1100, 173.8500) - (70.6800, 174.9600)   comment: capacity:35 usage:37

The arrays block M1 to M4 over their whole 8.36 um width, and they stand in
the middle of the logic, so every wire between the logic on their west and
east sides that cannot use M2 under them has to pass above, between or below
them. The strip between the upper array and the die edge and the gap between
the arrays were too narrow for that. The macro script now sets the upper array
3.24 um below the core's top edge and the two 6.48 um apart. The global-route
layer adjustment was also lowered from the platform's 0.25 to 0.20 on M2 and
M3 and 0.15 on M4 and M5, where there is no pin access.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - setup WNS at SS
   * - ``part_grt_1``
     - arrays flush with the top edge, 2.16 um apart
     - 50 at the end of the first route, 34 after repair
     - 
   * - ``part_grt_2``
     - 3.24 um below the edge, 4.32 um apart
     - 1, in the die margin above the arrays
     - 
   * - ``part_grt_3``
     - adjustment 0.15 on M4 and M5
     - 1, on M2 beside the lower array
     - 
   * - ``part_grt_4``
     - adjustment 0.20 on M2 and M3
     - 0
     - +3.0 ps
   * - ``part_grt_6``
     - arrays 6.48 um apart, after the shift of ``part_route_1``
     - 0
     - +24.3 ps

With the arrays moved 40 nm west (``part_route_1``), the 4.32 um gap gave two
single-track overflows again, and an adjustment of 0.15 on M2 and M3 made it
three (``part_grt_5``). The wider gap cleared them. In ``part_grt_6`` the
worst setup path runs from the distance result ``u_dist.insert_distance[9]``
through the beam insert compare to the enable of an entry's clock gate
(``u_beam.g_set[1].u_set.g_entry[14].u_gate.u_icg``), which is the partial-sum
compare and insert in one cycle. Hold at FF has 13.8 ps.
