Wadena-BSU integration
======================

Wadena-BSU goes onto the chip as one hard block, ``bsu_top``, once per
memory-fabric column. The block holds four copies of the hardened partition
``bsu_part`` in two mirrored columns, and between them the spine with the port
registers, stations, dispatcher, merger and APB block. The fabric's lanes come
in at the north edge, the gather engine's stream leaves at the south edge, and
the supplies come down from the bumps onto the top's M9 straps. This page gives
the chip team what it needs to place, feed and time the block. Port formats
and behaviour are in Wadena-BSU interface, and the reasons for the budgets in
Wadena-BSU plan.

The block comes in two builds of the same RTL: the released build with 8
distance lanes in each partition, and the derivative with 16 (Wadena-BSU plan,
Lane setting), which also comes in a 1.1 GHz grade. Release 1.6 gives all
three. Its figures come from one release run, ``release_9``, which rebuilt all
six levels from a clean checkout of commit 51bb262 and signed each off with
the release bars, after the 8- and 16-lane tops had been laid out again from
their clock tree stage with the root settings of commits 1d70b90 and 56cde24.
Its record is in the repository's run folder. Where this page gives one
figure, it holds for both builds.

Choosing a build
----------------

Both builds have the same ports, port formats, protocol, configuration
registers, port budgets, clocks, resets, scan chain order and bump pitch.
They differ in the distance engine, which scores a candidate of 256
dimensions in 256 / L cycles with L lanes, and so in search rate, size and
power.

.. list-table::
   :header-rows: 1

   * - figure
     - 8 lanes (``bsu_top``)
     - 16 lanes (``bsu_top16``)
   * - cycles a candidate, full hops (``workload``)
     - 32.01, set by the distance engine
     - 16.25, set by the lane (260 lane words a hop of 16 candidates)
   * - cycles a lane dimension, limit 1.05
     - 1.000
     - 1.016
   * - a query start; a stream of three-hop queries, its eight queries a
       partition opened together (``query_stream_1``), and the figure to plan
       on for a steady stream (from the start cost)
     - 34 lane words, and the engine idles about 220 cycles; 34.8 cycles a
       candidate (1.09 a lane dimension); about 37.3 (1.16)
     - 34 lane words, and the lane idles about 240 cycles; 19.6 cycles a
       candidate (1.23 a lane dimension); about 22.0 (1.37)
   * - die
     - 277.182 x 359.640 um (99,686 um\ :sup:`2`)
     - 282.960 x 367.200 um (103,903 um\ :sup:`2`), 4.2% more
   * - power at TT, ``workload`` (``release_9``)
     - 184.33 mW
     - 205.94 mW, 11.7% more
   * - setup and hold slack, worst level (``release_9``)
     - +40.1 ps setup (top), +20.0 ps hold (both levels)
     - +45.5 ps setup (partition), +20.0 ps hold (both levels)

Take the 16-lane build where the chip's search rate per column is bound by the
distance engine, that is where the fabric can feed a lane a word every cycle
for long stretches. It scores candidates about twice as fast for 4% more
die area and 11.7% more power. Take the 8-lane build where the fabric delivers a
lane at about half rate or less on average, since the lane then sets the rate
and the derivative gains nothing.

A query start costs its lane 1 + 16 + 17 = 34 words (the OPEN, 16 QUERY
words and the seed answer), and more in time. The seed answer takes a whole
chunk-store bank, which is read in 32 cycles (16 at 16 lanes), and the full
answer behind it can only start to arrive once the bank before the seed is
nearly read, so each start leaves the distance engine idle for about 220
cycles at 8 lanes and the lane idle for about 240 cycles at 16. A stream of
queries of three full hops each (every GRANT answered at once, ``s_ready``
high) runs at 34.8 cycles a candidate at 8 lanes and 19.6 at 16 when each
partition's eight queries open together, since their seed banks then follow
one another and only three of the eight starts meet the wait (``make
query-stream``, ``query_stream_1``), against 32.01 and 16.25 for whole hops
alone. In a steady stream, where a query opens as another ends, the starts are
spread and most of them meet the wait. With every start meeting it, a query of
three full hops takes (48 x 32 + 32 + 220) / 48, about 37.3 cycles a
candidate, at 8 lanes and (814 + 240) / 48, about 22.0, at 16. A chip that
runs short queries should plan on these two figures; they come from the start
cost, and a steady stream was not run. The throughput figure of the
specification is measured over whole hops with no query start in the window
(Wadena-BSU plan, Throughput), and the ``workload`` run prints the query
start's 34 lane words as a figure of its own (``query_start_words``).

One chip library holds one build or the other, never both. The two builds'
views carry the same module and cell names, ``bsu_part`` and ``bsu_top``, so a
library that held both would bind whichever it read last. Each hand-off folder's
``MANIFEST`` names the lane count on its second line, for example
``# built with 16 distance lanes (BSU_DIST_LANES)``, the core period on its
third (``# core period 1000 ps (core_clk, 1000 MHz)``, since the 1.1 GHz
grade), and on its fourth the commit of the sources (``# built from commit
916b4f9...``). Check these lines before taking a view into the library, and
take the abstract, GDS, netlists, Liberty, SPEF and SDC of one level from the
same folder.

