Release 1.4 run
===============

This is the run that release 1.4 rests on: all six levels, the four released
ones and the two of the 1.1 GHz grade, rebuilt from one clean checkout at one
commit and signed off with the lock check and the release bars.

The run
-------

On 2026-12-24 the repository was cloned at commit f2faaf7 into an empty folder
next to the locked limits and testbench, and ``build/`` was linked to an empty
cache folder. From that checkout, 8 threads each:

* ``SIGNOFF_ARGS=--release make signoff16-1100`` from 18:02 UTC,
* ``SIGNOFF_ARGS=--release make signoff`` from 18:02,
* ``SIGNOFF_ARGS=--release make signoff16`` from 18:13, once the first two had
  finished their partition layouts.

Each rebuilt its two levels from the RTL to GDS (the post-route ECO stage
between detailed routing and fill), ran the sign-off command at each level
with ``--release`` into its usual folder (``build/signoff/LEVEL``), checked the
north inputs' routed hold against the 20 ps margin, ran the own checks, and
wrote and timed the hand-off views.

**One step was run twice.** At 18:50, with three runs side by side, the
kernel's out-of-memory killer ended the grade's top sign-off (``signoff run
--release signoff/bsu_top16_1100.toml``, exit 137, after 820 s; the kernel log
names its process). Memory in use had read up to 45 GB of 47 at 18:45. The rest
of that first pass was stopped, its logs kept, and ``SIGNOFF_ARGS=--release
make signoff16-1100`` was started again at 19:19 in the same checkout and build
folder, once the 8-lane top's sign-off had ended. Its layout steps found every
stage up to date (3 and 4 s), so the grade's layouts are those of the first
pass; its partition sign-off, top sign-off and every own check ran again. The
lesson for the next release run: two sign-off runs of a top at once and no
more on this machine.

.. code-block:: text

   make signoff (8 lanes)            make signoff16 (16 lanes)         make signoff16-1100 (second pass)
   18:02 to 20:07                    18:13 to 20:19                    19:19 to 20:58
   PASS layout_part (657 s)          PASS layout_part (980 s)          PASS layout_part (3 s; 835 s in the first)
   PASS signoff_part (1101 s)        PASS signoff_part (1023 s)        PASS signoff_part (1295 s)
     SIGNOFF PASS bsu_part: 29         SIGNOFF PASS bsu_part16: 29       SIGNOFF PASS bsu_part16_1100: 29
   PASS layout_top (322 s)           PASS layout_top (386 s)           PASS layout_top (4 s; 369 s in the first)
   PASS bumps (6 s)                  PASS bumps (6 s)                  PASS bumps (2 s)
   PASS signoff_top (2483 s)         PASS signoff_top (2419 s)         PASS signoff_top (1740 s)
     SIGNOFF PASS bsu_top: 30          SIGNOFF PASS bsu_top16: 30        SIGNOFF PASS bsu_top16_1100: 30
   PASS port_hold (62 s)             PASS port_hold (52 s)             PASS port_hold (45 s)
   PASS floorplan_part, _top         PASS floorplan_part, _top         PASS floorplan_part, _top
   PASS equivalence (63 s)           PASS equivalence (64 s)           PASS equivalence (76 s)
   PASS four_state, scan_part,       PASS four_state, scan_part,       PASS four_state, scan_part,
        scan_top, vt_part, vt_top         scan_top, vt_part, vt_top         scan_top, vt_part, vt_top
   PASS flat_timing (569 s)          PASS flat_timing (531 s)          PASS flat_timing (548 s)
   PASS latency (237 s)              PASS latency (247 s)              PASS latency (242 s)
   PASS port_budgets (495 s)         PASS port_budgets (485 s)         PASS port_budgets (483 s)
   PASS bus_plan (282 s)             PASS bus_plan (267 s)             PASS bus_plan (255 s)
   PASS handoff, handoff_timing,     PASS handoff, handoff_timing,     PASS handoff, handoff_timing,
        handoff_timing_flat (865 s)       handoff_timing_flat (770 s)       handoff_timing_flat (941 s)
   21 passed, 0 failed               21 passed, 0 failed               21 passed, 0 failed

Every sign-off report (``build/signoff/LEVEL/report.json``) says verdict PASS
and ``release`` true; in each, the lock check passed (11 locked files
unchanged, no pending row off the locked list, every locked limits file
included) and the record check passed against ``runs/signoff.csv`` of
f2faaf7. Each top's ``levels`` check read its partition's report of this run.
Run names: ``part_signoff_10``, ``top_signoff_12``, ``own_checks_9`` (8 lanes);
``part16_signoff_6``, ``top16_signoff_7``, ``own_checks16_5`` (16 lanes);
``part16_1100_signoff_4``, ``top16_1100_signoff_3``, ``own_checks16_1100_2``
(the grade). Each hand-off ``MANIFEST`` names f2faaf7.

Figures
-------

Worst slack over both modes at SS (setup) and FF (hold), in ps; power at TT on
the ``workload`` run; IR drop of the worst rail.

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - power
     - IR drop
     - clock slew at TT; port-register skew
   * - ``bsu_part``
     - +44.3
     - +20.0
     - 46.1 mW
     - 0.48%
     - 26.5 ps; 9.1 ps
   * - ``bsu_top``
     - +43.0
     - +20.0
     - 192.7 mW
     - 1.18%
     - 27.3 ps; 11.4 ps
   * - ``bsu_part16``
     - +45.5
     - +20.0
     - 48.7 mW
     - 0.57%
     - 29.5 ps; 17.1 ps
   * - ``bsu_top16``
     - +82.3
     - +20.0
     - 205.9 mW
     - 1.38%
     - 27.5 ps; 11.2 ps
   * - ``bsu_part16_1100`` (909 ps)
     - +42.0
     - +20.0
     - 53.7 mW
     - 0.44%
     - 27.1 ps; 9.1 ps
   * - ``bsu_top16_1100`` (909 ps)
     - +26.6
     - +19.8
     - 227.2 mW
     - 1.52%
     - 27.1 ps; 12.4 ps

