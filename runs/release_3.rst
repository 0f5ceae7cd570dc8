Release 1.2 run
===============

This is the run that release 1.2 rests on, for both builds. The repository
was cloned at commit 916b4f9 into an empty folder next to the locked limits
and testbench, ``build/`` was linked to an empty cache folder, and on
2026-12-24 ``make signoff`` and ``make signoff16`` ran side by side, each at
8 threads. Each
rebuilt its two levels from the RTL to GDS, ran the sign-off command at each
level with the lock check, the project's own checks, the hand-off views and
their timing against the sign-off, alone and flat. Then ``signoff run
--release`` ran on all four levels from the same build, each into a folder of
its own (``--out build/release/LEVEL``, 6 cores each), the partitions side by
side and then the tops. The lock check passed in every run (3 of 3 items).

Earlier attempts
----------------

Two earlier attempts at this run, on 2026-12-23 from a clone of the same
commit, were stopped when the machine ran out of memory: the partitions'
release runs had been started while both tops were still in their sign-off,
and the kernel ended sign-off processes. Neither attempt gave a verdict, and
nothing from them is used here. A third attempt reached both partitions'
SIGNOFF PASS and was in the tops' sign-off when the session that ran it
ended; its cache was not kept. This run started again from an empty
cache. The partitions' release runs started at 03:21, while the own checks
were running and about 6 GB of memory was in use, the 8-lane top's at 03:47
during the flat hand-off timing, and the 16-lane top's at 03:50, once both
``make signoff`` runs had ended. The peak use was 41.8 GB of 47, with both
tops in their sign-off.

``make signoff`` and ``make signoff16``
---------------------------------------

Both started at 02:18 UTC and ended at 03:50, 92 minutes each.

.. code-block:: text

   make signoff (8 lanes)                        make signoff16 (16 lanes)
   PASS layout_part (176 s)                      PASS layout_part (235 s)
   PASS signoff_part (849 s)                     PASS signoff_part (845 s)
       SIGNOFF PASS bsu_part: 29 passed; ...         SIGNOFF PASS bsu_part16: 29 passed; ...
   PASS layout_top (104 s)                       PASS layout_top (116 s)
   PASS bumps (3 s)                              PASS bumps (4 s)
   PASS signoff_top (1857 s)                     PASS signoff_top (1894 s)
       SIGNOFF PASS bsu_top: 30 passed; ...          SIGNOFF PASS bsu_top16: 30 passed; ...
   PASS floorplan_part (7 s)                     PASS floorplan_part (6 s)
   PASS floorplan_top (8 s)                      PASS floorplan_top (6 s)
   PASS equivalence (60 s)                       PASS equivalence (64 s)
   PASS four_state (1 s)                         PASS four_state (1 s)
   PASS scan_part (2 s)                          PASS scan_part (2 s)
   PASS scan_top (4 s)                           PASS scan_top (3 s)
   PASS vt_part (1 s)                            PASS vt_part (1 s)
   PASS vt_top (1 s)                             PASS vt_top (1 s)
   PASS flat_timing (400 s)                      PASS flat_timing (385 s)
   PASS latency (178 s)                          PASS latency (195 s)
   PASS port_budgets (477 s)                     PASS port_budgets (484 s)
   PASS bus_plan (282 s)                         PASS bus_plan (268 s)
   PASS handoff (114 s)                          PASS handoff (118 s)
   PASS handoff_timing (146 s)                   PASS handoff_timing (115 s)
   PASS handoff_timing_flat (847 s)              PASS handoff_timing_flat (756 s)
   20 passed, 0 failed                           20 passed, 0 failed

The sign-off verdict lines in full:

.. code-block:: text

   SIGNOFF PASS bsu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bsu_part16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsu_top16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off runs are ``part_signoff_7`` and ``top_signoff_9`` with the own
checks ``own_checks_6`` at 8 lanes, and ``part16_signoff_3`` and
``top16_signoff_4`` with ``own_checks16_2`` at 16. Every level came out as in
its last development run (``part_signoff_6``, ``top_signoff_8``,
``part16_signoff_2``, ``top16_signoff_3``): the same slack, power, IR drop,
area and cell counts as recorded there, as a rebuild at a fixed thread count
should give.