The faster speed grade at 1.1 GHz
---------------------------------

The 16-lane build also comes in a faster grade, timed at a core period of
909 ps (1.1 GHz), as a drop-in for the 16-lane tile (Wadena-BSU plan, Faster
speed grade). Its levels are ``bsu_part16_1100`` and ``bsu_top16_1100``;
``make handoff16-1100`` writes their views into
``build/handoff/bsu_part16_1100`` and ``build/handoff/bsu_top16_1100``, and
``make signoff16-1100`` signs them off. The grade has been part of every
release since 1.4, and its figures below come from ``release_9``.

What stays as in the 16-lane build, so that a chip floorplan takes either
grade unchanged:

* The die (282.960 x 367.200 um), the partition outline (111.888 x
  178.200 um), every pin of the top and of the partition abstract (layer,
  shape and place), the partition placements and the bump pattern. ``make
  dropin16-1100`` compares them with the 16-lane levels and fails on any
  difference.
* The ports, protocol, every cycle count, the APB clock, scan shift at
  100 MHz, and the north input and south output delays in ps (450 and
  500 ps), which the chip's fabric stations keep.

What changes, so that the views are used only as one set:

* The netlists, layouts, GDS, SPEF, Liberty and SDC of both levels. The module
  and cell names stay ``bsu_part`` and ``bsu_top``, so a 1.1 GHz Liberty would
  bind to a 1.0 GHz GDS without a warning. Take every view of a level from its
  grade's hand-off folder, and check the ``MANIFEST``: its second line gives
  the lane count and its third the core period, for example
  ``# core period 909 ps (core_clk, 1100 MHz)``.
* The partition's port budgets are the grade's own: the top's share of the
  lane inputs is 540 ps in place of 550 ps, and the partition keeps 879 ps
  less the top's share at every port (Wadena-BSU plan, Faster speed grade).
* Inside the top the north inputs have 429 ps and the south outputs 379 ps
  after the fabric's 450 and 500 ps, 91 ps less than at 1.0 GHz.
* The mean clock arrival at the top's registers, from which the I/O budgets
  count, is 557.7 ps at SS for ``core_clk`` (``release_9``), against the
  476.1 ps of release 1.4's ``bsu_top16`` that the 16-lane build keeps
  (469.8 ps in ``release_9``): 81.6 ps later, outside the 10 ps that the plan
  allows. **A chip that takes the grade must rebalance its fabric stations'
  clock to the grade's arrival** (557.8 ps at SS, 409.6 ps at TT, 325.7 ps
  at FF), since every north, south and APB budget counts from it. The grade's
  tree keeps the builder's own root cell. Trees built from ``bsu_top16``'s
  root cell and the 16-lane period brought the mean within 9.7 ps on release
  1.4's top placement, but a top placed anew came out 16.5 ps late with its
  setup under the grade's floor (``clock_arrival_2``). ``make
  clock-arrivals`` fails when a top's mean lies more than 10 ps from its
  reference, and fails at the grade.

Figures of the grade against the 16-lane build, both from the release run
``release_9``:

.. list-table::
   :header-rows: 1

   * - figure
     - 16 lanes at 1.1 GHz
     - 16 lanes at 1.0 GHz
   * - setup slack at SS
     - partition +42.0 ps; top +31.3 ps
     - partition +45.5 ps; top +75.7 ps
   * - hold slack at FF
     - partition +20.0 ps; top +20.0 ps; north inputs routed +20.0 ps
     - partition +20.0 ps; top +20.0 ps; north inputs routed +21.0 ps
   * - static IR drop, worst rail
     - partition 0.44%; top 1.52% (macro powers x1.1)
     - partition 0.57%; top 1.38%
   * - power at TT, ``workload``
     - partition 53.67 mW; top 226.64 mW
     - partition 48.74 mW; top 205.94 mW
   * - partition leakage at TT
     - 0.821 mW
     - 0.796 mW
   * - SLVT share
     - partition 5.8%; top 1.7%
     - partition 2.6%; top 3.4%
   * - hold buffers (flow after the tree; ECO stage)
     - partition 4,119 and 143; top 1,070 and 430
     - partition 4,208 and 155; top 1,909 and 300
   * - mean clock arrival at SS
     - partition 250.2 ps; top ``core_clk`` 557.8 ps
     - partition 236.8 ps; top ``core_clk`` 469.8 ps


Changes for integrators of release 1.6
--------------------------------------

Release 1.6 (tag ``v1.6``) rests on the release run ``release_9``, whose
figures are given here. The ports, port formats, budgets, clocks, resets, scan
order, outlines, pin placements, partition placements and bumps are release
1.5's.

