First full pass of the 16-lane derivative
=========================================

The derivative ``bsu_part16`` and ``bsu_top16`` was built from the released
sources with ``BSU_DIST_LANES`` = 16, through the same scripts
(``make handoff-part16 gds-top16``, eight threads), and signed off at both
levels in every mode. It went through twice: once on commit 4f13381, and
again on ef2da61 after the first pass's bench runs found the result credit
loop one cycle long (design review D5).

Placement and routing
---------------------

The partition's outline came from its own synthesis at 54% and 1.6:1. Placed
timing at SS, with scan flops, clock gates, OCV and uncertainty and ideal
clocks, met the clock on the first try (``make timing-part16``), so the RTL
needed no change for timing. The worst path is one level of the adder tree,
a 19-bit ripple of full adders:

.. code-block:: text

   setup WNS slow 19.8    u_dist.tree[1][1][0] -> u_dist.tree[2][0][18]
   cells 37339            Design area 10693 um^2 56% utilization

The partition ran from synthesis to GDS in 2 minutes and the top in under
2 minutes, with no overflow at global route. The banks stand side by side at
the north end at 16 lanes too, and the floorplan check passes at both levels
of both builds (``make check-part16 check-top16``).

First sign-off runs (commit 4f13381)
------------------------------------

``part16_signoff_1`` passed every layout, timing and power check, and failed
``bench``, ``coverage``, ``mutants`` and ``gatesim`` because the testbench was
being extended to 16 lanes at the time (its case files had no 16-lane abort
marks yet), and ``record`` because the level had no row yet. ``top16_signoff_1``
failed the same checks, ``levels`` (the partition's run was not PASS), and
``ir``: one VSS bump point of the first bump list lay above the core, where no
M9 strap runs (``power.sources: ['M9', 32.16, 365.16] lies on no wire of
VSS``). The bump list now keeps pads over the core.

.. list-table::
   :header-rows: 1

   * - figure
     - ``part16_signoff_1``
     - ``top16_signoff_1``
   * - setup, SS
     - +37.8 ps
     - +71.6 ps
   * - hold
     - +14.0 ps
     - +10.8 ps
   * - IR drop, VDD and VSS
     - 0.46% and 0.41%
     - 1.17% and not judged
   * - power, TT workload
     - 48.8 mW
     - 206.4 mW
   * - die
     - 19,868 um\ :sup:`2`
     - 103,300 um\ :sup:`2`

The own checks ran on that pass too, and all passed: tap latency (north
+197.6 ps worst, south +79.2 ps), flat timing of both levels, port budgets
with no finding, scan shift through every chain and SLVT 4.4% and 3.1%.

Second sign-off runs (commit ef2da61)
-------------------------------------

Both levels give SIGNOFF PASS, the lock check included (``signoff run
signoff/bsu_part16.toml --record``, then ``bsu_top16``).

.. code-block:: text

   SIGNOFF PASS bsu_part16: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bsu_top16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals/cycles_per_lane_dimension: pass 1.0156 (at most 1.05)
   goals/bench_lanes/min: pass 16 (at least 16)
   levels/bsu_part: pass build/signoff/bsu_part16/report.json says PASS

.. list-table::
   :header-rows: 1

   * - figure
     - ``part16_signoff_2``
     - ``top16_signoff_2``
   * - setup, SS
     - +29.3 ps
     - +61.2 ps
   * - hold, FF
     - +14.5 ps
     - +3.6 ps
   * - IR drop, VDD and VSS
     - 0.47% and 0.57%
     - 0.91% and 1.38% (sums 1.38% and 1.94%)
   * - clock slew at TT, port-register skew at SS
     - 29.5 ps, 17.1 ps
     - 27.7 ps, 15.8 ps
   * - power, TT workload
     - 48.7 mW
     - 205.3 mW, with four partitions
   * - cells, buffers and ties aside
     - 32,000
     - 14,258
   * - die
     - 111.888 x 178.200 um, 19,938.4 um\ :sup:`2`
     - 282.960 x 367.200 um, 103,902.9 um\ :sup:`2`
   * - coverage, lines and branches
     - 99.7% and 99.7%
     - 99.8% and 99.8%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - throughput
     - 16.25 cycles a candidate
     - 1.0156 cycles a lane dimension, 16 lanes

Worst paths at sign-off, func mode:

.. code-block:: text

   bsu_part16 SS setup  29.3  u_dist.tree[1][1][1] -> u_dist.tree[2][0][19]
   bsu_part16 SS setup  33.6  u_dist.tree[2][0][0] -> u_dist.tree[3][0][19]
   bsu_part16 FF hold   14.5  u_dist.stage_node[23] -> u_cand_ids.g_bank[1].g_word[1].group[110]/SI
   bsu_top16  SS setup  61.2  u_router.read_pointer[0] -> u_dispatch.load[1][3]
   bsu_top16  FF hold    3.6  n_head[26] -> u_ingress.g_lane[1].head[10]
   bsu_top16  FF hold    4.8  n_data[131] -> u_ingress.g_lane[1].data[3]

The distance tree stays the partition's worst setup path, at +29.3 ps with a
level more than at 8 lanes (+29.7 ps in ``part_signoff_6``). The top's hold
margin at its north input registers (+3.6 ps) is the thinnest figure of the
pass. The partition's IR drop (0.47% and 0.57%) stays within its 1% share and
below the plan's estimate of 0.7%, and power rose by 2.6 mW a partition.

Own checks on the second pass (``own_checks16_1``)
---------------------------------------------------

Each ran with its ``16`` target on the sign-off runs above, and all passed:

.. code-block:: text

   check_floorplan: passed                     (both levels; banks within the lane pin band)
   EQUIV PASS placed, EQUIV PASS mutant         (synthesized and placed bsu_part16 against the RTL)
   SCAN PASS bsu_part, SCAN PASS bsu_top       (8 chains of 1,057 to 1,062 flops, 5,126 to 5,187 at the top)
   VT PASS: SLVT 2.4% (partition), 0.9% (top)
   FLAT PASS bsu_top with u_part0 u_part1 u_part2 u_part3
   LATENCY PASS: north 5 stages, worst +192.9 ps; south 4 stages, +87.1 ps
   PORT BUDGETS PASS, 0 findings               (the released budget table, each side alone, all placements)
   BUS PLAN PASS, table doc/bus_plan_table16.rst
   HANDOFF TIMING PASS                          (within 3.4 ps of the sign-off)
   own checks: every faulty input failed for its reason

Flat timing across both levels:

.. code-block:: text

   corner mode    setup WNS  hold WNS  (ps)
   SS     func         29.3      17.2
   SS     shift       417.4      17.2
   FF     func        265.8       3.7
   FF     shift       715.4       3.7
   worst across a partition edge: setup +74.7 (scan_in into u_part0), hold +54.5 (u_part0 r_data into its station)

The derivative uses the partition's budget table unchanged: its figures hold
at 16 lanes with no finding, so no table of its own was needed.

Not run on this pass: ``make handoff-timing-flat`` and ``make mutant-proofs``.
