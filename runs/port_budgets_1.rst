Partition port budgets as a contract
====================================

Release 1.0 split every partition edge 450 ps to the top and 520 ps to the
partition, and ``make port-budgets`` (``own_checks_3``) listed 18 findings
that flat timing covered only because the other side had spare. The top's side
of the north pair's lane and configuration inputs took 470 to 485 ps. On the
record and credit outputs the top's side needed up to 57 ps of clock-to-pin
delay (49 ps past the 8 ps hold uncertainty) that only the partition's own
clock-to-output gave, because the top's stations are clocked up to 70 ps after
the partition's registers at FF. The scan pins were held to the functional
share although they switch only in shift.

The budgets now stand in one table, ``constraints/bsu_part.budgets.tsv``. The
partition's constraints read it, and so does ``scripts/port_budgets.py``,
which judges each side alone in both modes and fails on any finding. The
plan's table (Wadena-BSU plan, Partition port budgets) is generated from it,
and CI fails when the committed copy differs. The changes were:

.. list-table::
   :header-rows: 1

   * - ports
     - before
     - after
   * - ``l_*`` inputs
     - top 450, minimum 0
     - top 550, minimum 0
   * - ``cfg_*`` inputs
     - top 450, minimum 0
     - top 560, minimum 0
   * - record outputs
     - top 450, minimum 0
     - top 400, partition guarantees 80 ps clock-to-pin
   * - ``l_credit``, ``q_free*``
     - top 450, minimum 0
     - top 450, partition guarantees 80 ps clock-to-pin
   * - scan pins in ``shift``
     - 450, minimum 0
     - 4000; ``scan_out`` guarantees 20 ps clock-to-pin
   * - scan pins in ``func``
     - judged at 450
     - 450 in the constraints, not judged

We moved the split rather than the stations, because the partition's side of
those inputs used under 270 ps of its 520 ps. The partition's flow repairs the
output guarantee as hold, and it costs little: 4,524 hold buffers against
4,425 in release 1.0.

Development runs
----------------

``part_signoff_4`` is the partition built and signed off at the new budgets:
SIGNOFF PASS, 29 checks, after one fix to its configuration. Its first run
failed the ``sdc`` check in ``shift``, because the port entries of the sign-off
configuration were limited to ``func`` and the catch-all entry for ``shift``
asked for 450 ps on the record outputs. The entries now apply in both modes.
An earlier attempt read a stale DEF, since ``make gds-part`` does not copy the
final DEF, and was stopped. Setup is +26.0 ps and hold +7.8 ps (+37.8 and
+16.2 in release 1.0), both on internal paths of the new synthesis (the
distance tree, and the lane data into a chunk-store bank).

``top_signoff_5`` is the top on those views, with the M6 grid of
``top_ir_2``: every check passed but ``levels``, which read the partition's
report while its run was still going. Setup +51.7 ps, hold +10.2 ps, IR 1.20%
and 1.08%.

``make port-budgets`` on these two layouts left one finding, which the scan
output guarantee of 20 ps now covers:

.. code-block:: text

   scan output shift u_part3: the top's side has -4.1 ps of hold slack
   PORT BUDGETS FAIL, 1 findings

.. list-table:: Worst figure of each group over the four placements (ps)
   :header-rows: 1

   * - group
     - top's use / share
     - partition's setup slack
     - top's hold slack
     - partition's hold slack
   * - lane inputs
     - 491.7 / 550
     - +191.2
     - +36.7
     - +38.6
   * - descriptor inputs
     - 290.8 / 450
     - +307.1
     - +36.7
     - +35.9
   * - configuration inputs
     - 482.6 / 560
     - +203.5
     - +87.2
     - +55.9
   * - record outputs
     - 72.3 / 400
     - +143.2
     - +24.5
     - +16.3
   * - credit outputs
     - 102.4 / 450
     - +104.6
     - +33.6
     - +34.3
   * - scan outputs, shift
     - 496.9 / 4000
     - +5630.1
     - -4.1
     - +32.9

The release run (``release_2``) rebuilt both levels with the 20 ps scan
guarantee from a clean checkout; its figures are in ``runs/release_2.rst``.
