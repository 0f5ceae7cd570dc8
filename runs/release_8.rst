Release 1.5 run
===============

This is the run that release 1.5 rests on: all six levels, the four released
ones and the two of the 1.1 GHz grade, rebuilt from one clean checkout at one
commit and signed off with the lock check and the release bars. It is the
second attempt; the first (``release_7``) stopped at the 8-lane top.

The run
-------

On 2026-12-25 the repository was cloned at commit 13618e9 into an empty
folder next to the locked limits and testbench, ``build/`` was linked to an
empty cache folder, and ``signoff lock`` passed (11 locked files unchanged, no
pending row). From that checkout, 8 threads each, at most two at once:

* ``SIGNOFF_ARGS=--release make signoff`` from 09:21 to 11:16 UTC,
* ``SIGNOFF_ARGS=--release make signoff16-1100`` from 09:21 to 11:21,
* ``SIGNOFF_ARGS=--release make signoff16`` from 11:16 to 12:58, once the
  8-lane run had ended.

Each rebuilt its two levels from the RTL to GDS, ran the sign-off command at
each level with ``--release`` into its usual folder (``build/signoff/LEVEL``),
checked the north inputs' routed hold, ran the own checks, and wrote and timed
the hand-off views. Memory in use, read every 30 s, peaked at 40 GB of 47
(10:10, the 8-lane and grade top sign-offs running). No step was run twice.

.. code-block:: text

   make signoff (8 lanes)          make signoff16-1100 (grade)     make signoff16 (16 lanes)
   PASS layout_part (805 s)        PASS layout_part (712 s)        PASS layout_part (1079 s)
   PASS signoff_part (957 s)       PASS signoff_part (999 s)       PASS signoff_part (758 s)
     SIGNOFF PASS bsu_part: 29       SIGNOFF PASS                    SIGNOFF PASS bsu_part16: 29
                                     bsu_part16_1100: 29
   PASS layout_top (376 s)         PASS layout_top (353 s)         PASS layout_top (376 s)
   PASS bumps (6 s)                PASS bumps (5 s)                PASS bumps (6 s)
   PASS signoff_top (2167 s)       PASS signoff_top (2175 s)       PASS signoff_top (1281 s)
     SIGNOFF PASS bsu_top: 30        SIGNOFF PASS                    SIGNOFF PASS bsu_top16: 30
                                     bsu_top16_1100: 30
   PASS port_hold (48 s)           PASS port_hold (46 s)           PASS port_hold (52 s)
   PASS clock_arrivals (43 s)      FAIL clock_arrivals (40 s)      PASS clock_arrivals (46 s)
   FAIL part_tree (1 s)
   PASS power_breakdown (5 s)
   PASS floorplan_part, _top, equivalence, four_state, four_state_netlist,
        scan_part, scan_top, vt_part, vt_top (all three builds)
   PASS flat_timing (451 s)        PASS flat_timing (502 s)        PASS flat_timing (428 s)
   PASS latency (206 s)            PASS latency (215 s)            PASS latency (219 s)
   PASS port_budgets (412 s)       PASS port_budgets (459 s)       PASS port_budgets (435 s)
   PASS bus_plan (234 s)           PASS bus_plan (256 s)           PASS bus_plan (221 s)
   PASS handoff, handoff_timing,   PASS handoff, handoff_timing,   PASS handoff, handoff_timing,
        handoff_timing_flat             handoff_timing_flat             handoff_timing_flat
   24 passed, 1 failed             22 passed, 1 failed             23 passed, 0 failed

Every sign-off report (``build/signoff/LEVEL/report.json``) says verdict PASS
and ``release`` true; in each, the lock check passed and the record check
passed against ``runs/signoff.csv`` of 13618e9. Each top's ``levels`` check
read its partition's report of this run. The two failed own checks are the
listed misses:

* ``part_tree`` (8 lanes): the partition's tree after its stage, latency
  235.3 to 275.9 ps, skew 40.7 ps, against 270.4 ps and 17.8 ps in 1.4
  (insertion +5.5 ps, bound 5 ps; skew over 1.4's). The gated tree's cost,
  as in ``power_recovery_1``.
* ``clock_arrivals`` (grade): mean 543.6 ps against ``bsu_top16``'s
  476.1 ps, +67.5 ps (bar 10 ps), as in ``clock_arrival_2``.

Figures
-------

Worst slack over both modes at SS (setup) and FF (hold), in ps; power at TT on
the ``workload`` run; IR drop of the worst rail; clock slew at TT; the
port-register skew at SS.

.. code-block:: text

   level             setup   hold    power       IR drop  slew; port skew   cells (synth)
   bsu_part          +44.4   +20.0    44.07 mW   0.41%    28.7; 19.0 ps     27,913
   bsu_top           +60.3   +20.0   184.37 mW   1.13%    29.2; 18.4 ps     14,219
   bsu_part16        +45.5   +20.0    48.75 mW   0.57%    29.5; 17.1 ps     32,010
   bsu_top16         +82.3   +20.0   205.91 mW   1.38%    27.5; 11.2 ps     14,258
   bsu_part16_1100   +42.0   +20.0    53.68 mW   0.44%    27.1;  9.1 ps     31,493
   bsu_top16_1100    +26.6   +19.8   227.20 mW   1.52%    27.1; 12.4 ps     14,150

* 8 lanes, worst paths: partition setup in the distance tree
  (``u_dist.tree[2][1][0]`` to ``u_dist.tree[3][0][18]``), hold on a beam
  entry's scan link (``u_beam.g_set[0].u_set.g_entry[12].entry[43]`` to the
  next entry's SI, +20.0 ps); top setup from the router's read pointer into
  the dispatcher's load table (``u_router.read_pointer[1]`` to
  ``u_dispatch.load[1][3]``), hold on a station's scan link
  (``g_lane[2].u_station.l_data[60]`` to ``l_data[62]`` SI, +20.0 ps).
