Release 1.0 run
===============

This is the run that release 1.0 rests on. At commit ae08f11 we cloned the
repository into an empty folder, linked ``build/`` to an empty cache folder and
ran ``make signoff``, which rebuilt both levels from the RTL to GDS, ran the
sign-off command at each level, the project's own checks and the hand-off
views. Then ``signoff run --release`` ran on each level from the same build.
The clone has no locked files beside it, so its lock check was not
applicable; the lock check run in the working repository at the same commit
passed on both levels (2 of 2 items).

``make signoff`` (``scripts/signoff_all.sh``):

.. code-block:: text

   bash scripts/signoff_all.sh
   PASS layout_part (131 s)
   PASS signoff_part (623 s)
       SIGNOFF PASS bsu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS layout_top (143 s)
   PASS signoff_top (1474 s)
       SIGNOFF PASS bsu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS floorplan_part (8 s)
   PASS floorplan_top (8 s)
   PASS equivalence (56 s)
   PASS four_state (1 s)
   PASS scan_part (2 s)
   PASS scan_top (4 s)
   PASS vt_part (1 s)
   PASS vt_top (0 s)
   PASS flat_timing (521 s)
   PASS latency (238 s)
   PASS port_budgets (600 s)
   PASS bus_plan (232 s)
   PASS handoff (53 s)
   17 passed, 0 failed

``signoff run --release`` on each level, from the same build:

.. code-block:: text

   SIGNOFF PASS bsu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures of both levels are in ``part_signoff_3`` and ``top_signoff_4``,
the own checks in ``own_checks_3``, and the layouts' pictures in
``doc/layout`` were drawn from this build. The hand-off views landed in
``build/handoff`` with their manifests; none is committed. The bus plan's
table was written by this run.