``signoff run --release``
-------------------------

.. code-block:: text

   bsu_part    03:21 to 03:42  SIGNOFF PASS bsu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bsu_part16  03:21 to 03:42  SIGNOFF PASS bsu_part16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bsu_top     03:47 to 04:29  SIGNOFF PASS bsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   bsu_top16   03:50 to 04:33  SIGNOFF PASS bsu_top16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars were applied and nothing was open (``signoff/pending`` is
empty). Each release run's ``record`` check held its figures to
``runs/signoff.csv`` and passed (19 of 19 items at the partitions, 20 of 20
at the tops).

Goals, from the release runs:

.. code-block:: text

   bsu_part    goals die_area_um2            pass 19139 (at most 19600)
   bsu_part16  goals die_area_um2            pass 19938 (at most 20300)
   bsu_top     goals cycles_per_lane_dimension pass 1.0003 (at most 1.05)
   bsu_top     goals die_area_um2            pass 99686 (at most 1.006e+05)
   bsu_top16   goals cycles_per_lane_dimension pass 1.0156 (at most 1.05)
   bsu_top16   goals bench_lanes/min         pass 16 (at least 16)
   bsu_top16   goals bench_lanes/max         pass 16 (at most 16)
   bsu_top16   goals die_area_um2            pass 1.039e+05 (at most 1.059e+05)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bsu_part``
     - ``bsu_top``
     - ``bsu_part16``
     - ``bsu_top16``
   * - die (um)
     - 109.728 x 174.420
     - 277.182 x 359.640
     - 111.888 x 178.200
     - 282.960 x 367.200
   * - die area (um\ :sup:`2`)
     - 19,138.8
     - 99,685.7
     - 19,938.4
     - 103,902.9
   * - setup WNS at SS, func
     - +29.7 ps
     - +33.9 ps
     - +29.3 ps
     - +77.1 ps
   * - hold WNS at FF
     - +9.0 ps
     - +12.7 ps
     - +14.5 ps
     - +14.3 ps
   * - power at TT, ``workload``
     - 46.1 mW
     - 192.7 mW
     - 48.7 mW
     - 205.9 mW
   * - static IR drop, VDD / VSS
     - 0.47% / 0.48%
     - 1.18% / 1.09%
     - 0.47% / 0.57%
     - 0.91% / 1.38%
   * - mean clock arrival at SS
     - 244 ps
     - 547 ps (``apb_clk`` 167)
     - 237 ps
     - 523 ps (``apb_clk`` 165)
   * - clock slew at TT, port-register skew
     - 26.5 ps, 9.1 ps
     - 29.2 ps, 10.4 ps
     - 29.5 ps, 17.1 ps
     - 25.4 ps, 10.4 ps
   * - logic cells
     - 29,769
     - 14,264
     - 32,000
     - 14,258
   * - coverage, lines / branches
     - 99.7% / 99.7%
     - 99.8% / 99.8%
     - 99.7% / 99.7%
     - 99.8% / 99.8%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - survivors of the draw
     - 1, 5; control 105
     - 9, 21; control 100
     - 1, 5; control 105
     - 10, 21; control 100
   * - bench, cycles a candidate
     -
     - 32.011 (1.0003 a lane dimension)
     -
     - 16.25 (1.0156)
   * - SLVT share
     - 2.4%
     - 0.7%
     - 2.4%
     - 0.8%

Worst paths
-----------

From the sign-off reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), the worst path of each level at SS setup and FF hold in func
mode; shift mode gives the same hold paths:

