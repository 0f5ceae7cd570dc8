Power recovery pass of the post-route ECO stage at 8 lanes
==========================================================

The partition's combinational cells and layout buffers were sized by
synthesis and by the router's repairs before the stage's own hold buffers and
setup swaps, and many of them have far more setup slack than they need. The
recovery pass spends some of that slack on smaller cells: one drive step down
in the cell's family and, where slack is left, Vt steps towards RVT. It runs
as the last pass of the ECO stage on the kept state, because a downsize made
before routing could be swapped back by the stage's setup repair. The
candidates, margins, restore rounds and the floor that the pass must keep are
in Wadena-BSU plan, Post-route ECO stage (Power recovery). This record covers
the first runs on the 8-lane partition, ``bsu_part``.

The result is that the pass works and keeps the floor, but saves almost
nothing: the sign-off's power at TT on ``workload`` fell from
44.284 mW to 44.275 mW (``bsu_part_gated`` to ``so_eco2``), 0.009 mW or 0.02%.

What was run
------------

Each run was ``make eco-part fill-part final-part abstract-part THREADS=6``
in the branch's build, with ``-o`` on ``5_2_route.odb`` so that make took the
routed partition as it was (the build folder holds no ``4_cts.odb``, so make
would otherwise have redone the clock tree and routing). The stage's repair
passes gave the same figures in every run, and the recovery pass started from
the same kept state (after pass 2, setup +46.3 ps, hold +20.0 ps).

.. list-table::
   :header-rows: 1

   * - run
     - setup margin a step
     - hold margin
     - restores
     - outcome
   * - ``eco_recovery_1a``
     - 30 ps
     - 2 ps
     - on the latest layout
     - kept the state before the pass
   * - ``eco_recovery_1b``
     - 130 ps
     - 2 ps
     - each round on the state before the pass
     - kept the state before the pass
   * - ``eco_recovery_1c``
     - 130 ps
     - 20 ps
     - as 1b, and a hold buffer for a hold loss with no edited cell on it
     - kept; the sign-off ``so_eco1`` found 4 pins over the slew limit
   * - ``eco_recovery_1d``
     - 130 ps
     - 20 ps
     - as 1c, and drivers of pins newly over a limit are restored
     - kept; ``so_eco2`` passed all five checks

The sign-off's checks ``power``, ``slack``, ``clocks``, ``equiv`` and
``electrical`` ran on the layouts of ``eco_recovery_1c`` (run ``so_eco1``)
and ``eco_recovery_1d`` (run ``so_eco2``), with ``signoff run
signoff/bsu_part.toml --only power,slack,clocks,equiv,electrical --out
build/so_ecoN -j 6``. The reference is the partial sign-off of the same build
before the pass, ``bsu_part_gated``, which did not run ``electrical``.

The trials
----------

In ``eco_recovery_1a`` the pass changed 4,390 cells at once, and setup fell to
-229.7 ps at ``u_dist.tree[2][0][18]``. The steps on one path add up: of the
edited cells that had 100 to 300 ps of setup slack, more than half lost it,
and no edited cell with 300 ps or more did. Restoring 2,905 cells on the
latest layout left seven scan inputs at +19.8 ps of hold with no edited cell
on them, because the restored cells' nets had taken new routes. The pass
therefore kept the state before it.

In ``eco_recovery_1b`` the setup margin held (+34.0 ps worst after the first
round, +41.2 ps once 634 cells were restored), but 311 endpoints lost hold,
down to +4.6 ps. Nearly all of the edited cells on them (588 of 599) were
``BUFx4`` taken to ``BUFx3``. Edited cells with 20 to 40 ps of hold slack lost
6 to 10 ps on average, and none with 40 ps or more went below the target.
After three rounds five scan inputs were still at +19.9 ps with no edited cell
on them, and the pass again kept the state before it. Both trials show the
floor check at work on real layouts.

