Speed grade at 1.1 GHz: trial, first full passes and drop-in
============================================================

Question: can the 16-lane build close at a core period of 909 ps as a drop-in
for the 16-lane tile (Wadena-BSU plan, Faster speed grade), with the frozen RTL
and the flow alone, and are the released levels left as release 1.3 built
them?

Runs
----

All in one build folder at commits 89d1306 and after (development runs, not
a release run), eight threads a job, on this machine (15 cores, 47 GB). The
16-lane levels' files in that folder are copies of release 1.3's build
(``release_5``), which served as the reference throughout.

Released levels unchanged
-------------------------

``scripts/released_unchanged.sh`` synthesized the four released levels again
from 89d1306's sources (the tops on release 1.3's placed partition views) and
wrote their func and shift SDCs with the hand-off script from release 1.3's
final databases, with this checkout's constraints, which now read the period
from the design descriptions. All twelve files are byte-identical to
release 1.3's::

    same bsu_part synthesized netlist (53af9374883d)
    same bsu_top synthesized netlist (a63d827fc85d)
    same bsu_part func SDC (6723338b18b1)       same bsu_part shift SDC (e2e5f7fb2615)
    same bsu_top func SDC (5dc26a739b08)        same bsu_top shift SDC (06ab68e72c79)
    same bsu_part16 synthesized netlist (33ba3fef7a3b)
    same bsu_top16 synthesized netlist (753539377386)
    same bsu_part16 func SDC (3db33110a726)     same bsu_part16 shift SDC (56d1c0bb7fed)
    same bsu_top16 func SDC (66d8c856bd9b)      same bsu_top16 shift SDC (7a755fae4d73)
    released_unchanged.sh: the four released levels' netlists and mode SDCs are those of release 1.3's build

Against a copy of that reference with two files changed (a wire added to the
8-lane partition's netlist, the period changed in the 16-lane top's shift SDC)
the script reported exactly those two and failed::

    FAIL bsu_part synthesized netlist differs from .../bad_ref/bsu_part/out/synth.v
    FAIL bsu_top16 shift SDC differs from .../bad_ref/handoff/bsu_top16/bsu_top.shift.sdc
    released_unchanged.sh: 2 differences or failures

Synthesis at 909 ps and the 54% bar
-----------------------------------

The partition synthesized at 0.909 ns, timed by gatesyn's estimate, and its
starting utilization in the 16-lane core (109.728 x 176.040 um) with flops
counted as scan flops, from ``flow/bsu_part/floorplan.py --tile``:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - estimated worst slack
     - SLVT cells
     - utilization in the tile
   * - ``bsu_part16`` at 1.0 GHz (release 1.3)
     - 32,016
     - -32.8 ps
     - 314
     - 53.85%
   * - 909 ps, default effort, SLVT price 0.2
     - 32,705
     - -30.7 ps
     - 505
     - 54.16%, fails
   * - 909 ps, default effort, price 0.1
     - 32,982
     - -34.1 ps
     - 1,677
     - 54.29%, fails
   * - 909 ps, default effort, price 0.05
     - 32,555
     - -34.0 ps
     - 1,486
     - 54.06%, fails
   * - 909 ps, high effort, price 0.2
     - 31,765
     - -55.1 ps
     - 462
     - 53.88%
   * - 909 ps, high effort, price 0.05 (taken)
     - 31,499
     - -38.3 ps
     - 867
     - 53.75%

The first grade synthesis also showed that gatesyn had read none of the
constraints (its SDC reader may only read listed folders, and the design
descriptions were not among them) and built for area, with only warnings. The
synthesis steps now fail on any such warning or a missing worst slack
(``scripts/sdc_read_check.py``, seen to fail on that log's lines in
``tests/cases/synth_sdc_unread.log``).

Placement trial
---------------