.. code-block:: text

   bsu_part    setup SS  +29.7 ps  u_dist.tree[2][0][0] -> u_dist.tree[3][0][18]
   bsu_part    hold  FF   +9.0 ps  u_lane_in.lane_data[57] -> u_chunk_store.g_bank[0].u_sram.u_macro
   bsu_top     setup SS  +33.9 ps  n_valid[0] -> u_ingress.g_lane[0].u_lane_gate.u_icg/ENA
   bsu_top     hold  FF  +12.7 ps  g_lane[1].u_station.result_data[111] -> u_merge.g_partition[1].u_queue.g_entry[3].stored[106]
   bsu_part16  setup SS  +29.3 ps  u_dist.tree[1][1][1] -> u_dist.tree[2][0][19]
   bsu_part16  hold  FF  +14.5 ps  u_dist.stage_node[23] -> u_cand_ids.g_bank[1].g_word[1].group[110]
   bsu_top16   setup SS  +77.1 ps  u_dispatch.load[1][3] -> u_dispatch.busy[3][5]
   bsu_top16   hold  FF  +14.3 ps  u_dispatch.assign_word[28] -> g_lane[0].u_station.l_data[70]

The top's north input registers, whose hold was the thinnest figure of the
16-lane first pass (+3.6 ps), read +25.0 ps at 8 lanes and +22.7 ps at 16 on
the routed levels with the sign-off's FF parasitics, and +35.5 ps and +38.1 ps
at the tree stage, as the flow's repair saw them (``make port-hold`` and
``make port-hold16``, run on this build after the release runs). The farthest
of the 584 registers lies 100.9 um below its pin in both builds.

Own checks
----------

Flat timing (``own_checks_6``, ``own_checks16_2``), one corner and mode a
session, in ps:

