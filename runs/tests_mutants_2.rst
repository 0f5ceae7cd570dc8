Surviving mutants, second test run
==================================

The release sign-off left three survivors in the partition's draw (1, 5 and
105) and four in the top's (9, 21, 95 and 100). We took each one, asked whether
any input sequence makes a port differ, and then either wrote a test or tried
a proof. One survivor is now caught, one is proved to change no port of the
module it sits in, one is shown to change a port only in a cycle that the
specification leaves open, and four stay unproven. The RTL is unchanged. Only
the testbench and a new proof target changed.

.. list-table:: Survivors of the release build
   :header-rows: 1

   * - mutant
     - place
     - change
     - outcome
   * - part 1
     - ``bsu_slot_table.sv:80``
     - reset value of ``slot_result_count`` slot 1 bit 3 set
     - survives, no proof
   * - part 5
     - ``bsu_chunk_store.sv:63``
     - ``read_bank_q`` loses its reset
     - survives, no proof
   * - part 105 (control)
     - ``bsu_visited.sv:154``
     - the hash register also loads in the read state
     - survives, found different under free partition inputs
   * - top 9
     - ``bsu_part.sv:297`` in ``u_part1``
     - ``ready`` ignores ``spill_ready``
     - survives, no proof
   * - top 21
     - ``bsu_sync.sv:16`` in ``u_apb.u_core_running_sync``
     - ``stage1`` has no reset
     - survives, changes ``apb_prdata`` in a cycle the specification leaves open
   * - top 95 (control)
     - ``bsu_chunk_store.sv:109`` in ``u_part2``
     - no early grant: a bank is granted only once empty
     - caught by ``workload``
   * - top 100 (control)
     - ``bsu_spill.sv:245`` in ``u_part1``
     - ``clear_index`` resets to 4
     - proved equal on ``bsu_spill``, with the RAM's inputs taken as don't-care while it is disabled

Top mutant 95: early grants
---------------------------

Under this mutant a bank that is being read is granted only after its last
read, about 8 cycles later than the rule in Wadena-BSU interface (HOP requests
and bank grants) and the bank timing in Wadena-BSU plan (Bank reservation). No
result changes. The throughput figure barely moves either, because at 8 lanes
the next answer has some 250 cycles of slack (32.016 cycles a candidate
against 32.011). So the bench needed a timing check of its own.

The gather model now numbers the GRANTs of each partition from reset. The bank
that held a query's last answer is granted again by the GRANT two after the one
that released that answer. If that GRANT's HOP had been waiting for at least 40
cycles when the query's next HOP or RESULT arrives, the GRANT must lead that
record by at least 19 cycles at the south pins. The 19 cycles are 6 for the
GRANT ahead of the last read (the read count is one cycle old and the GRANT
takes one more edge) and 13 from the last read to the next record (insert
register at edge 10, beam insert at 11, then narrow and pick). Every south word
and stall from 8 cycles before the GRANT on is taken off the bound. The check
runs only in ``workload``, whose hops are full and never abort. An abort ends
the reads early and would make the lead shorter without any fault.

.. code-block:: text

   original   GRANTs under the last reads of their bank: 120 checked, least lead 23 cycles of 19
   mutant 95  BENCH ERROR HOP for host 0000101c came 13 cycles after the GRANT of its bank from P2, at least 15 (19 less 4 words and stalls)
   mutant 95  BENCH FAIL 24 errors

The mutant run used a scratch copy of the RTL in which only ``u_part2`` takes a
changed chunk store, simulated in Poppy as ``tools/xcheck.sh`` does.

Top mutant 21: the core-running synchronizer
--------------------------------------------

Without its reset, ``stage1`` keeps sampling ``core_rst_n`` during an APB reset.
When the core is in reset at that time, ``STATUS`` bit 0 shows the core in reset
one ``apb_clk`` cycle earlier after the APB reset ends. We ran ``bsu_apb`` alone
in Poppy from a scratch bench, with the core held in reset, and read
``STATUS`` with its setup phase in each of the first four cycles after the
synchronized APB reset rose.

.. list-table::
   :header-rows: 1

   * - setup phase in cycle
     - 1
     - 2
     - 3
     - 4
   * - original
     - 0
     - 0
     - 1
     - 1
   * - mutant 21
     - 0
     - 1
     - 1
     - 1

