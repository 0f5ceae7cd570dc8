Top sign-off, third pass
========================

The top with its new grid, clock tree, scan order and die margin
(``flow/bsu_top`` at commit c2d9916, the bench of 75e4c56 not yet in) ran
through the whole sign-off, with the partition unchanged and signed off on its
GDS (``part_signoff_2``).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 24 s
   FAIL  structure    6 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 36 s
   FAIL  crossings    7 of 8 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  corners      11 of 11 items passed, 165 s
   PASS  slack        48 of 48 items passed, 166 s
   PASS  bench        16 of 16 items passed, 182 s
   PASS  rtl          6 of 6 items passed, 197 s
   PASS  gatesim      24 of 24 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  grid         7 of 7 items passed, 243 s
   PASS  power        4 of 4 items passed, 340 s
   PASS  macros       7 of 7 items passed, 341 s
   PASS  exceptions   3 of 3 items passed, 488 s
   PASS  clocks       16 of 16 items passed, 488 s
   PASS  constrained  19 of 19 items passed, 488 s
   PASS  sdc          23 of 23 items passed, 493 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  lvs          7 of 7 items passed, 660 s
   PASS  routing      6 of 6 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 753 s
   PASS  drc          3 of 3 items passed, 1155 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bsu_top (not signed off): 27 passed; failed: structure, crossings; open: record; not applicable: frozen, antenna, rebuilt, faults

The two failures came from one fault of the stitching. It moved the
``scan_out`` pins off the nets at ``u_part3``'s scan outputs, and those nets
kept the pins' names, so the written netlist read each ``scan_out`` pin as
driven both by ``u_part3`` and by the chain's last flop:

.. code-block:: text

   fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_part3.scan_out[7] (core_clk) to scan_out[7] (apb_clk)

The stitching now renames those nets (``scan_tail_N``); see ``top_scan_1``.

.. list-table:: Figures of this run against ``top_signoff_2``
   :header-rows: 1

   * - figure
     - ``top_signoff_2``
     - ``top_signoff_3``
   * - setup slack, SS
     - +15.6 ps
     - +38.8 ps
   * - hold slack, FF
     - +7.1 ps
     - +8.9 ps
   * - static drop VDD / VSS
     - 6.07% / 6.22%
     - 0.99% / 1.09%
   * - clock slew at TT
     - 100.5 ps
     - 28.2 ps
   * - port-register skew, SS
     - 53.3 ps
     - 11.6 ps
   * - die area
     - 101,661.6 um\ :sup:`2`
     - 100,277.3 um\ :sup:`2` (goal 100,600)
   * - power
     - 192.4 mW
     - 192.1 mW
   * - top cells
     - 14,219
     - 14,223
   * - DRC / router violations
     - 0 / 0
     - 0 / 0

Hold at FF is set by the north input ports into the ingress port registers
(``n_data[143]`` to ``u_ingress.g_lane[1].data[15]`` in the runs of this
layout), whose budget is 0 ps at the mean clock arrival, and next by the
partitions' result outputs into their stations. The margin is kept above
that of ``top_signoff_2``.

With the partition's own 0.57% (``part_signoff_1``), the static drops of both
levels add to 1.56% on VDD and 1.66% on VSS, against the 3% of the
specification.