.. code-block:: text

   8 lanes
   corner mode    setup WNS  setup TNS   hold WNS   hold TNS unannotated
   SS     func         29.7        0.0       45.7        0.0         102
   SS     shift       427.7        0.0       45.7        0.0         102
   FF     func        270.6        0.0        9.0        0.0         102
   FF     shift       718.8        0.0        9.0        0.0         102
   worst across a partition edge: setup +88.1 (scan_in[3] into P0), hold +72.6 (scan_in[7] into P0)

   16 lanes
   SS     func         29.3        0.0       40.8        0.0         136
   SS     shift       436.0        0.0       40.8        0.0         136
   FF     func        265.4        0.0       14.3        0.0         136
   FF     shift       725.6        0.0       14.3        0.0         136
   worst across a partition edge: setup +80.2 (scan_in[1] into P0), hold +53.8 (P2's r_data[99] into its station)

The nets without parasitics are open outputs (84 and 118) and unused top
inputs (18), as the check lists them.

Port budgets (``make port-budgets``, strict), worst figure of each group over
the four placements and both modes, in ps. The scan pins are not judged in
``func``, as the budget table says.

.. code-block:: text

   8 lanes
   group       direction  share  top use  partition setup  top hold  partition hold
   lane        input        550    520.5            177.4      37.2            37.2
   descriptor  input        450    306.1            306.0      36.6            37.0
   credit      input        450    254.0            344.7      44.3            42.0
   credit      output       450    109.0             79.4      41.1            41.1
   config      input        560    528.9            204.0      89.7            44.7
   record      output       400     48.2            113.2      33.5            30.1
   scan        input       4000    719.8           5766.7      39.0             7.6
   scan        output      4000    531.1           5590.6      33.1            23.2
   PORT BUDGETS PASS, 0 findings

   16 lanes
   lane        input        550    535.8            196.6      44.3            40.3
   descriptor  input        450    297.3            301.2      43.4            37.3
   credit      input        450    261.6            340.5      47.3            42.4
   credit      output       450     83.5             86.7      32.0            32.8
   config      input        560    470.1            201.3      85.4            46.5
   record      output       400     31.9            158.3      28.8            11.6
   scan        input       4000    727.5           5765.1      38.6            15.7
   scan        output      4000    553.5           5608.9      21.7             8.0
   PORT BUDGETS PASS, 0 findings

Tap latency (``make latency``), stages and worst slack at SS:

.. code-block:: text

   8 lanes: north 5 of 5 at every tap, +169.1 ps (P0); south 4 of 4, +56.9 ps
   16 lanes: north 5 of 5 at every tap, +210.1 ps (P1); south 4 of 4, +93.9 ps

Scan shift through every chain of the routed netlists: at 8 lanes 4,766 flops
on chains 0 to 6 and 4,831 on chain 7, at 16 lanes 5,126 and 5,187, each with
0 wrong bits (``SCAN PASS`` at both levels of both builds).

Hand-off views timed alone against the sign-off of the same layouts, 20 worst
setup and hold paths of each session, bound 20 ps:

.. code-block:: text

   Level     Lanes Mode   Corner  Setup WNS hand-off  sign-off  Hold WNS hand-off  sign-off  Largest difference
   bsu_part  8     func   SS      29.7                29.7      40.5               39.7      0.8
   bsu_part  8     func   FF      296.4               299.9     9.0                9.0       3.5
   bsu_top   8     func   SS      32.8                33.9      45.7               45.7      1.2
   bsu_top   8     func   FF      275.9               268.5     12.7               12.7      7.3
   bsu_part  16    func   SS      29.3                29.3      40.8               40.8      0.0
   bsu_part  16    func   FF      300.8               303.3     14.5               14.5      2.4
   bsu_top   16    func   SS      77.1                77.1      50.3               50.3      1.8
   bsu_top   16    func   FF      267.0               263.3     14.3               14.3      3.7
   HANDOFF TIMING PASS (both builds, shift mode included)

The largest differences are the top's setup paths at FF from its input ports
(``scan_in`` into P0, the lane clock gate's enable), each 7.3 ps (8 lanes) or
3.7 ps (16 lanes) more slack in the hand-off run, where the hand-off SDC keeps
the reference pin chosen at SS. The top's sign-off, which times the partitions
by their Liberty, matched the flat run's worst paths across the partition
edges within 6.7 ps (8 lanes) and 6.8 ps (16 lanes). The flat run of its own
(``make handoff-timing-flat`` and its twin, the 8-lane one for the first time
since release 1.0) timed the Liberty's 20 worst edge paths of each session
flat and matched them within 7.0 ps and 6.8 ps.

Hand-off manifests
------------------

Each ``MANIFEST`` names its lane count on its second line and, on its third,
``# built from commit 916b4f9c9a7caea0964cdced1f7fa84964decfe5, with
uncommitted changes to 1 tracked files`` (8 lanes) or ``2 tracked files``
(16 lanes). The changed files are ``doc/bus_plan_table.rst`` and
``doc/bus_plan_table16.rst``, which the bus plan step of each build rewrites
with its run names before the hand-off step; the 8-lane build had rewritten
its table when its views were written, and the 16-lane build both. No source,
script, constraint or configuration differed from the commit. The manifest
script counts every tracked file, so a release run always reports its own
bus plan tables this way; that is listed as a weakness in the README.

What was not part of this run
-----------------------------

``make mutant-proofs`` and its twin did not run here; they fail as
``runs/tests_mutants_3.rst`` records, on the same RTL.

After the release runs, on the same build: ``make port-hold`` and ``make
port-hold16`` (figures above), and ``make own-checks-faults`` and ``make
own-checks-faults16``, which ended ``own checks: every faulty input failed
for its reason`` at both lane counts (04:32 to 04:37 and 04:36 to 04:41).
``make doc-pictures`` and ``make doc-pictures16`` then drew the pictures. The
final DEFs and the top's final database were checked by their MD5 sums to be
unchanged by these targets. CI ran from a clean clone afterwards:
``.ci/run`` on a fresh clone of 916b4f9 with a cold build folder, an empty
HOME and a bare PATH, from 04:36 to 04:46 (9.9 minutes, beside the 16-lane
faulty-input run): ``7 passed, 0 failed`` (flow 388 s, equivalence 76 s,
four-state at both lane counts, bench fault 78 s, function checks 587 s and
576 s), with mutants 28 of 30 and 19 of 20 at all four levels.

The layouts' pictures in ``doc/layout`` and the bus plan's tables were drawn
from this build. The hand-off views landed in ``build/handoff`` with their
manifests; none is committed.
