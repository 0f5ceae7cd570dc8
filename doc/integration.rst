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

The figures below come from the release run of both levels, the full
sign-off runs ``part_signoff_5`` and ``top_signoff_6`` and the own checks
``own_checks_4`` of release 1.1, whose records are in the repository's run folder.

Outline
-------

The top's core is set by the two stacked partitions and the 8.64 um channel
between them, and its width by the 1.3:1 aspect ratio. The die adds a margin
of 1.08 um (four rows) on each side.

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - arithmetic
     - value
   * - core height
     - 2 x 174.42 + 8.64
     - 357.480 um
   * - core width
     - 357.48 / 1.3, on the 0.054 um site grid
     - 275.022 um
   * - die
     - core and 1.08 um on each side
     - 277.182 x 359.640 um (99,686 um\ :sup:`2`)
   * - spine
     - 275.022 - 2 x 109.728
     - 55.57 um wide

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
none. The spans below follow from the pin script for the 1.08 um margin and
count from the die's lower-left corner. The exact shapes are in the abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - x span (um)
   * - north
     - ``scan_in``
     - 8
     - 111.86 to 114.86
   * - north
     - ``n_valid``, ``n_head``, ``n_data``, ``n_credit``, ``n_open_credit``,
       ``core_clk``, ``core_rst_n``
     - 587
     - 115.86 to 155.32
   * - north
     - ``apb_clk``, ``apb_rst_n`` and all ``apb_p*``
     - 83
     - 156.32 to 165.32
   * - south
     - ``s_valid``, ``s_ready``, ``s_kind``, ``s_last``, ``s_data``
     - 133
     - 111.86 to 155.32
   * - south
     - ``scan_en``, ``scan_out``
     - 9
     - 156.32 to 165.32

The scan inputs stand at the west end of the north edge, next to P0, whose
chains they enter first.

``VDD`` and ``VSS`` are pins on the top's M9 straps, which run north-south over
the whole core. A strap of each rail lies under every column of that rail's
bumps (see Power).

Every output is driven from a register (Wadena-BSU interface, Top ports).

Partition abstract
~~~~~~~~~~~~~~~~~~

The chip sees the partition only inside the top, but its abstract is handed
off too. It is 109.728 x 174.420 um at 8 lanes, class BLOCK. All 434 signal pins are on
the east edge on M4, in three bands counted from the bottom edge.

.. list-table::
   :header-rows: 1

   * - band
     - ports
     - pins
   * - 56% to 98% of the height (97.74 to 170.89 um)
     - ``l_valid``, ``l_head``, ``l_data``, ``l_credit``
     - 146
   * - 31% to 55% (54.16 to 95.92 um)
     - ``q_*``, ``cfg_*``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - 155
   * - 2% to 30% (3.56 to 52.24 um)
     - ``r_valid``, ``r_kind``, ``r_last``, ``r_data``, ``r_credit``
     - 133

The abstract blocks M1 to M5 and the threshold-voltage layers over the whole
partition, so the top reaches it only on M6 and above. ``VDD`` and ``VSS`` are
its M5 straps, 20 of each, 0.12 um wide on a 5.4 um pitch, running from 1.06 to
173.36 um. Each VSS strap lies 0.192 um west of its VDD strap. The top's M6
straps cross them and drop via arrays onto them.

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
     - value
   * - mean arrival of ``core_clk`` at the top's registers at SS
     - 469 ps (``top_signoff_6``)
   * - mean arrival of ``apb_clk`` at the top's registers at SS
     - 167 ps (``top_signoff_6``)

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
stages are not scanned. The project's own checks counted chains 0 to 6 at
4,766 flops and chain 7 at 4,831 (``own_checks_4``), so a full load takes
4,831 shift cycles.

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
straps. The IR analysis takes each bump as a 16 um pad that feeds its strap at
five points 4 um apart along the strap, from 8 um below to 8 um above the
pad's centre. Positions count from the die's lower-left corner.

.. list-table:: Bumps that the IR figures assume
   :header-rows: 1

   * - rail
     - layer
     - first pad centre (x, y)
     - pitch (x, y)
     - columns x rows
   * - ``VDD``
     - M9
     - 9.76, 34.76 um
     - 50, 50 um
     - 6 x 7
   * - ``VSS``
     - M9
     - 32.16, 57.16 um
     - 50, 50 um
     - 5 x 6

The VSS grid is offset 22.4 um from the VDD grid in both directions, nearly
half a pitch, and each rail's bumps stand over straps of their own rail.
The analysis runs in functional mode at the typical corner (TT, 0.7 V), on the
power that the sign-off computes from the testbench's workload. Each partition
copy draws its own sign-off's power, 46.0 mW (``part_signoff_5``), and the top's
total is 192.2 mW (``top_signoff_6``).

