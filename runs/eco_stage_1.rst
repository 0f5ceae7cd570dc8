Post-route ECO stage at the four levels
=======================================

Question: what the post-route ECO stage (Wadena-BSU plan, Post-route ECO stage)
changes at each level of both builds, what it reaches against its targets, and
whether its timing agrees with the sign-off's on the same layout.

The run
-------

The stage ran inside the release runs ``release_4`` (a clean checkout of
4b8b600, empty build folder) and ``release_5`` (of f6dc185, which changes no
input of the stage), as part of ``make signoff`` and ``make signoff16``, in the order of the flow: detailed routing, the stage, fill,
final database, GDS. Its reports are ``build/LEVEL/eco/eco.rpt`` and the list
of every changed instance and net ``build/LEVEL/eco/changes.tsv``. Targets:
hold 20 ps at FF at every level; setup 40 ps at SS at the partitions and the
8-lane top, 80 ps at the 16-lane top; the setup goal below which no hold
buffer takes an endpoint, 40 ps everywhere. Each pass times SS and FF, ``func``
and ``shift``.

Before and after
----------------

Worst slack over both modes, in ps, as the stage timed it.

.. list-table::
   :header-rows: 1

   * - level
     - routed, setup / hold
     - after the stage, setup / hold
     - endpoints below target, before
     - passes
     - cells added
     - Vt swaps
     - nets touched
   * - ``bsu_part``
     - +29.7 / +9.0
     - +44.3 / +20.0
     - setup 1, hold 113
     - 2 (a third found nothing)
     - 118 hold buffers
     - 19
     - 235
   * - ``bsu_part16``
     - +29.3 / +14.5
     - +45.5 / +20.0
     - setup 5, hold 149
     - 4 (the last allowed)
     - 155 hold buffers
     - 90
     - 306
   * - ``bsu_top``
     - +43.0 / +8.8
     - +43.0 / +20.0
     - setup 0, hold 246
     - 1 (a second found nothing)
     - 246 hold buffers
     - 0
     - 492
   * - ``bsu_top16``
     - +61.8 / +13.9
     - +82.3 / +20.0
     - setup 2 (of 80 ps), hold 246
     - 2 (a third found nothing)
     - 246 hold buffers
     - 6
     - 492

No pass left a router violation or a gcell edge without a free track, and in
no pass did the route go over the adjusted capacity at all (0 tracks on 0
edges). No endpoint was held back for its setup, and no pass came near its cap
of 250 cells and 100 swaps.

At both tops the 246 endpoints below 20 ps included the north input
registers, which the flow now times at the budget's least input delay of 0 ps
(without release 1.2's -20 ps in layout): the worst hold before the stage was
a north input register at 8 lanes (``u_ingress.g_lane[0].data[49]``,
+8.8 ps) and one of the lane data registers at 16 (``u_ingress.g_lane[1].data[119]``,
+14.3 ps, the third worst after two spine scan inputs at +13.9 and +14.1 ps).
Every one of them got one buffer in the first pass.

What it changed
---------------

* ``bsu_part``: the worst setup path, a chain of full adders in the distance
  tree (``u_dist.tree[2][0][0]`` to ``u_dist.tree[3][0][18]``), took SLVT
  cells: 8 ``FAx1`` RVT and 6 ``FAx1`` LVT, 3 ``MAJx2``, an ``XOR2x2`` and an
  ``OR2x2``. Hold buffers went before 113 endpoints in the first pass, most of
  them scan inputs (``SI``) of chain neighbours and four SRAM write-data pins,
  the worst of them ``u_chunk_store.g_bank[0].u_sram.u_macro/wd_in[57]`` at
  +9.0 ps; one buffer left five endpoints short, which took a second buffer in
  the second pass.
* ``bsu_part16``: the distance tree is twice as wide, and five endpoints were
  below 40 ps (worst ``u_dist.tree[2][0][19]``, +29.3 ps); their paths took 90
  SLVT cells, 74 of them ``FAx1``. Those swaps also sped up short paths through
  the same cells, so after the first pass three endpoints fell to +4.4 ps of
  hold; the second to fourth passes buffered them (3, 2 and 1 buffers) up to
  +20.0 ps. Each of those passes found a different endpoint, five of the six
  SRAM write-data pins (``wd_in``, ``wdata_in``): a lane data net feeds a pin
  of several banks, and a buffer before one pin takes load off the driver, so
  the net's other pins see their data earlier and lose hold. The stage reached
  its target in its last allowed pass, not with one to spare.

Limiting paths after the stage
------------------------------

* ``bsu_part``: setup +44.3 ps, ``u_dist.square[96]`` to
  ``u_dist.tree[1][3][15]`` (a distance-tree path the stage did not touch,
  being above its 40 ps target); hold +20.0 ps at several scan inputs of the
  candidate id table (``u_cand_ids...group[10]/SI``), which sat at 20.0 to
  20.1 ps before the stage and so were left as they were.
* ``bsu_part16``: setup +45.5 ps, ``u_dist.tree[1][6][15]``; hold +20.0 ps,
  ``u_result.r_data[39]/SI`` and candidate id scan inputs.
* ``bsu_top``: setup +43.0 ps, into ``u_merge.port_data[93]`` (above the
  40 ps target, so untouched); hold +20.0 ps at a merger queue scan input and at
  the north input register ``u_ingress.g_lane[3].head[7]`` (+20.03 ps).
* ``bsu_top16``: setup +82.3 ps, ``n_valid`` into the clock gate enable of lane
  3 (``u_ingress.g_lane[3].u_lane_gate.u_icg/ENA``). Before the stage the worst
  was the same path of lane 1 at +61.8 ps; four cells of it and of lane 0's
  took SLVT in the first pass (+79.3 ps), and two more in the second: three
  ``BUFx3``, two ``BUFx2`` and an ``OA22x2``. Hold +20.0 ps at spine scan
  inputs.

Against the sign-off
--------------------

The sign-off timed the final layout of each level (the stage's result with
fill added) in ``release_4``; its worst slacks over both modes:

.. list-table::
   :header-rows: 1

   * - level
     - stage's last pass, setup / hold
     - sign-off, setup / hold
   * - ``bsu_part`` (``part_signoff_8``)
     - +44.3 / +20.0 ps
     - +44.291 / +20.013 ps
   * - ``bsu_part16`` (``part16_signoff_4``)
     - +45.5 / +20.0 ps
     - +45.485 / +20.005 ps
   * - ``bsu_top`` (``top_signoff_10``)
     - +43.0 / +20.0 ps
     - +42.958 / +20.025 ps
   * - ``bsu_top16`` (``top16_signoff_5``)
     - +82.3 / +20.0 ps
     - +82.300 / +20.005 ps

They agree to the 0.1 ps that the stage's report rounds to; fill changes no
timing. On the routed layouts before the stage, its first timing also gave the
figures of release 1.2's sign-off on the same partition layout (+29.7 ps and
+9.0 ps against ``part_signoff_7``), since the routed partitions of both runs
are the same. The sign-off of every level passed, DRC and LVS included, so the
stage's cells and routes left no violation that the sign-off sees.