* The 8-lane figures equal the development runs' on the same layouts
  (``part_signoff_13``, ``top_signoff_18``): the partition's synthesized
  netlist, final DEF, LEF and both Liberty views are byte-identical to
  ``port_fix_1``'s, and the top's synthesized netlist and final DEF to
  ``top_root_2``'s.
* Power by class (``make power-breakdown``): the partition's standard cells
  6.70 mW (free-running registers 36%, clock buffers 27.5%, combinational
  13.6%, repair buffers 12.0%); 204 clock gates, 6,030 registers behind a
  gate and 1,744 free-running; 4,782 hold buffers on scan links. The top's own
  cells 8.08 mW.
* The 8-lane top's mean ``core_clk`` arrival at SS (``make clock-arrivals``):
  548.1 ps against release 1.4's 550.5 ps, -2.4 ps (bar 10 ps).
  ``bsu_top16``: 476.1 ps, +0.0 ps against release 1.4's (its own reference). The grade: 543.6 ps, +67.5 ps (listed miss).
* North inputs, routed hold at FF (``make port-hold``): +20.0 ps (8 lanes),
  +20.2 ps (16), +20.0 ps (grade).
* Flat timing of each top with its four partitions, setup / hold: 8 lanes
  +44.4 / +19.9 ps (across a partition edge, setup +81.2 ps, hold +49.0 ps);
  16 lanes +45.5 / +19.6 ps (across a partition edge, setup +106.2 ps, hold +46.8 ps); grade +28.3 / +19.3 ps.
* Tap latency: north 5 cycles and south 4 at every tap in all three builds;
  8 lanes worst slack north +191.2 ps, south +64.9 ps.
* Port budgets: 0 findings in all three builds (the 8-lane configuration
  inputs' top side at most 525.4 ps of its 560 ps share).
* Cell leakage (``make leakage`` on this build, ``rel16_leak8``): partition
  0.0252 mW at TT and 0.2079 mW at SS 100 C (SLVT cells 0.0152 and
  0.0897 mW of it), top's own cells 0.0119 and 0.1105 mW; release 1.4's
  partition had 0.018 and 0.160 mW (``power_recovery_1``). The partition's
  SLVT share rose from 2.4% to 4.2%; which repair added the SLVT cells was not
  traced.
* SLVT share, partition and top: 4.2% and 1.9% (8 lanes), 2.6% and 1.9% (16), 5.8%
  and 2.6% (grade).
* Hand-off views against the sign-off: within 4.9 ps at 8 lanes (the top's
  hold at FF through ``u_part0/scan_in[3]``), bound 20 ps.

Released levels unchanged
-------------------------

The run's files of the 16-lane levels and the grade were compared with
``cmp`` against release 1.4's build (``release_6``), for each build: the
synthesized netlists of both levels, their final DEFs, the partition's LEF
abstract, the written func and shift SDCs of both levels, the partition's SS
Liberty view and both hand-off netlists: all byte-identical (12 files a
build, ``released_unchanged_5``). The partition and top GDS files differ only
in the dates of their library and structure records: with those zeroed, their
SHA-256 digests are equal (3 files a build). Each hand-off ``MANIFEST`` names
13618e9.

Drop-in
-------

``make dropin8`` on this build against release 1.4's (``release_6``) build
passed (``dropin8_3``): the same partition and top outlines, the same pin
placements (434 partition pins, 820 top pins), the same routed partition
abstract (436 pins), and the routed top's die, 822 pins and partition
placements equal to 1.4's, with 338 M7 top pins one database unit shorter at
an edge (noted and allowed, as in development).

Pictures
--------

``make picture-part picture-top`` on this build drew the 8-lane pictures,
scaled as ``make doc-pictures`` scales them, and they replace release 1.4's
(``doc/layout/bsu_part_routed.png``, ``bsu_top_routed.png``). The four 16-lane and grade pictures drawn the same way equal the committed ones pixel for pixel (ImageMagick ``compare -metric AE``: 0), so those files stay. The bus
plan tables (``doc/bus_plan_table*.rst``) are this run's.

Recorded figures
----------------

No row of ``runs/signoff.csv`` was written again: the 8-lane rows come from
the same layouts (``part_signoff_13``, ``top_signoff_18``), and the 16-lane
and grade layouts are release 1.4's.