* OPEN credits, both builds: the dispatcher counts a credit as outstanding
  until the ASSIGN of the OPEN that spent it, refused or not, has been taken
  at the south port (Wadena-BSU interface, Credits). In 1.5 it freed the
  credit when the ASSIGN entered the merger's skid or port register, so while
  ``s_ready`` was low up to six OPENs could wait for their ASSIGN. With
  ``s_ready`` high a credit now comes back one cycle later.
* The 8-lane partition's constraints, and so its written SDC, hold every output
  group 25 ps beyond its clock-to-pin guarantee, in 1.5 only the record group.
  On the partition's side the credit outputs now hold +51.5 to +57.5 ps beyond
  their 80 ps guarantee and the record outputs +33.7 to +36.5 ps
  (``make port-budgets``).
* Every level's netlist, layout and views are new and must be replaced
  together. The 16-lane and grade partitions have the same layout figures as
  in 1.5.
* Mean ``core_clk`` arrival at the top's registers at SS, routed: ``bsu_top``
  550.4 ps (1.5: 548.1 ps), ``bsu_top16`` 469.8 ps (1.5: 476.1 ps),
  ``bsu_top16_1100`` 557.7 ps (1.5: 543.6 ps). The tops of both builds now set
  their root cell and root delay (``flow/bsu_top/cts.mk``), and the grade
  keeps the builder's choice, so a chip that takes the grade rebalances its
  fabric stations to the grade's arrival (see The faster speed grade at
  1.1 GHz).
* Power at TT on ``workload``: 44.04 mW a partition and 184.33 mW for the top
  at 8 lanes, 48.74 mW and 205.94 mW at 16, 53.67 mW and 226.64 mW for the grade.

Changes for integrators of release 1.5
--------------------------------------

Release 1.5 (tag ``v1.5``) rested on the release run ``release_8`` at commit
13618e9, and the figures in this section are that run's. Only the 8-lane levels change, and they
stay drop-ins for release 1.4's: the outlines, every pin of the partition
abstract and of the top, the partition placements and the bumps are release
1.4's (``make dropin8``). The 16-lane levels and the grade are byte for byte
release 1.4's netlists, SDCs and layouts.

* The netlists hold clock gates inserted by synthesis for registers that
  load through an enable (``ICGx4_ASAP7_75t_L``, named ``clockgate$_N``):
  132 in each partition, beside the RTL's own 72, and 18 in the top. Their
  test enable is on ``scan_en``, so scan shift clocks every flop as before;
  the eight chains keep their ports.
* Power at TT on ``workload``: 44.07 mW a partition (46.11 mW in 1.4) and
  184.37 mW for the top with its four partitions (192.74 mW); the top's own
  cells draw 8.08 mW (8.29 mW). The hand-off Liberty views carry the new
  partition's power. Static IR drop: partition 0.41%, top 1.13% of VDD, on
  the worst rail.
* Port budgets: 0 findings (``make port-budgets``). The partition's record
  outputs are constrained 25 ps beyond their 80 ps clock-to-pin guarantee in
  its written SDC, so that the guarantee holds from its mean clock arrival
  (Wadena-BSU plan, Power recovery at 8 lanes).
* Clock: the partition's gated tree has 40.7 ps of skew after its stage
  (17.8 ps in 1.4); its port-register skew at sign-off is 19.0 ps at SS,
  within the 50 ps allowed. The 8-lane top's tree has its own root cell and
  one root delay buffer (``clkroot_delay_0``).
* Mean ``core_clk`` arrival at the top's registers at SS, routed, by the
  measure of ``make clock-arrivals``: ``bsu_top`` 548.1 ps (release 1.4:
  550.5 ps), ``bsu_top16`` 476.1 ps (as in 1.4), ``bsu_top16_1100`` 543.6 ps, 67.5 ps after
  ``bsu_top16``'s (see The faster speed grade at 1.1 GHz: a chip taking the
  grade rebalances its fabric stations).

Changes for integrators of release 1.2
---------------------------------------

Release 1.3 adds a post-route ECO stage to the layout of every level
(Wadena-BSU plan, Post-route ECO stage) and changes nothing that an integrator
places or wires.

* Unchanged: the RTL (frozen at ef2da61), ports, port budgets, clocks, resets,
  modes, scan order, the bump pattern, both builds' die and partition
  outlines, and the pin regions below. The pins were placed again by the same
  rules, since the top's layout was redone.
* Changed: the netlists, layouts, SPEF and Liberty of both levels of both
  builds. The ECO stage adds hold buffers (``BUFx2_ASAP7_75t_R``, named
  ``eco<pass>_hold_<n>``) in front of the endpoints whose hold at FF was below
  20 ps, and gives the cells of the few setup paths below their target SLVT
  cells of the same footprint. The top's netlist also changed because its
  synthesis now reads the placed partition's timing view. The 1.2 views must be
  replaced together, never mixed with 1.3 views.
* Timing: the partition's internal hold and setup margins rise to at least
  release 1.0's, and the top's north input registers now hold 20 ps at FF on
  the routed layout with the sign-off's parasitics, with the budget's least
  input delay of 0 ps in layout as at sign-off. The figures are in Figures and
  their runs below.
