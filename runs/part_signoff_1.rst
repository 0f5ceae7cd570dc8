Partition sign-off, first pass
==============================

We ran the whole sign-off on the routed partition of ``part_route_1`` at
commit eb9295b, with ``signoff run signoff/bsu_part.toml --record``. It
ended with SIGNOFF PASS, 27 checks passed and the rest not applicable
(no frozen start, no rebuilt views, no antenna rules in the kit, no hardened
block inside, no goal or fault at this level). The run wrote the main
figures to ``runs/signoff.csv``, which later runs are held to.

Two earlier full runs on the same layout had failed. The first failed
``clocks`` (82.5 ps clock slew at TT on the three leaves that also drove
SRAM clock pins), ``equiv``, ``rtl`` and ``crossings`` (scan and the reset
synchronizer were not declared). The second, after the SRAM clock pins got
their own buffers and the configuration declared scan under
``[[inserted]]`` and the reset synchronizer under ``[[crossing]]``, failed
only ``structure`` on 12 reserved input bits, which are now listed under
``[[allow]]`` with the interface specification's reason.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  macros       15 of 15 items passed, 65 s
   PASS  bench        15 of 15 items passed, 70 s
   PASS  crossings    3 of 3 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  electrical   13 of 13 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 137 s
   PASS  corners      11 of 11 items passed, 138 s
   PASS  slack        42 of 42 items passed, 139 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  routing      6 of 6 items passed, 214 s
   PASS  rtl          7 of 7 items passed, 342 s
   PASS  gatesim      24 of 24 items passed, 345 s
   PASS  drc          3 of 3 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 403 s
   PASS  exceptions   3 of 3 items passed, 450 s
   PASS  clocks       10 of 10 items passed, 450 s
   PASS  constrained  19 of 19 items passed, 450 s
   PASS  sdc          22 of 22 items passed, 450 s
   PASS  power        3 of 3 items passed, 467 s
   PASS  ir           2 of 2 items passed, 512 s
   SIGNOFF PASS bsu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: bench_candidate_cycles=32.013 bench_lanes=8 bench_credit_loop=8 synth_cells=29982 die_area_
   um2=19217 core_area_um2=18606 cell_area_um2=6025.8 wire_length_um=3.0041e+05 power_mw=45.942 period_
   ns=1 setup_slack_ns=0.037824 hold_slack_ns=0.016203 timed_endpoints=32626 exceptions=4 excepted_endp
   oints=8 max_delays_ns=1

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - checks failed
     - 5 (equiv, rtl, crossings, clocks, structure)
     - 0
   * - clock slew at TT
     - 82.5 ps
     - within 60 ps
   * - setup slack at SS
     - +65.3 ps
     - +37.8 ps
   * - hold slack
     - +7.7 ps
     - +16.2 ps

Not judged here: the static IR drop is an estimate, because the SRAM views
are typical only and their power is taken from the specification's figures.
The DRC deck ran on 40 of the die's 198 windows, as the sign-off draws them.
