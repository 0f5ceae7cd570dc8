Partition mutants, first test run
=================================

In ``part_signoff_2`` the partition's testbench caught exactly as many
mutants as its bar asks for, 26 of 30 drawn over all modules (the bar is 85%)
and 19 of 20 in control logic. One survivor showed that a slot could be
reported free before its visited words were cleared without any run failing.
``slot_reuse`` also reached its early reuse, an ASSIGN that leaves ahead of
the RESULT that freed its slot, only once and by one cycle. The RTL stays as
frozen. Only the testbench, the case generator and the two case sets it
writes for ``bank_switch`` and ``slot_reuse`` changed.

.. list-table:: Survivors in ``part_signoff_2``
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 1
     - ``bsu_slot_table.sv:80``
     - reset value of ``slot_result_count`` bit 9 (slot 1) inverted
   * - 5
     - ``bsu_chunk_store.sv:63``
     - ``read_bank_q`` loses its reset
   * - 8
     - ``bsu_spill.sv:87``
     - ``claimed[next_bank]`` inverted in ``first_valid``
   * - 21
     - ``bsu_slot_table.sv:159``
     - bit 5 of the ``visited_cleared`` update inverted
   * - 105 (control)
     - ``bsu_visited.sv:154``
     - the hash register also loads outside its hash and write states

Cause
-----

Mutant 21 toggles ``visited_cleared[5]`` in every cycle, so slot 5 is
reported free as soon as its spill words are cleared, whether or not its
visited words are. The visited clear only gets cycles in which the
test-and-set sequence is idle, and the spill clear those in which no beam set
moves. In the old runs no new query in a slot reached its own visited check
before the visited clear of that slot had ended, so the early report changed
nothing. The visited clear falls behind only while the checker works through
one answer after another, and the new query must then reach its check before
the clear has passed its bits.

Mutant 8 changes which query the spill unit serves next, and only while the
read sequencer is idle. A bank that is claimed but not yet written no longer
counts, so its query's beam set is loaded after the last word arrives instead
of during the fill. The results stay the same. Only the time to the query's
next HOP grows, and no run measured it.

New tests
---------

``slot_reuse`` now runs in four groups, all with the same step and seed.

#. Group 0 is sent on lane 0 in dispatch order: slots 0 to 4 of every
   partition, then P0 slot 5 with a query whose last hop has 16 candidates,
   then slot 5 of P1 to P3 and P0 slot 6. Every vector is held back except
   the one in P0 slot 5, so the other queries stay live and quiet.
#. When the gather model sees the GRANT of that query's last hop, it holds
   ``s_ready`` low and lets the vector of P0 slot 6 go. Its seed HOP and
   GRANT fill the south port and skid registers while the last answer of
   P0 slot 5 is still being sent, well before its RESULT is made.
#. 600 cycles later the bench sends the one OPEN of group 1. With six live
   slots in every partition it must go to P0 slot 5. Sent 160 cycles after
   the port stopped, the OPEN already found the slot free. Sent after 10, 80
   or 120 cycles it went elsewhere, and the run failed as it should.
#. 100 cycles after that the port runs again. P0 was the source served last,
   so round robin sends the ASSIGN ahead of the RESULT. The run fails unless
   exactly this ASSIGN is counted. The new query has the old one's entry node
   and vector, so a stale visited bit would also change its RESULT.

Group 2 sends 160 queries of 16 dimensions, all starting at one hub node whose
visited bit lies in word 31 of a slot's area, the last word that a clear
reaches. Every node has 16 neighbors, so each answer keeps the checker busy
for 33 cycles against 20 lane words, and a clear gets few idle cycles while
every slot is reused. Group 3 is the former traffic of this run, 64 short
queries with ``s_ready`` high in 5% of cycles. Groups 2 and 3 delay the
vectors of half the queries, as before.

``bank_switch`` has a second group of three queries with full beams of 256
dimensions for each partition, six expanding hops each, every candidate
inserted. The gather model answers each HOP 2,000 cycles after it, so an
answer finds its partition idle and, with three queries to two beam sets, its
own beam spilled. The run fails below 16 such answers, and it was seen to
fail with 9 when the answers came 600 cycles after their HOPs.

A new check in the gather model holds in every run. If an answer starts while
no other answer of its partition is in flight (sent, with its query's next HOP
or RESULT not yet seen) and is at least 150 words long, the query's next HOP
or RESULT must reach the south pins within the answer's reads plus 49 cycles
and the waits that the south latency rule allows. The reads are candidates
times chunks times 2 passes at 8 lanes, an upper bound because skips and
aborts only remove reads. The 49 cycles are the 5 north edges, the 40-cycle
pipeline allowance of the abort bound and the 4 south edges. The set switch
starts at the GRANT (Wadena-BSU plan, section Beam), and 150 words outlast two
switches of 67 cycles, so the set is loaded before the bank is written.