* The partition's timing views changed with its layout: the top's sign-off,
  the hand-off timing and any chip-level timing must read the 1.3 Liberty.

Changes for integrators of release 1.1
---------------------------------------

Release 1.1 (tag ``v1.1``) shipped the 8-lane build only. Release 1.2 changes
it in one place that an integrator sees, the result stream (Wadena-BSU design
review, D5).

* In 1.1 the partition's result credit loop was one cycle longer than its six
  credits cover. A record of more than six words, such as a RESULT of 17
  words at k = 32, stopped for one cycle after its sixth and its twelfth word
  even with ``s_ready`` high: ``s_valid`` fell inside the record, and the
  record took 19 cycles instead of 17.
* In 1.2 the partition spends a returned credit in the cycle it arrives, so
  every record leaves at one word a cycle while ``s_ready`` is high. The words
  of one record are still never mixed with another record's. A gather engine
  that accepts a word in every cycle it raises ``s_ready`` needs no change. One
  that relied on the gaps to drain a buffer must throttle with ``s_ready``,
  which the interface has always allowed.
* Ports, port budgets, clocks, resets, scan order and the bump pattern are
  unchanged, and the pins moved only as the last item says. The partition's netlist, layout and Liberty changed,
  so the 1.1 views of ``bsu_part`` and ``bsu_top`` must be replaced together,
  never mixed with 1.2 views.
* The top's die is unchanged at 8 lanes (277.182 x 359.640 um). The
  partition's outline is 0.054 um narrower than 1.1's (109.728 um), and the
  spine 0.108 um wider, so each edge of the pin regions below moved outward
  by 0.054 um, and the pins were placed again within them.

Hand-off views of 1.1 are still rebuilt from the tag ``v1.1``. Their figures
are in that tag's documents.

Outline
-------

The top's core height is set by the two stacked partitions and the 8.64 um
channel between them, and its width by the 1.3:1 aspect ratio. The die adds a
margin of 1.08 um (four rows) on each side. The partition's outline follows
from its own netlist in each build (Wadena-BSU plan, Partition floorplan), so
the 16-lane die is a little larger.

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - arithmetic
     - 8 lanes
     - 16 lanes
   * - partition
     - from its netlist, 1.6:1
     - 109.728 x 174.420 um
     - 111.888 x 178.200 um
   * - core height
     - 2 x partition height + 8.64
     - 357.480 um
     - 365.040 um
   * - core width
     - core height / 1.3, on the 0.054 um site grid
     - 275.022 um
     - 280.800 um
   * - die
     - core and 1.08 um on each side
     - 277.182 x 359.640 um (99,686 um\ :sup:`2`)
     - 282.960 x 367.200 um (103,903 um\ :sup:`2`)
   * - spine
     - core width - 2 x partition width
     - 55.57 um wide
     - 57.02 um wide

P0 stands north-west and P1 north-east, P2 south-west and P3 south-east. The
west column is placed R0 and the east column MY, so every partition has its
pins on the edge that faces the spine. The north pair sits one M4 track below
the core's top edge, which leaves a channel of about 8.6 um.

The block routes signals on M2 to M7 and uses M8 and M9 for power only. Its
abstract blocks M1 to M9 over the whole die, so no chip wire may cross it.

Top pins
~~~~~~~~

All signal pins are on the north and south edges over the spine, on M5 and
M7, at least two tracks apart on each layer. The east and west edges have
none. Each group of ports has a region, set by the pin script from the
spine's edges (1 um inside them, with 1 um between groups), and the pin placer
puts the pins within it. The table gives each region and, in brackets, the
span of the pins' centres in the release run's layouts, counted from the die's
lower-left corner. The exact shapes are in the abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - region at 8 lanes (pins), um
     - region at 16 lanes (pins), um
   * - north
     - ``scan_in``
     - 8
     - 111.81 to 114.81 (111.82 to 112.21)
     - 113.97 to 116.97 (114.00 to 114.38)
   * - north
     - ``n_valid``, ``n_head``, ``n_data``, ``n_credit``, ``n_open_credit``,
       ``core_clk``, ``core_rst_n``
     - 587
     - 115.81 to 155.37 (117.20 to 155.34)
     - 117.97 to 158.99 (119.68 to 158.94)
   * - north
     - ``apb_clk``, ``apb_rst_n`` and all ``apb_p*``
     - 83
     - 156.37 to 165.37 (156.44 to 165.33)
     - 159.99 to 168.99 (160.00 to 168.92)
   * - south
     - ``s_valid``, ``s_ready``, ``s_kind``, ``s_last``, ``s_data``
     - 133
     - 111.81 to 155.37 (129.76 to 147.13)
     - 113.97 to 158.99 (133.88 to 151.45)
   * - south
     - ``scan_en``, ``scan_out``
     - 9
     - 156.37 to 165.37 (156.44 to 161.44)
     - 159.99 to 168.99 (160.00 to 160.46)

