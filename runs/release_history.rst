Release history: the figures of releases 1.4 and 1.5
====================================================

This page keeps the summaries that the README gave for releases 1.4 and 1.5 (tags ``v1.4`` and ``v1.5``),
with their figures as they stood. Each release run has its own record in ``runs/`` (``release_1`` to
``release_9``).

Release 1.4
-----------

Release 1.4 (tag ``v1.4``): all six levels signed off from one clean rebuild,
the four released ones and a 1.1 GHz grade of the 16-lane build
(``bsu_part16_1100``, ``bsu_top16_1100``; Wadena-BSU plan, Faster speed grade). The
core period is the grade's one setting, read from its design descriptions; the
grade keeps the 16-lane tile's die, outlines, pins, partition placements and
bumps. The figures below come from the release run ``release_6`` at commit
f2faaf7: from a clean checkout with an empty build folder, ``make signoff``,
``make signoff16`` and ``make signoff16-1100`` rebuilt all three builds and ran
each level's sign-off with the lock check and the release bars
(``SIGNOFF_ARGS=--release``): ``part_signoff_10``, ``top_signoff_12``,
``part16_signoff_6``, ``top16_signoff_7``, ``part16_1100_signoff_4``,
``top16_1100_signoff_3``, with the own checks ``own_checks_9``, ``own_checks16_5``
and ``own_checks16_1100_2`` (``runs/release_6.rst``; the grade's target ran twice,
see there). The four released levels' netlists, final DEFs and written SDCs
are byte-identical to release 1.3's. SRAM timing, power and IR drop rest on
typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 8 lanes
     - 16 lanes
     - 16 lanes at 1.1 GHz (909 ps)
     - runs
   * - setup at SS 0.63 V 100 C, 1.0 GHz
     - 30 ps uncertainty
     - partition +44.3 ps; top +43.0 ps; flat +43.0 ps, +77.2 ps across a partition edge
     - partition +45.5 ps; top +82.3 ps; flat +45.5 ps, +106.2 ps across an edge
     - partition +42.0 ps; top +26.6 ps; flat +28.3 ps, at 909 ps
     - sign-off runs, own checks
   * - hold at SS and FF
     - 8 ps uncertainty
     - partition +20.0 ps; top +20.0 ps; flat +20.0 ps, +65.6 ps across an edge
     - partition +20.0 ps; top +20.0 ps; flat +19.6 ps, +46.8 ps across an edge
     - partition +20.0 ps; top +19.8 ps; flat +19.3 ps, +53.3 ps across an edge
     - same
   * - partition margins, goal of this release
     - release 1.0's +37.8 ps setup, +16.2 ps hold
     - +44.3 ps, +20.0 ps (from +29.7 ps, +9.0 ps routed)
     - +45.5 ps, +20.0 ps (from +29.3 ps, +14.5 ps)
     - +42.0 ps, +20.0 ps (from +34.1 ps, +13.1 ps routed)
     - ECO stage reports, ``runs/eco_stage_1.rst``
   * - top margins, goal
     - at least release 1.2's (+33.9 / +12.7 ps at 8 lanes, +77.1 / +14.3 ps at 16)
     - +43.0 ps, +20.0 ps
     - +82.3 ps, +20.0 ps
     - +26.6 ps, +19.8 ps (16-lane top at 1.0 GHz: +82.3 ps)
     - top sign-off runs
   * - top north inputs, hold at FF, routed
     - 20 ps repair margin, no layout-only input delay
     - +20.0 ps
     - +20.2 ps
     - +20.0 ps
     - ``make port-hold``, ``make port-hold16``
   * - APB clock; north and south budgets
     - 100 MHz asynchronous; 450 and 500 ps, APB 4 ns
     - crossings bounded at 1.0 ns; budgets constrained and met
     - same
     - crossings bounded at 909 ps; top shares 429 and 379 ps
     - top sign-off runs
   * - partition port budgets
     - each side within its share alone
     - 0 findings; least margins 20.4 ps setup, 17.2 ps hold
     - 0 findings; 24.5 ps, 8.1 ps
     - own table at 909 ps (lane inputs 540 ps): 0 findings; least margins 32.1 ps setup, 14.9 ps hold
     - own checks
   * - north pin to chunk store; partition result to south pin
     - at most 5 and 4 cycles
     - 5 and 4 at every tap, worst slack +237.7 and +43.0 ps
     - 5 and 4, +201.2 and +86.8 ps
     - 5 and 4 at every tap, worst slack +149.1 and +41.5 ps
     - bench, own checks
   * - clock slew at TT; port-register skew
     - 60 ps; 5% or 30 ps
     - partition 26.5 and 9.1 ps; top 27.3 and 11.4 ps
     - partition 29.5 and 17.1 ps; top 27.5 and 11.2 ps
     - partition 27.1 and 9.1 ps; top 27.1 and 12.4 ps
     - sign-off runs
   * - throughput, cycles a lane dimension
     - at most 1.05
     - 1.000 (32.01 cycles a candidate)
     - 1.016 (16.25); a query start costs 34 lane words
     - 1.016
     - bench ``workload``
   * - partition outline
     - at most 19,600 um2 (8 lanes), 20,300 um2 (16)
     - 109.728 x 174.420 um, 19,138.8 um2
     - 111.888 x 178.200 um, 19,938.4 um2
     - the 16-lane tile: 111.888 x 178.200 um; netlist fills 53.75% of its core
     - partition sign-off runs
   * - top outline and channels
     - at most 100,600 um2 (8 lanes), 105,900 um2 (16); channels at most 10 um
     - 277.182 x 359.640 um, 99,685.7 um2, 8.6 um
     - 282.960 x 367.200 um, 103,902.9 um2, 8.6 um
     - the 16-lane die; pins and placements checked against it
     - top sign-off runs
   * - routing layers; DRC and LVS
     - partition M1-M5, top M1-M7, M8-M9 power
     - as routed; DRC and LVS pass at every level
     - same
     - same
     - sign-off runs
   * - static IR drop
     - 3% a rail, shared 1% and 2%
     - partition 0.47% VDD, 0.48% VSS; top 1.18%, 1.09%
     - partition 0.47%, 0.57%; top 0.91%, 1.38%
     - partition 0.44%; top 1.52%, with macro powers x1.1
     - sign-off runs
   * - power at TT, ``workload``
     -
     - partition 46.1 mW; top with four partitions 192.7 mW (1.2: same to 0.1 mW)
     - partition 48.7 mW; top 205.9 mW (same)
     - partition 53.7 mW; top 227.2 mW (+10.3%)
     - sign-off runs
   * - SLVT share
     - at most 35% a level
     - partition 2.4%, top 2.7%
     - partition 2.6%, top 1.9%
     - partition 5.8%, top 2.6%
     - own checks
   * - cells
     - about 25,000 a partition, 14,000 top
     - 29,769 a partition, 14,229 top, 133,305 in all
     - 32,000, 14,256, 142,256
     - 31,493 a partition, 14,150 top
     - sign-off runs
   * - SRAM macros
     - 24
     - 24
     - 24
     - 24
     -
   * - coverage; mutation bars
     - 90%; 26 of 30, 14 of 20 control
     - 99.7 to 99.8%; 28 of 30 and 19 of 20 at both levels
     - same
     - bench, coverage and mutants pass at both levels
     - sign-off runs
   * - hand-off views against sign-off
     - within 20 ps
     - within 2.9 ps; flat 7.0 ps
     - within 3.2 ps; flat 6.8 ps
     - within 3.9 ps; the flat run passes too
     - ``make handoff-timing``, ``-flat``
   * - sign-off
     - SIGNOFF PASS at every level
     - PASS with the lock check and the release bars
     - PASS, with the outline goals
     - PASS with the lock check and the release bars
     - sign-off runs

