Mean clock arrival of the 1.1 GHz grade: cause and fix
=======================================================

The grade's top had its mean ``core_clk`` arrival at SS 67.5 ps after
``bsu_top16``'s (``clock_arrival_1``), outside the plan's 10 ps. We found
why the tree builder made both of the grade's trees slower and gave the grade
hooks of its own that build its trees with ``bsu_part16``'s period and
``bsu_top16``'s root cell and trunk (Wadena-BSU plan, Power recovery at 8
lanes, and the grade's clock arrival). On release 1.4's top placement the
mean then lies 3.5 ps from ``bsu_top16``'s after the tree stage and 9.7 ps
after routing, with both levels above their floor. A build from an empty
folder places the top anew, and there the same trees land 22.3 and 16.5 ps
late and the top's setup stays 4.0 ps under its floor, which stands as a
miss. ``make clock-arrivals`` is now a bar of 10 ps at every top.

What was run
------------

All runs are development runs in one build folder whose 16-lane and grade
levels were copies of release 1.4's build (``release_6``), six threads a
job, one heavy job at a time.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - commit
   * - ``clock_arrival_refs_1``
     - ``make clock-arrival-references`` on release 1.4's build folder
     - b3b4511
   * - ``cts_probes_1``
     - the flow's tree step alone (tree hooks, ``clock_tree_synthesis`` with
       the level's settings) on release 1.4's placed databases of both
       builds, with settings varied one at a time, each measured as
       ``make clock-arrivals-cts`` measures a top
     - b3b4511 and after
   * - ``grade_tree_1``
     - ``make VARIANT=16 GRADE=1100 abstract-part``, then ``gds-part gds-top``
       (the top from its tree stage on, its synthesis and placement kept)
     - 4b63602, 24dff83
   * - ``grade_tree_1c``
     - the top of ``grade_tree_1`` made again from its synthesis on, as from
       an empty build folder (``make gds-top`` after its placement was
       redone against the rebuilt partition's views)
     - 24dff83
   * - ``grade_tree_3``
     - ``make VARIANT=16 GRADE=1100 abstract-part gds-part``, ``clean-top``,
       ``cts-top``
     - b8688c9
   * - ``part16_1100_slack_1``, ``top16_1100_slack_1``, ``top16_1100_slack_1c``,
       ``part16_1100_slack_2``, ``top16_1100_slack_2``
     - ``signoff run signoff/LEVEL.toml --only slack,electrical`` with an own
       ``--out``, on ``grade_tree_1`` and ``grade_tree_1c``
     - 24dff83
   * - ``released_unchanged_2``
     - ``THREADS=6 scripts/released_unchanged.sh`` against release 1.4's build
     - a81bea1
   * - ``own_checks16_1100_3``
     - ``make clock-arrivals16-1100``, ``clock-arrivals-cts16-1100``,
       ``port-hold16-1100``, ``port-budgets16-1100``, ``dropin16-1100`` on
       the layouts of ``grade_tree_1`` with the parasitics of
       ``part16_1100_slack_2`` and ``top16_1100_slack_2``
     - 24dff83

The partition's placement was made again in ``grade_tree_1``, because the
checkout's tile file was newer than the build's floorplan. Its tree step
gave the same latencies as the probe on release 1.4's placed database
(244.8 to 261.0 ps), so the placement is release 1.4's. The new placed view
then made the next target that needed the top's tree stage
(``port-hold16-1100``) synthesize and place the top again; ``-o`` on the
synthesized netlist does not reach the sub-make of an ``X16-1100`` target.
That placement is ``grade_tree_1c``. Attempt 1 on release 1.4's top
placement was then built a second time from the build folder's copy of
release 1.4's top (``grade_tree_1``, second build): the ECO stage, the view, the tree-stage
mean, both sign-off runs (``part16_1100_slack_2``, ``top16_1100_slack_2``)
and the routed mean came out as in the first build.

Why the partition's insertion grew
----------------------------------

The tree builder takes the slew that it aims at on the registers from the
core period. At 909 ps its log gave an aim of 33.1 ps in place of 37.5 ps, and
it built eight levels everywhere where ``bsu_part16`` has six or seven, which
put the tree's latency at 258.2 to 274.0 ps against 238.8 to 263.8 ps (the
router's log lines are in ``tools/README.rst``, Clock tree builder).

The probes crossed placement with period (``cts_probes_1``, the partition's
settings unchanged). The period alone decides it:

.. list-table::
   :header-rows: 1

   * - placement
     - period
     - slew aim
     - levels
     - latency after the tree step
   * - ``bsu_part16``
     - 1000 ps
     - 37.5 ps
     - 6 to 7
     - 238.8 to 263.8 ps
   * - ``bsu_part16``
     - 909 ps
     - 33.1 ps
     - 8
     - 262.1 to 276.2 ps
   * - ``bsu_part16_1100``
     - 1000 ps
     - 37.5 ps
     - 7
     - 244.8 to 261.0 ps
   * - ``bsu_part16_1100``
     - 909 ps
     - 33.1 ps
     - 8
     - 258.2 to 274.0 ps

Setting the aim alone (``-max_slew 37.5``) at 909 ps gave 241.8 to 273.1 ps:
the builder also spends skew on setup from the period, and no option that we
tried (``-max_skew``, ``-useful_skew 0``, ``-no_timing``, ``-load_ratio``)
brought the late end down.

Why the top's trunk came out smaller
------------------------------------

The top's sinks lie where ``bsu_top16``'s do: their centroids differ by
0.5 um, and the two placements hold the same counts in every 20 um band of
the spine. The builder, free to take any of the four buffers at the root,
started the grade's trunk with a BUFx8 and a BUFx4 and ended it at a split
13 to 21 um further south, and the stages below were balanced to that split.
Small changes of its inputs move the split and the whole tree with it. With
``bsu_top16``'s partition view on the grade's placement (``cts_probes_1``):

.. list-table::
   :header-rows: 1

   * - tree setting, grade's placement
     - trunk
     - split at
     - mean at the tree stage
   * - the 16-lane settings
     - BUFx4, BUFx4, BUFx12
     - y 160.9 um
     - 538.6 ps
   * - the same, trunk sized to BUFx6f, BUFx6f, BUFx12 after the tree
     - BUFx6f, BUFx6f, BUFx12
     - y 160.9 um
     - 498.5 ps
   * - the same, built against a period of 1000 ps
     - BUFx8, BUFx8, BUFx8
     - y 135.8 um
     - 538.2 ps
   * - root cell BUFx8
     - BUFx8, BUFx8, BUFx12
     - y 142.3 um
     - 536.7 ps
   * - root cell BUFx12
     - BUFx12, BUFx8, BUFx12
     - y 160.9 um
     - 520.3 ps
   * - root cell BUFx6f
     - BUFx6f, BUFx6f, BUFx12
     - y 204.4 um
     - 448.3 ps
   * - ``bsu_top16``'s own placement and settings
     - BUFx6f, BUFx6f, BUFx12
     - y 174.2 um
     - 472.9 ps

The mean follows the split: the further south it lies, the longer the
branches to the north registers and the later every balanced register. The
partition's insertion moves the result as well. With the rebuilt
partition's view below, the 16-lane settings gave 533.2 ps and the root cell
BUFx6f gave 476.6 ps, now with the split at y 182.8 um. On ``bsu_top16``'s
own placement a root cell of BUFx6f moved its mean from 472.9 to 483.8 ps,
so the builder's own spread is about the size of the bar.

The fix
-------

Both changes are made by hooks of the grade's own (``PRE_CTS_TCL`` and
``POST_CTS_TCL`` on the flow's command line where ``GRADE`` is set), which
run the 16-lane build's hooks and add to them. Nothing that the 1.0 GHz
levels read has changed.

* Partition (``flow/bsu_part/cts_pre_grade.tcl``): the tree is built against
  the 16-lane core period (``BSU_TREE_PERIOD``, 1000 ps from
  ``designs/bsu_part16.json``), and the flow SDC, read again after the tree,
  brings back 909 ps for every repair.
* Top (``flow/bsu_top/cts_pre_grade.tcl``, ``cts_post_grade.tcl``): the tree
  starts from ``bsu_top16``'s root cell, BUFx6f, with which the builder
  builds ``bsu_top16``'s trunk of BUFx6f, BUFx6f and BUFx12. After the tree
  the hook checks the three trunk stages and sizes them to those cells if
  the builder chose others (in ``grade_tree_1`` it had not).

The stages below the split are the builder's, from ``bsu_top16``'s
settings. The two trees have different clusters there, so there is no stage
of ``bsu_top16``'s to copy a size from.

Results
-------

Three attempts were made. The first was built and checked twice, once on
release 1.4's top placement and once with the top placed anew. The second
did not get past its probes, and the third was built to the top's tree stage.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - top mean after the tree stage
     - routed
     - partition / top setup
     - partition view insertion
   * - release 1.4
     -
     - 543.8 ps (+70.8)
     - 543.6 ps (+67.5)
     - +42.0 / +26.6 ps
     - 275.9 ps
   * - 1 on release 1.4's top placement (``grade_tree_1``)
     - partition tree at the 16-lane period, top root cell BUFx6f and trunk
       check
     - 476.5 ps (+3.5)
     - 485.8 ps (+9.7)
     - +45.9 / +32.2 ps
     - 269.3 ps
   * - 1 with the top placed anew (``grade_tree_1c``)
     - the same commit
     - 495.3 ps (+22.3)
     - 492.6 ps (+16.5)
     - +45.9 / +22.6 ps
     - 269.3 ps
   * - 2 (``cts_probes_1``)
     - ``bsu_top16``'s trees built in the grade buffer for buffer, and with
       their leaves clustered again on the grade's registers
     - 517.1 ps (+44.1), 525.0 ps (+52.0)
     - not run
     -
     -
   * - 3 (``grade_tree_3``, top placed anew)
     - as 1, and the partition's SRAM clock buffers fed one level higher
     - 503.2 ps (+30.2)
     - not run
     - +40.6 ps / not run
     - 254.1 ps

Hold met 20.0 ps at both levels in every layout that reached sign-off.

**Why the top moved.** The Makefile keeps a top's placement when only the
partition's views change, but the placement reads them. Attempt 1's
partition changed its view, and a top placed anew against it has its
registers elsewhere (the median register moved 14.7 um from ``bsu_top16``'s
place, as much as in release 1.4's grade). On that placement no setting of
the builder that we tried came within 20 ps (494.6 to 533.8 ps with the
root cells, ``-no_timing``, ``-useful_skew 0``, the three larger buffers and
the 16-lane period). A build from an empty folder, as a release run makes
it, gets this placement, so attempt 1 holds only where the top keeps release
1.4's placement.

**Attempt 2.** Built buffer for buffer from ``bsu_top16``'s tree-stage
database, the trunk and the partitions' pins arrived as in ``bsu_top16`` to
0.1 ps, but the registers, which lie up to 116 um from their places there,
spread from 500 to 620 ps. Clustering the leaves again on the grade's
registers did not help (525.0 ps). Neither was taken further.

**Attempt 3.** With the SRAM buffers fed one level higher the view's
insertion came to 254.1 ps, 4.4 ps under ``bsu_part16``'s, but with the
macros clocked up to 45 ps earlier the partition's routed setup fell from
+38.8 to +28.7 ps, and the ECO stage stopped at +40.6 ps, under the +42.0 ps
floor.
The top, placed anew against that view, came out at +30.2 ps. It was
reverted (8c7b3b5).

The layouts checked in full are attempt 1's on release 1.4's top placement,
kept as ``make`` keeps it when only the partition's views change. In the
table below, before is release 1.4's grade (``top16_1100_signoff_3``,
``part16_1100_signoff_4``), after is ``grade_tree_1``, and the reference is
release 1.4's ``bsu_top16``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - ``bsu_top16``
     - made by
   * - partition tree, latency after the tree step
     - 258.2 to 274.0 ps
     - 244.8 to 261.0 ps
     - 238.8 to 263.8 ps
     - cts.log
   * - partition view, clock insertion (rising, least slew, SS)
     - 275.9 ps
     - 269.3 ps
     - 258.5 ps
     - ``bsu_part_slow.lib``
   * - top trunk to the split, routed
     - 193.5 ps
     - 155.2 ps
     - 153.4 ps
     - clock_arrivals_SS.log
   * - top mean ``core_clk`` arrival after the tree stage
     - 543.8 ps (+70.8)
     - 476.5 ps (+3.5)
     - 473.0 ps
     - ``make clock-arrivals-cts16-1100``
   * - top mean ``core_clk`` arrival routed, sign-off SS parasitics
     - 543.6 ps (+67.5)
     - 485.8 ps (+9.7)
     - 476.1 ps
     - ``make clock-arrivals16-1100``
   * - partition setup / hold
     - +42.0 / +20.0 ps
     - +45.9 / +20.0 ps
     -
     - ``part16_1100_slack_1``, ``_2``
   * - top setup / hold
     - +26.6 / +19.8 ps
     - +32.2 / +20.0 ps
     -
     - ``top16_1100_slack_1``, ``_2``
   * - north inputs, routed hold at FF
     - +20.0 ps
     - +20.0 ps
     -
     - ``make port-hold16-1100``
   * - partition port budgets (func)
     - 0 findings; least margins 32.1 ps setup, 14.9 ps hold
     - 0 findings; least margins 35.6 ps setup, 13.2 ps hold
     -
     - ``make port-budgets16-1100``
   * - drop-in (outlines, pins, partition placements)
     - passes
     - passes, unchanged
     -
     - ``make dropin16-1100``

From the reports:

.. code-block:: text

   bar: mean 476.5 ps against bsu_top16's 473.0 ps at cts, +3.5 ps (at most 10 ps)
   bar: mean 485.8 ps against bsu_top16's 476.1 ps at route, +9.7 ps (at most 10 ps)
   unit                             registers     late      ref   change
   u_merge                               3619    519.0    509.7     +9.3
   g_lane[*].u_station                   1564    516.5    505.8    +10.7
   u_router                              1007    517.6    509.0     +8.5
   u_part2/core_clk                     block    216.2    227.2    -11.1
   result: after pass 1: setup WNS +45.9 ps, hold WNS +20.0 ps, endpoints below target: setup 0, hold 0 (partition ECO stage)
   result: after pass 1: setup WNS +32.2 ps, hold WNS +20.0 ps, endpoints below target: setup 5, hold 0 (top ECO stage)
   figures: period_ns=0.909 setup_slack_ns=0.045879 hold_slack_ns=0.020011 (part16_1100_slack_1)
   figures: period_ns=0.909 setup_slack_ns=0.032214 hold_slack_ns=0.020012 (top16_1100_slack_1)
   north input hold 20.0 ps meets the bar of 20 ps
   PORT BUDGETS PASS, 0 findings

The trunk now matches ``bsu_top16``'s to 1.8 ps. The routed mean grows
9.3 ps over the tree-stage estimate, against 3.1 ps at ``bsu_top16``, in the
stages below the split; the per-unit rows show it spread over every unit.

The bar
-------

``make clock-arrivals`` and ``make clock-arrivals-cts`` compare a top's mean
with release 1.4's mean of its reference level in
``constraints/clock_arrivals.tsv`` (``bsu_top`` for ``bsu_top``, ``bsu_top16``
for ``bsu_top16`` and for the grade) and fail beyond 10 ps. The table was
written by ``make clock-arrival-references`` from release 1.4's build
(``clock_arrival_refs_1``):

.. list-table::
   :header-rows: 1

   * - level
     - after the tree stage
     - routed
   * - ``bsu_top``
     - 541.2 ps
     - 550.5 ps
   * - ``bsu_top16``
     - 473.0 ps
     - 476.1 ps

``bsu_top16``'s own build passes at +0.0 ps at both stages. Release 1.4's
grade, measured after its tree stage, failed as it should (``mean 543.8 ps
against bsu_top16's 473.0 ps at cts, +70.8 ps``). ``make
grade-checks-faults``, which CI runs, adds five faulty inputs that must each
fail for their reason: a mean 10.3 ps from its reference, a register count
that differs from the reference's, a cut row in the table, a missing table
and a level that the table does not hold. The own checks of ``make signoff``
now run the routed bar after ``port-hold``.

What failed or was not checked
------------------------------

* **Miss: a top placed anew.** Built from an empty folder, the grade's top
  arrives 22.3 ps late after its tree stage and 16.5 ps late routed, and its
  setup of +22.6 ps stays under the +26.6 ps floor (``grade_tree_1c``,
  ``top16_1100_slack_1c``). The bar fails there, as it should. The tree
  builder's result moved by up to 90 ps with the top's placement, the
  partition's view and the root cell, against a bar of 10 ps, so a setting
  that holds on one placement does not hold on the next. A tree built to a
  latency target, or ``bsu_top16``'s upper tree with leaves that the builder
  clusters and balances on the grade's registers, would be needed to hold
  the figure on every placement. Attempt 2 took the whole tree, or the tree
  with leaves clustered without balancing, and neither held.
* The partition's view gives 269.3 ps of insertion in attempt 1, 10.8 ps
  over ``bsu_part16``'s. The tree itself is held (its late end is 261.0
  against 263.8 ps after the tree step), but the view's maximum is set by
  the SRAM clock pins, which the partition's hook hangs on the tree after it
  is built. They arrive 24.5 ps after the latest register, against 8.9 ps at
  ``bsu_part16``, because the nearest leaf's feed lies one level deeper in
  the grade's tree. Attempt 3 held the insertion, but it cost the partition
  its setup floor and moved the top to +30.2 ps. On release 1.4's top placement the top's mean falls about 2.6 ps
  for each ps of insertion taken off the view (``cts_probes_1``, root cell
  BUFx6f), from 476.6 ps as built to 448.3 ps at 258.5 ps.
* On release 1.4's top placement the routed mean lies 9.7 ps from
  ``bsu_top16``'s, inside the bar but outside the 5 ps aim, which the tree
  stage meets (+3.5 ps).
* The top's ECO stage left 5 endpoints below its 40 ps setup target, as in
  release 1.4.
* Not run: a whole sign-off of either level, the own checks other than those
  listed (for ``grade_tree_1c`` only the two bars and the slack run), the
  hand-off views and their timing, equivalence of the grade's partition, the
  pictures and CI. The run table's rows of the grade and the
  integration figures other than the mean arrival are release 1.4's.
* The 1.0 GHz levels were not laid out again. Their stage stamps, computed
  with this checkout's Makefile, equal release 1.4's for every layout stage,
  and the hooks that they read are unchanged, so no layout stage of theirs
  reruns and their final DEFs stay release 1.4's. Their synthesis stamps
  name the level's defines file, which the comparison held outside the
  checkout, so those were checked by synthesizing again. ``scripts/released_unchanged.sh`` against release 1.4's build
  (``released_unchanged_2``) found all four synthesized netlists and all
  eight written mode SDCs byte-identical::

      same bsu_part synthesized netlist (53af9374883d)
      same bsu_top synthesized netlist (a63d827fc85d)
      same bsu_part16 synthesized netlist (33ba3fef7a3b)
      same bsu_top16 synthesized netlist (753539377386)
      released_unchanged.sh: the four released levels' netlists and mode SDCs are those of ...

* The grade was laid out with six threads. A build with the default eight
  (as ``make signoff16-1100`` runs it) was not made; the partition's
  placement came out the same at six as release 1.4's at eight.
* The 0.2 ps between this script's 476.1 ps and the sign-off's 476.3 ps for
  ``bsu_top16`` was not traced (as in ``clock_arrival_1``).

Decision
--------

The grade's tree hooks were not kept. The release run builds from an empty
folder, and there the grade's top is placed anew: its mean arrival improves
from +67.5 to +16.5 ps routed, but its setup falls to +22.6 ps, under the
+26.6 ps floor that the grade keeps from its 1.4 sign-off. The floor binds and
the arrival has a listed fallback, so the grade keeps release 1.4's trees, its
mean stays 67.5 ps after ``bsu_top16``'s, and the integration notes keep the
rebalance note. The clock arrival bar stays, and fails at the grade as a
listed miss. The hooks are in the history (commits 4b63602 and 24dff83,
removed again after the merge). The figures above that show the 1.0 GHz
levels unchanged were taken before the 8-lane power work of release 1.5, which
changes ``bsu_part`` and ``bsu_top``.