The scan inputs stand at the west end of the north edge, next to P0, whose
chains they enter first.

``VDD`` and ``VSS`` are pins on the top's M9 straps, which run north-south over
the whole core. A strap of each rail lies under every column of that rail's
bumps (see Power).

Every output is driven from a register (Wadena-BSU interface, Top ports).

Partition abstract
~~~~~~~~~~~~~~~~~~

The chip sees the partition only inside the top, but its abstract is handed
off too. It is class BLOCK. All 434 signal pins are on the east edge on M4, in
three bands counted from the bottom edge.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - band at 8 lanes (um)
     - band at 16 lanes (um)
   * - ``l_valid``, ``l_head``, ``l_data``, ``l_credit``
     - 146
     - 97.74 to 170.89 (56% to 98% of the height)
     - 99.85 to 174.64 (56% to 98%)
   * - ``q_*``, ``cfg_*``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - 155
     - 54.16 to 95.92 (31% to 55%)
     - 55.31 to 97.93 (31% to 55%)
   * - ``r_valid``, ``r_kind``, ``r_last``, ``r_data``, ``r_credit``
     - 133
     - 3.56 to 52.24 (2% to 30%)
     - 3.56 to 53.39 (2% to 30%)

The abstract blocks M1 to M5 and the threshold-voltage layers over the whole
partition, so the top reaches it only on M6 and above. ``VDD`` and ``VSS`` are
its M5 straps, 0.12 um wide on a 5.4 um pitch: 20 of each from 1.06 to
173.36 um at 8 lanes, and 21 of each from 1.06 to 177.14 um at 16. Each VSS strap lies
0.192 um west of its VDD strap. The top's M6 straps cross them and drop via
arrays onto them.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A team that times the partition alone against its constraints, or places the
top again, can rely on the split below. Each side meets its share alone at all
four placements, setup at SS and hold at FF in both modes (``make
port-budgets``). The shares count from the mean clock arrival at the
partition's registers. On setup, the top's share is the partition's input or
output delay, and the partition keeps the rest of 1,000 - 30 ps. On hold, the
minimum is the earliest arrival that the top guarantees at an input, or the
clock-to-pin delay that the partition guarantees at an output. Both sides pay
the 8 ps hold uncertainty. The figures come from the partition's budget table
(``constraints/bsu_part.budgets.tsv``), which its constraints read.

The same table serves both builds. The lane count changes only the distance
engine, deep inside the partition, while the pins, their bands, the registers
behind each input and in front of each output, and the top's stations stay as
they are. In the release run ``release_9`` the port budget check found no
path beyond its share in any build (0 findings). The smallest margins were, at
8 lanes, 30.6 ps left of the top's share on P0's configuration inputs at SS and
9.7 ps of hold on the partition's side of P0's scan inputs in shift, and at
16 lanes 67.7 ps left of the top's share on P0's configuration inputs at SS and 7.3 ps of hold on the partition's side of P3's scan outputs in shift.

.. include:: port_budget_table.rst
Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode ``func``
     - scan shift mode ``shift``
   * - ``core_clk``
     - 1.0 GHz
     - 10 ns, from the tester clock
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 10 ns, from the same tester clock, in phase with ``core_clk``

Both clocks are constrained with 30 ps of setup and 8 ps of hold uncertainty.

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low, and each
must stay low for at least 40 ns, four ``apb_clk`` cycles. The minimum holds
for either reset alone and for both together, and it is set by the APB side,
which must see a core reset (Wadena-BSU interface, Resets). Each reset is
synchronized inside in its own domain, so the chip may drive it from any
clock. The reset ports are timed only as a bound of one core cycle (1,000 ps)
to their synchronizers, with no hold check. The unit is ready, with 16 credits
on every lane and the first OPEN credit granted, at most 300 core cycles after
``core_rst_n`` rises while ``apb_rst_n`` is high. While ``apb_rst_n`` is low no
APB transfer completes.

The port budgets below count from the mean clock arrival at the top's
registers. The chip's registers on these ports therefore have to be balanced
to that arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - 8 lanes (``release_9``)
     - 16 lanes (``release_9``)
   * - mean arrival of ``core_clk`` at the top's registers at SS
     - 550 ps
     - 470 ps
   * - mean arrival of ``apb_clk`` at the top's registers at SS
     - 219 ps
     - 153 ps

Port budgets
------------

