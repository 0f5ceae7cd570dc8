Top sign-off, second pass
=========================

After top_signoff_1 the constraints timed ``scan_in[7]`` against
``apb_clk``, because chain 7 starts with the APB flops, and the layout of
``top_route_2`` (regions removed after the tree, slew repair with margin,
port loads behind their buffers) was run through the whole sign-off again at
commit 9ce5794, after the partition's own run (``part_signoff_2``) had
passed on its current GDS.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 15 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  bench        16 of 16 items passed, 47 s
   PASS  crossings    8 of 8 items passed, 49 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  macros       7 of 7 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 85 s
   FAIL  electrical   7 of 13 items passed, 85 s
   PASS  slack        48 of 48 items passed, 86 s
   PASS  corners      11 of 11 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  gatesim      24 of 24 items passed, 112 s
   PASS  power        4 of 4 items passed, 264 s
   PASS  routing      6 of 6 items passed, 284 s
   FAIL  equiv        5 of 6 items passed, 290 s
   FAIL  rtl          4 of 6 items passed, 304 s
   PASS  constrained  19 of 19 items passed, 311 s
   FAIL  clocks       13 of 16 items passed, 311 s
   PASS  exceptions   3 of 3 items passed, 311 s
   PASS  sdc          23 of 23 items passed, 313 s
   FAIL  ir           0 of 2 items passed, 337 s
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  lvs          7 of 7 items passed, 454 s
   PASS  drc          3 of 3 items passed, 918 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bsu_top (not signed off): 24 passed; failed: equiv, rtl, ir, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_signoff_1``
     - this run
   * - checks failed
     - 11
     - 6 (equiv, rtl, ir, clocks, electrical, record)
   * - setup WNS at SS
     - -184.9 ps (``scan_in[7]``)
     - +15.6 ps
   * - hold WNS
     - +7.4 ps
     - +7.1 ps
   * - clock slew at TT
     - 101.8 ps
     - 100.5 ps
   * - port skew
     - 55.2 ps
     - 53.3 ps
   * - IR drop VDD, VSS
     - 6.07%, 6.22%
     - 6.07%, 6.22%

Placement, structure, crossings, slack and gatesim now pass. What remains is
in the pending list: the clock tree's slew and port skew, data slew on the
partitions' scan outputs, the IR drop of the top grid, and the eight scan
inputs of ``u_part0`` in equiv and rtl, which the sign-off cannot declare
as inserted because they are not top-level ports. Not run here: the flat
timing of both levels is recorded in ``own_checks_2``.
