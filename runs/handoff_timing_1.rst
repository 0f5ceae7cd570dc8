Hand-off views timed alone
==========================

We timed the hand-off views of the release build (run ``release_1``, commit
ae08f11) the way a chip team will read them, and held each session to the
sign-off run of the same layouts (``part_signoff_3``, ``top_signoff_4``). Each
level is one OpenSTA session a corner and mode: its hand-off netlist, the
hand-off SPEF of the corner and the hand-off SDC of the mode. The top reads
``bsu_part.SS.lib`` or ``bsu_part.FF.lib`` for its four partition copies.
Both levels read the sign-off's cell libraries, the sequential ones from
copies without the clock gates' ``when`` condition, and not the second FF
library of the RVT simple cells. The corners are SS and FF, the modes
``func`` and ``shift``. For each session the 20 worst setup and the 20 worst
hold endpoints of either side are matched on the other, by endpoint and
startpoint, and any pair more than 20 ps apart fails the check. Setup was
read at both corners and hold too.

The target is ``make handoff-timing`` in ``scripts/handoff.mk``, with its
folders pointed at the release build, and ``make handoff-timing-flat`` for the
paths across a partition edge, which adds a flat run of its own. All outputs
went to a scratch folder; the release build was only read. Eight sessions take
3 minutes on 4 threads, and the flat run 10 minutes more on two sessions of
two threads.

Parasitics
----------

On the released views the partition's setup slack at SS read 29.7 ps against
37.8 ps at sign-off, and single endpoints up to 25 ps apart (SRAM write data
of ``u_chunk_store.g_bank[0]``). The 40 paths compared were all within 14.7
ps, so the check passed, but every difference pointed the same way. The same
netlist and SDC with the sign-off's SPEF agreed within 2.4 ps, so the
parasitics were the cause. The hand-off SPEF came from the router's own
extraction, the sign-off's from OpenROAD's, with the same rules and the same
via resistance (the database already held 17.2 ohms for V1 and so on). The
router's extraction gives more wire capacitance and grounds more of the
coupling:

.. code-block:: text

   bsu_part, 39,487 nets in both   hand-off (router)   sign-off
   total capacitance (pF)          53.02               48.55
   grounded / coupling (pF)        37.19 / 15.83       22.03 / 26.52
   total resistance (kohm)         14,612              14,873
   bsu_top, 24,411 nets in both
   total capacitance (pF)          131.15              124.06

Its options (``-cc_model``, ``-context_depth``, ``-exact``) gave the same
file. ``write_handoff.tcl`` now extracts as the sign-off does: OpenROAD reads
the final DEF with its LEFs, each via gets the platform's resistance in ohms
(``setRC.tcl`` gives kilohms), and ``extract_parasitics`` runs with the kit's
rules. The new SPEF files of both levels are the sign-off's byte for byte but
for the date line. The SDC views were written again from them. With the new
parasitics the written SDC of the partition names the sign-off's reference pin
at SS (``u_beam.g_set[0].u_set.g_entry[29].entry[42]$_DFF_P_/CLK``).

Setup and hold WNS in ps, before and after, hand-off against sign-off. The
"after" figures are the new SPEF and SDC with the released Liberty, so that
the top is timed by the same model as at sign-off:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup, before
     - setup, after
     - setup, sign-off
     - hold, before
     - hold, after
     - hold, sign-off
     - largest path difference, before / after
   * - ``bsu_part``
     - func
     - SS
     - 29.7
     - 37.8
     - 37.8
     - 41.8
     - 42.9
     - 42.9
     - 14.7 / 0.0
   * - ``bsu_part``
     - shift
     - SS
     - 933.1
     - 935.3
     - 935.3
     - 41.8
     - 42.9
     - 42.9
     - 14.7 / 0.0
   * - ``bsu_part``
     - func
     - FF
     - 314.2
     - 320.0
     - 324.0
     - 13.5
     - 13.6
     - 16.2
     - 10.2 / 4.5
   * - ``bsu_part``
     - shift
     - FF
     - 968.3
     - 969.2
     - 969.2
     - 13.5
     - 13.6
     - 16.2
     - 10.2 / 4.5
   * - ``bsu_top``
     - func
     - SS
     - 41.1
     - 38.8
     - 38.8
     - 44.2
     - 38.6
     - 40.8
     - 10.4 / 2.2
   * - ``bsu_top``
     - shift
     - SS
     - 710.3
     - 712.1
     - 712.1
     - 44.2
     - 38.6
     - 40.8
     - 12.2 / 2.2
   * - ``bsu_top``
     - func
     - FF
     - 260.6
     - 241.5
     - 248.1
     - 13.2
     - 9.0
     - 8.9
     - 13.5 / 6.6
   * - ``bsu_top``
     - shift
     - FF
     - 859.5
     - 859.1
     - 859.1
     - 13.2
     - 9.0
     - 8.9
     - 8.1 / 4.9