The input delay is the part of the cycle that the chip's side takes before the
pin, and the output delay the part it needs after the pin. The unit keeps the
rest of the cycle, less the uncertainty. The minimum delays are 0 at every
port, so each side closes hold on its own side of the edge. The budgets are set
by the top's constraints and held by its sign-off limits. Each input is
timed as driven by a ``BUFx2_ASAP7_75t_R`` and each output as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``n_valid``, ``n_head``, ``n_data``
     - ``core_clk``
     - 0, 450 ps
     -
   * - ``n_credit``, ``n_open_credit``
     - ``core_clk``
     -
     - 0, 450 ps
   * - ``s_ready``
     - ``core_clk``
     - 0, 500 ps
     -
   * - ``s_valid``, ``s_kind``, ``s_last``, ``s_data``
     - ``core_clk``
     -
     - 0, 500 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_clk``
     - 0, 4 ns
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     -
     - 0, 4 ns
   * - ``scan_en``, ``scan_in``
     - ``core_clk``
     - 0, 500 ps
     -
   * - ``scan_out[6:0]``
     - ``core_clk``
     -
     - 0, 500 ps
   * - ``scan_out[7]``
     - ``apb_clk``
     -
     - 0, 500 ps

For example, the fabric's station that drives ``n_data`` may take 450 ps of the
1,000 ps cycle for its clock-to-output and the wire to the pin, and the unit's
north port register then has 1,000 - 30 - 450 = 520 ps from the pin. In
``shift`` the same budgets apply at the 10 ns period. ``scan_out[7]`` is timed
on ``apb_clk`` because the APB flops end chain 7.

Scan
----

The unit has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain
``i`` runs through chain ``i`` of P0, P1, P2 and P3 in that order, as the RTL
joins them, and then through the top's own core flops of one column of the
spine. Chain 7 then takes the 82 APB-domain flops, behind the lockup latch
``scan_lockup_7``, which is open while ``core_clk`` is low. The synchronizer
stages are not scanned. The project's own checks counted the chains on
the routed netlists of the release run ``release_9``: at 8 lanes chains 0 to 6
hold 4,766 flops and chain 7 holds 4,831, and at 16 lanes 5,126 and 5,187, since the
wider distance engine adds 89 or 90 flops to each partition chain. A full load takes 4,831 or 5,187 shift cycles.

Shift is entered as follows.

#. Drive ``core_clk`` and ``apb_clk`` from one tester clock with a 10 ns period,
   so that chain 7 crosses between the domains on one edge.
#. Raise ``scan_en`` at least one shift cycle (10 ns) before the first shift
   edge. It reaches every scan flop of the spine and of the four partitions
   through buffer trees, which the layout timed over ten core cycles.
#. Shift with ``scan_en`` held high. The clock gates take ``scan_en`` on
   their test enable, so every flop is clocked.
#. Lower ``scan_en`` to return every flop to its functional input.

In functional mode ``scan_en`` must stay low. The sign-off times the two modes
with ``scan_en`` held at 0 and at 1.

Power
-----

The unit is fed from bumps on a 50 um grid for each rail, over the top's M9
straps. ``make bumps`` writes each build's bump list from its die
(``signoff/bsu_top.bumps.toml`` and ``signoff/bsu_top16.bumps.toml``), and
the sign-off's IR analysis reads it. The IR analysis takes each bump as a 16 um pad that feeds its strap at
five points 4 um apart along the strap, from 8 um below to 8 um above the
pad's centre. Positions count from the die's lower-left corner.

.. list-table:: Bumps that the IR figures assume
   :header-rows: 1

   * - rail
     - layer
     - first pad centre (x, y)
     - pitch (x, y)
     - columns x rows, 8 lanes
     - columns x rows, 16 lanes
   * - ``VDD``
     - M9
     - 9.76, 34.76 um
     - 50, 50 um
     - 6 x 7
     - 6 x 7
   * - ``VSS``
     - M9
     - 32.16, 57.16 um
     - 50, 50 um
     - 5 x 6
     - 5 x 7

The VSS grid is offset 22.4 um from the VDD grid in both directions, nearly
half a pitch, and each rail's bumps stand over straps of their own rail.
The analysis runs in functional mode at the typical corner (TT, 0.7 V), on the
power that the sign-off computes from the testbench's workload. Each partition
copy draws its own sign-off's power, 44.04 mW at 8 lanes and 48.74 mW at 16,
and the top's total is 184.33 mW and 205.94 mW (``release_9``).

Static IR drop is shared between the levels, because a partition is fed
through the top's grid and the two drops add. The specification allows 3% of
VDD on each rail.

.. list-table::
   :header-rows: 1

   * - level
     - share of VDD
     - static drop, 8 lanes
     - static drop, 16 lanes
   * - partition
     - 1% (7 mV)
     - VDD 0.37%, VSS 0.41%
     - VDD 0.47%, VSS 0.57%
   * - top
     - 2% (14 mV)
     - VDD 1.13%, VSS 1.04%
     - VDD 0.91%, VSS 1.38%
   * - sum
     - within 3% (21 mV)
     - VDD 1.50%, VSS 1.45%
     - VDD 1.38%, VSS 1.94%

All figures of this table come from ``release_9``.

The top takes the larger share because its grid carries the current of all
four partitions from the bumps.

Estimates from the SRAM views
-----------------------------

The kit's SRAM macros (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeregfile_128x64``) have a typical view only, and each partition holds six
of them. We use that view at every corner with a 10% derate on their cell
delays (0.90 early, 1.10 late), on top of the 5% derate on all cells and nets.
Their power is the specification's figure, 4 mW for each 256x128, 2 mW for each
256x64 and 1.5 mW for each 128x64 macro, 15 mW a partition. The following are
therefore estimates.