Closed and open at release 1.4
------------------------------

Closed at both lane counts: the specification, interface, design review and
integration notes; the locked testbench (12 runs, line and branch coverage
99.7 to 99.8%, mutation bars passed at all four levels); the RTL, frozen at
ef2da61; all four levels signed off with the lock check and the release bars;
the post-route ECO stage, with the partitions back at or above release 1.0's
margins and the north inputs held at 20 ps on routed parasitics; every own
check, ``make port-hold`` included; CI. Closed for the 1.1 GHz grade: both levels
signed off with the lock check and the release bars, as a drop-in for the
16-lane tile (``make dropin16-1100``), with every own check at the grade and no
RTL change. ``signoff/pending`` is empty.

Open, and weaknesses found:

* The grade's mean ``core_clk`` arrival at the top's registers is 543.8 ps at SS,
  67.5 ps after ``bsu_top16``'s 476.3 ps, outside the plan's 10 ps: a chip taking
  the grade must rebalance its fabric stations (Wadena-BSU integration, The
  faster speed grade at 1.1 GHz). Traced (``runs/clock_arrival_1.rst``): the
  tree builder sized the trunk's first three stages smaller (+40.1 ps) and the
  partition's clock insertion grew 17.4 ps; the tree was not changed.
* The grade's top pins are placed from the 16-lane placement; 351 of its M7
  pins come out 1 nm longer at their inner end than the 16-lane top's
  (same layer, place and die edge), which ``make dropin16-1100`` notes and
  allows. The partition abstract's pins are identical.
* The grade's top setup margin is +26.6 ps, on the scan inputs of partition 0
  timed at the functional clock; the ECO stage's 40 ps target was not reached
  there. Its hold is +19.8 ps, 0.2 ps under the 20 ps that the ECO stage
  repairs to (one endpoint held back by the setup goal).
* A release run of three builds side by side does not fit in this machine's
  47 GB: the grade's top sign-off was ended by the out-of-memory killer in the
  first pass of ``release_6`` and run again; run at most two at once.