Excerpts
--------

``build/bsu_part/eco/eco.rpt``:

.. code-block:: text

   routed: setup WNS +29.7 ps, hold WNS +9.0 ps, endpoints below target: setup 1, hold 113; shortfall 117.2 ps
   pass 1: 113 hold buffers, 19 Vt swaps (SLVT 919 of 38220 cells, 2.4%); 0 endpoints held back
   pass 1: routed with 0 violations; 0 tracks over the adjusted capacity on 0 gcell edges, all with free tracks
   after pass 1: setup WNS +44.3 ps, hold WNS +13.3 ps, endpoints below target: setup 0, hold 5; shortfall 7.9 ps
   pass 2: 5 hold buffers, 0 Vt swaps (SLVT 919 of 38333 cells, 2.4%); 0 endpoints held back
   after pass 2: setup WNS +44.3 ps, hold WNS +20.0 ps, endpoints below target: setup 0, hold 0; shortfall 0.0 ps
   stopped: pass 3 found nothing that it may change (0 endpoints held back); kept after pass 2

``build/bsu_part16/eco/eco.rpt``:

.. code-block:: text

   routed: setup WNS +29.3 ps, hold WNS +14.5 ps, endpoints below target: setup 5, hold 149; shortfall 171.1 ps
   pass 1: 149 hold buffers, 90 Vt swaps (SLVT 1047 of 39522 cells, 2.6%); 0 endpoints held back
   after pass 1: setup WNS +45.5 ps, hold WNS +4.4 ps, endpoints below target: setup 0, hold 3; shortfall 16.2 ps
   after pass 2: setup WNS +45.5 ps, hold WNS +14.3 ps, endpoints below target: setup 0, hold 2; shortfall 7.3 ps
   after pass 3: setup WNS +45.5 ps, hold WNS +16.9 ps, endpoints below target: setup 0, hold 1; shortfall 3.1 ps
   pass 4: 1 hold buffers, 0 Vt swaps (SLVT 1047 of 39676 cells, 2.6%); 0 endpoints held back
   after pass 4: setup WNS +45.5 ps, hold WNS +20.0 ps, endpoints below target: setup 0, hold 0; shortfall 0.0 ps
   stopped: the last of 4 passes; kept after pass 4

``build/bsu_top/eco/eco.rpt``:

.. code-block:: text

   routed: setup WNS +43.0 ps, hold WNS +8.8 ps, endpoints below target: setup 0, hold 246; shortfall 387.6 ps
   pass 1: 246 hold buffers, 0 Vt swaps (SLVT 623 of 23154 cells, 2.7%); 0 endpoints held back
   pass 1: routed with 0 violations; 0 tracks over the adjusted capacity on 0 gcell edges, all with free tracks
   after pass 1: setup WNS +43.0 ps, hold WNS +20.0 ps, endpoints below target: setup 0, hold 0; shortfall 0.0 ps
   stopped: pass 2 found nothing that it may change (0 endpoints held back); kept after pass 1

``build/bsu_top16/eco/eco.rpt``:

.. code-block:: text

   routed: setup WNS +61.8 ps, hold WNS +13.9 ps, endpoints below target: setup 2, hold 246; shortfall 394.5 ps
   pass 1: 246 hold buffers, 4 Vt swaps (SLVT 433 of 22878 cells, 1.9%); 0 endpoints held back
   after pass 1: setup WNS +79.3 ps, hold WNS +20.0 ps, endpoints below target: setup 1, hold 0; shortfall 0.7 ps
   pass 2: 0 hold buffers, 2 Vt swaps (SLVT 435 of 23124 cells, 1.9%); 0 endpoints held back
   after pass 2: setup WNS +82.3 ps, hold WNS +20.0 ps, endpoints below target: setup 0, hold 0; shortfall 0.0 ps
   stopped: pass 3 found nothing that it may change (0 endpoints held back); kept after pass 2
