Top, first full sign-off
========================

The routed top of ``top_route_1`` was run through the whole sign-off once
(``signoff run signoff/bsu_top.toml``), with the bump sites as the grid's
sources. It took 17 minutes, most of it in DRC.

.. code-block:: text

   FAIL  placement    fail legal: check_placement: region placement (165): hold19584, hold19585 and 163 more
   FAIL  slack        fail setup/func/SS: -0.18489 ns (at least 0), scan_in[7] to u_apb.transfer_narrow_step[3]$_DFFE_PP_/SI
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.055222 ns (at most 0.05), u_ingress.g_lane[2].data[35]$_DFF_P_/CLK at 0.5631, mean 0.5079
                      fail slew/func/TT: 101.78 ps (at most 60), g_lane[0].u_station.l_data[45]$_DFF_P_/CLK; 429 of 7118 pins over
   FAIL  electrical   fail slew/func/SS: 44 pins over; worst rebuffer1398/A 0.3982 ns (at most 0.32), u_part0/scan_out[6] 0.3981 ns
                      fail port_buffers: 1 ports meet logic with no buffer or pad between: n_valid[3]
   FAIL  ir           fail drop/VDD: 6.068 % (at most 2), 42.5 mV at u_part1 (223.92, 273.192)
   PASS  drc          3 of 3 items passed, 983 s
   PASS  lvs          7 of 7 items passed, 490 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL bsu_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings,
     placement, ir, slack, clocks, electrical, record

Routing, DRC, LVS, the grid, the timing set-up (sdc, constrained, exceptions)
and the levels check passed. Hold is +7.4 ps. The only setup miss is
``scan_in[7]`` into the first APB flop of chain 7, which the constraints time
under the one-cycle bound between the clocks (see ``top_cts_1``). Every
functional path meets.

Several failures were bookkeeping of the configuration, which lacked the
layout's scan (``[[inserted]]``, behind equiv and rtl), the lockup latch and the
18 unread APB inputs (structure), and the crossings. They are now declared. The
placement failure comes from the regions, which sign-off reads as fences for
every cell, so the flow now removes them once the tree is repaired. The slew
misses sit on the partitions' scan and result outputs, where placement
parasitics had shown them within the limit. The flow now repairs slew with 30%
of the limit in hand after the tree, and it moves a port's direct loads behind
its buffer.

The IR drop is the largest miss. The M8 and M9 straps (1.6 um on a 25 um pitch)
are too thin for bumps 50 um apart, at 192.5 mW for the whole unit. A mesh of
2 um straps (the layers' widest) on a 5 um pitch left 249 router violations and
was taken back. A trial of ``-max_skew 30`` for the port skew ran in the same
layout, so it was not judged on its own.

The layout was then rebuilt with the flow's fixes and the failed groups run
again (``--only``). Placement, structure and crossings now pass, and the port
buffer item too. The rest stands:

.. code-block:: text

   FAIL  equiv        fail macros: 8 of 1156 macro inputs differ from the synthesised netlist: u_part0/scan_in[0] ...
   FAIL  electrical   fail slew/func/SS: 64 pins over; worst wire7010/A 0.3927 ns (at most 0.32), u_part1/scan_out[6] 0.3925 ns
   FAIL  slack        fail setup/func/SS: -0.18432 ns (at least 0), scan_in[7] to u_apb.transfer_narrow_step[3]$_DFFE_PP_/SI
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.053323 ns (at most 0.05), 48 of 726 port registers over
                      fail slew/func/TT: 100.47 ps (at most 60), g_lane[0].u_station.l_data[61]$_DFF_P_/CLK; 429 of 7118 pins over

The clock slew at TT comes from the tree itself. Since the regions became
inclusive the tree builder makes 297 leaf buffers where it made 1,629, and
reports up to 189 ps of slew at a register at SS. ``[[inserted]]`` takes ports
only, so the partition's scan inputs, which the top chains drive in the layout
and the netlist ties, still fail equiv and rtl. That run's ``ir`` passed without
the power check and is not comparable with the 6% above.

.. list-table::
   :header-rows: 1

   * - figure
     - flow (``top_route_1``)
     - sign-off
   * - setup WNS at SS
     - +35.2 ps, functional
     - -184.9 ps (``scan_in[7]``), functional paths met
   * - hold WNS
     - +9.5 ps at FF
     - +7.4 ps
   * - IR drop
     -
     - 6.07% VDD, 6.22% VSS (full run)
   * - DRC markers judged
     - 0 router violations
     - 0

Not checked here: flat timing across both levels and the latency on the
routed netlist. The gate-level ``open_backlog`` runs with seeds 2 and 3 failed
on both netlists while the bench files were being changed in the working
tree, so that result needs a new run.