``eco_recovery_1c`` took 1,161 cells and held back 1,844 for hold, 2,090 for
setup and 408 whose outputs no mode times. After the first round setup was
+40.8 ps and three scan inputs were at +19.9 ps with no edited cell on or
driving them, which points at a neighbour's new route. Each got a hold
buffer, and the second round met both targets. Its sign-off ``so_eco1``
passed ``slack``, ``clocks``, ``equiv`` and ``power`` but failed
``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 242 s
           fail slew/func/SS: 4 pins over; worst rebuffer3348/Y 0.4259 ns (at most 0.32), _29715_/Y 0.383 ns (at most 0.32)

All four were outputs of edited cells (``rebuffer3348`` had gone from
``INVx2`` SLVT to ``INVx1`` RVT, ``_29715_`` from ``AO32x2`` SLVT to
``AO32x1`` LVT). The pass had judged timing only. Its timing sessions now
list the pins over a slew or capacitance limit, as the sign-off reads them,
and the pass restores their drivers (``eco_recovery_1d``).

The committed settings
----------------------

``eco_recovery_1d`` (commit 975c8d5, ``build/bsu_part/eco/eco.rpt`` below)
took the same 1,161 cells as ``1c``. The first round met setup but left four
outputs over the slew limit and three scan inputs at +19.9 ps, and the four
drivers were restored. The second round left four scan inputs at +19.7 to
+19.9 ps with no edited cell on or driving them. Each got a hold buffer, and
the third round met both targets with no pin newly over a limit. The kept
state has 978 cells downsized and 180 raised (one of them both). The
downsizes are mostly buffers: 591 of the router's repair buffers, 156 hold
buffers and 212 synthesized cells. The largest groups are ``BUFx4`` to
``BUFx3`` (266), ``BUFx3`` to ``BUFx2`` (198), ``INVx2`` to ``INVx1`` (84),
``BUFx5`` to ``BUFx4f`` (57) and ``OR2x4`` to ``OR2x2`` (55).

.. code-block:: text

   recovery from after pass 2: 982 cells to downsize, 184 to raise (1161 cells; held back: 1844 for hold, 408 for no timed output, 2090 for setup)
   recovery round 1: routed with 0 violations; 10 tracks over the adjusted capacity on 10 gcell edges, all with free tracks
   after recovery round 1: setup WNS +40.8 ps, hold WNS +19.9 ps, endpoints below target: setup 0, hold 3; shortfall 0.2 ps (FF/func +19.9 FF/shift +19.9 SS/func +40.8 SS/shift +985.6)
   recovery round 1: 3 endpoints below the target that met it before (worst hold u_cand_ids.g_bank[0].g_word[2].group[47]$_DFF_P_/SI +19.9 ps), 4 pins newly over a slew or capacitance limit; 4 edited cells on them or driving them are restored
   recovery round 2: routed with 0 violations; 4 tracks over the adjusted capacity on 4 gcell edges, all with free tracks
   after recovery round 2: setup WNS +40.5 ps, hold WNS +19.7 ps, endpoints below target: setup 0, hold 4; shortfall 0.5 ps (FF/func +19.7 FF/shift +19.7 SS/func +40.5 SS/shift +985.6)
   recovery round 2: 4 endpoints below the target that met it before (worst hold u_beam.g_set[1].u_set.g_entry[10].entry[21]$_DFF_P_/SI +19.7 ps); 0 edited cells on them or driving them are restored
   recovery round 2: 4 hold buffers for the next round
   recovery round 3: routed with 0 violations; 4 tracks over the adjusted capacity on 4 gcell edges, all with free tracks
   after recovery round 3: setup WNS +40.7 ps, hold WNS +20.0 ps, endpoints below target: setup 0, hold 0; shortfall 0.0 ps (FF/func +20.0 FF/shift +20.0 SS/func +40.7 SS/shift +985.6)
   recovery: kept after recovery round 3: 978 cells downsized, 180 raised (181 Vt steps), 4 hold buffers; cells 37357 to 37361, area 5962.9 to 5947.4 um2

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before the pass (``bsu_part_gated``)
     - after the pass (``so_eco2``)
   * - power at TT, ``workload``
     - 44.284 mW
     - 44.275 mW
   * - internal
     - 25.660 mW
     - 25.648 mW
   * - switching
     - 2.831 mW
     - 2.835 mW
   * - leakage
     - 0.7933 mW
     - 0.7923 mW
   * - setup / hold WNS, sign-off
     - +46.3 / +20.0 ps
     - +40.7 / +20.0 ps
   * - setup / hold WNS, the stage's timing
     - +46.3 / +20.0 ps
     - +40.7 / +20.0 ps
   * - cells downsized / raised (``eco_recovery_1d``)
     - 0 / 0
     - 978 / 180
   * - standard cells (``eco_recovery_1d``)
     - 37,357
     - 37,361
   * - standard cell area (``eco_recovery_1d``)
     - 5,962.9 um2
     - 5,947.4 um2

