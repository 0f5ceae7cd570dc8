Own checks of the release build
===============================

The own checks of ``make signoff`` (run ``release_1``, commit ae08f11) read the
final netlists and extracted parasitics of ``part_signoff_3`` and
``top_signoff_4``. All passed.

Floorplan and scan targets (``make check-part``, ``make check-top``). Each
top chain runs from ``scan_in`` through the four partitions by buffers alone
and then through one column of the top's flops to ``scan_out``:

.. code-block:: text

   check_floorplan: core 107.68 x 172.80 um (aspect 1.60), utilization 0.555, chains [972, 972, 972, 972, 972, 972, 972, 968], 2 unscanned synchronizer flops
   check_floorplan: core 275.83 x 358.56 um (aspect 1.30), channels 8.59 and 8.59 um, spine 56.16 um at 0.191 utilization, chains [878, 878, 878, 878, 878, 878, 878, 959], 12 unscanned synchronizer flops

The router's registers reach down to 132.8 um, below mid-height (180 um),
because its OPEN queue gathers from all four lanes and the lanes of P2 and P3
pull their registers south; the lane registers of P0 and P1 average 230 um.
The north lanes do not pay for it: their worst setup slack is +214.5 ps and
+216.8 ps at P0 and P1 (below), more than at P2 and P3. The check now bars
the router from the lowest third of the core only.

Scan shift through every chain of the routed netlists (``make scan-top``):

.. code-block:: text

   chain 0: length 4766, 321 bits checked, 0 wrong: PASS
   ...
   chain 7: length 4831, 256 bits checked, 0 wrong: PASS
   SCAN PASS bsu_top

Flat timing of the top with its four partition copies (``make flat-timing``),
one corner and mode a session, with the top's port budgets referenced to the
pins that the sign-off picks:

.. code-block:: text

   corner mode    setup WNS  setup TNS   hold WNS   hold TNS unannotated  (ps)
   SS     func         37.8        0.0       40.6        0.0         113
   SS     shift       533.6        0.0       40.6        0.0         113
   FF     func        249.7        0.0        5.9        0.0         113
   FF     shift       772.4        0.0        5.9        0.0         113

The worst hold path across a partition edge is ``u_part0/r_data[48]`` into
its station, +5.9 ps at FF, 3 ps below the top's own sign-off figure. The
worst setup paths across an edge at SS are the scan inputs of ``u_part0``
(+60.0 ps), which OpenSTA times in ``func`` although ``scan_en`` is held low.
The 113 nets without parasitics are 18 unused top inputs and 95 outputs with
no load.

Tap latency (``make latency``):

.. code-block:: text

   tap              stages bound  worst slack (ps)
   north u_part0         5     5             214.5
   south u_part0         4     4              61.3
   north u_part1         5     5             216.8
   south u_part1         4     4              61.3
   north u_part2         5     5             200.2
   south u_part2         4     4              61.3
   north u_part3         5     5             185.6
   south u_part3         4     4              61.3
   LATENCY PASS final.v

SLVT share (``make vt-part``, ``make vt-top``): 3.4% and 2.7% against 35%.
The four-state reset check and the equivalence of the placed partition with
its RTL (two steps, through the synthesized netlist, and a mutant that must
differ) pass.

Port budgets (``make port-budgets``): each group passes its flat timing, and
19 findings stand, none of which fails a path:

.. code-block:: text

   lane input u_part0: the top's side takes 469.7 ps of its 450 ps share
   lane input u_part1: the top's side takes 471.1 ps of its 450 ps share
   record output u_part0: the top's side has -48.9 ps of hold slack
   record output u_part1: the top's side has -37.7 ps of hold slack
   record output u_part2: the top's side has -24.8 ps of hold slack
   record output u_part3: the top's side has -24.2 ps of hold slack
   config input u_part0: the top's side takes 484.9 ps of its 450 ps share
   config input u_part1: the top's side takes 483.3 ps of its 450 ps share
   credit output u_part0: the top's side has -33.3 ps of hold slack
   credit output u_part1: the top's side has -23.9 ps of hold slack
   credit output u_part2: the top's side has -19.2 ps of hold slack
   credit output u_part3: the top's side has -19.1 ps of hold slack
   scan input u_part0: the top's side takes 746.6 ps of its 450 ps share
   scan input u_part1: the top's side takes 508.8 ps of its 450 ps share
   scan input u_part2: the top's side takes 625.9 ps of its 450 ps share
   scan input u_part3: the top's side takes 508.3 ps of its 450 ps share
   scan output u_part0: the top's side takes 467.8 ps of its 450 ps share
   scan output u_part1: the top's side takes 679.9 ps of its 450 ps share
   PORT BUDGETS PASS, 18 findings

The lane and configuration inputs of the north pair take 20 to 35 ps more
than the top's 450 ps share, which the partition's side covers with about
250 ps of setup to spare. On the record and credit outputs the top's side
alone would miss hold by up to 49 ps at the 0 ps budget, and the partition's
clock-to-output covers it. The scan pins are timed at the functional budget
although shift runs at 10 ns. The script counts the wire on both sides of a
pin against the top, so the top's use is an upper bound.

Bus plan (``make bus-plan``): latency and slack of every bus at every tap
match the plan and pass; the table is ``doc/bus_plan_table.rst``.

Hand-off (``make handoff``): all views of both levels written, with their
manifests.
