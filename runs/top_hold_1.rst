Hold at the north input registers
=================================

Question: why the top's hold at FF at the north input registers read +3.6 ps
at 16 lanes (``top16_signoff_2``, ``n_head[26]`` into
``u_ingress.g_lane[1].head[10]``) against +8.2 ps at 8 lanes
(``top_signoff_7``, ``n_data[44]`` into ``u_ingress.g_lane[0].data[44]``),
when the flow repairs hold to a margin of 20 ps; and whether the cause lies in
the flow. The RTL stays as frozen at ef2da61.

What was read
-------------

* The sign-off hold reports of both tops (func, FF) of the runs above.
* The same paths timed at FF alone, func mode, with the sign-off's cell
  libraries and the partition's fast view, in two states of each top: the tree
  stage ``4_cts.odb`` with placement parasitics, which is what the flow's only
  hold repair sees (``flow/bsu_top/cts_post.tcl``; the top skips the repair at
  global route), and the routed level with the FF parasitics of its sign-off.
  ``make port-hold`` (``scripts/port_hold.tcl``) does this; the figures of the
  builds at ef2da61 were taken with the same steps before the script was
  committed, on those builds' databases, which the rebuild below replaced.
* The same paths on global-route parasitics (``5_1_grt.odb``), as a candidate
  stage for a later hold repair.
* The placement of the input ports' pins, their buffers and their registers.

Each hold path is the same at both lane counts: the north pin, one ``BUFx2``
inserted by the repair, and the port register, with the least input delay of
0 ps counted from the reference pin at the mean clock arrival. The lane
registers are clocked behind the lane's clock gate.

Paths, in ps
------------

.. list-table::
   :header-rows: 1

   * - build, state
     - reference arrival
     - pin to register D
     - capture clock
     - hold slack
   * - 16 lanes, tree stage, placement RC
     - 287.2
     - 72.4 (pin 15.1, wire and buffer 57.3)
     - 328.8
     - +20.5
   * - 16 lanes, routed, sign-off's RC
     - 288.7 (sign-off)
     - 59.0 (pin 28.6, wire and buffer 29.4)
     - 333.2
     - +3.6 (sign-off)
   * - 8 lanes, tree stage, placement RC
     - 293.8
     - 71.5 (pin 14.9, wire and buffer 56.5)
     - 332.7
     - +23.2
   * - 8 lanes, routed, sign-off's RC
     - 301.3 (sign-off)
     - 53.5 (pin 24.3, wire and buffer 27.7)
     - 336.6
     - +8.3 (sign-off)

On global-route parasitics the same registers read -10 to +3 ps, with the
clock arrivals 40 to 60 ps later than routed, so a repair there would chase
figures further from sign-off than the tree stage's.

Cause
-----

* Placement: the north port registers settle at the lower edge of the north
  region, pulled toward the router, 90 to 100 um below their pins (the
  farthest 100.9 um at both lane counts, ``make port-hold``). The pin's wire runs that distance to
  the one buffer beside the register.
* Hold repair: the flow repairs hold once, after the tree, on placement
  parasitics, which take that wire at the platform's mean signal RC
  (32 ohm/um). Routed on the upper layers, the pin-to-register delay came out
  13 to 18 ps shorter than the repair saw at both lane counts.
* Clock arrival: the lane registers, behind the lane's clock gate, were
  clocked 4 ps later routed than estimated at both lane counts. The
  reference arrival, the mean of all registers, moved 7.5 ps later at 8 lanes
  and 1.5 ps later at 16, and that difference alone decides which build kept
  more of the margin. The two builds' trees differ from the spine's height
  down; neither arrival is a fault of its own.

So the cause is in the flow: its hold repair's margin on these paths rested on
an estimate that overstates a 100 um wire. The floorplan is as the plan
places the north units, and the clock tree kept the port registers within the
port skew limit.

Fix
---

``constraints/bsu_top.flow.sdc`` sets the north inputs' least input delay to
-20 ps for layout only, so the repair after the tree keeps 20 ps more on these
paths than on others. Sign-off and the hand-off SDC time them at the budget's
0 ps, and setup is unchanged. The same file serves both builds.

Result
------

Both tops were rebuilt from placement (the repair follows the tree) and timed
by ``signoff run --only timing`` into scratch folders (``top_timing_try`` and
``top16_timing_try``, both PASS in the timing group), then ``make port-hold``
and ``make port-hold16``:

.. list-table::
   :header-rows: 1

   * - build
     - hold buffers after the tree
     - north inputs, tree stage
     - north inputs, routed
     - top hold WNS at FF
     - top setup WNS at SS
   * - 8 lanes
     - 2,847
     - +35.5
     - +25.0
     - +12.7 (was +8.2)
     - +33.9 (was +52.9)
   * - 16 lanes
     - 2,741 (was 2,260)
     - +38.1
     - +22.7
     - +14.3 (was +3.6)
     - +77.1 (was +61.2)

The worst hold paths of both tops are now register to register inside the
spine. The 8-lane top's worst setup path is ``n_valid[0]`` into its lane's
clock gate enable, whose 80 ps setup time binds; it read +57.3 ps at
``n_valid[2]`` before. No hold buffer sits on it: its two buffers came out of
the rebuilt repair placed and sized anew, a ``BUFx2`` driving 16.7 fF of the
long wire with a 135 ps slew at SS, and it keeps +33.9 ps. The release run signs both builds off again with this change;
its figures are in its own record.
