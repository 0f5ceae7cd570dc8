Surviving mutants at both lane counts
=====================================

``make mutant-proofs`` had no 16-lane twin, and its proof of top mutant 9
named line 297 of ``bsu_part.sv``, which the lane define (commit 4f13381)
moved to line 300. The target's one-line check then stopped that proof before
synthesis, so it failed for the wrong reason. The edit now names line 300, and
``make mutant-proofs16`` runs the same edits with ``BSU_DIST_LANES`` at 16 in
``build/mutant_proofs16``. The 16-lane draws of the sign-off hold the same
survivors: partition mutants 1, 5 and 105, and top mutants 10 (the 8-lane
draw's 9, the same edit), 21 and 100. Top mutant 26 of the 8-lane draw is
caught by the ``bank_switch`` group added in commit 5c6420e, which is part of
the locked testbench.

Both targets ran at commit afcf3c0 on the RTL frozen at ef2da61, each proof
with a budget of 180 s at 2 threads. The 16-lane proof of top mutant 9 ran
alone after the line fix; the rest of the 16-lane target ran before it, with
the same edits.

.. code-block:: text

   8 lanes (make mutant-proofs)
   equiv part_14:  exit 1 after 21 s    NOT-EQUIVALENT, as expected (control)
   equiv part_1:   exit 2 after 170 s   INCONCLUSIVE: no relation between the registers was found
   equiv part_5:   exit 2 after 170 s   INCONCLUSIVE: no relation between the registers was found
   equiv part_105: exit 1 after 67 s    NOT-EQUIVALENT
   equiv top_9:    exit 2 after 171 s   INCONCLUSIVE: no relation between the registers was found
   equiv spill_260: exit 1 after 7 s on bsu_spill   NOT-EQUIVALENT at u_sram.u_macro.addr_in[2], as expected (control)
   equiv top_100:  exit 0 after 2 s on bsu_spill   EQUIVALENT
   MUTANT PROOFS FAIL: part_1 part_5 part_105 top_9

   16 lanes (make mutant-proofs16, top_9 by make mutant-proof-top_9 VARIANT=16)
   equiv part_14:  exit 1 after 31 s    NOT-EQUIVALENT, as expected (control)
   equiv part_1:   exit 2 after 169 s   INCONCLUSIVE: no relation between the registers was found
   equiv part_5:   exit 2 after 170 s   INCONCLUSIVE: the search reached the end of its wall budget
   equiv part_105: exit 1 after 89 s    NOT-EQUIVALENT
   equiv top_9:    exit 2 after 172 s   INCONCLUSIVE: no relation between the registers was found
   equiv spill_260: exit 1 after 5 s on bsu_spill   NOT-EQUIVALENT at u_sram.u_macro.addr_in[2], as expected (control)
   equiv top_100:  exit 0 after 2 s on bsu_spill   EQUIVALENT
   MUTANT PROOFS FAIL: part_1 part_5 part_105 top_9

Both targets fail, as before, and the undecided proofs stay listed misses.

Which survivor needs a better test
----------------------------------

The testbench is locked for release 1.2, so no test was added. For each
survivor that is not proved, this is what would settle it. The arguments for
mutants 5 and 9 come from reading the RTL; they are not proofs.

* Partition mutant 1 (``slot_result_count`` resets with one bit set) and
  partition mutant 105 (the visited hash register also loads in the read
  state) change a port only under inputs that the interface forbids, as
  ``runs/tests_mutants_2.rst`` shows. No legal test can catch them; a proof
  with the interface's input rules as constraints would close them, and the
  equivalence checker takes none.
* Partition mutant 5 (``read_bank_q`` loses its reset). The register selects
  which bank's read data reaches the distance engine, and every read loads it
  in the cycle its read is issued, so the data of every token comes from the
  bank it read. Before the first read the engine's data registers capture
  whatever the mux shows, but no token is valid then, and no result depends on
  it. No test can catch it; the proof needs an invariant that ties the data
  registers to the token's valid bit, which the checker did not find.
* Top mutant 9 (10 at 16 lanes: a partition's lane input ignores
  ``spill_ready``). ``ready`` is the AND of the visited and spill arrays'
  init-done flags. Both arrays leave their init state after 256 cycles counted
  from the same synchronized reset, so the two flags rise in the same cycle
  and the AND equals either one in every reachable state. No test can catch
  it; the proof needs that invariant between the two init counters.
* Top mutant 21 (``stage1`` of the core-running synchronizer has no reset)
  changes ``STATUS`` only in an APB cycle that the specification leaves open,
  so no test drawn from it can catch it (``runs/tests_mutants_2.rst``).

So no survivor is waiting on a better test; each waits on a proof that the
checker cannot make unaided.
