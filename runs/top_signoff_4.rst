Top sign-off, fourth pass
=========================

The top rebuilt from the RTL in an empty build folder by ``make signoff`` at
commit ae08f11 (run ``release_1``), on the partition of ``part_signoff_3``.
Its layout is that of ``top_closure_c``, and its figures are those that the
full run on the clean rebuild of 2248eb0 recorded in ``runs/signoff.csv``.
SIGNOFF PASS, with nothing pending.

The lock check is left out of the excerpt below: it was not applicable in the
clone, which has no locked files beside it, and it passed in the working
repository at the same commit.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  crossings    8 of 8 items passed, 65 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  electrical   13 of 13 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 118 s
   PASS  slack        48 of 48 items passed, 120 s
   PASS  corners      11 of 11 items passed, 120 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  rtl          6 of 6 items passed, 124 s
   PASS  macros       7 of 7 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 152 s
   PASS  power        4 of 4 items passed, 316 s
   PASS  exceptions   3 of 3 items passed, 437 s
   PASS  clocks       16 of 16 items passed, 437 s
   PASS  constrained  19 of 19 items passed, 437 s
   PASS  sdc          23 of 23 items passed, 442 s
   PASS  ir           2 of 2 items passed, 670 s
   PASS  lvs          7 of 7 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 736 s
   PASS  routing      6 of 6 items passed, 765 s
   PASS  drc          3 of 3 items passed, 1469 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bsu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_signoff_2``
     - ``top_signoff_4``
   * - setup slack, SS
     - +15.6 ps
     - +38.8 ps
   * - hold slack, FF
     - +7.1 ps
     - +8.9 ps
   * - static drop VDD / VSS
     - 6.07% / 6.22%
     - 0.99% / 1.09%
   * - sum of both levels' drops, VDD / VSS
     - 6.64% / 6.79%
     - 1.40% / 1.66% (specification 3%)
   * - clock slew at TT
     - 100.5 ps
     - 28.2 ps
   * - port-register skew, SS
     - 53.3 ps
     - 11.6 ps
   * - worst data slew, SS
     - 0.393 ns
     - within 0.32 ns
   * - mean arrival at SS, ``core_clk`` / ``apb_clk``
     - 504 ps / 222 ps
     - 487 ps / 164 ps
   * - power (four partitions included)
     - 192.4 mW
     - 192.1 mW
   * - die area
     - 101,661.6 um\ :sup:`2`
     - 100,277.3 um\ :sup:`2` (goal 100,600)
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