* The four released levels' figures equal ``release_5``'s. The grade's equal
  its development runs' (``part16_1100_signoff_2``, ``top16_1100_signoff_1``):
  its synthesized netlists and final DEFs are byte for byte those of commit
  96fd106's build.
* Grade, worst paths: partition setup and hold as in ``runs/grade_trial_1.rst``
  (the ECO stage ended after pass 3 at +42.0 / +20.0 ps, no endpoint below its
  targets); top setup on the scan inputs of partition 0 at the functional clock
  (``scan_in[0]`` into ``u_part0/u_dist.stage_node[233]``, +28.3 ps flat), hold
  +19.8 ps, 0.2 ps under the 20 ps the ECO stage repairs to.
* North inputs, routed hold at FF (``make port-hold``): +20.0 ps (8 lanes),
  +20.2 ps (16), +20.0 ps (grade).
* Flat timing of each top with its four partitions, setup / hold: 8 lanes
  +43.0 / +20.0 ps (across a partition edge, setup +77.2 ps); 16 lanes +45.5 /
  +19.6 ps; grade +28.3 / +19.3 ps (hold across an edge +53.3 ps).
* Tap latency: north 5 cycles and south 4 at every tap in all three builds;
  worst slack north +237.7, +201.2 and +149.1 ps, south +43.0, +86.8 and
  +41.5 ps (8 lanes, 16 lanes, grade).
* Port budgets: 0 findings in all three builds (the grade against its own
  table at 909 ps).
* SLVT share, partition and top: 2.4% and 2.7% (8 lanes), 2.6% and 1.9% (16),
  5.8% and 2.6% (grade).
* Hand-off views against the sign-off: within 2.9, 3.2 and 3.9 ps; the
  Liberty-timed tops against flat timing within 7.0, 6.8 and 6.8 ps.
* The grade's mean ``core_clk`` arrival at the top's registers: 543.8 ps at SS
  (``bsu_top16``: 476.3 ps), unchanged; see ``runs/clock_arrival_1.rst``.

Released levels unchanged
-------------------------

The release run's files of the four released levels were compared with
``cmp`` against release 1.3's build (``release_5``): for each lane count the
synthesized netlists of both levels, their final DEFs, the partition's LEF
abstract, the written func and shift SDCs of both levels, the partition's SS
Liberty view and both hand-off netlists: all byte-identical (26 files). The
partition and top GDS files differ only in the dates of their library and
structure records: with those zeroed, their SHA-256 digests are equal (3 files
a lane count). ``scripts/released_unchanged.sh`` had shown the same for the
netlists and SDCs from commit 96fd106's sources (``grade_trial_1``).

Drop-in
-------

``make dropin16-1100`` on this build passed: the grade's outlines and pin
placements equal the 16-lane build's floorplans and pin placement, the routed
partition abstract equals ``bsu_part16``'s (436 pins), and the routed top's
die, 822 pins and partition placements equal ``bsu_top16``'s, with 351 M7 pins
1 nm longer at their inner end (noted and allowed, as in development).

Pictures
--------

``make doc-pictures`` at each build redrew the six layout pictures from this
run's final DEFs: each equals the committed picture pixel for pixel
(ImageMagick ``compare -metric AE``: 0); their files differ only in PNG
metadata, so the committed files stay. The bus plan tables
(``doc/bus_plan_table*.rst``) are this run's.

Recorded figures
----------------

The four released levels' rows in ``runs/signoff.csv`` still held release
1.2's figures (within the record check's tolerance, so each release run
passed it). They were written again from this build with ``signoff run
--record`` into folders of their own (``build/signoff_rec/LEVEL``), since the
command refuses ``--record`` together with ``--release``: ``bsu_part`` and
``bsu_top`` and ``bsu_top16`` SIGNOFF PASS; ``bsu_part16`` SIGNOFF PASS at the
second try (the first, beside a CI run, lost its routing check's session to
the out-of-memory killer, exit -9, and failed on that alone). Setup and hold
of the rows move to this run's: partition +29.7 / +9.0 to +44.3 / +20.0 ps,
top +33.9 / +12.7 to +43.0 / +20.0 ps (8 lanes); +29.3 / +14.5 to +45.5 /
+20.0 ps and +77.1 / +14.3 to +82.3 / +20.0 ps (16 lanes); power, cell area,
cell count and wire length by under 1%. Runs ``part_signoff_11``,
``part16_signoff_7`` (the failed try) and ``_8``, ``top_signoff_13``,
``top16_signoff_8``. The grade's rows, written in development from the same
layouts, stand.

Memory
------

Memory in use was read every minute from 18:14 (``free -g``): up to 45 GB of
47 at 18:45 with three runs side by side, before the kill above; 9 to 37 GB
afterwards with two, until the release run ended at 20:58. At 21:04, with
two partition record runs and a CI run side by side, it reached 47 GB and the
killer ended one sign-off session (above); the CI run was stopped and run again
alone.
