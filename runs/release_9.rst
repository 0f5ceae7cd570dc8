Release 1.6 run
===============

This is the run that release 1.6 rests on: all six levels rebuilt from one
clean checkout and signed off with the lock check and the release bars, after
the OPEN credit count was mended in the RTL, the 8-lane partition's output hold
margin was extended to every output group, and CI was given the early check of
all six levels (51bb262).

The run
-------

On 2026-12-25 the repository was cloned at commit 51bb262 into an empty
folder next to the locked limits and testbench, ``build/`` was linked to an
empty cache folder, and ``signoff lock`` passed. From that checkout, 8 threads
each: ``SIGNOFF_ARGS=--release make signoff`` and ``make signoff16-1100`` side
by side from 22:06 UTC, and ``make signoff16`` from 23:08 once the partitions'
sign-offs had ended (its partition layout, ``make handoff-part16``, from 22:47).

Both partitions' sign-offs passed. Three findings of that first pass changed
what followed:

* ``bsu_top`` signed off (+40.5 / +20.0 ps), but ``make clock-arrivals``
  failed: the top placed from the mended RTL had its mean ``core_clk`` arrival
  at 526.3 ps, 24.2 ps before release 1.4's 550.5 ps. One root delay buffer
  had been set for 1.5's placement.
* ``bsu_top16`` signed off (+84.8 / +20.0 ps), with its mean arrival at
  550.3 ps against 1.4's 476.1 ps: the builder chose a BUFx4 root, two of
  which took 127 ps before the trunk.
* ``bsu_top16_1100`` failed the sign-off's ``record`` check alone: its cell
  area (3,852.2 against 3,957.2 um2) and routed wire length (605,085 against
  687,276 um) had moved more than 2% with the new RTL. Every other check
  passed.

The fixes, each judged at the tree stage and on the routed top in a
development build made from copies of this run's layouts:

