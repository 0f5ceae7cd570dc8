Top M6 grid over the partitions, set from the layout
====================================================

In ``top_signoff_4`` the M6 straps over each partition were offset so that a
VSS and a VDD strap stood 0.2 um either side of the line at which the IR
analysis draws the partition's current (the middle of its supply pins). A
grid is placed from the layout, so the offset now follows from the tracks and
the partition's pins alone, and we measured how much the top's drop rested on
the old choice.

The new pattern keeps 0.288 um straps with 0.096 um between them, as in the
spine, so that a VSS and a VDD strap repeat every 0.768 um, twelve M6 tracks.
Each strap is centred on an M6 track of the die, and the first VSS strap is
the lowest one wholly above the lower end of the partition's supply pins. Each
partition gets a grid of its own, because the north and south pairs need not
sit at the same offset from the tracks. In this layout the straps of the
north pair start at 185.360 um (offset 1.232 um) and those of the south pair
at 2.320 um (offset 1.216 um).

The run was the development build of the new port budgets (partition
``part_signoff_4``, the top's sign-off run on it), so the partition is a new
synthesis and layout too, 0.5 um lower than before. Its own drop moved from
0.40%/0.57% to 0.41%/0.57%.

.. list-table:: Top static drop, ``ir`` check
   :header-rows: 1

   * - M6 over the partitions
     - VDD
     - VSS
   * - pairs 0.2 um either side of the analysis line (``top_signoff_4``)
     - 0.99% (6.95 mV)
     - 1.09% (7.62 mV)
   * - from the tracks and pins (``top_signoff_5``)
     - 1.20% (8.41 mV), at u_part1 on the analysis line
     - 1.08% (7.58 mV)

In the new layout a VSS strap happens to lie 0.04 um from the analysis line
and the nearest VDD strap 0.35 um from it, so VSS kept its figure and VDD
rose by 0.21 points. The worst VDD point is on the line itself. That is how
much the old VDD figure rested on where the analysis draws current. Both
levels' drops still add to 1.61% on VDD and 1.65% on VSS, against 3%. No run
with evenly drawn current was made, so the README no longer says what such a
drop would be.
