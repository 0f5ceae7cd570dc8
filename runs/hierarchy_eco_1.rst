A partition-only change and what it reruns at the top
=====================================================

Question: does a change to the partition alone, made after its routing, rerun
the top's ECO stage and what follows it (fill, final database, GDS, sign-off)
but not the top's synthesis, floorplan, placement, clock tree or routing, as
Wadena-BSU plan, Post-route ECO stage (Hierarchy) says?

Set-up
------

* A scratch checkout of commit 1b86af2 (the first commit with the ECO stage)
  beside the main one, with its own build folder: a copy of the 8-lane
  partition's and top's build folders of the development build at that commit,
  in which both levels had been built through GDS with the stage (partition:
  hold +20.0 ps, setup +44.3 ps after the stage; top: hold +20.0 ps, setup
  +43.0 ps). The copy kept the files' dates.
* First, ``make gds-top`` with no change: it rewrote the partition's hand-off
  SPEF and its slow and fast views, because the hand-off script's stamp was not
  in the copy. The views came out with the same content, and nothing of the top
  ran (59 s).
* The partition-only change: the partition's hold target in
  ``flow/bsu_part/eco.mk`` raised from 0.020 to 0.022 ns, a change that only
  the partition's ECO stage reads. Then ``make gds-top`` again, 06:37 to 06:55.
  The change was made for this test only and was never committed.

What ran
--------

From the make log, in order (each line a recipe that ran):

.. code-block:: text

   bsu_part  scripts/eco.py --level bsu_part          (4 passes; hold +22.0 ps, one endpoint under 0.05 ps short of 22; setup +44.4 ps)
   bsu_part  scripts/eco_fill.tcl; flow do-5_route do-5_route.sdc
   bsu_part  flow clean_finish; do-finish; cp 6_final.def
   bsu_part  write_handoff.tcl (SS SPEF); write_views.tcl slow (and LEF); write_views.tcl fast
   bsu_top   stamp.py: build/bsu_top/eco.stamp changed
   bsu_top   scripts/eco.py --level bsu_top           (1 pass, 246 hold buffers, hold +20.0 ps, setup +43.0 ps)
   bsu_top   scripts/eco_fill.tcl; flow do-5_route do-5_route.sdc
   bsu_top   flow clean_finish; do-finish; cp 6_final.def
   bsu_part  flow do-gds; cp 6_final.gds
   bsu_top   flow do-gds; cp 6_final.gds

Nothing else ran: no synthesis (gatesyn) and no outline script at either
level, no ``do-floorplan``, ``do-place``, ``do-cts``, ``do-5_1_grt`` or
``do-5_2_route`` at the top, and the top's abstract stamp did not change. The
top's ``synth.v`` (06:08), ``3_place.odb`` (06:09) and ``5_2_route.odb``
(06:10) kept their dates; its ``5_2_eco.odb`` was written at 06:54.

* The partition's LEF written after the change is the same file as before it
  (``cmp``), so the top's floorplan and import, which read it by content
  (``part_lef.stamp``), did not rerun.
* The partition's slow Liberty differs from before the change, and the top's
  ECO stamp holds the content of the partition's LEF, slow and fast Liberty,
  so the top's stage reran on the new views.
* The top's synthesis reads the placed partition's slow view, which is written
  from the partition's placement and did not change.

The sign-off of the top then reads the partition's latest views, which
``signoff run`` takes from the build folder; it was not run in this test.

Result
------

A partition-only change after routing reran the partition from its ECO stage
and the top from its ECO stage, and nothing earlier at the top. That the top's
netlist changed in release 1.3 (against 1.2) is expected: its synthesis now
reads the placed partition's view instead of the routed one, and its layout was
redone with the ECO stage in the flow.