Wadena-BSU interface (APB registers) has ``STATUS`` bit 0 and the PSLVERR rule
follow a core reset from the third ``apb_clk`` cycle after ``apb_rst_n`` rises,
and at the pins that third cycle comes later still, behind the two-flop reset
synchronizer. Both columns meet the specification, so no test drawn from it
can catch this mutant, and no proof can show it equal. It stays a survivor.

Partition mutants and the remaining top mutants
-----------------------------------------------

``make mutant-proofs`` (``tools/mutants.mk``) copies the RTL, applies each
mutant as a one-line edit, synthesizes the copy and proves it against the
reference of the unchanged RTL after a 4-cycle reset. Partition mutants 1, 5
and 105 and top mutant 9 are proved on ``bsu_part`` with the macros compared at
their pins. Top mutant 100 is proved on ``bsu_spill``, the module it edits, as
the next section describes. The target passes only if every proof ends
EQUIVALENT and both controls are found different. The partition's control ties
bit 98 of the chunk-store write data low, a change that the bench catches
(partition mutant 14 of the same draw). The module's control, ``spill_260``,
loads ``clear_index`` with 4 at the start of every clear, so the spill RAM is
written at the wrong address.

.. code-block:: text

   equiv part_14: exit 1 after 20 s       Verdict: NOT-EQUIVALENT, as expected
   equiv part_1:  exit 2 after 166 s      INCONCLUSIVE: no relation between the registers was found
   equiv part_5:  exit 2 after 169 s      INCONCLUSIVE: no relation between the registers was found
   equiv part_105: exit 1 after 52 s      NOT-EQUIVALENT at u_visited.u_sram.u_macro.addr_in[3]
   equiv top_9:   exit 2 after 171 s      INCONCLUSIVE: no relation between the registers was found
   equiv spill_260: exit 1 after 5 s on bsu_spill   NOT-EQUIVALENT at u_sram.u_macro.addr_in[2], as expected
   equiv top_100: exit 0 after 1 s on bsu_spill     Verdict: EQUIVALENT (exit 0) ... golden_x: dont_care
   MUTANT PROOFS FAIL: part_1 part_5 part_105 top_9

The whole target took 10 min 7 s at 2 threads and fails on the four partition
proofs. Each proof had a budget of 180 s. Longer budgets did not help. With
600 s at 2 threads the checker gave up on mutant 1 after 425 s and on mutant 9
after 432 s, both with no relation between the registers found (runs
``long_part_1`` and ``long_top_9`` in ``/var/cache/wadena-bsu/h_proofs``).

Top mutant 100: proved on the spill unit
----------------------------------------

``clear_index`` is read only by the spill RAM's address in the idle state and
by the end test of a clear. Every clear loads it with 0 first, and outside a
clear the idle state keeps the RAM disabled. The reset value is therefore seen
only at the address pins of a disabled RAM, which is where the partition proof
found its difference (``addr_in[2]`` in frame 524).

The RAM ignores its write, address and write-data pins while its enable is low,
and its write data while write is low. The behavioural model
(``models/fakeram_256x64.sv``) writes nothing and reads nothing in those
cycles. The module proof builds its reference from a copy of
``bsu_sram_256x64.sv`` that drives x onto those pins in those cycles, and the
job takes an x of the reference as any value (``golden_x: dont_care``). The
candidate is the mutant's netlist with the unchanged wrapper. The compare points
are the ports of ``bsu_spill`` and all pins of its RAM, so the result holds in
any partition. The proof assumes ``rst_n`` low for the first 4 cycles, and the
specification's core reset is longer than that.

.. list-table::
   :header-rows: 1

   * - run on ``bsu_spill``
     - reference
     - verdict
   * - mutant 100
     - idle pins x
     - EQUIVALENT, 1 s
   * - control ``spill_260``
     - idle pins x
     - NOT-EQUIVALENT at ``u_sram.u_macro.addr_in[2]``, 5 s
   * - mutant 100
     - unchanged wrapper
     - NOT-EQUIVALENT at ``u_sram.u_macro.addr_in[2]``, 6 s
   * - unchanged RTL
     - unchanged wrapper, x not free
     - EQUIVALENT, 2 s

