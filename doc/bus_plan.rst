Wadena-BSU bus plan
===================

The top's buses run in the spine, the 55.6 um strip between the two columns of
partitions. Every partition has its lane, descriptor and result pins on its
spine-facing edge, with the lane pins toward the north end and the result pins
toward the south end. The two long buses are therefore the lanes of the south
pair (P2, P3) and the results of the north pair (P0, P1), each about half the
die height. Every bus leaves a register and ends in a register, and only the
south arbiter puts logic on a long wire. Each partition has its own station
beside its pins, so the stage count is the same at all four taps.

Every top wire is routed on M2 to M7 and every wire inside a partition on M2 to
M5. M1 is left to the cells, and M8 and M9 carry power only. The partition pins
are on M4 and the top pins on M5 and M7. No layer is reserved for a bus.

.. list-table::
   :header-rows: 1
   :widths: 14 18 38 30

   * - bus
     - width (wires)
     - stations, in order (edge, where placed)
     - latency at P0, P1, P2 and P3
   * - north lanes
     - 145 a lane (valid, 16-bit header, 128-bit payload), 580 in all
     - north port register (1, north end of the spine), router lane register
       (2, north end), station (3, band beside the partition's lane pins),
       partition lane register (4), SRAM write (5)
     - 5 edges at every tap. The assertion checks 3 edges to the ``l_*`` pins
       of each partition, and the partition adds its lane register and write.
   * - descriptors and slot-free reports
     - 108 out a partition (``q_valid``, ``q_slot``, ``q_desc``), 4 back
       (``q_free``, ``q_free_slot``)
     - out: dispatcher descriptor register (north end), station (descriptor
       band beside the partition), partition input register. Back: partition
       register, station, dispatcher input register (north end)
     - 2 edges each way between the dispatcher and the ``q_*`` pins at every
       tap, by the RTL. Not asserted.
   * - lane credits
     - 1 a lane
     - partition credit register (5), station (6, lane band), ``n_credit``
       port register (7, north end)
     - the whole credit loop is at most 8 cycles on every lane in every
       testbench run (limit 10)
   * - partition results
     - 132 a partition (``r_valid``, ``r_kind``, ``r_last``, ``r_data``)
     - partition result register (0), station (1, band beside the result
       pins), merger queue (2, same band), south port register (3, south end)
     - 3 edges to the south port register at every tap (assertion), against
       the bound of 4
   * - result credits
     - 1 a partition
     - queue credit register (3, result band), station (4), partition credit
       input register (5)
     - a 6-cycle loop at every tap against 6 queue entries, by the RTL. The
       partition asserts that it never holds more than six credits.
   * - south port
     - 132 out (``s_valid``, ``s_kind``, ``s_last``, ``s_data``), 1 in
       (``s_ready``)
     - south port register and skid register (south end), pins under the
       spine on the south edge
     - shared by all taps. The gather engine samples at edge 4.
   * - APB and configuration
     - APB 47 in and 34 out on ``apb_clk``. Configuration 22 a partition
       (``cfg_narrow_step``, ``cfg_hash_seed``), and ``cfg_partition`` tied
     - APB pins on the north edge at its east end, APB block at mid-height.
       The core copy at mid-height drives each partition's configuration
       inputs with no station.
     - the configuration changes only in a transfer. It is timed as one core
       cycle with the 450 ps budget at the partition pins.

The latency figures come from the assertions in ``bsu_top`` and the credit
count of the testbench, which hold in all twelve testbench runs, and from the
register count of the latency script on the routed netlists of both levels
(run ``own_checks_2``, on the layout of ``top_signoff_2`` and
``part_signoff_2``). The script counts the register stages on each tap's path
and times them with the extracted parasitics at SS.

.. list-table:: Routed netlist, SS, functional mode
   :header-rows: 1

   * - tap
     - north stages (bound 5)
     - north worst setup slack
     - south stages (bound 4)
     - south worst setup slack
   * - P0
     - 5
     - +108.9 ps
     - 4
     - +58.9 ps
   * - P1
     - 5
     - +83.9 ps
     - 4
     - +58.9 ps
   * - P2
     - 5
     - +101.9 ps
     - 4
     - +58.9 ps
   * - P3
     - 5
     - +114.6 ps
     - 4
     - +58.9 ps

The south count includes the partition's result register, so it is the
bound itself, while the bench sees the word at the pins three edges after
that register. The north slack also covers the write-enable paths into the
chunk-store banks. The south slack is the merger's arbiter and port register,
shared by all four taps. The credit returns and the descriptor bus were not
timed separately by the script. The top's full sign-off passes setup at SS
with +15.6 ps over all paths and hold with +7.1 ps (``top_signoff_2``).

Because each station stands beside its partition's pins, a path across the
partition edge is a register, a short wire and a register. The partition port
budgets in Wadena-BSU plan, Partition port budgets follow from that.
