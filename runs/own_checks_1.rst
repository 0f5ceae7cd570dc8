Own checks, first runs
======================

The sign-off command does not trace scan chains, does not time a hierarchy
flat and does not count the threshold mix, so four short scripts of our own
cover these and the two latency bounds. Each reads a level's final netlist
as the sign-off run writes it (``layout/final.v`` and ``parasitics/SS.spef``
and ``FF.spef`` under the level's sign-off folder). This first run used the
routed partition from the sign-off run in progress. The top was still being routed,
so the top's checks ran on a netlist written from its placed database
(``top_place_8``, chains stitched) together with the routed partition, and
flat timing ran on the partition alone. ``make`` targets are in
``scripts/own_checks.mk``.

Scan shift
----------

``scan_shift.py`` traces every chain from ``scan_in[i]`` through the SI pin
and QN of each scan flop, through buffers, inverters and lockup latches, to
``scan_out[i]``. At the top it enters each partition copy at ``scan_in[i]``
and continues at the same copy's ``scan_out[i]`` with the partition's own
chain length. A flop on no chain, a chain that forks, stops, meets a flop
twice or ends on another chain's output fails the trace. The testbench then
holds ``scan_en`` high, drives both clocks from one 100 MHz clock and shifts
a walking one followed by a 16-bit LFSR sequence into every chain at once,
256 cycles longer than the longest chain. The bit shifted in at cycle ``k``
must appear at ``scan_out[i]`` at cycle ``k + L`` exactly, inverted when the
chain has an odd number of QN stages. The simulator runs the netlist from X
with the kit's cell models and no specify blocks. The kit models only the RVT
cells, so the script maps LVT and SLVT cell names onto them in a copy of the
netlist in the work folder. The kit's clock gate model was read without
trouble, so no model of our own was needed.

.. list-table::
   :header-rows: 1

   * - level
     - chains 0 to 6
     - chain 7
     - result
     - wall time
   * - ``bsu_part`` routed
     - 972 flops each
     - 968 flops
     - all 8 PASS
     - 2.5 s
   * - ``bsu_top`` placed, with four routed partitions
     - 878 + 4 x 972 = 4,766 flops, not inverting
     - 81 APB flops, lockup latch, 878 + 4 x 968 = 4,831 flops, inverting
     - all 8 PASS
     - 3.4 s

.. code-block:: text

   chain 7: length 4831, 256 bits checked, 0 wrong: PASS
   SCAN PASS bsu_top

Chain 7 of the top holds 81 APB-domain flops. The plan counts 82, so one of
them is not on a chain or not a scan flop (a synchronizer stage, as a rule).
This is left to the scan owner.

Threshold mix
-------------

``vt_share.py`` counts every standard cell with a function by its name's
suffix (``_R``, ``_L``, ``_SL``), tie cells and the clock tree included.
SRAMs and the partition copies have no flavour and are left out, and a
partition's cells count at its own level. Tap, fill and decap cells carry no
logic and are left out too. A master of no known flavour fails the check.

.. list-table::
   :header-rows: 1

   * - level
     - RVT
     - LVT
     - SLVT
     - counted cells
     - result
   * - ``bsu_part`` routed
     - 33,462
     - 3,564
     - 1,318 (3.4%)
     - 38,344
     - PASS
   * - ``bsu_top`` placed
     - 20,948
     - 957
     - 319 (1.4%)
     - 22,224
     - PASS

Flat timing
-----------

``flat_timing.py`` runs one session for each corner and mode (SS and FF,
``func`` and ``shift``). A session reads that corner's libraries, both final
netlists, links ``bsu_top``, reads the top's SPEF and then the partition's
SPEF once for each copy with ``read_spef -path u_partN``, and reads the mode's
SDC. It fails on a missing file, a session that exits non-zero, a figure it
cannot parse, a negative WNS or TNS, more than one driver in a hundred cells
without parasitics, and more than one untimed endpoint in a thousand cells.

The router's timing engine was tried first. On the partition alone it
reproduced sign-off's figures in ``shift`` and the SS setup in ``func``, but
gave 8 to 16 ps less slack for the other ``func`` figures. OpenSTA gave
sign-off's figures in both modes, so it stands in for flat timing. The kit's clock gates time their clock
arc only while ENA or SE is not held, which in ``shift`` left 4,608 to 4,837
registers untimed in OpenSTA. Copies of the sequential libraries without that
condition are written to the work folder and read in their place.

.. list-table:: Partition alone against its own SDC, in ps
   :header-rows: 1

   * - corner, mode
     - sign-off setup / hold
     - router's engine setup / hold
     - OpenSTA setup / hold
   * - SS ``func``
     - 37.8 / 42.9
     - 37.7 / 27.2
     - 37.8 / 42.9
   * - FF ``func``
     - 324.0 / 16.2
     - 316.0 / 4.0
     - 324.0 / 16.2
   * - SS ``shift``
     - 935.3 / 42.9
     - 935.3 / 42.9
     - 935.3 / 42.9 (53.2 with the kit's libraries)
   * - FF ``shift``
     - 969.2 / 16.2
     - 969.2 / 16.2
     - 969.2 / 16.2 (18.1 with the kit's libraries)

The router's engine found 4.0 ps of hold at FF on
``u_dist.square[17]`` to ``u_dist.tree[1][0][1]``, where sign-off finds
21.8 ps, with a negative delay of -7.6 ps on the full adder's SN arc. The same
libraries without the clock gate condition did not change its figures. All
TNS figures were 0, and 34 drivers (tie cells and ports) have no parasitics.
OpenSTA took 3 min 25 s for the four sessions of the partition, and the
router's engine 10 s. This run used the script directly, with the partition's
netlist, its SPEF and ``constraints/bsu_part.func.sdc`` and ``.shift.sdc``.
No make target times the partition alone, because sign-off already does.

The whole hierarchy was linked once in each tool on the placed top, which has
no SPEF yet, to see that ``read_spef -path`` annotates the four copies.
179,614 cells were linked, and the 21,930 drivers without parasitics are the
top's own, so every partition net was annotated. Its slacks (about -4 ns)
mean nothing, because the placed top has no clock tree. One such session took
12 s in the router's engine and 525 s and 6.3 GB in OpenSTA, of which 242 s
went to the SDC's mean clock arrival and 230 s to the slack queries. The four
sessions of ``make flat-timing`` on the routed top may therefore take half an
hour.

Latency
-------

``tap_latency.py`` flattens the top with its partition copies and counts the
registers between pins, where a register costs a stage and other logic none.
For the north bound it counts from any ``n_*`` pin to the write data and
write enable of both chunk-store banks of each copy, plus the SRAM's own
capture. For the south bound it counts from the copy's ``r_*`` pins, which
the partition's result registers drive, to every ``s_*`` pin, plus the
sampling register past the edge. Every end pin must be reached and the
largest count must meet the bound. The worst setup slack of each tap is taken
at SS in ``func`` over the inputs of every register on a counted path and
the end pins, in a flat session as above.

.. list-table:: Placed top with four routed partitions
   :header-rows: 1

   * - tap
     - north stages (bound 5)
     - south stages (bound 4)
   * - ``u_part0`` to ``u_part3``
     - 5
     - 4

The counts agree with the plan's latency tables at all four taps. The slack
could not be measured as a routed figure, because the top has no SPEF and no
clock tree yet, so the check fails as it must until the top is routed.

Faulty inputs
-------------

Each check was seen to fail on a faulty copy that ``break_netlist.py``
writes from the real netlist into the work folder, and
``make own-checks-faults`` repeats all of them (69 s, with the latency
fault on the placed top's netlist).

.. list-table::
   :header-rows: 1

   * - check
     - faulty input
     - result
   * - scan
     - scan flop 100 of the partition removed
     - FAIL: chain 3 stops after 259 flops, 712 scan flops on no chain
   * - scan
     - SI of two flops in different chains swapped
     - FAIL: chain 3 ends at ``scan_out[7]``, chain 7 at ``scan_out[3]``
   * - scan
     - SE of one flop tied low, chains intact
     - FAIL in simulation: chain 3, 234 of 256 bits wrong
   * - threshold mix
     - 14,810 of 37,026 RVT and LVT cells renamed to SLVT
     - FAIL: SLVT share 42.1% is over 35%
   * - flat timing
     - partition at a 900 ps clock (``tests/cases/bsu_part.tight.sdc``)
     - FAIL: SS ``func`` setup WNS -62.2 ps, TNS -5,055.4 ps
   * - flat timing
     - a SPEF that does not exist
     - FAIL: missing file, before any session
   * - flat timing
     - a session that writes no report
     - FAIL: report not parsed
   * - latency
     - one register put in front of a lane 0 station flop
     - FAIL: north ``u_part0`` reached after 5 to 6 stages, over the bound

Not run
-------

Scan shift, the threshold mix and the latency count on the routed top, and
flat timing across both levels, wait for the top's routed netlist and SPEF.
No chain of the routed partition has an odd length, so the inversion rule was
exercised only on the top's chain 7.