Note that the released top views read 4.3 ps better hold at FF than sign-off,
and after the change they agree to 0.1 ps. What is left comes from the
reference pins of the port budgets. The written SDC keeps the pin chosen at
SS, while sign-off chooses one at each corner (``u_dist.square[18]`` at FF for
the partition), so port paths move by up to 4.5 ps at FF in the partition and
6.6 ps in the top. The top's ``core_clk`` pin also differs at SS
(``u_router.lane_data[3]`` against ``u_router.lane_data[254]``), because the
router and OpenSTA read the mean arrival each in its own way. That gives the
2.2 ps on the top's north inputs at SS. Every endpoint count matched, and
every matched path had the same startpoint on both sides.

Partition Liberty against flat
------------------------------

The top timed with the partition's Liberty was held to the flat run, both
ways: the flat run's ten worst edge paths of each session are looked up at the
Liberty pins they cross, and the 20 worst edge paths of the Liberty side are
timed flat through the same pins. With the released Liberty, the reset input
failed by 230 ps in ``shift`` at SS:

.. code-block:: text

   handoff_timing: boundary SS shift setup flat #1 core_rst_n -> u_part3/core_rst_n: Liberty 763.2 ps against flat 533.6 ps
   handoff_timing: boundary SS shift setup flat #7 core_rst_n -> u_part0/core_rst_n: Liberty 1008.2 ps against flat 778.4 ps

``core_rst_n`` has a bound of one cycle with ``-ignore_clock_latency``.
``write_timing_model`` writes an input's check against the clock port, so it
takes the partition's own clock latency off: the check was -176 ps at SS and
-114 ps at FF. The top's bound then ignores every latency, and the
partition's was counted twice. ``write_views.tcl`` now writes a second model
with an ideal clock and takes the ``core_rst_n`` pin from it, whose check is
the data delay plus the recovery time (+55 ps at SS, +28 ps at FF). Nothing
else in the model changes. The paths to the second synchronizer stage of each
copy are then 9.5 ps pessimistic, and those to the first stage are covered by
the same pin check.

With the new model (top timed by the hand-off views, flat run
``handoff-timing-flat``, whose figures equal those of ``own_checks_3``):

.. code-block:: text

   Corner  Mode   Check  Flat paths  Liberty paths  Covered  Largest difference  Paths over
   SS      func   setup  10          20             0        17.7                0
   SS      shift  setup  6           20             4        17.7                0
   FF      func   hold   10          20             0        3.3                 0
   FF      shift  hold   10          20             0        3.3                 0

The 17.7 ps is the scan path from ``u_part1/scan_out[6]`` into
``u_part2/scan_in[6]``, where both ends are Liberty arcs and the Liberty is
the slower by 17.7 ps. The 3.3 ps is ``u_part0/r_data[48]`` into its station,
+5.9 ps flat and +9.2 ps by Liberty. Both come from the parasitics under the
model. The Makefile writes the Liberty from the flow's SPEF, which is the
router's extraction. Written instead from the new hand-off SPEF, in a trial in
the scratch folder, the flat paths moved to within 7.9 ps on setup and 0.2
ps on hold, and the top's hold WNS at FF by Liberty fell from 9.0 to 6.0 ps,
next to the flat 5.9 ps.

Faulty inputs
-------------

The lines added to ``own-checks-faults`` were run on their own, against the
new views. The partition's SS SPEF with one routed net taken out, and the
sign-off report of ``func`` at SS cut to 100 kB, each failed for its reason:

.. code-block:: text

   handoff_timing: bsu_part func SS: u_slot_table.slot_node\[160\]$_DFFE_PP_/QN has no parasitics (a net with loads whose SPEF has no entry for it, so its delay is not from the layout)
   HANDOFF TIMING FAIL
   handoff_timing: bsu_part func SS: report .../signoff_cut/bsu_part/timing/func/SS/sta.tsv is cut short or holds no slacks
   HANDOFF TIMING FAIL

Open points
-----------

- The check on the new views fails on the top's ``core_rst_n`` pins, by 239
  ps at SS and 145 ps at FF, because ``top_signoff_4`` used the released
  Liberty. It should pass once the partition's views and the top's sign-off
  are run again. The top's slack there will then be about +524 ps at SS in
  both modes. In ``func`` these paths lie outside the 20 worst, so the check
  did not see the error there.
- The Liberty is still written from the router's extraction. This is set in
  the Makefile, which this work did not change.
- The reference pins leave up to 6.6 ps at FF. A chip team that times at FF
  with the SS constraints sees the port budgets shifted by that much.
- Only SS and FF were timed. TT, the views' LEF and GDS, and the top's
  ``MANIFEST`` were not checked here. The whole ``own-checks-faults`` target
  and the new ``make handoff`` rules were not run, only their commands by
  hand against the release inputs.
- The check compares the worst paths only. Beyond the 20 of each check, the
  released views had 23 endpoints of the partition more than 20 ps apart,
  while the new ones agree exactly at SS.
- The FF Liberty is written with the second FF library loaded, which the
  sign-off does not read. The view came out the same without it, byte for
  byte, so it was left as it is.