* The timing of every path that starts or ends at an SRAM pin, inside the
  partition and in its Liberty views.
* The power of the partition and so of the top.
* The static IR drop at both levels, which rests on that power.

Hand-off views
--------------

``make handoff`` builds the 8-lane levels through their layout and writes the
views below into ``build/handoff/bsu_part`` and ``build/handoff/bsu_top``;
``make handoff16`` does the same for the 16-lane levels into
``build/handoff/bsu_part16`` and ``build/handoff/bsu_top16``. The file names
are the same in both builds. Each folder also holds a ``MANIFEST`` with the
lane count, the commit of the sources, and the size and SHA-256 of every view.
The script that writes it fails, and writes no manifest, if a view is missing,
empty, not of its format, if the folder holds a file that is not a view, or if
the commit cannot be read; a build from a checkout with uncommitted changes
says so on the commit line. Since the tag ``v1.2`` it leaves out changes under
``doc/`` and ``runs/``, which no view is built from. The logs of the sessions that write the views are
in ``build/handoff/logs`` and ``build/handoff/logs16``.

In release 1.2's run the commit line read ``916b4f9...`` followed by ``with
uncommitted changes``: those were the bus plan tables in ``doc/``, which each
build's bus plan step rewrites before the views are written. Since then the
line leaves out ``doc/`` and ``runs/``. In ``release_9`` the manifests name
1d70b90 at 8 lanes, 56cde24 at 16 and 51bb262 at the grade, the checkouts in
which each build's views were written.

.. list-table::
   :header-rows: 1

   * - view
     - ``bsu_part``
     - ``bsu_top``
     - made from
   * - abstract
     - ``bsu_part.lef``
     - ``bsu_top.lef``
     - the final database, with every used layer blocked
   * - layout
     - ``bsu_part.gds``
     - ``bsu_top.gds``, with the four partitions merged
     - the flow's GDS
   * - timing model
     - ``bsu_part.SS.lib``, ``.TT.lib``, ``.FF.lib``
     -
     - the routed partition with the hand-off parasitics, one corner a session,
       from constraints without boundary drivers
   * - netlist
     - ``bsu_part.v``
     - ``bsu_top.v``
     - the final database, without fill, decap and tap cells
   * - parasitics
     - ``bsu_part.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - ``bsu_top.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - the final DEF, extracted as the sign-off extracts, with the platform's
       rules and via resistance
   * - constraints
     - ``bsu_part.func.sdc``, ``bsu_part.shift.sdc``
     - ``bsu_top.func.sdc``, ``bsu_top.shift.sdc``
     - the committed constraints of each mode, read on the routed layout at SS
       and written out

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). Times in the Liberty and SDC files are in ps and loads in fF.
The kit's extraction rules hold one model, so the three SPEF files of a level
carry the same parasitics.

The written-out constraints are self-contained. The port budgets in them count
from one register's clock pin (``-reference_pin``), the one whose arrival at SS
is nearest the mean.

There is no timing model of the whole top. The unit is timed either flat or
with the partition's Liberty in place of its netlist. For a flat run, read
``bsu_top.v`` and ``bsu_part.v``, link ``bsu_top``, read the top's SPEF and the
partition's SPEF once for each instance (``read_spef -path u_part0`` and so on
to ``u_part3``), then the top's SDC of the mode. The top's SDC has no SRAM
derate, because the SRAMs are inside the partitions, so a flat run must add
the 10% derate on the three SRAM cells as ``bsu_part.func.sdc`` sets it.

.. list-table:: Rebuilding the views
   :header-rows: 1

   * - target
     - builds
   * - ``make handoff``, ``make handoff16``
     - every view of both levels of a build and the two manifests
   * - ``make gds``, ``make lef``, ``make liberty``
     - the GDS, abstracts or Liberty views of both levels
   * - ``make netlist``, ``make spef``, ``make sdc``
     - the netlists, parasitics or constraints of both levels
   * - ``make gds-part``, ``make abstract-part``, ``make gds-top``
     - the layouts and partition views that the hand-off copies

Each target has a twin with the suffix 16 for the 16-lane build.

Timing the views alone
~~~~~~~~~~~~~~~~~~~~~~

A chip team can time each level from its hand-off folder alone: the netlist,
the SPEF of the corner and the SDC of the mode, and for the top the
partition's Liberty of the corner on its four copies. The cell libraries are
the kit's, as the sign-off reads them. That is, the sequential libraries
without the clock gates' ``when`` condition, and without the second FF
library of the RVT simple cells. ``make handoff-timing`` does exactly this in
OpenSTA, at SS and FF in both modes, and holds the 20 worst setup and hold
paths of each session to the sign-off run of the same layout, path by path.
A path more than 20 ps apart, a path without a match, or a missing or cut
report fails it. ``make handoff-timing-flat`` also holds the top timed by the
partition's Liberty to a flat run, on the paths that cross a partition edge.

