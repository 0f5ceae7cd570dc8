Release 1.1 run
===============

This is the run that release 1.1 rests on. At commit 4a6a473 we cloned the
repository into an empty folder next to the locked limits, linked ``build/``
to an empty cache folder and ran ``make signoff``, which rebuilt both levels
from the RTL to GDS, ran the sign-off command at each level, the project's own
checks, the hand-off views and their timing against the sign-off. Then
``signoff run --release`` ran on each level from the same build, each into a
folder of its own. The lock check ran in both sign-off runs and in both
release runs, and passed (2 of 2 items each time).

``make signoff`` (``scripts/signoff_all.sh``), 56 minutes in all:

.. code-block:: text

   PASS layout_part (124 s)
   PASS signoff_part (438 s)
       SIGNOFF PASS bsu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS layout_top (103 s)
   PASS signoff_top (1193 s)
       SIGNOFF PASS bsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS floorplan_part (6 s)
   PASS floorplan_top (6 s)
   PASS equivalence (46 s)
   PASS four_state (1 s)
   PASS scan_part (2 s)
   PASS scan_top (2 s)
   PASS vt_part (1 s)
   PASS vt_top (0 s)
   PASS flat_timing (310 s)
   PASS latency (222 s)
   PASS port_budgets (501 s)
   PASS bus_plan (219 s)
   PASS handoff (99 s)
   PASS handoff_timing (93 s)
   18 passed, 0 failed

``signoff run --release`` on each level, from the same build:

.. code-block:: text

   SIGNOFF PASS bsu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off runs are ``part_signoff_5`` and ``top_signoff_6`` and the own
checks ``own_checks_4``. The partition and the top came out as in the
development runs ``part_signoff_4`` and ``top_signoff_5`` (the same slack, IR
and area to the last digit), because the 20 ps guarantee on ``scan_out``,
the only input that changed, was already met by the partition's layout.

.. list-table:: Main figures against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0 (``release_1``)
     - release 1.1 (``release_2``)
   * - partition setup / hold
     - +37.8 / +16.2 ps
     - +26.0 / +7.8 ps
   * - top setup / hold
     - +38.8 / +8.9 ps
     - +51.7 / +10.2 ps
   * - flat setup / hold, all paths
     - +37.8 / +5.9 ps
     - +26.0 / +7.8 ps
   * - flat setup / hold, worst path across a partition edge
     - +60.0 / +5.9 ps
     - +79.8 / +51.1 ps
   * - port budget findings
     - 18
     - 0
   * - top IR drop VDD / VSS
     - 0.99% / 1.09%
     - 1.20% / 1.08%
   * - die area, partition / top
     - 19,216.9 / 100,277.3 um\ :sup:`2`
     - 19,148.2 / 99,685.7 um\ :sup:`2`
   * - tap latency slack, north / south
     - +185.6 / +61.3 ps
     - +207.0 / +93.4 ps
   * - SLVT share, partition / top
     - 3.4% / 2.7%
     - 2.4% / 3.1%
   * - mutants, partition / top
     - 28 of 30, 19 of 20 / 28 of 30, 18 of 20
     - 28 of 30, 19 of 20 / 28 of 30, 19 of 20

Flat timing (``own_checks_4``), one corner and mode a session. The worst
setup path at SS is inside the partition (the distance tree), and the worst
hold path at FF is inside it too (lane data into a chunk-store bank). The 109
nets without parasitics are unused top inputs and outputs with no load.

.. code-block:: text

   corner mode    setup WNS  setup TNS   hold WNS   hold TNS unannotated  (ps)
   SS     func         26.0        0.0       31.6        0.0         109
   SS     shift       553.8        0.0       31.6        0.0         109
   FF     func        250.1        0.0        7.8        0.0         109
   FF     shift       772.4        0.0        7.8        0.0         109

Port budgets (``make port-budgets``, strict), worst figure of each group over
the four placements, in ps. The scan pins are not judged in ``func``, as the
budget table says.

.. code-block:: text

   group       direction  share  top use  partition setup  top hold  partition hold
   lane        input        550    491.7            191.2      36.7            38.6
   descriptor  input        450    290.8            307.1      36.7            35.9
   credit      input        450    218.5            345.6      41.4            38.1
   config      input        560    482.6            203.5      87.2            55.9
   record      output       400     72.3            143.2      24.5            16.3
   credit      output       450    102.4            104.6      33.6            34.3
   scan        input       4000    727.5           5772.4      53.8            19.0
   scan        output      4000    496.9           5630.1      15.9            12.9
   PORT BUDGETS PASS, 0 findings

Hand-off views timed alone (``make handoff-timing``), against the sign-off
runs of the same layouts, 20 worst setup and hold paths of each session:

.. code-block:: text

   Level     Mode   Corner  Setup WNS hand-off  sign-off  Hold WNS hand-off  sign-off  Largest difference
   bsu_part  func   SS      26.0                26.0      44.1               44.1      0.0
   bsu_part  shift  SS      979.3               979.3     44.1               44.1      1.7
   bsu_part  func   FF      302.9               303.5     7.8                7.8       0.6
   bsu_part  shift  FF      991.0               991.0     7.8                7.8       0.6
   bsu_top   func   SS      52.5                51.7      30.6               29.9      0.8
   bsu_top   shift  SS      548.2               548.2     30.6               29.9      0.7
   bsu_top   func   FF      252.3               250.2     7.9                10.2      2.3
   bsu_top   shift  FF      770.0               770.0     7.9                10.2      2.3
   HANDOFF TIMING PASS

The largest differences are the top's port paths at FF (2.3 ps), where the
hand-off SDC keeps the reference pin chosen at SS. The flat run's worst paths
across a partition edge matched the top's sign-off, which times the
partitions by their Liberty, within 5.6 ps. The reverse comparison (``make
handoff-timing-flat``) was not run on this build.

``make own-checks-faults`` then ran on the same build: every own check failed
on its faulty input for its stated reason, the new cases included (a budget
table with one figure changed against the plan's table, a budget table with
short rows, a hand-off SPEF with a net removed and a cut sign-off report).

CI (``.ci/run`` with an empty HOME and a bare PATH) passed on a clean clone of
4a6a473 in 8.6 minutes (4 passed, 0 failed). ``make mutant-proofs`` was not
part of this run; it fails as ``runs/tests_mutants_2.rst`` records.

The layouts' pictures in ``doc/layout`` and the bus plan's table were drawn
from this build. The hand-off views landed in ``build/handoff`` with their
manifests; none is committed.
