Top scan chains: data slew, order and the partitions' scan inputs
=================================================================

``top_signoff_2`` failed data slew at the partitions' scan outputs, and the
equivalence checks failed on the scan inputs of ``u_part0``.

.. code-block:: text

   fail slew/func/SS: 64 pins over; worst wire7010/A 0.3927 ns (at most 0.32), u_part1/scan_out[6] 0.3925 ns (at most 0.32)
   fail macros: 8 of 1156 macro inputs differ from the synthesised netlist: u_part0/scan_in[0], u_part0/scan_in[1], ...
   error registers: 4 of 7128 registers' next states are undecided, with differences elsewhere:
         u_merge.port_data[0], u_merge.skid_word[44], u_merge.skid_word[45], u_merge.skid_word[46]

Order
-----

The RTL chains the partitions from ``scan_in`` through ``u_part0`` to
``u_part3`` and on to ``scan_out``. The stitching put the top's own flops
between ``scan_in`` and ``u_part0``, which changed the connection of
``u_part0/scan_in``, a pin that ``[[inserted]]`` cannot declare. The top's
flops now go between ``u_part3`` and the ``scan_out`` pins, and the APB flops
end chain 7 behind a lockup latch on ``core_clk`` (the launching clock), so
that only the ``scan_out`` pins change. Both ``tool:`` rows were therefore not
faults of the command, and are gone. With them went the four undecided merger
registers: the next ``rtl`` run proved all 7128 registers, so they were
undecided only while the macro inputs differed (``top_closure_a``).

The new order made ``scan_in[7]`` to ``u_part0/scan_in[7]`` a functional path
of the top, because the partition's timing view keeps its scan input arcs
whatever ``scan_en`` is. From the south edge it took 161 ps of wire and
buffers where the partition's budget leaves the top 128 ps
(``top_closure_a``, -33 ps). The ``scan_in`` pins therefore move to the west end
of the north edge, next to ``u_part0``, where the chains start.

Data slew
---------

Each partition's ``scan_out`` pin has 27 fF of its own wire behind it (its
timing view's capacitance), so the partition alone gives 0.26 ns of slew at SS
with no load. The top's chain net added up to 10 fF more, and the pin reached
0.39 to 0.41 ns. The stitching did put a buffer at each partition output, but
the timing-driven global placement removes buffers before it starts, and they
were gone. The buffers are now added after placement, in the detailed
placement hook (``flow/bsu_top/repair.tcl``): a ``BUFx4`` at each of the 32
partition scan outputs, held from the repairs, takes over the chain net, and
the detailed placer puts it beside the pin.

.. list-table::
   :header-rows: 1

   * - run
     - worst data slew at SS
     - pins over 0.32 ns
     - ``equiv`` / ``rtl`` macro inputs
     - undecided registers
   * - ``top_signoff_2``
     - 0.393 ns
     - 64
     - 8 differ
     - 4
   * - ``top_closure_a`` (new order, buffers removed by placement)
     - 0.411 ns
     - 8
     - all equal
     - 0
   * - ``top_closure_b`` (buffers after placement)
     - within 0.32 ns
     - 0
     - all equal
     - 0

The written netlist of ``top_signoff_3`` still named the net at ``u_part3``'s
scan output after the port whose connection it had lost, so the structure
check read two drivers on each ``scan_out`` pin, and the crossing check a
path from ``u_part3.scan_out[7]`` to ``scan_out[7]`` on ``apb_clk``. The
stitching now renames that net (``scan_tail_N``).

Shift at FF and SS in ``shift`` mode passes setup and hold in the sign-off
runs, and the scan shift simulation of the routed top is in ``own_checks_3``.