The third row shows that the proof rests on the idle-pin rule alone. The
reference also has four x's of its own, the defaults of full case statements.
The last row was run with ``golden_x: free``, which makes the netlist agree
whatever these x's hold. It passes, so they reach no compare point, and the
don't-care rule frees only the three wrapper pins. We tried the same rule on
the whole partition first. Mutant 100 then ended without an answer after
270 s, because the checker found no relation for ``clear_index`` among all
7,859 register bits.

Mutants that stay open
----------------------

Mutant 105 is different under free inputs, and not only at an idle pin. On
``bsu_visited`` with the idle-pin reference it is still NOT-EQUIVALENT at
``u_sram.u_macro.addr_in[2]`` after 4 s, so the visited RAM is read or written
at another address. The partition proof's trace reaches that 530 cycles after
reset. It needs the node id or the slot's seed to change between the hash cycle
and the read cycle of one test. At the partition's ports that takes a
NEIGHBORS word into a bank that is still under its visited check, or a
descriptor for a slot that is still live. Both break Wadena-BSU interface
(Query flow, and HOP requests and bank grants). The equivalence checker takes
constant inputs only, so no proof can use those rules, and no test within the
interface can catch the mutant.

Mutant 1 is visible only through QUERY words for slot 1 while that slot has
had no descriptor since reset. Wadena-BSU interface (Query flow, steps 1 and 2)
has the dispatcher pass a slot's descriptor to the partition before the gather
engine sends QUERY words for that slot. The checker cannot take that rule
either. A proof on ``bsu_slot_table`` cannot help, because
``slot_result_count`` is one of its outputs.

Mutant 5 is visible at the chunk store's own ports when the RAMs are black
boxes. On ``bsu_chunk_store`` the plain reference gives NOT-EQUIVALENT at
``read_data[101]`` after 1 s, since after reset the mutant selects the other
bank's output before any read. The models return x there (read data is only
defined in the cycle after a read), and after any read both copies of
``read_bank_q`` hold the bank that was read. We added that read rule to the
reference wrapper as well as the idle-pin rule. Then the proof ended without
an answer after 92 s on the chunk store and after 264 s on the partition. The
checker needs the relation "the two copies of ``read_bank_q`` differ only
while neither RAM was read in the cycle before", and it found none.

Top mutant 9 needs an invariant of the unchanged design. The visited and spill
units each clear 256 words after reset, one per cycle without a stall, so
their ``init_done`` outputs rise in the same cycle and stay high, and
``spill_ready`` never differs from ``visited_ready``. The checker found no
relation that spans the clear, with 180 s or with 600 s. ``search: moved``
does not apply, because the registers were not moved. That reasoning is not a
proof.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - check
     - before (release build)
     - after
   * - partition bench
     - pass
     - pass, 15 of 15 items, 66 s (``h_mut/part``)
   * - partition mutants
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20, 397 s, survivors 1, 5, 105
   * - top bench
     - pass
     - pass, 16 of 16 items, 85 s (``h_mut/top``)
   * - top mutants
     - 28 of 30 and 18 of 20
     - 28 of 30 and 19 of 20, 889 s, survivors 9, 21, 100
   * - top mutant 95
     - survived
     - caught by ``workload``
   * - the twelve bench runs in Poppy, original RTL
     - 
     - all BENCH PASS, about 1 s each

The sign-off runs were ``signoff run ... --only bench,mutants`` with their folders
in ``/var/cache/wadena-bsu/h_mut``. The partition's draw has no mutant in
``bsu_chunk_store.sv:109``, so its figures cannot move.

Open points
-----------

* Partition mutants 1, 5 and 105 and top mutant 9 are neither caught nor
  proved, and ``make mutant-proofs`` fails on all four. Mutants 1 and 105 show
  only under inputs that the interface forbids. Mutants 5 and 9 need a register
  relation that the checker did not find.
* Top mutant 100 is proved under the RAM's idle-pin rule, which we took from
  the behavioural model and not from the macro's timing views.
* Top mutant 21 changes a port in a cycle the specification leaves open.
* The grant-lead check rests on the plan's pipeline table, so a change of the
  pipeline depth will need a new bound. It runs in ``workload`` only.