The saving is 0.009 mW, far below the plan's "under 0.15 mW". In the
sign-off's instance tables the 1,157 edited cells drew 0.431 mW before the
pass and 0.421 mW after. Their internal power fell from 0.054 to 0.042 mW and
their leakage from 0.0019 to 0.0009 mW, but most of their power is the
switching of the nets that they drive (0.375 mW before, 0.378 mW after), which
a smaller driver does not change. The rerouted nets gave the whole partition
0.004 mW more switching. The edited cells draw about 0.4 uW each, against
1.3 uW for a free-running register, and the cells that draw most (the clock
tree and the registers) are not candidates. The 0.001 mW of leakage
is the Vt raises' share and the downsized cells', as the plan expects. The
setup slack spent on it is 5.6 ps of WNS (+46.3 to +40.7 ps), still above the
40 ps floor.

.. code-block:: text

   so_eco2:
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 246 s
   PASS  slack        42 of 42 items passed, 247 s
   PASS  power        3 of 3 items passed, 513 s
   PASS  clocks       10 of 10 items passed, 566 s
   slack: 0.040715 ns (at least 0), u_spill.word_valid$_SDFF_PP0_/QN to u_beam.g_set[0].u_set.g_entry[14].entry[3]$_DFF_P_/D
   electrical: 0 pins over; worst rebuffer1031/Y 0.3115 ns (at most 0.32)
   power: 44.28 mW on the run test=workload, mode func, corner TT

What failed or went unchecked
-----------------------------

* The pass ran at the partition only. The 8-lane top was not built in this
  folder, so its pass has not run, and the top's power with the new partition
  is unknown.
* The 16-lane levels and the grade were not run. Their stage's command lines
  (``make -n`` of ``eco-part16``, ``eco-top16``, ``eco-part16-1100`` and
  ``eco-top16-1100``) are byte-identical to those before the pass was added,
  and without ``--recover`` the stage times and edits as before: the repair
  passes of every run above gave the figures of the build before them. Their
  layouts were not rebuilt to compare.
* ``make leakage`` was not run; the leakage figures are the sign-off's at TT.
* Only ``power``, ``slack``, ``clocks``, ``equiv`` and ``electrical`` ran; DRC,
  LVS, antenna and the rest of the sign-off did not. The router reported no
  violation after each round.
* ``own-checks-faults`` was not run as a whole. Its two new lines were run by
  hand on this build: the routed state judged against pass 1 fails with 177
  endpoints lost, and pass 1 judged against itself passes.
* The first run in this folder started the placement step by mistake (a
  changed placement stamp) and was stopped after a minute. ``3_place.odb`` in
  the build folder was rewritten by it and no longer matches the routed
  database. Nothing downstream of the ECO stage reads it.
* The LEF written by the abstract step was not compared with the one before
  the pass.
* The runs ``eco_recovery_1a`` and ``1b`` used earlier states of the pass's
  code (described above). ``1c`` ran commit 3cbb2f7 and ``1d`` commit 975c8d5.
  The committed ``scripts/eco.py`` and ``flow/bsu_part/eco.mk`` differ from
  those of ``1d`` only in comments and the module's description, but make will
  redo the stage once on them.
* Whether the 0.009 mW holds up in the top's power was not checked.
