Mean clock arrival of the 8-lane top: cause and fix
===================================================

The 8-lane top of release 1.5 had its mean ``core_clk`` arrival at SS
562.7 ps routed, 12.2 ps after release 1.4's 550.5 ps, outside the 10 ps
that ``make clock-arrivals`` allows (``port_fix_1``). This record finds the
cause in the tree's path to the partitions' clock pins, and the fix in the
top's root cell and one root delay buffer, set for ``bsu_top`` alone in
``flow/bsu_top/cts.mk``. Routed, the mean is then 548.1 ps, 2.4 ps before
1.4's (``top_root_2``).

What was run
------------

All runs started from the build of ``port_fix_1`` (commit ed4738b content,
8 lanes), copied to a development folder; the partition was not rebuilt.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
   * - ``cts_probes_2``
     - the top's tree stage alone (its hooks and ``clock_tree_synthesis``
       with the level's settings, 10 s each) on ``port_fix_1``'s placed top,
       one setting changed at a time, each measured as
       ``make clock-arrivals-cts`` measures a top; the clock path from
       ``core_clk`` to each partition's clock pin traced in the database
     - de1236f with ``cts.mk`` changed
   * - ``top_root_2a``
     - ``make gds-top`` (the top from its tree stage on) with the root cell
       BUFx12f, then ``signoff run --only parasitics`` and
       ``make clock-arrivals``
     - de1236f with the root cell
   * - ``top_root_2``
     - the same with the root cell BUFx12f and one BUFx2 root delay buffer,
       then ``make port-hold``, ``make port-budgets`` and the top's sign-off
       with ``--record`` (``top_signoff_18``)
     - the commit that adds this record

The cause
---------

Each partition's clock pin is a sink with its timing view's insertion delay,
and the tree builder balances the top's registers on it. With the
insertion delays ignored (``-no_insertion_delay``, a probe only) the top's
own registers are reached by 463.8 ps at most; with them, by 574.9 ps. So
the top's mean arrival is the quickest way from ``core_clk`` to a partition
pin plus the partition's insertion, not the depth of the top's own tree.

The insertion the builder takes did not move: the latency spread it
reports, pin to register, is 309.6 ps against 311.3 ps in 1.4 (the views'
longest clock tree path is the same, 269 ps at the smallest slew). The way
to the pins did: in 1.4 the builder's own root cell (BUFx8) reached
``u_part0/core_clk`` through four buffers, BUFx8, BUFx8, BUFx12 and BUFx4;
on the 8-lane netlist of 1.5, from the same root cell, through six, and the
pins were reached at 265.3 ps against 243.2 ps. Every register followed.

.. code-block:: text

   tree stage, bsu_top, SS           latency range (ps)   buffers to u_part0   mean against 1.4
   release 1.4 (reference)           243.2 - 554.5        4                    541.2 ps
   port_fix_1, builder's root BUFx8  265.3 - 574.9        6                    +18.9 ps
   root BUFx10                       236.7 - 545.6        4                    -12.3 ps
   root BUFx12                       235.8 - 547.7        4                    -13.4 ps
   root BUFx12f                      246.8 - 554.6        4                     -8.5 ps
   root BUFx16f                      220.4 - 528.8        not traced           -31.1 ps
   root BUFx24                       239.0 - 551.5        4                    -17.7 ps

Every root cell other than the builder's own reached the pins through four
buffers. BUFx12f was taken because its tree's latency range is 1.4's within
3.6 ps at both ends; no other setting was changed.

Routed, the BUFx12f tree came to 529.8 ps, 20.7 ps before 1.4's
(``top_root_2a``): the top's repair after the tree and its routing moved
this tree 12.2 ps earlier against 1.4's, where they had moved
``port_fix_1``'s 6.7 ps earlier. One BUFx2 at the root, which had measured
22.7 ps after the tree stage on an earlier build, brings it back:

.. code-block:: text

   top_root_2 (BUFx12f root, one BUFx2 root delay buffer)
   after the tree stage: mean 555.5 ps against 541.2 ps, +14.3 ps
   routed:               mean 548.1 ps against 550.5 ps, -2.4 ps   ARRIVALS PASS
   units' late arrival 579.7 (u_apb) to 588.3 ps (u_merge); partitions' clock pins 267.9 to 278.6 ps

On the same build: ``make port-hold`` +20.0 ps routed (bar 20 ps);
``make port-budgets`` 0 findings (the configuration pins' top side at most
525.4 ps of its 560 ps share, the record outputs' partition hold +33.8 to
+36.3 ps); the ECO stage ended at +60.3 / +20.0 ps. The top's sign-off with
``--record`` (``top_signoff_18``) gave SIGNOFF PASS, 29 passed: power
184.37 mW against 184.42 mW before the change, setup +60.3 ps, hold
+20.0 ps, 674.6k um of wire. The partition was not rebuilt and keeps its
record (``part_signoff_13``).

``make clock-arrivals`` is the bar and reads the routed top; the figure after
the tree stage is development information (the plan's bound on the top's
mean is 10 ps of 1.4's at sign-off).

What it does not show
---------------------

Which root cell the builder picks, and with it the depth of the way to the
partitions, follows from the placement; the fix holds the cell, not the
depth. A later change to the top's placement can change the depth again,
and ``make clock-arrivals`` at every build is what shows it. The 16-lane
levels and the grade keep the builder's own root cell and no root delay.