The SPEF files are extracted as at sign-off, by OpenROAD from the final DEF
with the platform's via resistance, and are the sign-off's own. The
partition's Liberty is written from them, one corner in a session of its own,
since with several corners loaded the fast view took the slow clock-to-output
and would hide hold misses at the top. Each build's views are timed alone and
held to that build's own sign-off (``make handoff-timing`` and ``make
handoff-timing16``). In the release run ``release_9``:

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS at SS, hand-off / sign-off
     - hold WNS at FF, hand-off / sign-off
     - largest path difference
   * - ``bsu_part``, 8 lanes
     - +40.6 / +40.6 ps
     - +19.3 / +20.0 ps
     - 2.0 ps
   * - ``bsu_top``, 8 lanes
     - +40.1 / +40.1 ps
     - +19.3 / +20.0 ps
     - 1.1 ps
   * - ``bsu_part``, 16 lanes
     - +45.5 / +45.5 ps
     - +19.7 / +20.0 ps
     - 3.2 ps
   * - ``bsu_top``, 16 lanes
     - +75.7 / +75.7 ps
     - +20.0 / +20.0 ps
     - 3.6 ps
   * - ``bsu_part``, grade
     - +42.0 / +42.0 ps
     - +20.0 / +20.0 ps
     - 3.9 ps
   * - ``bsu_top``, grade
     - +31.4 / +31.3 ps
     - +19.8 / +20.0 ps
     - 1.4 ps

The differences that remain are in the port budgets. The SDC of a mode names
the reference pin chosen at SS, while the sign-off chooses one at each
corner, so at FF a port path can read a few ps apart from sign-off. The
largest at 8 lanes, 2.0 ps, are the partition's setup paths at FF from its
input ports, such as the configuration inputs into ``u_slot_table`` and the
lane data into ``u_lane_in``: each reads 2.0 ps more slack than at sign-off,
the same shift on every such path, as a reference pin of another arrival
gives. The cause was read from the reports, not traced further.

The top's sign-off, which times the partitions by their Liberty, was held to
a flat run on the paths that cross a partition edge (``make
handoff-timing-flat`` and its twins, which also time the Liberty's 20 worst
edge paths of each corner, mode and check flat in a run of their own): in
``release_9`` they agreed within 10.8 ps at 8 lanes, 6.8 ps at 16 and
6.8 ps at the grade. ``core_rst_n`` is bounded with
``-ignore_clock_latency``, so its check in the Liberty is taken from a model
with an ideal clock. With the partition's clock latency in the check, the
Liberty of release 1.0 was 230 ps looser than the flat design on the reset
paths (``handoff_timing_1``).

Figures and their runs
----------------------

All figures come from the release run ``release_9`` (Wadena-BSU integration
opens with its commits). The grade's are in The faster speed grade at 1.1 GHz.

.. list-table::
   :header-rows: 1

   * - figure
     - 8 lanes
     - 16 lanes
   * - setup slack at SS, 1.0 GHz
     - partition +40.6 ps; top +40.1 ps; flat +40.1 ps, +46.8 ps across a
       partition edge
     - partition +45.5 ps; top +75.7 ps; flat +45.5 ps, +92.1 ps across an edge
   * - hold slack at FF
     - partition +20.0 ps; top +20.0 ps; flat +19.5 ps, +48.5 ps across an
       edge
     - partition +20.0 ps; top +20.0 ps; flat +20.0 ps, +62.0 ps across an edge
   * - north inputs, routed hold at FF (``make port-hold``)
     - +20.2 ps
     - +21.0 ps
   * - static IR drop, VDD and VSS
     - partition 0.37% and 0.41%; top 1.13% and 1.04%
     - partition 0.47% and 0.57%; top 0.91% and 1.38%
   * - power at TT, ``workload``
     - partition 44.04 mW; top with four partitions 184.33 mW
     - partition 48.74 mW; top 205.94 mW
   * - mean clock arrival at SS
     - partition 242 ps; top ``core_clk`` 550 ps, ``apb_clk`` 219 ps
     - partition 237 ps; top ``core_clk`` 470 ps, ``apb_clk`` 153 ps
   * - die
     - partition 109.728 x 174.420 um; top 277.182 x 359.640 um
     - partition 111.888 x 178.200 um; top 282.960 x 367.200 um
   * - scan chain lengths
     - 4,766 flops on chains 0 to 6, 4,831 on chain 7
     - 5,126 and 5,187
   * - cycles a lane dimension
     - 1.000 (32.01 cycles a candidate)
     - 1.016 (16.25 cycles a candidate); query start 34 lane words
   * - tap latency, worst slack
     - north 5 cycles, +210.3 ps; south 4 cycles, +40.1 ps
     - north +196.9 ps; south +75.7 ps
   * - hand-off views against sign-off
     - within 2.0 ps; flat within 10.8 ps
     - within 3.6 ps; flat within 6.8 ps
