Partition sign-off, third pass
==============================

The partition rebuilt from the RTL in an empty build folder by ``make signoff``
at commit ae08f11 (run ``release_1``), with the strengthened testbench of
75e4c56. The layout came out as that of ``part_signoff_2``, and every figure
recorded in ``runs/signoff.csv`` was met within its tolerance.

The lock check is left out of the excerpt below: it was not applicable in the
clone, which has no locked files beside it, and it passed in the working
repository at the same commit.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  bench        15 of 15 items passed, 76 s
   PASS  crossings    3 of 3 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  macros       15 of 15 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  electrical   13 of 13 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  corners      11 of 11 items passed, 156 s
   PASS  slack        42 of 42 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 159 s
   PASS  routing      6 of 6 items passed, 231 s
   PASS  rtl          7 of 7 items passed, 306 s
   PASS  gatesim      24 of 24 items passed, 386 s
   PASS  drc          3 of 3 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 432 s
   PASS  power        3 of 3 items passed, 512 s
   PASS  ir           2 of 2 items passed, 565 s
   PASS  constrained  19 of 19 items passed, 618 s
   PASS  exceptions   3 of 3 items passed, 618 s
   PASS  clocks       10 of 10 items passed, 618 s
   PASS  sdc          22 of 22 items passed, 618 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bsu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``part_signoff_2``
     - ``part_signoff_3``
   * - setup slack, SS
     - +37.8 ps
     - +37.8 ps
   * - hold slack, FF
     - +16.2 ps
     - +16.2 ps
   * - static drop VDD / VSS
     - 0.40% / 0.57%
     - 0.40% / 0.57%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.74% / 99.66%
     - 99.74% / 99.66%
   * - cells, die area
     - 29,972, 19,216.9 um\ :sup:`2`
     - 29,972, 19,216.9 um\ :sup:`2` (goal 19,600)

The release bars (``signoff run signoff/bsu_part.toml --release``) also ended
with SIGNOFF PASS on this build.