Static IR drop is shared between the levels, because a partition is fed
through the top's grid and the two drops add. The specification allows 3% of
VDD on each rail.

.. list-table::
   :header-rows: 1

   * - level
     - share of VDD
     - static drop
   * - ``bsu_part``
     - 1% (7 mV)
     - VDD 0.41%, VSS 0.57% (``part_signoff_5``)
   * - ``bsu_top``
     - 2% (14 mV)
     - VDD 1.20%, VSS 1.08% (``top_signoff_6``)
   * - sum
     - within 3% (21 mV)
     - VDD 1.61%, VSS 1.65%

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

``make handoff`` builds both levels through their layout and writes the views
below into ``build/handoff/bsu_part`` and ``build/handoff/bsu_top``. Each folder
also holds a ``MANIFEST`` with the size and SHA-256 of every view. The script
that writes it fails, and writes no manifest, if a view is missing, empty, not
of its format, or if the folder holds a file that is not a view. The logs of the
sessions that write the views are in ``build/handoff/logs``.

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
   * - ``make handoff``
     - every view of both levels and the two manifests
   * - ``make gds``, ``make lef``, ``make liberty``
     - the GDS, abstracts or Liberty views of both levels
   * - ``make netlist``, ``make spef``, ``make sdc``
     - the netlists, parasitics or constraints of both levels
   * - ``make gds-part``, ``make abstract-part``, ``make gds-top``
     - the layouts and partition views that the hand-off copies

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
partition's Liberty is written from them. In the release run ``release_2``:

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS at SS, hand-off / sign-off
     - hold WNS at FF, hand-off / sign-off
     - largest path difference
   * - ``bsu_part``
     - +26.0 / +26.0 ps
     - +7.8 / +7.8 ps
     - 1.7 ps
   * - ``bsu_top``
     - +52.5 / +51.7 ps
     - +7.9 / +10.2 ps
     - 2.3 ps

The differences that remain are in the port budgets. The SDC of a mode names
the reference pin chosen at SS, while the sign-off chooses one at each
corner, so at FF a port path can read a few ps apart from sign-off.

The top's sign-off, which times the partitions by their Liberty, agreed with
the flat run within 5.6 ps on the flat run's worst paths across the partition
edges. ``core_rst_n`` is bounded with ``-ignore_clock_latency``, so its check
in the Liberty is taken from a model with an ideal clock. With the partition's
clock latency in the check, the Liberty of release 1.0 was 230 ps looser than
the flat design on the reset paths (``handoff_timing_1``).

Builds at 8 and 16 lanes
------------------------

The block is released with 8 distance lanes in each partition, and a
derivative builds the same RTL with 16 (Wadena-BSU plan, Lane setting). The
views of both builds carry the same module and cell names, ``bsu_part`` and
``bsu_top``, so one chip library cannot hold both. Each hand-off ``MANIFEST``
records the lane count on its second line, which begins
``# built with 16 distance lanes (BSU_DIST_LANES)`` at 16 lanes, and a chip team should
check that line before it takes a view into its library. ``make handoff16``
writes the derivative's views into ``build/handoff/bsu_part16`` and
``build/handoff/bsu_top16``, with their logs in ``build/handoff/logs16``. The
figures on this page are those of release 1.1 (tag ``v1.1``). The 8-lane
build was signed off again after a fix to the result credit loop (Wadena-BSU
design review, D5), and the README gives the figures of that run and of the
16-lane build.

Figures and their runs
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bsu_part``
     - ``bsu_top``
   * - setup slack at SS, 1.0 GHz
     - +26.0 ps (``part_signoff_5``)
     - +51.7 ps (``top_signoff_6``); +26.0 ps flat across both levels, +79.8 ps across a partition edge (``own_checks_4``)
   * - hold slack, worst corner
     - +7.8 ps at FF (``part_signoff_5``)
     - +10.2 ps at FF (``top_signoff_6``); +7.8 ps flat, +51.1 ps across a partition edge (``own_checks_4``)
   * - static IR drop, VDD and VSS
     - 0.41% and 0.57% (``part_signoff_5``)
     - 1.20% and 1.08% (``top_signoff_6``)
   * - power at TT
     - 46.0 mW (``part_signoff_5``)
     - 192.2 mW with the four partitions (``top_signoff_6``)
   * - mean clock arrival at SS
     - 235 ps (``part_signoff_5``)
     - ``core_clk`` 469 ps, ``apb_clk`` 167 ps (``top_signoff_6``)
   * - scan chain lengths
     -
     - 4,766 flops on chains 0 to 6, 4,831 on chain 7 (``own_checks_4``)