The partition placed in the tile at 909 ps (``make timing-part16-1100``,
placement parasitics, ideal clocks): setup -29.3 ps (TNS -130.5 ps) at SS,
hold -21.8 ps at FF before any hold repair, 37,019 cells. The worst setup paths
were the distance tree's adder levels (``u_dist.tree[1]`` into
``u_dist.tree[2]``, -29.3 ps; ``tree[3]`` into ``tree[4]``, -17.0 ps) and the
result and slot-free outputs against their output budget (``r_data``,
-21.8 ps; ``q_free``). The abort loop, the beam and the threshold's fan-out
were not among the 20 worst. Since the flow's repair after the tree works on
these paths, the trial went on to routing rather than to a fix at placement.

First full pass, with the grade's own pin placement
---------------------------------------------------

Worst setup slack at SS by class in ps, as the ECO stage timed the routed
partition before its edits (sign-off extraction and constraints), against
``bsu_part16`` routed at 1.0 GHz in release 1.3:

.. list-table::
   :header-rows: 1

   * - class (endpoints)
     - grade at 909 ps
     - ``bsu_part16`` at 1,000 ps
   * - distance tree (``u_dist.tree``)
     - +43.8
     - +29.3
   * - abort loop, compare into the read registers (``u_read_seq.read_candidate``, ``read_chunk``)
     - +101.9
     - +123.5
   * - accumulator (``u_dist.accumulator``)
     - +73.8
     - +34.6
   * - beam insert and the threshold's fan-out into the entry clock gate enables (``u_beam``)
     - +50.5
     - +52.2
   * - visited filter (``u_visited``)
     - +47.4
     - +72.1
   * - partition outputs
     - +61.0
     - +122.6

The partition routed at +43.8 / +10.4 ps and the ECO stage took it to
+43.7 / +20.0 ps in three passes (130, 9 and 4 hold buffers, no Vt swap;
SLVT 6.3%). Its full sign-off passed every check but ``record``, which has no
row for a new level until a run with ``--record``: 28 passed; setup +43.7 ps,
hold +20.0 ps, IR drop 0.62%, power 53.1 mW at TT (``bsu_part16``: 48.7 mW),
leakage 0.821 mW (0.796 mW), cell area 6,337 um\ :sup:`2` (6,341).

The top routed at +2.7 / +13.7 ps. By class before the stage: ``n_valid`` into
lane 1's clock gate enable at the north port registers +2.7 ps (the 16-lane
top at 1.0 GHz: +61.8 ps), the merger's port data +8.9 ps (+80.0 ps), the
scan inputs of partition 0 at the functional clock +9.2 ps (+106.3 ps over all
partition pins), the dispatcher +14.2 ps (+94.2 ps), the south outputs
+90.3 ps (+186.7 ps), the spine stations +178.4 ps (+282.5 ps). The ECO stage
(40 ps setup target) made 131 Vt swaps and 158 hold buffers in three passes:
the gate enables rose to +40.2 ps and the merger to +41.7 ps; the scan inputs
of partition 0 stayed at +10.9 ps, which became the top's worst; hold
+19.3 ps (one endpoint held back by the setup goal).

Drop-in check
-------------

``make dropin16-1100`` on that pass: the partition abstracts had the same
outline but 411 of 436 pins in other places, and the tops the same die and
partition placements but 730 of 822 pins elsewhere. The flow's I/O placement
had put the same pins in the same bands, in another order, from the grade's own
cell placement. The outline alone does not fix the pins, so the grade now
places them from the 16-lane levels' pin placements (``flow/bsu_*/pins16.tcl``,
the flow's own ``3_2_place_iop.tcl`` of release 1.3) and skips its I/O
placement. That pass's sign-off runs were stopped, and its figures above stand
only as the trial's.

Second full pass, with the 16-lane pins
---------------------------------------

The partition routed at +34.1 / +13.1 ps before the ECO stage. By class:
distance tree +34.1, abort loop +116.6, accumulator +71.9, beam and gate
enables +48.8, visited filter +46.9, outputs +60.7 ps.
The ECO stage took it to +42.0 / +20.0 ps in three passes (132, 7 and 4 hold
buffers, 49 Vt swaps; SLVT 5.8%).