.. code-block:: text

   slot_reuse   ASSIGNs ahead of the RESULT of the query that last held their slot: 1
   slot_reuse   ASSIGNs of a slot whose RESULT was still pending: 6
   bank_switch  answers with the partition to themselves: 24 checked in group 1
   bank_switch  answers with the partition to themselves: 24 checked, worst 22 cycles beyond their reads
   empty_hops   answers with the partition to themselves: 28 checked, worst 25 cycles beyond their reads
   workload     answers with the partition to themselves: 4 checked, worst 21 cycles beyond their reads

Results
-------

The new folders are under ``/var/cache/wadena-bsu/h_tests``. The figures
before were read from the sign-off runs' own folders. Every bench run passes
at both levels, and the twelve runs take 5 to 6 s of the 40 s allowed.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - partition mutants, all modules
     - 26 of 30 (``part_signoff_2``, ``build/signoff/bsu_part``)
     - 28 of 30 (``part_mut``)
   * - partition mutants, control logic
     - 19 of 20
     - 19 of 20
   * - mutant 8
     - survived
     - caught by ``bank_switch``
   * - mutant 21
     - survived
     - caught by ``slot_reuse``
   * - top bench (``design,bench``)
     - pass (``top_signoff_2``, ``build/signoff/bsu_top``)
     - pass (``top_bench``)
   * - top mutants, all modules
     - 28 of 30
     - 28 of 30 (``top_mut``)
   * - top mutants, control logic
     - 18 of 20
     - 18 of 20
   * - partition coverage, lines and branches
     - 99.74% and 99.662%
     - 99.74% and 99.662% (``part_cov``)
   * - top coverage, lines and branches
     - 99.811% and 99.757%
     - 99.811% and 99.757%

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 195 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

   mutant 8, bank_switch
   BENCH ERROR HOP for host 000010d6 came 574 cycles after an answer of 512 reads that had its partition to itself, allowed 566 (512 + 49 + 5 words + 0 stalls)
   mutant 21, slot_reuse
   BENCH ERROR RESULT for host 0000125a counts 0 valid and 0 HOPs, expected 1 and 3

Under mutant 21 a query in slot 5 finds the hub's bit still set, skips its
entry node and sends an empty RESULT. Under mutant 8 the first answer that
needs a switch is 8 cycles over its bound, and the later ones come about 65
cycles after their unmutated time, 35 over. Mutants 4 and 100 are now
reported as hung in ``edges`` instead of caught in ``bank_switch``, because
``edges`` is now the shortest run and the first that the check names. Run by
hand, ``bank_switch`` still fails under mutant 4 in 2 s, and under mutant 100
it now goes on into its second group and ends at the watchdog. Both count as
caught. At the top the same four mutants survive as in ``top_signoff_2`` (9,
21, 95 and 100 of its draw), and they were not looked at here.

What survives
-------------

Mutants 1, 5 and 105 change no output under any input, so no test can catch
them. The proof that would replace them stopped at its limit of eight frames.

* Mutant 1. ``slot_result_count`` is read only for the slot that owns a beam
  set closing a hop or sending a RESULT. A slot owns a set only for an answer
  to its own HOP, after its descriptor has written the field.
* Mutant 5. ``read_bank_q`` is loaded at the edge of every read, and the
  distance engine uses the read data only in the cycle after a read. The
  value it keeps through a reset is never used.
* Mutant 105. In the read state the hash input has the same index, slot and
  seed as when the register was last loaded, so the register loads the value
  it already holds. In the other states the hash is not used, and the hash
  state loads it before the next read.

Open points
-----------

The ports cannot show the order of a free report and the slot's two clears.
The early free is found only through the reference model, and only when a new
query in that slot reaches its check before the clear. An assertion in
``bsu_slot_table`` would check the order directly at the next RTL change.

The reuse in ``slot_reuse`` needs the slot to be free 600 cycles after the
port stops. Wadena-BSU interface, section Query flow, gives the clear no upper
bound, so a slower clear would fail the run rather than pass it.

The bound of the new check rests on the bench's 40-cycle pipeline allowance,
for which the specification gives no figure. Its worst use so far is 25 of the
49 cycles.

The testbench tables in Wadena-BSU plan (section Verification) and Wadena-BSU
design review (R5) still describe ``slot_reuse`` as a run with ``s_ready``
high in 5% of cycles, and neither mentions the second group of
``bank_switch`` or the new check.