* ``make mutant-proofs`` and its twin fail: partition mutants 1, 5 and 105 and top
  mutants 9 (10 at 16 lanes) and 21 survive, and none waits on a better test,
  since the bench is locked and each is unreachable from a legal test or
  undecided by proof (``runs/tests_mutants_3.rst``). The 600-cycle wait for a
  slot clear in ``slot_reuse`` is an assumption, not a specified bound.
* The ECO stage sees a hold buffer's effect on the other loads of its net only
  in its next pass: at 16 lanes the partition met its hold target in the last
  of its four passes (``runs/eco_stage_1.rst``). Its bar on global routing lets
  an edge go over the adjusted capacity while tracks are free, as the flow's
  own route does; no pass of this release did. A hold buffer's setup cost at SS
  is taken as 30 ps from the library, not timed before the edit; the next pass
  re-times it (Wadena-BSU plan, Post-route ECO stage).
* ``make port-hold`` read the 16-lane north inputs 5 ps low in the first release
  attempt, because it read the SDC before the parasitics; fixed in f6dc185
  (``runs/release_4.rst``). The figures above are from the rerun.
* The top's IR analysis draws each partition's current at the middle of its
  supply pins, where the top's worst VDD point lies (``runs/top_ir_2.rst``).
* The hand-off SDC keeps the reference pin that the port budgets chose at SS;
  the sign-off chooses one at each corner (up to 2.9 ps apart in this run).
* The router's lane registers sit near mid-height of the spine; the north
  lanes still meet 5 cycles at every tap.
* The direct RTL-to-placed equivalence of the partition finds no register
  pairing; the two-step proof through the synthesized netlist passes.
* The SRAM macros have typical views only, so SRAM timing, power and IR drop
  are estimates (Wadena-BSU integration, Estimates from the SRAM views).

Release 1.5
-----------

Release 1.5 (tag ``v1.5``) rested on the release run ``release_8`` at commit 13618e9
(``runs/release_8.rst``): all six levels signed off with the lock check and the release
bars. It recovered power at 8 lanes with the same RTL, tiles, pins and bumps, and
its 16-lane levels and grade were byte for byte release 1.4's. The 8-lane figures
against 1.4's, as the README gave them:

.. list-table::
   :header-rows: 1

   * - figure
     - specification or goal
     - 1.4 (``release_6``)
     - 1.5 (``release_8``)
   * - partition power at TT, ``workload``
     - 41.5 mW goal
     - 46.11 mW
     - 44.07 mW (miss)
   * - partition standard cells
     -
     - 8.74 mW
     - 6.70 mW
   * - top power with four partitions
     - 173.4 mW goal
     - 192.74 mW
     - 184.37 mW (miss)
   * - top's own cells
     - 7.4 mW goal
     - 8.29 mW
     - 8.08 mW (miss)
   * - cell leakage, partition, TT / SS 100 C (``make leakage``)
     -
     - 0.018 / 0.160 mW
     - 0.025 / 0.208 mW (SLVT 4.2% of cells, 2.4% in 1.4)
   * - partition cells after synthesis; cell area at sign-off
     -
     - 29,779; 5,988 um2
     - 27,913; 5,936 um2
   * - partition setup / hold at SS / FF
     - +40 / +20 ps floor
     - +44.3 / +20.0 ps
     - +44.4 / +20.0 ps
   * - top setup / hold
     - +40 / +20 ps floor
     - +43.0 / +20.0 ps
     - +60.3 / +20.0 ps
   * - port budget findings (``make port-budgets``)
     - 0
     - 0
     - 0
   * - north inputs' routed hold (``make port-hold``)
     - 20 ps
     - +20.0 ps
     - +20.0 ps
   * - partition tree after its stage: insertion, skew
     - within 5 ps; at most 1.4's
     - 270.4 ps, 17.8 ps
     - 275.9 ps, 40.7 ps (miss)
   * - top mean ``core_clk`` arrival at SS, routed
     - within 10 ps of 1.4
     - 550.5 ps
     - 548.1 ps (-2.4 ps)
   * - clock gates; free-running registers (partition)
     -
     - 72; 3,166
     - 204; 1,744
   * - hold buffers on scan links (partition)
     -
     - 3,693
     - 4,782
   * - starting utilization in the 1.4 outline
     - at most 54%
     - 53.9%
     - 53.1%
   * - outlines, pins, placements (``make dropin8``)
     - release 1.4's
     -
     - same (``dropin8_3``)

At 16 lanes and at the grade the figures were release 1.4's (``runs/release_8.rst``): ``bsu_part16`` +45.5 / +20.0 ps and 48.75 mW, ``bsu_top16`` +82.3 / +20.0 ps and 205.91 mW; the grade +42.0 / +20.0 ps and 53.68 mW, +26.6 / +19.8 ps and 227.20 mW.

