Release 1.5 run, first attempt
==============================

This is the first attempt at the run that release 1.5 is to rest on. It
stopped after the 8-lane build and the grade: the 8-lane build failed three
of its bars, each for a cause that development runs had not shown, so the
16-lane build was not started and ``v1.5`` was not tagged.

The run
-------

On 2026-12-25 the repository was cloned at commit 4d3c52a into an empty
folder next to the locked limits and testbench, ``build/`` was linked to an
empty cache folder, and ``signoff lock`` passed. From that checkout, 8
threads each, side by side:

* ``SIGNOFF_ARGS=--release make signoff`` from 04:42 to 06:38 UTC,
* ``SIGNOFF_ARGS=--release make signoff16-1100`` from 04:42 to 06:38.

``make signoff16`` was to start when the first of the two ended; it was held
back once the 8-lane results were read. Memory in use, read every 30 s,
peaked at 36 GB of 47 (05:32, both top sign-offs running).

An earlier start from a clone of 8400949 was stopped after two minutes: its
``runs/signoff.csv`` still held release 1.4's 8-lane figures, and the 8-lane
partition's power (44.03 against 46.11 mW) lies beyond the record check's
2%. The rows were written again first with ``signoff run --record`` on the
development build (``part_signoff_12``, ``top_signoff_14`` and ``_15``,
commit 4d3c52a).

.. code-block:: text

   make signoff (8 lanes)                  make signoff16-1100 (grade)
   PASS layout_part (935 s)                PASS layout_part (683 s)
   PASS signoff_part (697 s)               PASS signoff_part (753 s)
     SIGNOFF PASS bsu_part: 29               SIGNOFF PASS bsu_part16_1100: 29
   PASS layout_top (604 s)                 PASS layout_top (305 s)
   FAIL signoff_top (1792 s)               PASS signoff_top (1871 s)
     SIGNOFF FAIL bsu_top: 29 passed;        SIGNOFF PASS bsu_top16_1100: 30
     failed: record
   PASS port_hold (53 s)                   PASS port_hold (56 s)
   FAIL clock_arrivals (44 s)              FAIL clock_arrivals (49 s)
   FAIL part_tree (1 s)
   FAIL port_budgets (519 s)               PASS port_budgets (545 s)
   PASS power_breakdown, four_state_netlist, floorplan, equivalence,
        four_state, scan, vt, flat_timing, latency, bus_plan, handoff,
        handoff_timing, handoff_timing_flat (both builds)
   21 passed, 4 failed                     22 passed, 1 failed

What failed, and why
--------------------

**The 8-lane top's record** (``wire_length_um``: 700.1k um against 678.2k
recorded). The development top that the record came from had been placed
and given its tree against partition timing views older than the partition it
was finally routed with: the top's stages were redone only when the
partition's abstract changed, not its timing views, so a step-by-step build
and a clean one gave different tops. The clean build's top has its own
placement (it differs from the floorplan stage's repair on), 3% more wire,
setup +52.0 ps and 184.51 mW.

**The 8-lane top's clock arrival bar**: 576.4 ps against 550.5 ps (+25.9 ps,
bar 10 ps). The root delay buffer at the tree's root was chosen on that
development top, whose tree had come out early; the clean build's tree did
not. Rebuilt from the tree stage without the buffer (``top_root_1``), the mean
is 543.7 ps after the tree stage (+2.5 ps against 541.2) and 558.8 ps routed
(+8.3 ps), inside the bar.

**The partition's tree** (``make check-part-tree``): insertion +5.5 ps and
skew 40.7 ps after its stage, the listed miss of ``power_recovery_1``.

**Port budgets at 8 lanes**: 12 findings, 8 of them on the top without the
root delay buffer. Two causes, read from the check's tables and paths:

* Configuration inputs of ``u_part0`` and ``u_part1``: the top's side took
  633 ps of its 560 ps share (539.6 ps in 1.4). The path from
  ``u_apb.cfg_hash_seed[0]`` runs through an ``INVx1`` and two ``BUFx2``
  to the partition pin with 100 to 150 ps a stage: the top's ECO recovery
  pass had downsized 2,076 cells (29 um2), these among them, on slack that the
  top's own timing shows (+124 ps to the partition's register) but that the
  port budget bounds.
* Record outputs: the partition's side had -1.6 to 0.6 ps of hold against
  its 80 ps guarantee (+29 to +31 ps in 1.4). The earliest record pin is
  87.6 ps after the partition's mean clock arrival at FF (117.2 ps in 1.4):
  the stations' result registers are free-running, in the early group of the
  gated tree, and the register nearest the mean at every corner, from which
  the partition's constraints count, lies about 21 ps before the FF mean, from
  which the port budget check counts.

The grade
---------

Both grade levels signed off with ``--release`` (the lock check passed, 11
locked files; the record check passed). Their synthesized netlists, final
DEFs and written func and shift SDCs are byte-identical (``cmp``) to release
1.4's (``release_6``). Its only failing own check is the clock arrival bar,
543.6 ps against ``bsu_top16``'s 476.1 ps (+67.5 ps), the listed miss of
``clock_arrival_2``.

Figures of the attempt
----------------------

.. code-block:: text

   level            setup    hold    power       IR drop  clock skew; port-register skew
   bsu_part         +41.1    +20.0   44.03 mW    0.41%    42.2 ps; 18.8 ps
   bsu_top          +52.0    +20.0   184.51 mW   1.13%    -; 16.1 ps (root delay buffer, not kept)
   bsu_part16_1100  +42.0    +20.0   53.68 mW    0.44%    20.1 ps; 9.1 ps
   bsu_top16_1100   +26.6    +19.8   227.20 mW   1.52%    -; 12.4 ps

North inputs, routed hold at FF (``make port-hold``): +20.0 ps at 8 lanes and
at the grade.

What follows
------------

Commit 7f1dd66 removes the root delay buffer and makes the top's layout
stages count the partition's timing views and the tile files by content.
Commit ed4738b fixes both port budget causes (Wadena-BSU plan, Power recovery
at 8 lanes): on this run's build rebuilt with them (``port_fix_1``), ``make
port-budgets`` gives 0 findings, ``make port-hold`` +20.2 ps, and both 8-lane
levels SIGNOFF PASS with ``--record`` (``part_signoff_13``,
``top_signoff_17``). That top's mean clock arrival is 562.7 ps routed
(+12.2 ps), so the 8-lane bar stays open. The release run is to be made
again, all three builds from one clean checkout, before ``v1.5`` is tagged.