The top, synthesized again on the new placed partition view, routed at
+20.7 / +3.1 ps. By class before the stage: ``n_valid`` into the lane clock
gate enables +60.8 ps, the merger +20.7 ps, the dispatcher +28.9 ps, the scan
inputs of partition 0 at the functional clock +26.6 ps, the other partition
pins +166.8 ps, the router +129.4 ps, the south outputs +161.5 ps, the spine
stations +220.1 ps. With the 16-lane pin order the north lane registers sit
where the 16-lane top has them, and the gate enable class, the plan's
expected limit (about -9 ps), had 61 ps to spare. The stage (two passes: 250
and 94 hold buffers, 81 Vt swaps; SLVT 2.6%) left +26.6 / +19.8 ps: the scan
inputs of partition 0 stayed below the 40 ps target, and one merger endpoint
stayed at +19.8 ps hold, held back by the setup goal.

Sign-off of the second pass
---------------------------

``make signoff16-1100`` (``SIGNOFF_ARGS`` empty) at 96fd106 rebuilt both
grade levels in this folder and ran their sign-off and the own checks:

* ``part16_1100_signoff_1``: 28 passed; ``record`` failed, since
  ``runs/signoff.csv`` had no row for a new level. Setup +42.0 ps, hold
  +20.0 ps, IR drop 0.44%, power 53.7 mW at TT, 31,493 cells.
* ``part16_1100_signoff_2``: the same layout with ``--record`` (own ``--out``):
  SIGNOFF PASS; the row is committed.
* ``part16_1100_signoff_3``: the same layout with the lock check and
  ``--release`` (own ``--out``): SIGNOFF PASS, 29 passed.
* ``top16_1100_signoff_1``: 28 passed (slack, clocks, IR, DRC and LVS among
  them); ``record`` failed for the new level, and ``levels`` failed because it
  read ``part16_1100_signoff_1``'s report, which says FAIL for its record
  alone. Setup +26.6 ps, hold +19.8 ps, IR drop 1.52%, power 227.2 mW, clock
  slew 27.1 ps, port-register skew 12.4 ps, mean ``core_clk`` arrival at SS
  543.8 ps (``bsu_top16``: 476.3 ps).
* ``top16_1100_signoff_2``: the top with ``--record`` (own ``--out``), started
  while the own checks still read the partition's first sign-off folder:
  28 passed, ``levels`` failed again on that report; the top's row is
  committed.
* Own checks (``own_checks16_1100_1``) that had passed when this record was
  written: north input hold 20.0 ps at FF (``make port-hold``, bar 20 ps),
  both floorplan checks (partition utilization 0.554 after scan and
  repair), equivalence of the routed partition with its RTL, four-state
  reset, scan shift of every chain at both levels, SLVT share 5.8% and 2.6%,
  and flat timing of both levels with their extracted parasitics: setup
  +28.3 ps at SS (the worst path crosses into partition 0's scan input at the
  functional clock), hold +19.3 ps at FF, worst edge hold +53.3 ps; tap
  latency on the routed netlists 5 cycles north and 4 south at all four taps,
  worst slack +149.1 and +41.5 ps; port budgets against the grade's own
  table, 0 findings, least margins 61.6 ps setup on the top's side, 32.1 ps
  on the partition's (the credit outputs), and 25.2 and 14.9 ps hold; the
  hand-off MANIFESTs carry the period line (``# core period 909 ps``); the
  hand-off views timed alone agree with the sign-off within 3.9 ps (bound
  20 ps), and ``make handoff-timing-flat`` passed too.

``make signoff16-1100`` ended with 19 steps passed and 2 failed, the two
sign-off steps above (``record`` at both levels, and ``levels`` at the top
behind the partition's ``record``); every own check passed.

``make dropin16-1100`` on the second pass: the tile outlines and pin
placement files equal the 16-lane build's, the grade's partition abstract
equals ``bsu_part16``'s (outline and all 436 pins), and the top has the same
die, partition placements and pin places; 351 of its M7 pins are drawn 70 nm
long where the 16-lane top's are 69 nm, from the same die edge (place_pin
against the I/O placer), which the check notes and allows.

Not done here: a top sign-off after a passing partition run in the
partition's own sign-off folder, the top's release bars, and the release run
of all six levels from one clean checkout.