* 1d70b90: two BUFx2 root delay buffers at 8 lanes. Tree stage 538.9 ps
  (-2.3 ps against 1.4's 541.2); routed 550.4 ps (-0.1 ps).
* 56cde24: BUFx12f root cell and one BUFx2 root delay buffer at 16 lanes.
  Tree stage 456.4 ps (-16.6 ps against 473.0); routed 469.8 ps (-6.3 ps)
  in development. Two buffers gave 479.4 ps and 492.3 ps (+16.2 ps).

The release checkout was then brought to 1d70b90 (``git merge --ff-only``),
``make gds-top`` redid the 8-lane top from its tree stage, the sign-off's
figures of the new top were recorded (``--only placement,routing,slack,power
--record``), and ``SIGNOFF_ARGS=--release make signoff`` ran again from 23:56.
The 16-lane top was redone the same way in a second clone at 56cde24 whose
cache held copies of the first clone's 16-lane partition and top, with its
records renewed, and ``SIGNOFF_ARGS=--release make signoff16`` ran there from
00:50. The grade's records of cell area and wire length were renewed on
its unchanged layout (``--only placement,routing --record``) and its top's
release sign-off ran again at 01:29, after the 16-lane top's sign-off had ended. The 16-lane first pass was stopped
during its last own check, since its top was to be replaced. The top of
``bsu_top16`` was also renewed in the records before its first-pass sign-off
ended, since its wire length had moved 2.3%.

A clean rebuild at 56cde24 gives the same layouts as this run: the partitions'
inputs are those of 51bb262, and ``flow/bsu_top/cts.mk`` is the only layout
input that changed after it. Its 8-lane settings are the same at 1d70b90 and
56cde24, and the 8-lane top rebuilt from its tree stage at 56cde24 in the
development build has a final DEF byte-identical to this run's. The grade's
settings in that file did not change; its top was not rebuilt to show it.

.. code-block:: text

   make signoff (8 lanes, 1d70b90)     make signoff16 (56cde24)            make signoff16-1100 (51bb262)
   PASS layout_part (2 s)              PASS layout_part (2 s)              PASS layout_part (628 s)
   PASS signoff_part (554 s)           PASS signoff_part (744 s)           PASS signoff_part (1004 s)
     SIGNOFF PASS bsu_part               SIGNOFF PASS bsu_part16             SIGNOFF PASS bsu_part16_1100
   PASS layout_top (3 s)               PASS layout_top (4 s)               PASS layout_top (287 s)
   PASS bumps (2 s)                    PASS bumps (3 s)                    PASS bumps (4 s)
   PASS signoff_top (1409 s)           PASS signoff_top (1598 s)           FAIL signoff_top (1812 s)
     SIGNOFF PASS bsu_top                SIGNOFF PASS bsu_top16              SIGNOFF FAIL bsu_top16_1100
   PASS port_hold (44 s)               PASS port_hold (47 s)               PASS port_hold (37 s)
   PASS clock_arrivals (44 s)          PASS clock_arrivals (42 s)          FAIL clock_arrivals (32 s)
   PASS floorplan_part (6 s)           PASS floorplan_part (6 s)           PASS floorplan_part (7 s)
   PASS floorplan_top (7 s)            PASS floorplan_top (9 s)            PASS floorplan_top (9 s)
   PASS equivalence (56 s)             PASS equivalence (61 s)             PASS equivalence (67 s)
   PASS four_state (2 s)               PASS four_state (1 s)               PASS four_state (1 s)
   FAIL part_tree (0 s)                PASS four_state_netlist (109 s)     PASS four_state_netlist (109 s)
   PASS power_breakdown (6 s)          PASS scan_part (2 s)                PASS scan_part (3 s)
   PASS four_state_netlist (92 s)      PASS scan_top (3 s)                 PASS scan_top (4 s)
   PASS scan_part (2 s)                PASS vt_part (1 s)                  PASS vt_part (1 s)
   PASS scan_top (4 s)                 PASS vt_top (1 s)                   PASS vt_top (1 s)
   PASS vt_part (0 s)                  PASS flat_timing (453 s)            PASS flat_timing (490 s)
   PASS vt_top (1 s)                   PASS latency (216 s)                PASS latency (187 s)
   PASS flat_timing (422 s)            PASS port_budgets (363 s)           PASS port_budgets (420 s)
   PASS latency (231 s)                PASS bus_plan (197 s)               PASS bus_plan (221 s)
   PASS port_budgets (457 s)           PASS handoff (99 s)                 PASS handoff (99 s)
   PASS bus_plan (261 s)               PASS handoff_timing (121 s)         PASS handoff_timing (135 s)
   PASS handoff (85 s)                 PASS handoff_timing_flat (628 s)    PASS handoff_timing_flat (779 s)
   PASS handoff_timing (139 s)         23 passed, 0 failed                 21 passed, 2 failed
   PASS handoff_timing_flat (785 s)
   24 passed, 1 failed

The grade's top sign-off failed on ``record`` alone, as above. Run again with
``--release`` on the same layout after its records were renewed (01:29 to
01:49), it gave ``SIGNOFF PASS bsu_top16_1100: 30 passed``.

Every sign-off report (``build/signoff/LEVEL/report.json``) of the final
layouts says verdict PASS and ``release`` true, with the lock and record checks
passed. Each top's ``levels`` check read its partition's report of this run.
The failed own checks are the listed misses:

* ``part_tree`` (8 lanes): the partition's tree after its stage, latency
  235.3 to 275.9 ps, skew 40.7 ps, against 270.4 ps and 17.8 ps in 1.4, as in
  1.5.
* ``clock_arrivals`` (grade): mean 557.7 ps against ``bsu_top16``'s
  reference of 476.1 ps, +81.6 ps (bar 10 ps); 1.5 had +67.5 ps.

Figures
-------

Worst slack over both modes at SS (setup) and FF (hold), in ps; power at TT on
the ``workload`` run; IR drop of the worst rail; the mean ``core_clk`` arrival
at SS from the sign-off report.

.. code-block:: text

   level             setup   hold    power       IR drop  mean core_clk   cells (synth)
   bsu_part           +40.6   +20.0    44.04 mW   0.41%     242.0 ps     27,913
   bsu_top            +40.1   +20.0   184.33 mW   1.13%     550.5 ps     14,177
   bsu_part16         +45.5   +20.0    48.74 mW   0.57%     236.8 ps     32,010
   bsu_top16          +75.7   +20.0   205.94 mW   1.38%     470.0 ps     14,220
   bsu_part16_1100    +42.0   +20.0    53.67 mW   0.44%     250.2 ps     31,493
   bsu_top16_1100     +31.3   +20.0   226.64 mW   1.52%     557.8 ps     14,390

* Port budgets (``make port-budgets``): 0 findings in all three builds. At
  8 lanes the partition's credit outputs hold +51.5 to +57.5 ps and its
  record outputs +33.7 to +36.5 ps beyond their 80 ps guarantee on the
  partition's side; the smallest margins are 30.6 ps of the top's share left
  on P0's configuration inputs and 9.7 ps of partition hold on P0's scan
  inputs in shift. At 16 lanes 67.7 ps left of the top's share on P0's configuration inputs at SS and 7.3 ps of hold on the partition's side of P3's scan outputs in shift.
* Mean ``core_clk`` arrival at SS, routed (``make clock-arrivals``):
  ``bsu_top`` 550.4 ps (-0.1 ps against 1.4), ``bsu_top16`` 469.8 ps
  (-6.3 ps against 1.4), the grade 557.7 ps (+81.6 ps, listed).
* North inputs, routed hold at FF (``make port-hold``): +20.2 ps at 8 lanes, +21.0 ps at 16 and +20.0 ps at the grade.
* Flat timing of each top with its four partitions, setup / hold: 8 lanes
  +40.1 / +19.5 ps (across a partition edge +46.8 / +48.5 ps); 16 lanes
  +45.5 / +20.0 ps (across a partition edge +92.1 / +62.0 ps); grade +31.2 / +20.0 ps (across an edge +31.2 / +52.7 ps).
* Tap latency: north 5 cycles and south 4 at every tap in all three builds;
  worst slack at 8 lanes north +210.3 ps, south +40.1 ps.
* Hand-off views against the sign-off: within 2.0 ps at 8 lanes, 3.6 ps at
  16 and 3.9 ps at the grade (bound 20 ps); the Liberty against flat timing
  on edge paths within 10.8, 6.8 ps and 6.8 ps.
* Power by class at 8 lanes (``make power-breakdown``): the partition's
  standard cells 6.67 mW (free-running registers 36.1%, clock buffers 27.6%,
  combinational 13.2%, repair buffers 12.0%), the top's own cells 8.18 mW.
  Cell leakage (``make leakage``, ``rel17_leak8``): partition 0.0227 mW at TT
  and 0.1928 mW at SS 100 C, SLVT share 3.4% (4.2% in 1.5).
* SLVT share, partition and top: 3.4% and 1.2% (8 lanes), 2.6% and 3.4% (16), 5.8%
  and 1.7% (grade).
* Hold buffers, flow after the tree and ECO stage: 8-lane partition 5,891 and
  128, top 1,318 and 209; 16-lane partition 4,208 and 155, top 1,909 and 300; grade
  partition 4,119 and 143, top 1,070 and 430.

Pictures
--------

``make picture-part picture-top`` and their twins on this run's layouts drew
the 8-lane partition and every top, scaled as ``make doc-pictures`` scales
them, and they replace 1.5's in ``doc/layout``. The 16-lane and grade
partition pictures drawn the same way equal the committed ones pixel for pixel
(ImageMagick ``compare -metric AE``: 0), so those files stay. The bus plan
tables (``doc/bus_plan_table*.rst``) are this run's, each from the checkout
named in its header.


Not run or not checked
----------------------

* ``make dropin8`` was not run: no release 1.4 build was at hand. The outlines,
  pin files and bumps did not change (``make check-part``, ``check-top`` and
  ``check-bumps`` passed), but the routed abstract and top were not compared
  with 1.4's.
* The 16-lane and grade partitions were not compared byte for byte with 1.5's
  (no 1.5 build was at hand); their setup, hold, area and wire figures equal
  1.5's recorded ones, and their pictures equal the committed ones pixel for
  pixel.
* Memory in use, read every 30 s, peaked at 47.2 GB of the machine's 48
  (01:10, the 16-lane top's sign-off, the 8-lane flat hand-off timing and a
  CI run side by side; 46.5 GB at 22:49 with the 8-lane and grade top
  sign-offs and a partition layout). No step failed on memory, but that margin
  is too small for three such steps at once.
* The grade's top was not rebuilt at 56cde24 (see above).
