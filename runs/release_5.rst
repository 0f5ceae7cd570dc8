Release 1.3 run
===============

This is the run that release 1.3 rests on, for both builds. It replaces the
first attempt ``release_4``, whose ``make signoff16`` failed its port-hold step
on a fault of that script (``runs/release_4.rst``).

The run
-------

On 2026-12-24 the repository was cloned at commit f6dc185 into an empty folder
next to the locked limits and testbench, and ``build/`` was linked to an empty
cache folder. ``SIGNOFF_ARGS=--release make signoff`` started at 08:33 UTC and
``SIGNOFF_ARGS=--release make signoff16`` at 08:43, side by side, 8 threads
each. Each rebuilt its two levels from the RTL to GDS, with the post-route ECO
stage between detailed routing and fill; ran the sign-off command at each
level with the lock check and the release bars (``--release``: no open item);
checked the north inputs' routed hold against the 20 ps margin (``make
port-hold``); ran the own checks; and wrote the hand-off views and timed them
against the sign-off, alone and flat.

The sign-off runs of ``make signoff`` are this run's release runs: they ran
with ``--release`` into their usual folders (``build/signoff/LEVEL``), which
the own checks then read, instead of a second full sign-off of each level into
a folder of its own as in release 1.2. ``release_4`` had also run ``signoff
run --release`` of ``bsu_part`` into its own folder, on the same layout, with
SIGNOFF PASS.

.. code-block:: text

   make signoff (8 lanes), 08:33 to 10:07 (94 min)  make signoff16 (16 lanes), from 08:43
   PASS layout_part (512 s)                         PASS layout_part (820 s)
   PASS signoff_part (688 s)                        PASS signoff_part (840 s)
       SIGNOFF PASS bsu_part: 29 passed                 SIGNOFF PASS bsu_part16: 29 passed
   PASS layout_top (256 s)                          PASS layout_top (329 s)
   PASS bumps (5 s)                                 PASS bumps (6 s)
   PASS signoff_top (1549 s)                        PASS signoff_top (1529 s)
       SIGNOFF PASS bsu_top: 30 passed                  SIGNOFF PASS bsu_top16: 30 passed
   PASS port_hold (60 s)                            PASS port_hold (55 s)
   PASS floorplan_part (7 s)                        PASS floorplan_part (10 s)
   PASS floorplan_top (8 s)                         PASS floorplan_top (11 s)
   PASS equivalence (62 s)                          PASS equivalence (70 s)
   PASS four_state (1 s)                            PASS four_state (1 s)
   PASS scan_part (3 s), scan_top (6 s)             PASS scan_part, scan_top
   PASS vt_part (1 s), vt_top (1 s)                 PASS vt_part, vt_top
   PASS flat_timing (564 s)                         PASS flat_timing (430 s)
   PASS latency (248 s)                             PASS latency (192 s)
   PASS port_budgets (451 s)                        PASS port_budgets (385 s)
   PASS bus_plan (242 s)                            PASS bus_plan (215 s)
   PASS handoff (114 s)                             PASS handoff (111 s)
   PASS handoff_timing (139 s)                      PASS handoff_timing (133 s)
   PASS handoff_timing_flat (719 s)                 PASS handoff_timing_flat (696 s)
   21 passed, 0 failed                              21 passed, 0 failed (10:20, 97 min)

Each sign-off's report (``build/signoff/LEVEL/report.json``) says ``release``
true and verdict PASS; the lock check passed in each (3 of 3 items), and the
record check passed in each (against ``runs/signoff.csv`` of cdd8e1e). Run
names: ``part_signoff_9``, ``top_signoff_11``, ``own_checks_8`` at 8 lanes;
``part16_signoff_5``, ``top16_signoff_6``, ``own_checks16_4`` at 16.

Figures
-------

Worst slack over both modes, in ps; power at TT on the ``workload`` run.

.. list-table::
   :header-rows: 1

   * - level
     - setup (SS)
     - hold (FF)
     - power
     - IR drop VDD / VSS
     - release 1.2, setup / hold
   * - ``bsu_part``
     - +44.3
     - +20.0
     - 46.1 mW
     - 0.47% / 0.48%
     - +29.7 / +9.0
   * - ``bsu_top``
     - +43.0
     - +20.0
     - 192.7 mW
     - 1.18% / 1.09%
     - +33.9 / +12.7
   * - ``bsu_part16``
     - +45.5
     - +20.0
     - 48.7 mW
     - 0.47% / 0.57%
     - +29.3 / +14.5
   * - ``bsu_top16``
     - +82.3
     - +20.0
     - 205.9 mW
     - 0.91% / 1.38%
     - +77.1 / +14.3

* North inputs, routed hold at FF with the sign-off's parasitics (``make
  port-hold``): +20.0 ps at 8 lanes, +20.2 ps at 16; at the tree stage on
  placement parasitics, as the flow's repair saw them, +22.6 and +16.8 ps. The
  flow SDC no longer moves their least input delay.
* Worst paths: ``bsu_part`` setup ``u_dist.square[96]`` to
  ``u_dist.tree[1][3][15]``; ``bsu_top`` setup into ``u_merge.port_data[93]``;
  ``bsu_top16`` setup ``n_valid`` into lane 3's clock gate enable; hold at
  every level at the 20 ps the ECO stage repairs to, on scan inputs and, at the
  tops, north input registers (``runs/eco_stage_1.rst``).
* Flat timing of each top with its four partitions: 8 lanes setup +43.0 ps,
  hold +20.0 ps, across a partition edge +77.2 and +65.6 ps; 16 lanes +45.5,
  +19.6, +106.2 and +46.8 ps.
* Tap latency: north 5 cycles at every tap (worst slack +237.7 ps at 8 lanes,
  +201.2 ps at 16), south 4 (+43.0 and +86.8 ps).
* Port budgets: 0 findings at both lane counts.
* SLVT share: partition 2.4%, top 2.7% (8 lanes); 2.6% and 1.9% (16).
* Hand-off views against the sign-off: within 2.9 ps (8 lanes) and 3.2 ps
  (16); the Liberty-timed tops against flat timing within 7.0 and 6.8 ps.
  Each ``MANIFEST`` names f6dc185 with no uncommitted change.
* Cells: 29,769 a partition and 14,229 at the top, 133,305 in all (8 lanes);
  32,000, 14,256 and 142,256 (16 lanes). Die areas as in 1.2.

The ECO stage's reports and change lists are byte for byte those of
``release_4``, and every figure above equals that attempt's: the flow is
deterministic at a fixed thread count. The final DEFs of all four levels are
the same files in both runs, so the pictures in ``doc/layout``, drawn from
``release_4``'s final DEFs with the open tools' picture script, show this
run's layouts; the bus plan tables in ``doc/`` are this run's.

Other checks on this build
--------------------------

* ``make own-checks-faults`` and ``make own-checks-faults16`` on this build:
  every faulty input failed for its reason at both lane counts, the new cases
  included: the ECO stage's routing judgement on a log with an edge without a
  free track and on one with router violations, its table reader on a cut
  timing table, and ``make port-hold`` against a bar of 1,000 ps.
* CI: ``.ci/run`` from a clean clone of cdd8e1e, whose sources equal
  f6dc185's but for the port-hold script, with an empty HOME and a bare PATH,
  beside ``release_4``: 7 passed, 0 failed, 1,121 s.

Memory in use read 7 to 17 GB of 47 each time it was read between 09:10 and
10:00; the ECO stage's timing sessions take about 1 GB each at a partition.
