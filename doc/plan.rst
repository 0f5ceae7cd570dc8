Wadena-BSU plan
===============

Wadena-BSU is the graph beam-search unit of one memory-fabric column of the
retrieval serving chip. It runs approximate nearest-neighbor search over a
proximity graph. The gather engine feeds it query vectors, neighbor lists and
candidate vectors on the north edge, and the unit answers on the south edge
with the next node to expand for each query and, at the end, the query's k
nearest nodes. It is built in ASAP7 for 1.0 GHz in two levels. The partition
``bsu_part`` (about 29,800 cells at 8 lanes and six SRAM macros) is hardened
once and placed four times in mirrored pairs, and the top ``bsu_top`` (about
14,300 cells of its own) holds the spine between them. Sizing explains why these counts are above the
estimates of 25,000 and 14,000. The same RTL is also built with 16 distance
lanes in place of 8, as the derivative levels ``bsu_part16`` and ``bsu_top16``
(see Lane setting).

Word and record formats, port lists, the search rules and the register map are
specified in Wadena-BSU interface, and this document refers to its sections
rather than repeating them. The widths, stations and layers of the top's buses
are in Wadena-BSU bus plan.

Data flow
---------

The north bus carries four 128-bit lanes, each with a 16-bit header and its own
valid bit and credit return, and lane ``i`` always feeds partition ``i``. A
word passes the north port registers and the router at the north end of the
spine, then a station register beside its partition. The router takes OPEN
words off the lanes into a four-entry queue for the dispatcher. All other
words go on to their partition and are written there on arrival, and no stage
between the pins and the SRAMs can stall.

The dispatcher checks each OPEN, puts an accepted query into the lowest free
slot of the least-loaded partition (the lowest partition number on a tie), and
sends the descriptor to that partition and an ASSIGN record to the merger. From
then on the partition runs the query by itself. It asks for each node to expand
with a HOP record, releases each answer into a chunk-store bank with a GRANT
record, and ends with a RESULT record. The merger holds a six-word queue for
each partition and a four-entry queue for ASSIGN records, and gives the south
port to one source for a whole record at a time, round robin.

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - placed
     - job
   * - ``bsu_ingress``
     - north end of the spine
     - north port registers and the credit output registers
   * - ``bsu_router``
     - north end of the spine
     - lane pipeline registers, OPEN queue, credit merge
   * - ``bsu_dispatch``
     - north end of the spine
     - busy bits of the 32 slots, OPEN credits, descriptor checks, ASSIGN
       records
   * - ``bsu_station`` (four)
     - beside each partition's pins
     - one register on every bus to and from the partition
   * - ``bsu_merge``
     - each partition's queue beside its result pins, the rest at the south
       end
     - source queues, ASSIGN queue, record arbiter, skid register, south port
       register
   * - ``bsu_apb``
     - mid-height of the spine
     - APB slave, configuration registers, transfer to the core copy

As an example, take a query with D = 100, W = 8, k = 4 and H = 10. Its vector
arrives as seven QUERY words, the last with 4 used and 12 ignored bytes. The
seed HOP brings back the entry node's vector, which is scored and becomes the
only beam entry. The first expanding HOP then expands the entry node. Each
answer of up to 16 neighbors is scored, the survivors go into the beam, and
the nearest unexpanded entry is expanded next. The query ends when no
unexpanded entry is left or ten expanding hops have been answered, and its
RESULT carries the four nearest nodes. The whole sequence, seen from the ports,
is in Wadena-BSU interface, Query flow.

Partition
---------

A partition holds eight query slots and works through their hops one bank at a
time. While one chunk-store bank is read by the distance engine, the other is
filled by the next hop answer.

.. list-table:: Partition units
   :header-rows: 1

   * - unit
     - job
   * - ``bsu_lane_in``
     - lane input register, kind decode, bank write address, query store
       writes, credit return
   * - ``bsu_chunk_store``
     - two 256x128 banks of 16 candidates of 16 chunks each, bank state and
       the grant rule
   * - ``bsu_cand_ids``
     - the 16 node ids of the answer in each bank, from its NEIGHBORS words
   * - ``bsu_query_store``
     - two 128x64 1R1W arrays holding the low and high halves of eight query
       vectors
   * - ``bsu_read_seq``
     - chunk read sequencer with the abort steering
   * - ``bsu_dist``
     - subtract-and-square lanes, adder tree and 24-bit accumulator
   * - ``bsu_beam``
     - active and shadow beam sets with insert, threshold, narrowing and
       next-node pick
   * - ``bsu_spill``
     - moves beams between the shadow set and the 256x64 spill array
   * - ``bsu_visited``
     - 2,048-bit visited bitmap for each slot in a 256x64 array
   * - ``bsu_slot_table``
     - descriptor, sampled configuration, hop count and state of each slot
   * - ``bsu_hop_queue``
     - slots in HOP order, with a pointer for sending and one for granting
   * - ``bsu_result``
     - result port registers, result credits, GRANT, HOP and RESULT words

Lane input and stores
~~~~~~~~~~~~~~~~~~~~~

The lane register decodes a word's kind and the word is written in the next
cycle. A QUERY word goes to row ``slot * 16 + chunk`` of the query store, whose
two arrays have separate read and write ports. A write does not wait for the
distance engine. A NEIGHBORS word loads up to four ids into the candidate id
table of the bank being filled and passes them to the visited check. A
CANDIDATE word goes to row ``candidate * 16 + chunk`` of the bank granted to
the oldest released answer. A word's credit is returned in the cycle of its
write.

Distance engine and abort loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read sequencer makes one read a cycle from the compute bank, together
with the same chunk of the query from both query-store arrays. The distance
engine has ``DIST_LANES`` subtract-and-square lanes of one dimension each, an
adder tree of L = log2(``DIST_LANES``) levels and a 24-bit accumulator. The
released build has 8 lanes and the derivative 16 (see Lane setting). At 8
lanes each 16-dimension chunk is read twice, and the read data register takes
the low half of the bank word and of the query chunk on the first pass and the
high half on the second. At 16 lanes every read feeds all 16 lanes from the
whole 128-bit words, so each chunk is read once and there is no half select.

.. list-table:: Reads and adder levels
   :header-rows: 1

   * - ``DIST_LANES``
     - L
     - reads a chunk
     - reads of an unaborted 256-dimension candidate
     - reads of a full bank of 16 candidates
   * - 8
     - 3
     - 2
     - 32
     - 512
   * - 16
     - 4
     - 1
     - 16
     - 256

In the last chunk of a vector the lanes at dimension D and above are forced
to a difference of zero, because the sender may put any value there. The largest
distance is 256 x 255\ :sup:`2` = 16,646,400, which fits 24 bits and stays
below the all-ones value, so a beam that is not full never aborts.

The abort loop starts at the accumulator. In the cycle after the accumulator
takes a partial sum, that sum is compared with the threshold register of the
candidate's beam set (``acc >= threshold``), and the result selects the next
token into the read address register. The jump target, chunk 0 of the lowest
pending live candidate, and the tag compare between the accumulator and the
address register are computed from registers in parallel, so the 24-bit
compare and the token mux are the only logic in series. Counted from the edge
at which the read address register takes a read, its partial sum is in the
accumulator at edge 6 + L and, for the last read of a candidate, the finished
distance is in the insert register at edge 7 + L. That is edges 9 and 10 at 8
lanes and 10 and 11 at 16 (see Pipeline cycle table).

On an abort every read of that candidate still ahead of the accumulator loses
its valid bit, which is at most 6 + L reads (9 at 8 lanes, 10 at 16). If the
address register has already moved on to another candidate, no jump is made.
Counted from the read whose partial sum crossed the threshold, the next live
candidate is read 7 + L cycles later (10 at 8 lanes, 11 at 16), inside the
bound of 12 in Wadena-BSU interface, Search rules. The extra adder level at 16
lanes is one more register stage ahead of the accumulator, so it adds a read
to squash and a cycle to the jump but leaves the compare and the token mux
alone in the loop.

The threshold is a register of the beam set, all ones until the set holds W
entries and then the distance of entry W - 1. The insert register puts one
more cycle between a finished distance and the threshold it sets, which keeps
the accumulator's fan-out off the 32 distance compares of each set. The
compare therefore sees the beam as it was a few cycles earlier.

We argue that aborts change cycle counts but not results. Within one query
the threshold does not rise. It is all ones until the beam holds W entries, an
insert into a full beam drops the last entry for a nearer one, and narrowing
only removes entries from the end. An older threshold is therefore at least
the current one, and a stale threshold can only delay an abort. Partial
sums only grow. A candidate whose partial sum has reached the threshold ends
with a distance at least that of the last entry of a full beam, and the insert
rule (strictly less than the last entry) would refuse it. An aborted candidate
could never have been inserted.

The argument holds only if a chunk meets the threshold of its own query. Each
of the two beam sets (active and shadow) has its own threshold register, loaded
together with the set's beam. Each chunk in flight carries the tag of its
set, which selects both its compare and its insert. For example, query X, with a
full beam whose last distance is 900, ends a bank in cycle t, and query Y, with
two beam entries, starts the other bank in cycle t + 1. Y's chunks meet Y's
all-ones threshold and cannot be aborted, and X's last survivor, which leaves
the accumulator a few cycles later, is inserted into X's set. An end token
travels down the pipeline behind the last candidate of its bank and closes the
set's hop after any insert of the same cycle.

Beam
~~~~

A beam set holds up to 32 entries of node id, 24-bit distance and an expanded
flag, sorted by distance. A survivor is inserted in one cycle. Each entry
compares its distance with the new one, the entries with a greater distance
move down by one place, and the new entry goes after all entries of equal or
smaller distance. Ties therefore keep their arrival order. When the beam already held
W entries the last one drops out.

After an expanding hop in which nothing was inserted, the width narrows to
``max(k, W - step)``, computed without wrap-around, and entries past the new
width are dropped. With k = 4, W = 10 and a step of 4, for example, three hops
without improvement leave widths of 6, 4 and 4. The seed hop does not narrow the
beam.

The next node is the first entry whose expanded flag is clear, found by a
priority encoder over the 32 flags. Its flag is set and its HOP is queued. The
query ends when no such entry is left or when H expanding hops have been
answered.

Two beam sets are enough because at most two queries are in the pipeline at a
time, the one being computed and the one whose answer fills the other bank.
The other slots keep their beams in the spill array, 32 words a slot. The spill
unit looks at the next two bank contents in compute order. The first whose slot
holds no set is given a set that is not busy (computing, closing a hop or
waiting for its RESULT), not loading, and not holding the slot of either
content. The switch then runs in this order:

#. The set's ownership moves to the new slot at once, the set is marked as
   loading and its count is cleared.
#. If the set held a query with entries, entry i goes to spill word
   ``32 * old_slot + i``, one word a cycle, and the count is saved for that
   slot.
#. The new slot's saved count of words is read one a cycle and appended, with
   two cycles of latency. A new query has a saved count of 0.
#. Loading ends, and a bank of that slot may start.

Service starts once the bank is granted and a set is free, and the answer
then takes at least 9 + 260 cycles to fill the bank. A switch of two full sets
(67 cycles) is therefore hidden behind the fill of a full hop at both lane
counts, and a query switch costs no compute cycles in the sustained workload.
After short hops the switch can take longer than the compute, and the reads of
the next bank wait for it.

Visited bitmap
~~~~~~~~~~~~~~

Each slot has 2,048 visited bits, which are 32 words of the visited array.
Each candidate id of a hop, in list order and including the seed, is hashed to
11 bits with the slot's seed (Wadena-BSU interface, Search rules), and its bit
is tested and set. A candidate whose bit was already set is skipped like an
abort at chunk 0. The check of a bank starts after its last NEIGHBORS word and
takes one cycle to hash the first id and then a read and a write cycle for each
id, so the 16 ids of a hop take 33 cycles. Ids are handled one at a time, so a
repeated id in one list reads the word written for its first copy and is
skipped. That is far inside the 260-cycle fill of a full hop, and after a short
hop the reads of the bank wait until the check of its ids is done.

The hash adds the two halves of the seeded id before it folds them to 11 bits
(Wadena-BSU interface, Search rules). A plain XOR of seed and id would make the
hash of two ids differ by a value that does not depend on the seed, so two ids
that collide under one seed would collide under every seed. The carries of the
add make the set of colliding ids depend on the seed.

The hash is the unit's approximation. Two nodes with the same 11-bit hash count
as one node. A query can therefore skip a node that it has not scored, but it
cannot score a node twice. The chance of a false skip grows with the number of nodes
already visited. After 200 visited nodes a new node is skipped with a chance of
about 200 / 2,048, or 10%. The seed and the narrowing step are sampled when the
OPEN is accepted, and a configuration write does not change a running query.

Query start and end
~~~~~~~~~~~~~~~~~~~

A slot's descriptor is in the partition's input register at the third edge
after the dispatcher accepts the OPEN. The gather engine learns the slot only
from the ASSIGN record, which it samples at the fourth edge at the earliest,
and its first QUERY word is then written five edges later. The descriptor is
therefore always in place before the first QUERY word.

The seed HOP is queued only after the last QUERY word of the slot has been
written. Without this rule a hop answer could arrive before the vector and be
compared with the vector of the slot's previous query. The seed HOP is answered
with the entry node alone, which is scored like any candidate and does not
count against H.

When the query ends, the partition sends its RESULT, clears the slot's 32
visited words and 32 spill words, and only then reports the slot free with a
pulse on ``q_free``. A new query in that slot therefore starts from clean
state. The RESULT carries ``min(k, entries)`` valid entries and pads the rest
with all ones. A query that ends with fewer than k entries is still sent as k
entries.

Pipeline cycle table
~~~~~~~~~~~~~~~~~~~~

This table gives the edge at which a lane word, a chunk read and an insert
reach each stage of the partition at both lane counts. Edges of the lane rows
count from the north port register (edge 1), and edges of the compute rows
count from the edge at which the read address register takes the token
(edge 0). From the adder tree on, every edge moves with L, the number of adder
levels (3 at 8 lanes, 4 at 16).

.. list-table::
   :header-rows: 1

   * - stage
     - edge at 8 lanes
     - edge at 16 lanes
     - note
   * - partition lane register
     - 4
     - 4
     - fixed by the north latency bound
   * - chunk-store or query-store write, credit register
     - 5
     - 5
     - fixed by the north latency bound
   * - read address register
     - 0
     - 0
     - drives the bank, query-store and id-table read pins
   * - SRAM read
     - 1
     - 1
     - token and the candidate's node id registered
   * - read data register
     - 2
     - 2
     - bank select, and at 8 lanes the half of the chunk for this pass
   * - absolute difference
     - 3
     - 3
     - 0 for lanes at or past D
   * - nibble products
     - 4
     - 4
     - ``h*h``, ``h*l``, ``l*l`` of the difference, 8 bits each
   * - squares
     - 5
     - 5
     - 16 bits
   * - adder tree
     - 6 to 8
     - 6 to 9
     - one level a stage, the last at 5 + L
   * - accumulator
     - 9
     - 10
     - 6 + L, cleared by the first token of a candidate. The abort compare
       runs in the next cycle and steers the read address register at 7 + L.
   * - insert register
     - 10
     - 11
     - 7 + L, finished distance, node id, set and end flag
   * - beam insert
     - 11
     - 12
     - 8 + L, into the set named by the token. The end flag of the bank's
       last token marks the set's hop for closing.
   * - threshold register
     - 12
     - 13
     - 9 + L, of the same set
   * - HOP queue
     - 14
     - 15
     - 11 + L for the bank's last token. The hop close narrows in the cycle
       after 9 + L and picks in the cycle after 10 + L.
   * - HOP or RESULT header in the result register
     - 15
     - 16
     - 12 + L at the earliest. A GRANT waiting ahead of it, a record being
       sent or a missing credit delays it.
   * - GRANT in the result register
     - E
     - E
     - the bank's last read is at SRAM edge E + 6 or earlier (see Bank
       reservation)

Bank reservation
----------------

A partition writes each lane word in the cycle it arrives, and the word must
find a place already reserved for it. The QUERY words of a slot have their rows
from the moment the descriptor arrives. A hop answer needs a whole bank, and a
bank is given to it by a GRANT record (Wadena-BSU interface, HOP requests and
bank grants).

A partition queues a HOP as soon as it knows the node, at most one for each
slot, and up to eight HOPs can wait for a bank. The gather engine can fetch the
neighbor list and vectors of a HOP while both banks are busy.

A bank may be granted when it is neither claimed nor full, or when the
sequencer is reading it and at most eight reads of it are left. The GRANT then
goes to the oldest HOP whose answer has not been released. The count of reads
left is the tokens left of the current candidate, plus one, plus the pending
reads of the later live candidates. It is a register and one cycle old, which
only delays a grant, and in the first cycle of a new bank it is forced to all
ones. The read sequencer does not stall within a bank, and an abort only ends
the reads earlier. A GRANT in the result register at edge E therefore has its
bank's last read in the read address register at edge E + 5 or earlier, and
the SRAM takes it at E + 6. The shortest path from the GRANT to the answer's
first write is 9 edges (4 to the gather engine, 5 back in). The bank thus has
at least four cycles from its last read address to the next write, and the
write comes at least three edges after the SRAM read. A GRANT that waits in
the merger only delays the answer. Grants, fills and computes all alternate
between the banks, starting with bank 0, and answers arrive in HOP order, so
the lane input always knows the bank of the next answer. No word waits, and
none overwrites an unread chunk. None of this depends on the lane count.

The GRANT also leads the next record of the query whose answer is still in
that bank. When a HOP is already waiting, the GRANT leaves in the first cycle
in which the count shows eight reads, so it is in the result register exactly
six edges before the bank's last SRAM read. That query's next HOP or RESULT
is in the result register 11 + L edges after the same read (edge 12 + L of the
pipeline table), so it trails the GRANT by at least 6 + 11 + L = 17 + L
cycles, which is 20 at 8 lanes and 21 at 16. Both records take the same path
to the south pins, and the ``workload`` run checks this lead. A bank of fewer
than eight reads is the exception. Its GRANT cannot leave in the bank's first
cycle, while the count is all ones, and the lead shrinks to 9 + L plus the
bank's reads.

Throughput
----------

A full hop of 16 candidates of 256 dimensions is 256 CANDIDATE words and 4
NEIGHBORS words, 260 lane words in all, so the lane delivers a candidate every
260 / 16 = 16.25 cycles. The distance engine needs 256 / ``DIST_LANES``
cycles a candidate, 32 at 8 lanes and 16 at 16. At 8 lanes the engine sets the
rate and the lane idles about half the time. At 16 lanes the lane sets it, and
the engine idles a quarter of a cycle a candidate (4 cycles a hop).

The specification's limit is on
``cycles_per_lane_dimension = candidate_cycles * lanes / 256``, at most 1.05,
so a candidate may take 1.05 x 256 / ``DIST_LANES`` cycles, which is 33.6 at 8
lanes and 16.8 at 16. The figure is the steady period of whole full hops,
measured over a window that holds no query start (no OPEN, QUERY word or seed
answer). That is what the ``workload`` run measures, and it prints the figure
together with the lane count the design was built with.

.. list-table::
   :header-rows: 1

   * - ``DIST_LANES``
     - lane, cycles a candidate
     - engine, cycles a candidate
     - ``workload``, cycles a candidate
     - figure
     - margin a hop
   * - 8
     - 16.25
     - 32
     - 32.01
     - 32.01 x 8 / 256 = 1.000
     - (33.6 - 32) x 16 = 25.6 cycles
   * - 16
     - 16.25
     - 16
     - 16.25
     - 16.25 x 16 / 256 = 1.016
     - (16.8 - 16.25) x 16 = 8.8 cycles

The margin is what a hop may lose to GRANT turnaround, to GRANTs waiting behind
other records in the merger and to query switches before the limit is missed.
At 8 lanes it is large. At 16 lanes it is small, and Bank timing with early
grants shows how much gather turnaround it covers.

A query start is stated as a figure of its own. At D = 256 it costs the lane
1 + 16 + 17 = 34 words: the OPEN, the 16 QUERY words, and the seed answer of
one NEIGHBORS word and 16 CANDIDATE words. The ``workload`` run prints the
largest start of its queries as ``query_start_words``, which is 34.

The start costs more than its words, because the seed answer of one candidate
takes a whole chunk-store bank. A bank is granted only when the other bank's
reads are nearly done (Wadena-BSU interface, HOP requests and bank grants), so
the full answer that follows a seed bank is released only when the bank
before the seed is nearly read, and then needs its 9 + 260 cycles to arrive,
while the seed bank is read in 32 cycles (16 at 16 lanes). Each query start
therefore leaves the distance engine idle for about 220 cycles at 8 lanes and
the lane idle for about 240 cycles at 16 lanes. ``make query-stream`` measures
a stream of queries of three full hops each (D = 256, 16 candidates a hop,
every GRANT answered at once, ``s_ready`` high, eight queries in each of the
four partitions, opened together), from each partition's first QUERY word to
its last RESULT: 34.8 cycles a candidate at 8 lanes (1.09 a lane dimension)
and 19.6 at 16 lanes (1.23), against 32.01 and 16.25 over whole hops in the
same runs (``query_stream_1``). Only three of a partition's eight starts meet
the wait there, because the eight seed banks follow one another. In a steady
stream, where a query opens as another ends, most starts meet it. With every
start meeting it, a query of three full hops takes (48 x 32 + 32 + 220) / 48,
about 37.3 cycles a candidate (1.16 a lane dimension), at 8 lanes, and
(814 + 240) / 48, about 22.0 (1.37), at 16. A chip that runs short queries
should plan on these two figures, which come from the start cost; a steady
stream was not run.

Bank timing with early grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following example runs at 8 lanes with full hops and no aborts.
Each bank is read for 512 cycles, and the next answer has long been written
when the reads of the other bank end.

.. list-table::
   :header-rows: 1

   * - cycle
     - bank A
     - bank B
   * - 0 to 511
     - hop 1 written (0 to 259)
     - hop 0 read
   * - 505
     -
     - GRANT for hop 2 in the result register (last read at 511 = 505 + 6)
   * - 512 to 1023
     - hop 1 read
     - earliest write of hop 2 at 514 (505 + 9)
   * - 1024
     -
     - hop 2 must be complete for the engine to stay busy

Hop 2 takes 260 cycles to write, so its first word may arrive as late as cycle
764. The gather engine therefore has about 764 - 514 = 250 cycles of
turnaround after the GRANT before the engine idles, and the GRANT may also
wait that long behind other records. Aborts end the reads earlier and leave
less of this time.

At 16 lanes the lane binds, and the reads of a bank can start only when its
answer is in. A bank starts two edges after its last word is written, one
edge to become full and one for its read count. In this example the gather
engine answers every GRANT at once (read edges are SRAM edges).

.. list-table::
   :header-rows: 1

   * - cycle
     - bank A
     - bank B
   * - 0 to 259
     - hop 0 read (2 to 257)
     - hop 1 written
   * - 260 to 519
     - hop 2 written
     - hop 1 read (262 to 517)
   * - 511
     -
     - GRANT for hop 3 in the result register (last read at 517 = 511 + 6)
   * - 520 to 779
     - hop 2 read (522 to 777)
     - hop 3 written from 520 (511 + 9)
   * - 771
     - GRANT for hop 4 in the result register (777 - 6)
     -

The earliest write of hop 3 falls in the cycle after the last word of hop 2,
so the lane stays busy with no cycle to spare. Turnaround here counts every
cycle beyond the 9-edge loop, including cycles that the GRANT waits in the
merger. A turnaround of t cycles delays hop 3 by t cycles, but the GRANT for
hop 4 waits only for the reads of hop 2, which are already under way. Each
bank therefore loses t cycles every two hops, which is t / 2 cycles a hop, and
the margin of 8.8 cycles a hop covers a turnaround of up to 17 cycles.

The gather engine's memory latency is hidden by the early HOP. A query's next
HOP is queued 10 + L cycles after its bank's last read (13 at 8 lanes, 14 at
16), and its GRANT comes when its turn arrives. With Q queries taking turns in
a partition at 8 lanes, GRANTs come every 512 cycles, and the gather engine
has about 512 x Q - 1,040 cycles between seeing the HOP and the GRANT. That is
about 500 cycles with three queries and about 3,000 with all eight slots busy.
At 16 lanes GRANTs come every 260 cycles and the time is about
260 x Q - 540 cycles, or about 240 with three queries and 1,540 with eight.
With only two queries each hop waits for the previous one to be computed, and
the lane or the engine idles for the round trip.

Sizing
------

``DIST_LANES`` sets the size of the distance engine, and 8 to 16 lanes were
accepted after a trial synthesis. The requirements' estimate of about 25,000
cells for the partition was made for 16 lanes, and the first synthesis at 16
lanes, with early RTL, gave 34,901 cells (``part_synth_1``). The two beam sets
make up about two thirds of the logic, because each carries 32 distance
comparators, a three-way entry mux, the pick and the threshold mux, and the
distance engine is about a tenth. Going to 8 lanes saves some 2,000 cells and
still meets the throughput limit, so it is the setting nearest the plan, and
the released build has 8 lanes. The derivative builds the same RTL at 16.

In the release run of 1.3 (``release_5``) the 8-lane partition has 29,779
cells from synthesis and the top 14,231 of its own, which is 4 x 29,779 +
14,231 = 133,347 cells against about 114,000. At 16 lanes they are 32,010
and 14,258, 142,298 in all. The ECO stage's hold buffers (118 to 155 a
partition, 246 a top) come on top of these counts; the sign-off counts buffers
and ties apart. The counts remain
over the estimate because of the beam. No function was padded or cut to move
them toward it.

Both lane counts were synthesized from the current RTL in ``part_synth_2``.
The cell counts include the six macros. The locked cell ceilings are twice the
estimates, 50,000 for the partition at either lane count.

.. list-table:: Partition synthesis at both lane counts
   :header-rows: 1

   * - figure
     - 8 lanes (``bsu_part``)
     - 16 lanes (``bsu_part16``)
   * - cells
     - 29,785
     - 32,016
   * - registers
     - 7,774
     - 8,493
   * - area
     - 9,326 um\ :sup:`2`
     - 9,686 um\ :sup:`2`
   * - cells of the distance engine, synthesized as a unit
     - 3,215
     - 5,292

Going to 16 lanes adds about 2,200 cells, of which 719 are registers, because
only the distance engine depends on the lane count. Each of the eight extra
lanes brings 64 bits of byte, difference, product and square registers, 512
in all. The adder tree gains a level and a bit of width (167 bits), and the
token pipeline one stage (42 bits). The rest is the combinational logic of
the new lanes and tree level, less the half select that 16 lanes no longer
need. The beam sets, the candidate id table, the slot table and the other
units do not change, so the partition grows by under 8%. ``part_synth_2``
gives the count of every unit at both lane counts.

Lane setting
------------

The lane count is the define ``BSU_DIST_LANES``, given once for each level in
the level's design description. ``design.json`` and ``designs/bsu_part.json``
set 8 for the released levels, and ``designs/bsu_part16.json`` and
``designs/bsu_top16.json`` set 16 for the derivative. The partition turns the
define into its local parameter ``DIST_LANES``, which it passes to the read
sequencer and the distance engine. The RTL has no default, so a tool that reads
it without the define stops. Synthesis, the equivalence and four-state checks,
the testbench, the case generator and the layout flow take the define from the
same descriptions. No parameter is overridden at a hardened instance or in the
testbench.

The modules and cells are named ``bsu_part`` and ``bsu_top`` in both builds.
The levels have names of their own, ``bsu_part`` and ``bsu_top`` at 8 lanes
and ``bsu_part16`` and ``bsu_top16`` at 16, and the build, hand-off and
sign-off folders and the run records take the level names. The build, check,
hand-off and sign-off targets of the released build each have a twin with the
suffix 16 that builds the derivative (``make synth-part16``,
``make handoff16``).

Latency
-------

The gather engine schedules hops on two fixed latencies, and each leaves room
for one station. Both tables count rising edges of ``core_clk``. Each
partition has a station on both paths, and the stage count is the same at all
four taps.

.. list-table:: North pins to chunk-store write, at most 5 edges
   :header-rows: 1

   * - edge
     - register
     - placed
   * - 1
     - north port register, samples the pins (450 ps input delay)
     - spine, north end
   * - 2
     - router register
     - spine, north end
   * - 3
     - station
     - beside the partition's lane pins
   * - 4
     - partition lane register
     - partition, near its lane pins
   * - 5
     - SRAM write
     - chunk-store bank or query store

.. list-table:: Partition result register to south pins, at most 4 edges
   :header-rows: 1

   * - edge
     - register
     - placed
   * - 0
     - partition result register
     - partition, near its result pins
   * - 1
     - station
     - beside the partition's result pins
   * - 2
     - merger queue
     - beside the partition
   * - 3
     - south port register, drives the pins
     - spine, south end
   * - 4
     - the gather engine's station samples the word (500 ps output delay)
     - past the south edge

The long wires are between edges 2 and 3 on both paths. On the north path the
router drives the lanes of the south pair down to their stations, and on the
south path the arbiter reads the queue heads of the north pair from the south
end. The south bound holds for a word that finds its queue empty, no other
record leaving and ``s_ready`` high. The wait under contention is stated in
Wadena-BSU interface, Latency. For example, a HOP from P1 that arrives while P0
has just started a RESULT with k = 32 waits 17 cycles and reaches the south
port register at edge 20.

Credits
-------

.. list-table:: Lane credit loop
   :header-rows: 1

   * - edge
     - event
   * - 0
     - the fabric launches a word and spends a credit
   * - 1 to 5
     - as in the north table, the word is written at 5 and the partition's credit
       register pulses
   * - 6
     - station credit register
   * - 7
     - north credit output register drives ``n_credit``
   * - 8
     - the fabric station samples the pulse
   * - 9 to 10
     - the fabric counts the credit and can spend it on a word launched at 10

Our side uses seven of the 10 cycles of the loop, and the fabric three. With 16
credits a lane carries one word every cycle, and six credits cover slack in the
fabric.

OPEN words have their own credit. The dispatcher grants one for each free slot
that no earlier credit has claimed, and counts a credit as outstanding until
the ASSIGN of its OPEN has been taken at the south port (``s_valid`` and
``s_ready`` high). At most four are outstanding, which bounds the router's OPEN
queue at four entries, and the ASSIGN records in the merger (its ASSIGN queue,
skid register and south port register) at four. A refused OPEN takes no slot, and its slot is offered again with a new
credit. The first credit after a reset waits until the core holds the
configuration. An OPEN credit comes back in about 15 cycles, while a query
lasts thousands of cycles, and four credits keep the dispatcher supplied.

.. list-table:: Result credit loop
   :header-rows: 1

   * - edge
     - event
   * - 0
     - a word enters the partition result register and spends a credit
   * - 1
     - station
   * - 2
     - merger queue
   * - 3
     - the word moves to the south port register and the queue's credit
       register pulses
   * - 4
     - station credit register
   * - 5
     - partition credit input register, whose credit can be spent in the same
       cycle
   * - 6
     - the next word sent on that credit enters the result register

A credit therefore carries one word every 6 cycles, and the 6 entries of a
queue, with their 6 credits, carry one word a cycle for as long as the
partition's records win the port and ``s_ready`` stays high. A RESULT of 17
words leaves in 17 cycles. The merger starts a record as soon as its first
word is at the queue head and holds the port for that source until the record
ends.

The first 16-lane bench runs found the loop one cycle longer: the returned
credit waited in the partition's credit count for a cycle before it could be
spent, so a long record stopped for a cycle after its sixth and twelfth words.
The credit is now spent from the input register, and the bench checks that
every word of a record follows the one before it while ``s_ready`` is high.

Credits at full rate
~~~~~~~~~~~~~~~~~~~~

At 16 lanes a partition searches at the lane's rate, and three loops must then
keep up with it. The table gives their slack at both lane counts. The
testbench exercises each loop at its tightest.

.. list-table::
   :header-rows: 1

   * - loop
     - what it must carry
     - loop and credits
     - slack at 8 lanes
     - slack at 16 lanes
   * - lane credits
     - one lane word a cycle through a whole answer
     - 10 cycles, 7 on our side and 3 in the fabric, with 16 credits
     - 6 cycles of extra fabric delay
     - 6 cycles of extra fabric delay
   * - bank handover with early grants
     - the next answer's first word in the cycle after the previous answer's
       last one
     - GRANT 6 edges before the bank's last read, 9 edges from the GRANT to
       the first write
     - about 250 cycles of gather turnaround
     - 17 cycles of gather turnaround, each costing half a lane cycle a hop
   * - result credits
     - one record word a cycle
     - 6 cycles, 6 credits
     - none
     - none

The lane loop is the same at both lane counts. At 8 lanes the lane idles
about half the time, but every answer still arrives at one word a cycle, so the
loop carries the same bursts. The handover has no cycle to spare at 16 lanes
when the gather engine answers at once (see Bank timing with early grants),
and the figure's margin then pays for any turnaround. The result loop has no
slack at either lane count, so any register added to it would stall the long
RESULT records, which come once a query. HOP and GRANT records are single
words.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode ``func``
     - scan shift mode ``shift``
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns, driven in phase with ``core_clk``

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks. Setup and
hold are signed off at SS 0.63 V 100 C and hold also at FF, with 5% OCV and
10% on the SRAMs, which have a typical view only. Figures that rest on the
SRAM views are estimates. In shift mode both clock pins must be driven from one
tester clock, because one scan chain passes from ``core_clk`` flops to
``apb_clk`` flops (see Scan).

The two clocks meet only in the configuration transfer and the reset
synchronizers. Each crossing goes through a two-flop synchronizer, except the
transfer snapshot, which is held stable for the whole handshake. The snapshot's
paths into the core copy get a maximum delay of one ``core_clk`` period without
clock skew, and they settle well before the synchronized request arrives two
cycles later. The raw resets go only to synchronizers (``core_rst_n`` also to
the APB side's synchronizer that watches it). They are declared asynchronous
and are not timed as data.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are each synchronized in their own domain,
asserting at once and releasing after two flops. All other flops reset
synchronously. The credit outputs and ``s_valid`` are also gated with the
synchronized core reset, and ``apb_pready`` with the APB reset. They drop
when the reset asserts, not at the next edge. The effect of each reset, alone and together, is in Wadena-BSU interface,
Resets. Here we explain the minimum length and the time to ready.

Both minimum lengths are 40 ns, four ``apb_clk`` cycles, and the APB side sets
them. A core reset must be seen by the APB side, which answers accesses with
PSLVERR while the core is in reset, ends a waiting write, drops its transfer
request and copies the configuration again afterwards. It samples
``core_rst_n`` through a two-flop synchronizer on ``apb_clk``, which shows the
reset within three cycles (30 ns) including the phase of the first sample.
With 40 ns the request has fallen at least one ``apb_clk`` cycle before the
core leaves reset, and the core cannot see a request from before its reset.
The core pipeline itself needs only two ``core_clk`` cycles, because all core
flops reset at one edge.

An APB reset must cover the APB reset synchronizer and let the core finish its
half of the handshake. The request falls at the first ``apb_clk`` edge of the
reset, the core drops its acknowledge within three ``core_clk`` cycles, and
the APB side starts no new transfer before it leaves reset, at least 40 ns
later plus its two synchronizer cycles. Its acknowledge synchronizer then
already shows the true, low value. With both resets together each side is
covered by the same reasons. In shift mode 40 ns is four cycles of either
clock, which still covers both synchronizers.

.. list-table:: Core reset to ready, counted in cycles from ``core_rst_n`` rising
   :header-rows: 1

   * - cycle
     - event
   * - 2
     - the partition's reset synchronizer releases its flops
   * - 2 to 257
     - all 256 words of the visited and spill arrays cleared, both in parallel
   * - 258 to 273
     - 16 lane credit pulses at the partition pins, one a cycle
   * - 259 to 266
     - slots 0 to 7 reported free
   * - about 263
     - first OPEN credit at the north pins (slot free, then station,
       dispatcher input register, slot table and port register)
   * - 260 to 275
     - lane credits at the north pins, after the station and the north credit
       output register

We count the unit as ready when all four lanes have granted their 16 credits
and the first OPEN credit has left, here at cycle 275 against the bound of
300. The first lane credit pulse was seen at cycle 258 in simulation, and the
testbench checks the bound of 300 after every core reset it applies.

The configuration copy runs in parallel. The APB side sees the end of the core
reset within three ``apb_clk`` cycles and then sends both registers, so the
core holds the configuration about 40 cycles after release, long before the
first slot is free. When ``apb_rst_n`` is released after ``core_rst_n``, the
copy starts only then, and the count runs from the later of the two.

Configuration transfer
----------------------

The APB registers ``NARROW_STEP`` and ``HASH_SEED`` live on ``apb_clk``, and
the core uses a copy of both. They are carried across by a four-phase
handshake. The APB side loads a snapshot of both registers and raises the
request, the core copies the snapshot and raises the acknowledge, then the
request and the acknowledge fall in turn. A write completes once the APB side
has seen the acknowledge. The APB side also starts a transfer by itself
whenever the core is out of reset and holds no configuration, which refreshes
the core copy after each core reset.

Recovery from a reset of either side works as follows.

* A core reset alone returns the core copy to its defaults and clears its
  loaded flag. The APB side sees the reset, ends a waiting write with PSLVERR
  (the register still takes the written value) and drops the request. After
  the reset it sends both registers again, and the dispatcher grants no OPEN
  credit until they have arrived.
* An APB reset alone returns the registers to their defaults and drops the
  request, but leaves the core copy alone. The snapshot has no reset, and an
  APB reset in the middle of a transfer cannot change what the core copies.
  The core ends with either the old or the written values of both registers,
  not a mix.
* After an APB reset the next write sends both APB registers. For example, a
  write to ``NARROW_STEP`` after an APB reset also returns the core's hash
  seed to the default of 0.

Floorplan
---------

The layout figures in this section come from the placed partition of
``part_place_3`` and the placed top of ``top_place_8``, and the outline of the
16-lane partition from its netlist of ``part_synth_2``. They rest on placement
parasitics, ideal clocks and, at the top, the views of the placed partition,
so they are estimates until both levels are routed.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The floorplan script sets the core from the level's own synthesized netlist
at 54% utilization, counting cells, the growth of the scan flops and the
macros over the core, and at 1.6:1 tall. The width is rounded up to the
0.054 um site and the height to the 0.27 um row, and the die adds a margin of
1.08 um on each side. The plan's estimate of 25,000 cells at about
0.18 um\ :sup:`2` each gave 4,400 um\ :sup:`2` of cells, 9,175 um\ :sup:`2`
with the macros and an outline of about 103 x 165 um. The larger netlists gave
larger outlines.

.. list-table:: Partition outline
   :header-rows: 1

   * - item
     - 8 lanes (``bsu_part``)
     - 16 lanes (``bsu_part16``)
   * - cells from synthesis, without the macros
     - 29,779
     - 32,010
   * - cell area
     - 4,648.3 um\ :sup:`2`
     - 5,007.5 um\ :sup:`2`
   * - growth of the scan flops
     - 566.6 um\ :sup:`2`
     - 619.0 um\ :sup:`2`
   * - two 256x128 banks (16.72 x 84.0 um), two 256x64 arrays
       (16.72 x 42.0 um), two 128x64 arrays (8.36 x 33.6 um)
     - 4,775.2 um\ :sup:`2`
     - 4,775.2 um\ :sup:`2`
   * - core area at 54%
     - 9,990.1 / 0.54 = 18,500 um\ :sup:`2`
     - 10,401.7 / 0.54 = 19,262 um\ :sup:`2`
   * - core at 1.6:1
     - 107.568 x 172.260 um
     - 109.728 x 176.040 um
   * - die
     - 109.728 x 174.420 um
     - 111.888 x 178.200 um
   * - die area
     - 19,138.8 um\ :sup:`2`
     - 19,938.4 um\ :sup:`2`

The two chunk-store banks stand side by side at the north end of the west
(outer) edge, near the lane input, with a 12 um pin channel between them, at
every core height. Stacked, with a 1.08 um halo above and below each, they
would need 2 x (84.0 + 2 x 1.08) = 172.32 um. The released core is 0.06 um
short of that, but the 16-lane core of 175.5 um is taller, and a stacked pair
there would put one bank in the south half, beside the result pins and below
every lane pin. The macro script therefore no longer stacks the banks, and
the released floorplan stays as it was. In both builds the banks are centred
about three quarters of the way up the die, in the middle of the lane pins.
The floorplan check judges each bank's centre against the band of the lane
pins and fails stacked banks.

The macros have all their pins on one long side, on M4. The banks are placed
MY so that their pins face east, toward the logic. The inner bank's pins face
the logic directly, and the outer bank's 267 signal pins face the channel,
whose wires leave it at both ends on M3 and M5. Those two layers give
12 / 0.036 + 12 / 0.048 = 583 vertical tracks, and the outer bank's wires use
under half of them. The rows are cut in the channel beside the macros, so no
cell is placed there. The rows between the banks and the arrays below them stay
whole, because their rails join the outer column to the supply.

The spill and visited arrays stand at the south end of the two west columns,
near the beam logic and the result pins. The two query-store arrays are placed
R0 at the north edge, 24 um east of the inner bank, with their pins on their
west side facing the bank across the distance engine, so both operands of a
read arrive from the same side. They block M1 to M4, so the wires between the
logic on their two sides pass above, between and below them. They therefore
stand 3.24 um below the core's top edge and 6.48 um apart, which the first
global routes showed to be needed, and at least 12 um stay free to their east
for the supply straps.

All signal pins of the partition are on its east (spine-facing) edge, on M4.
The lane pins take the band from 56% to 98% of the height, the descriptor,
configuration, clock, reset and scan pins 31% to 55%, and the result pins 2% to
30%. That edge carries 434 pins on 172 um (175.5 um at 16 lanes), or one pin
in about eight M4 tracks.

Top floorplan
~~~~~~~~~~~~~

The four partitions sit in two columns on either side of the spine. P0 is
north-west, P1 north-east, P2 south-west and P3 south-east. The west column is
placed R0 and the east column MY. Each partition then has its pins on the
spine-facing edge, with lane pins to the north and result pins to the south.
No bus feeds through a partition.

The outline follows from the partition's die, a plain channel of 8.64 um
between the partitions of a column and the aspect ratio of 1.3:1, so the spine
gets what the two columns leave.

.. list-table:: Top outline at both lane counts (``make floorplan-top`` and ``make floorplan-top16``)
   :header-rows: 1

   * - quantity
     - arithmetic at 8 lanes
     - 8 lanes
     - arithmetic at 16 lanes
     - 16 lanes
   * - core height
     - 2 x 174.42 + 8.64
     - 357.48 um
     - 2 x 178.20 + 8.64
     - 365.04 um
   * - core width at 1.3:1
     - 357.48 / 1.3, on the site grid
     - 275.022 um
     - 365.04 / 1.3, on the site grid
     - 280.800 um
   * - spine width
     - 275.022 - 2 x 109.728
     - 55.566 um
     - 280.800 - 2 x 111.888
     - 57.024 um
   * - die
     - core and a 1.08 um margin on each side
     - 277.182 x 359.640 um
     - core and a 1.08 um margin on each side
     - 282.960 x 367.200 um
   * - die area
     -
     - 99,685.7 um\ :sup:`2`
     -
     - 103,902.9 um\ :sup:`2`
   * - top cells from synthesis and their scan growth
     - 2,699.8 + 518.0
     - about 3,218 um\ :sup:`2`
     - 2,700.4 + 518.0
     - about 3,218 um\ :sup:`2`
   * - spine utilization from synthesis
     - 3,218 / (55.566 x 357.48)
     - 16%
     - 3,218 / (57.024 x 365.04)
     - 15%
   * - vertical tracks in the spine on M3, M5 and M7
     - 55.566 x (1 / 0.036 + 1 / 0.048 + 1 / 0.064)
     - about 3,570
     - 57.024 x (1 / 0.036 + 1 / 0.048 + 1 / 0.064)
     - about 3,660

The north pair is asked for one M4 track below the core's top edge, because
the placement of a partition snaps to the tracks of its pins, so the channel
comes out at 8.6 um, under the 10 um allowed. The aspect ratio, not the cell
area, sets the spine width, and the top's cells fill only about a sixth of it.
The buses that cross the middle of the spine (two lanes of 145 wires to the
south pair, two result buses of 132 wires from the north pair, and the
descriptor and configuration buses of the south pair) come to about 830 wires,
under a quarter of its vertical tracks.

Top outline at 16 lanes
^^^^^^^^^^^^^^^^^^^^^^^

The derivative's top follows the same rule from the 16-lane partition's die of
111.888 x 178.200 um. Its core is two partition dies and the same 8.64 um
channel tall, its width follows from 1.3:1 on the site grid, and the spine
gets what the two wider columns leave. The table above gives the arithmetic:
the die grows to 282.960 x 367.200 um (103,902.9 um\ :sup:`2`, 4.2% above the
8-lane top), and the spine widens by 1.46 um to 57.024 um. The top's own
logic does not depend on the lane count, so its cells and the spine's
utilization stay as they were.

The derivative's outline goals are at most 20,300 um\ :sup:`2` for the
partition and 105,900 um\ :sup:`2` for the top, from these outlines with room
for rounding to the site and row grid. In the release run of 1.3 both levels
came out at the outlines above, 19,938.4 and 103,902.9 um\ :sup:`2`, and
passed their goals (``part16_signoff_5``, ``top16_signoff_6``).

Rows exist only in the spine, 53.4 um wide between 1.08 um halos. The rows
beside and between the partitions are removed, because no cell belongs in a
plain channel. The spine is a placement region along its whole length, divided
into fifteen exclusive regions that take the registers of each unit by
instance name. The combinational cells and the repair buffers belong to no
region and follow their registers.

.. list-table:: Spine regions
   :header-rows: 1

   * - region
     - registers
     - box
   * - ``lane_0`` to ``lane_3``
     - the station's lane registers and lane credit, 146 each
     - a 16 um band along the partition's pin edge, from 55% of its height to
       its top
   * - ``descriptor_0`` to ``descriptor_3``
     - the station's descriptor and slot-free registers, 112 each
     - the same band, 31% to 55%
   * - ``result_0`` to ``result_3``
     - the station's result registers and the partition's merger queue, 934
       each
     - the same band, south 31%
   * - ``north``
     - ingress, router and dispatcher, 1,825
     - middle strip, top 100 um
   * - ``apb``
     - APB block with the core copy of the configuration, 122
     - middle strip, 30 um at mid-height
   * - ``south``
     - the rest of the merger (ASSIGN queue, arbiter, skid and south port
       registers), 445
     - middle strip, bottom 40 um

Each partition's merger queue therefore stands beside its result pins with
its station, and the arbiter, the ASSIGN queue and the south port register
stand at the south end. The long wire of the result path runs from the queue
heads of P0 and P1 through the arbiter to the south port register.

The 585 north fabric pins and ``core_clk`` and ``core_rst_n`` sit over the
spine on the north edge, the APB pins in the last 9 um of it toward the east,
and ``scan_in`` in the first 3 um toward the west, next to P0, where the chains
start. The gather pins sit under the spine on the south edge, with
``scan_en`` and ``scan_out`` in the last 9 um toward the east. The top pins are
on M5 and M7, at least two tracks apart on each layer. The die has a margin of
1.08 um around the core, which puts it at 277.182 x 359.640 um at 8 lanes in
releases 1.1 and 1.2 (99,686 um\ :sup:`2`, within the 100,600 um\ :sup:`2` of
the outline), and at 282.960 x 367.200 um at 16 (103,903 um\ :sup:`2`, within
the derivative's goal of 105,900 um\ :sup:`2`).

The top's clock tree starts at ``core_clk`` on the north edge and runs down the
spine. Its leaves serve the north port registers and the router at the north
end, each partition's station bands beside its pins, the APB block at
mid-height, and the merger queues and the south port registers at the south
end, and each partition's ``core_clk`` pin is a sink of its own. The tree is
balanced on the partition's insertion delay from its timing view (235 ps at
SS), so a partition's registers see the clock when the top's do. A leaf drives
at most 16 registers within 20 um, about a third of the spine's width, and the
tree aims at 48 ps of slew at SS and keeps its skew within 30 ps. The
placement regions that hold the registers in their bands are removed before the
tree is built, because the tree builder keeps its buffers out of every region.
In the release run of 1.3 the worst clock slew at TT is 27.3 ps at 8 lanes
and 27.5 ps at 16, and the port registers lie within 11.4 ps and 11.2 ps of
their mean arrival (``top_signoff_11``, ``top16_signoff_6``).

Layers, power and cell mix
--------------------------

The partition routes signals on M2 to M5. Its grid has rails on M1 and M2 and
M5 straps 0.12 um wide on a 5.4 um pitch, which are also its supply pins. The
rails reach the straps by stacked vias, and the grid has no M4 straps, because
they took the rails' vias. The SRAMs bring their supplies out as M4 bars,
which the M5 straps cross and join.

The top routes signals on M2 to M7 and uses M8 and M9 for power only. In the
spine its grid has rails, M5 and M6 straps on a 5.4 um pitch and M7 straps on a
10.8 um pitch, which leave the buses their tracks. The partitions route up to
M5 only, so over each partition the top has a dense grid of its own: M7 straps
of 0.544 um (the widest the layer allows) every 1.35 um for each rail, and M6
straps of 0.288 um with 0.096 um between them, as in the spine, so that a VSS
and a VDD strap repeat every 0.768 um (twelve M6 tracks). They cross the
partition's M5 supply pins with a via array at every crossing. Each strap is
centred on an M6 track of the die, and the first VSS strap is the lowest one
wholly above the lower end of the partition's supply pins, so each partition
has a grid of its own. M8 and M9 straps of 1.4 and 1.5 um, near
the layers' 2 um limit, alternate between the rails every 2.5 um over the whole
core, so that one M9 strap of each rail runs under every column of bumps. The
bumps stand on a 50 um grid for each rail, VDD over x = 9.76 um and VSS 22.4 um
east of it, which is the chip's assumption. The via arrays between M6 and M7
and between M8 and M9 use a wider cut pitch than the stock ones, which broke
the cut spacing rules.

Static IR drop is shared between the levels, because their drops add. The
partition gets 1% and the top 2% of the 3% per rail, using 4 mW for each
256x128, 2 mW for each 256x64 and 1.5 mW for each 128x64 macro, which is
15 mW of macro power in each partition and 60 mW at the top. The top gets the
larger share because it carries the current of all four partitions from the
bumps. Cell power comes from the activity of the ``workload`` run. In the
release run of 1.3 the 8-lane partition drops 0.47% on VDD and 0.48% on VSS
from ideal supplies at its pins, and its top 1.18% and 1.09% from the bumps to
the partitions' pins (``part_signoff_9``, ``top_signoff_11``), as in 1.2, so the two
levels add to 1.65% and 1.57% against the 3% of each rail. The top's analysis draws each partition's
current at the middle of each of its supply pins, and the worst VDD point of
the top lies on that line. The M6 grid is placed from the tracks and pins, not
from that line, and in release 1.0, whose straps stood 0.2 um either side of
it, VDD read 0.99%.

At 16 lanes the distance engine scores a candidate in half the cycles, so it
switches about twice as often per unit of time, and the partition's power and
IR drop rise. The partition keeps its 1% share, and the plan's estimate of its
drop at 16 lanes was about 0.7%. Measured in the same release run, the 16-lane
partition draws 48.7 mW against 46.1 mW and drops 0.47% on VDD and 0.57% on
VSS, and its top 0.91% and 1.38%, so the levels add to 1.38% and 1.94%
(``part16_signoff_5``, ``top16_signoff_6``).

SLVT cells are at most 35% of the cells at each level. RVT is the default, and
the repair uses SLVT on the paths that need it. In the release run of 1.3 the
share is 2.4% in the partition and 2.7% at the top at 8 lanes, and 2.6% and
1.9% at 16 (``own_checks_8``, ``own_checks16_4``); in 1.2 it was 2.4% and 0.7%,
and 2.4% and 0.8%. The partitions' rise is the ECO stage's swaps (19 and 90
cells); the tops' rise comes with their new synthesis and layout, since the 8-lane
top's stage swapped none and the 16-lane top's six. Leakage at TT is 0.79 mW
a partition at either lane count.

Scan
----

All flops are scanned except the synchronizer stages. The flops are swapped
for scan flops after the floorplan, so the outline counts their area, and the
chains are stitched by location after global placement. The partition has
eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced within the
partition. At the top, the RTL joins the chains of the four partitions in
order, from each ``scan_in`` pin through P0, P1, P2 and P3 to the
``scan_out`` pin. The top's own flops go between P3 and ``scan_out``, so that
every partition pin keeps the connection that the RTL gives it and only the
``scan_out`` pins change. Each top chain takes the core-domain flops of one
column of the spine (878 in ``top_signoff_6``), climbs the column on every
second flop and comes back down on the others, so that it ends near the scan
pins on the south edge. The 82 APB-domain flops end chain 7, behind a lockup
latch on ``core_clk``, because all eight scan ports already carry a core chain.
A BUFx4 beside each partition's ``scan_out`` pin drives the chain net across
the spine. The clock gates are instances of the clock gate wrapper and take
``scan_en`` on their test enable, so that shift reaches all flops. In the RTL
``scan_out`` is tied low. The top chains are stitched before the
timing-driven placement, so that it buffers the new nets, and the buffers at
the partition pins are added after it, since that placement removes buffers.

``scan_en`` enters at the south edge and reaches every scan flop of the spine
and the four partitions, whose own ``scan_en`` trees take about 430 ps of the
cycle behind their pins. The flow's constraints of the top therefore check its
setup over ten core cycles and keep the single-cycle hold check. This is
correct because ``scan_en`` changes only between shift and capture, and shift
runs at 10 ns. The exception is used only to guide the layout. No sign-off
mode contains it, because ``func`` holds ``scan_en`` at 0 and ``shift`` holds it
at 1 by case analysis.

Partition port budgets
----------------------

The lane, descriptor, slot-free and result ports are driven or sampled by
registers of the station beside the partition's pins, and the partition puts
a register right behind each input and in front of each output. A path across
the partition edge therefore has one short wire and a whole cycle of
1,000 - 30 = 970 ps. The ``cfg_*`` inputs have no station. They come from the
core copy of the configuration at mid-height of the spine, at most about
120 um away, and change only in a configuration transfer.

Each side of an edge must meet its own share alone, at all four placements, so
that the partition can be timed again against its constraints and the top
placed again without a path that no signed-off run covers. The shares count
from the mean clock arrival at the partition's registers once the clock tree
is built, and they are held in one table, the partition's budget table in the
constraints folder. The partition's constraints read it, and so does the top's
port budget check (``make port-budgets``), so the two cannot drift apart. The
table below is generated from it.

The same table serves both lane counts. The lane count changes only the
distance engine, deep inside the partition, while the pins, their bands, the
registers behind each input and in front of each output, and the top's
stations stay as they are. The derivative's port budget check found no path
beyond its share at any placement in either mode, at its first full pass
(``own_checks16_1``) and in the release runs of 1.2 and 1.3
(``own_checks16_2``, ``own_checks16_4``), so the derivative has no table of
its own. The smallest margins in the release run of 1.3 were, at 8 lanes,
20.4 ps left of the top's share on P0's configuration inputs at SS and 17.2 ps
of hold on the partition's side of P0's scan inputs; at 16 lanes 24.5 ps on
the same inputs and 8.1 ps of hold on the partition's side of P2's scan
outputs. In 1.2 the top's share of the lane inputs was the tightest setup
figure (14.2 ps at 16 lanes, 29.5 ps at 8); the cause of that difference
between the builds was not traced.

For setup, the top's share is the input or output delay of the partition's
constraints, and the partition keeps the rest of the 970 ps. The first split
gave each side 450 ps, the share that the north edge gives the fabric. The
measured paths of release 1.0 (``own_checks_3``) showed the top's side of the
north pair's lane and configuration inputs at 470 to 485 ps, while the
partition's side of the same pins used under 270 ps of its 520 ps. We moved the
split rather than the top's stations. The partition's side has about 250 ps to
spare on those pins, so the new split costs only a constraint change, while
pulling the stations toward the pins would need placement fences in the spine
and would take the slack from the router-to-station paths instead.

For hold, each side is timed alone and pays the 8 ps of uncertainty. The top
guarantees nothing at the partition's inputs (a minimum of 0), because both
sides meet hold there with over 25 ps to spare. The outputs are different. The
top's stations and credit registers are clocked up to 70 ps after the
partition's mean arrival at FF, so the top's side needed up to 57 ps of
clock-to-pin delay from the partition. The partition therefore guarantees a
clock-to-pin delay of at least 80 ps on every record and credit output,
written in its constraints as a minimum output delay of -80 ps (-105 ps at
8 lanes, see Power recovery at 8 lanes), and the top's
check takes 80 ps as the earliest arrival at its side. The partition's flow
adds the hold delay on its side of the pins, where it costs setup that the
output's 570 ps share has to spare.

The scan pins switch only in shift, which runs at 10 ns, so their budget is
drawn from the shift period in the ``shift`` constraints. In ``func``,
``scan_en`` is held low, and the scan pins keep the functional figures, so that
layout checks the shift paths at the functional clock, where their hold is
repaired. The top's check does not judge them in ``func``.

.. include:: port_budget_table.rst

``cfg_partition`` is tied at each instance and is constant at the top, but it
is constrained like the other inputs in the partition, so that no endpoint is
left unconstrained. ``core_rst_n`` is asynchronous, and is bounded at one core
cycle (1,000 ps) to the reset synchronizer in every mode, with no hold check.

Post-route ECO stage
--------------------

Before tape-out a block's last timing repairs are made on its routed database,
so that a repair disturbs only the cells and nets that it touches. Each level's
flow therefore runs a post-route ECO stage after detailed routing and before
fill: detailed routing writes ``5_2_route.odb``, the stage writes
``5_2_eco.odb`` (``make eco-part``, ``make eco-top`` and their 16-lane twins),
and fill is laid after it (``make fill-part``, ``make fill-top``), as the flow's
own fill step lays it. The final database, GDS, views and sign-off follow from
there. The stage is written in ``scripts/eco.py`` (the passes),
``scripts/eco_timing.tcl`` (timing) and ``scripts/eco_edit.tcl`` (the edits),
and each level's settings are in its ``flow`` folder's ``eco.mk``.

**Timing.** Each pass writes the layout's DEF, extracts it as the sign-off
does (OpenROAD's extraction with the kit's rules, the platform's via
resistance, one model for every corner), and times SS setup and FF hold in
``func`` and ``shift``, one corner and mode a session, with the sign-off's
libraries (the sequential libraries without the clock gate's condition that
would leave registers untimed) and the sign-off's mode constraints. The router's
own timer read the partition 8 to 16 ps worse than the sign-off on hold
(``own_checks_1``), so it chooses nothing; its figures appear in the stage's
log only. On the unchanged routed partition the stage's timing gave the
sign-off's worst setup and hold slacks to 0.1 ps (+29.7 ps and +9.0 ps against
``part_signoff_7``), and its run records compare it with each level's sign-off
on the same layout.

**Repairs.** Hold comes first. Every endpoint whose hold slack at FF is below
the hold target, in either mode, gets one hold buffer in front of its pin,
worst endpoint first, unless its setup slack at SS, less what the buffer costs
there, would fall below the setup goal. Then setup: every cell on the worst path
to an endpoint below the setup target becomes the SLVT cell of the same
footprint and pins, while the SLVT share stays within 35%. No other repair runs,
so nothing is buffered against crosstalk and no cell is sized by the router.
The router places each new cell in a free site beside its pin with every other
cell held in place, routes only the nets whose pins changed, and reports the
overflow and violations of that route; the stage then checks that no cell that
it did not add or change has moved. A pass's log lists every changed instance
and net (``changes.tsv`` in the stage's folder).

**Figures.** The hold target is the flow's hold repair margin,
``HOLD_SLACK_MARGIN`` of 20 ps, which the flow's own repair after the tree
already aims at: it covers the 4 to 6 ps by which hold inside a block reads
worse in flat timing than alone, and the up to 7.3 ps by which the hand-off
SDC's reference pin reads a port path apart from the sign-off at FF, with room
left. The setup target, which is also the goal below which no hold buffer may
take an endpoint, is release 1.0's partition margin of +37.8 ps rounded up to
40 ps, at both levels: the top's own margins were at or above it in release
1.2 but for one input path (+33.9 ps at 8 lanes). The hold buffer is the
slowest plain buffer the flow may use, ``BUFx2_ASAP7_75t_R`` (the delay cells
are barred by the platform): at FF it adds 13 to 15 ps at a light load, so an
endpoint at 0 ps needs two passes, and at SS it costs up to 30 ps, which is
what a buffered endpoint's setup must have to spare above the goal. A pass adds
at most 250 cells and swaps at most 100, about 1% of the cells of a level: the
routed levels of release 1.2 had 113 to 164 endpoints below the hold target,
and the top's repair on global-route parasitics once buffered 54,621 nets into
1.26 million tracks of overflow (``top_route_1``). The stage runs at most four
passes: one for most endpoints, one for those that a single buffer leaves
short, one for what the first two uncover, and one in reserve.

**Stopping and failing.** The stage stops when a pass finds nothing that it may
change, when a pass improves nothing (fewer endpoints below their targets, or
less shortfall), or after the fourth pass, and keeps the best timed state. It
fails on any router violation after a pass and on any gcell edge left with no
free track. The flow's own global route ends with a few tracks over the
adjusted capacity, the share of each layer held back for detailed routing (10
tracks in the 8-lane partition's final congestion report, 0 to 3 at the other
levels, all with free tracks, in ``release_4``), so an edge
over the adjusted capacity with tracks still free is reported, not failed; the
detailed route that follows must end clean. The stage also fails when a step
fails or its output cannot be read (a timing table cut short, a missing
routing result); ``make own-checks-faults`` shows these failures on faulty
inputs.

**Power recovery.** At the 8-lane levels the stage ends with a power recovery
pass on the state that it keeps. It comes after the repairs, because a cell
downsized before them could be swapped back by the stage's setup repair. Its
candidates are combinational cells and layout buffers, never a register, clock
gate, macro, tie or physical cell, nor a cell with a pin on a clock network.
A candidate takes one drive step down in its family (same pins, no wider, not
barred by the flow) and then Vt steps from SLVT through LVT to RVT, one step
for every 130 ps of SS setup slack above the 40 ps target. It is left alone
when it or a cell that drives it has less than 40 ps of hold slack at FF. The
margins are wide because the steps on one path add up, and because a smaller
buffer can lose hold where the larger one met it (``eco_recovery_1``). The
router makes the edits and reroutes the nets of each changed cell, and the
layout is timed again. Edited cells on or driving an endpoint that lost its
target, or driving a pin newly over its slew or capacitance limit, are
restored, and the rest are made again on the state before the pass, for up to
four rounds. A hold loss with no edited cell on it comes from a neighbour's
new route, so that endpoint gets a hold buffer as in the repair passes. The
pass keeps its result only when every endpoint that met its target before
still meets it, no pin is newly over a limit and the route is clean.
Otherwise the stage ends on the state before the pass. Vt raises recover
leakage alone and are reported apart. The 16-lane levels and the grade run
without the pass (``PART_ECO_RECOVER`` and ``TOP_ECO_RECOVER`` in the levels'
``eco.mk``). On the partition it downsized 978 cells and raised 180 and kept
+40.7 ps of setup, but saved only 0.009 mW at TT: the edited cells drew
0.43 mW in all, and most of it is the switching of the nets that they drive.

**North inputs.** The top's north input registers sit 90 to 100 um below their
pins. Release 1.2 repaired their hold in layout against a least input delay
20 ps earlier than the budget's, because the flow's only hold repair ran on
placement parasitics (``top_hold_1``). The ECO stage times them on the routed
layout with the sign-off's parasitics and repairs them to the 20 ps target, so
the layout constraints now keep the budget's 0 ps. ``make port-hold`` reports
their routed hold against the 20 ps margin and fails below it, and ``make
signoff`` runs it.

**Hierarchy.** A partition ECO must not rebuild the top. The top's synthesis
reads the placed partition's slow view, which the partition's ECO stage does
not change (CI synthesizes the top with the same view), and the top's
floorplan and netlist import read the partition's abstract by its content.
The abstract covers each routing layer that the partition uses, so an ECO that
moves no pin leaves it as it was (the LEF written before and after the 8-lane
partition's stage is the same file). The top's ECO stage and its sign-off read
the partition's latest Liberty and abstract, so a partition ECO costs the top
its ECO stage, fill, final database and sign-off, not a new netlist or layout
(run record ``hierarchy_eco_1``). Release 1.3's top netlist differs from 1.2's
because its synthesis now reads the placed view, not the routed one.

**Spare cells.** None are added. The requirements ask that every cell serve
the function, and spare flops with a tied clock would be registers with no
clock (design review E1). A later functional fix is made as a functional ECO on
the routed database, with new cells in free sites placed and routed by the
same stage's steps.

Faster speed grade: 16 lanes at 1.1 GHz
---------------------------------------

The chip's faster grade runs the core clock at 1.1 GHz, a core period of
909 ps. Its unit is the 16-lane build at that period, in two levels of its own,
``bsu_part16_1100`` and ``bsu_top16_1100``, with their own build, hand-off and
sign-off folders (``build/bsu_part16_1100``, ``build/handoff/bsu_part16_1100``
and so on) and the limits of the specification for this grade. Every other
requirement holds unchanged: the APB clock and scan shift at 100 MHz, the
uncertainty, corners and derates, the north and south port delays in ps, APB
4 ns, every cycle count of the interface, the layers, the IR drop shares, the
SLVT share, the starting utilization and the throughput.

**The setting.** The core period is the grade's one setting, as the define
``BSU_DIST_LANES`` is the lane build's. It is the ``core_clk`` period of the
level's design description: ``designs/bsu_part16_1100.json`` and
``designs/bsu_top16_1100.json`` are the 16-lane descriptions at 0.909 ns,
written by ``scripts/grade_design.py`` (``make grade-designs``; CI fails when
they differ from what it would write). ``constraints/bsu_period.tcl`` reads the
period from the description that ``BSU_DESIGN`` names, which the build exports
and each sign-off mode sets, and every mode SDC takes its clock period and its
one-cycle bounds (the raw resets and the APB crossings) from it. ``make
X16-1100`` runs ``make X`` with ``VARIANT=16 GRADE=1100``; ``scripts/lanes.py
--period`` fails when the partition's and the top's periods disagree. Nothing
else is copied: the RTL, flow scripts, own checks and sign-off settings are the
16-lane build's.

**Released levels unchanged.** With the period read from the descriptions, the
four released levels' synthesized netlists and written mode SDCs (func and
shift, as the hand-off script writes them from the final database) are
byte-identical to release 1.3's build (``scripts/released_unchanged.sh``, run
record ``grade_trial_1``). This is the check of review rows S1 and S4 for the
released levels.

**What the grade shares.** The grade keeps ``bsu_part16``'s and
``bsu_top16``'s outlines, pins, partition placements and bumps, taken
explicitly: ``flow/bsu_part/tile16.mk`` and ``flow/bsu_top/tile16.mk`` hold the
16-lane floorplans' die and core as release 1.3 built them, the grade's
floorplans take them with ``--tile`` instead of sizing a core, and the top's
sign-off includes ``signoff/bsu_top16.bumps.toml``. ``flow/bsu_part/pins16.tcl``
and ``flow/bsu_top/pins16.tcl`` are the 16-lane levels' pin placements as the
flow's I/O placement step wrote them in release 1.3; the grade's flow places its
pins from them (``FOOTPRINT_TCL``) and runs no I/O placement of its own. The
first full pass of the grade had placed its own pins in the same bands, in
another order, which ``make dropin16-1100`` caught at 411 of the partition's
436 pins and 730 of the top's 822 (``grade_trial_1``). The blockages and
partition placements follow from the same outline by the same scripts.
``make check-tile16-1100`` compares the tile and pin files with the 16-lane
build's floorplans and pin placements, and ``make dropin16-1100`` compares the grade's routed partition
abstract with ``bsu_part16``'s (outline and every pin's layer and shapes) and
the grade's routed top with ``bsu_top16``'s (die, pins and partition
placements); both fail on any difference (review row S2). The module and cell
names stay ``bsu_part`` and ``bsu_top``, so the grade's views are used only as
one set from its hand-off folder, whose ``MANIFEST`` records the lane count and
the period (Wadena-BSU integration, Choosing a build).

**Fitting the tile.** The floorplan step fails when the grade's synthesized
netlist, with its flops counted as scan flops and its macros, fills the 16-lane
core above 54%. Synthesized at 909 ps with the 16-lane settings it filled
54.16% (cell area 5,068 um\ :sup:`2` against 5,007.5 at 1.0 GHz), so the grade
is synthesized at ``high`` effort with SLVT priced at 0.05 in place of 0.2
(``tools/tools.mk``): threshold in place of area, since the Vt flavours share
footprints. Its netlist fills 53.75% (4,989 um\ :sup:`2`), with 867 SLVT cells
of 31,493; the 1.0 GHz levels keep the defaults. At the default effort with
SLVT at 0.1 or 0.05 it filled 54.29% and 54.06%, and at ``high`` with 0.2,
53.88% with 55 ps of estimated slack missing.

**Port budgets at 909 ps.** The budget table is keyed by level: a level with a
table named after it reads that one (``constraints/bsu_part16_1100.budgets.tsv``),
the 1.0 GHz levels read ``constraints/bsu_part.budgets.tsv``, whose rows are
unchanged. Likewise the sign-off bounds on the partition's port constraints
moved from the shared settings into ``signoff/bsu_part.ports.toml`` (1.0 GHz)
and ``signoff/bsu_part16_1100.ports.toml``. At 909 ps 879 ps remain after
uncertainty. The lane inputs, whose two sides took 471 and 268 ps, are split
evenly again: the top 540 ps and the partition 339 ps (from 550 and 420). The
descriptor, credit and configuration inputs keep the top's 450, 450 and 560 ps,
which leave both sides at least 75 ps over their measured needs, and the outputs
keep the top's 400 and 450 ps and the 80 ps clock-to-pin guarantee, so the
partition keeps 479 and 429 ps. The north input of 450 ps and south output of
500 ps are the fabric's, fixed in time, so the top's own budgets shrink by the
91 ps.

**Classes and fixes.** The run record ``grade_trial_1`` gives the worst paths by
class at placement, after routing and after the ECO stage. At placement (ideal
clocks) the partition missed by 29 ps on the distance tree's adder levels
(``u_dist.tree``) and by 22 ps on the result port's output budget; the flow's
repair after the tree and its routing closed both. In the pass with the 16-lane
pins the routed partition had +34.1 ps before the ECO stage (``bsu_part16`` at
1.0 GHz: +29.3 ps), since the netlist synthesized at 909 ps with more SLVT is
faster. By class after routing: distance tree +34.1 ps, abort loop (the
accumulator compare into the read sequencer's candidate and chunk registers)
+116.6 ps, accumulator +71.9 ps, beam insert and the threshold's fan-out into
the entries' clock gate enables +48.8 ps, visited filter +46.9 ps. The top
routed at +20.7 ps: the merger's port data +20.7 ps, the scan inputs of
partition 0 at the functional clock +26.6 ps, the dispatcher +28.9 ps,
``n_valid`` into the north lane clock gate enables +60.8 ps (the plan had
expected about -9 ps; with the 16-lane pin order the north registers sit
where the 16-lane top has them), the spine stations +220 ps. The ECO stage
took the partition to +42.0 / +20.0 ps and the top to +26.6 / +19.8 ps, where
the scan inputs of partition 0 stayed below its 40 ps target (in the
functional mode their flops never take scan data, but sign-off times them).
No RTL change was needed, so none was made, and every cycle count is the
16-lane build's (review row G1).

**ECO targets.** The partition keeps its 40 ps setup target and goal and its
20 ps hold target: routed at 909 ps it already had +43.8 ps. The top takes
the partition's 40 ps in place of the 16-lane top's 80 ps, whose margin the
grade's shorter cycle does not have.

**Power.** The IR analysis takes the macro powers scaled by 1.1 (4.4, 2.2 and
1.65 mW), from the grade's locked limits. The SLVT share, leakage and hold
repair are reported against the 16-lane build in the run record.

Power recovery at 8 lanes
-------------------------

Since release 1.5 the 8-lane build recovers power by synthesis and layout,
with the ports, outlines, pins, placements and bumps of release 1.4. Every
setting that recovers power is selected by level, as the grade's period is, so
the 16-lane levels do not take it. The floor
that power recovery may not go below is the ECO stage's target: +40 ps setup
and +20 ps hold at the four 1.0 GHz levels, and the grade's 1.4 sign-off
figures (+42.0 and +20.0 ps in the partition, +26.6 and +19.8 ps at the top).

**Where the power goes.** The sign-off's power check gives each instance's
power, and ``make power-breakdown`` sums it by cell class and unit
(``power_breakdown_1``). In release 1.4 the partition draws 46.1 mW at TT on
``workload``: 15 mW of fixed macro power, 22.4 mW of the macros' own Liberty
power (each SRAM clock pin draws 2.69 mW at 1.0 GHz whether the macro is used
or not) and 8.74 mW in standard cells. Of the cells' power, free-running
registers take 47%, the clock tree 27%, combinational cells and repair
buffers 19%, and the 3,693 hold buffers on scan links 0.4%. The top's own
cells draw 8.3 mW, of which free-running registers take 38% and the clock
tree and repair buffers 23% and 21%. Leakage of the cells is 0.02 mW at TT.

**Fixes by class.** The expected savings come from the breakdown, the
measured ones from the development builds of ``power_recovery_1`` (partition,
TT, ``workload``).

================================  ==================================  ===============  =================
class                             fix in this release                 expected         measured
================================  ==================================  ===============  =================
free registers with an enable     library clock gates (``ICGx4``)     1.9 mW a         2.07 mW a
                                  inserted by synthesis, test enable  partition,       partition,
                                  on ``scan_en``, placed at the       0.15 mW at the   0.16 mW at the
                                  centroid of their registers         top              top
hold buffers on scan links        none                                under 0.04 mW    none made
combinational and repair cells    downsizing in the ECO stage's       under 0.15 mW    0.004 mW
                                  last pass
cell leakage                      Vt raises in the same pass          under 0.01 mW    under 0.001 mW
================================  ==================================  ===============  =================

In the release build (``release_9``, ``make leakage``) the partition's cell
leakage is 0.023 mW at TT and 0.193 mW at SS 100 C, against 0.018 and
0.160 mW in 1.4: its SLVT share is 3.4% (2.4% in 1.4), from repairs after the
development runs above that were not traced cell by cell. It is 0.05% of the
partition's power.

A gated register draws 0.08 uW against 1.30 uW free-running. Synthesis gates
1,427 of the partition's 3,166 free registers (most of the slot table) and 134
of the top's 2,420. The rest load every cycle: the distance pipeline (1.58 mW)
and the top's router, ingress and stations (about 3 mW). So the targets of
41.5 mW a partition and 173.4 mW at the top are out of reach without RTL
changes, which this release does not make: gating the distance engine's and
the spine's pipeline registers with their valid bits, and each SRAM's clock
with its enable in the wrappers (up to 21.5 mW a partition, by access rate).

**The clock tree is not a lever.** The partition's tree already aims at 60 ps
of slew at SS, and a sparser one raises insertion and skew, and with them hold
buffers and the top's mean clock arrival. The partition's SS insertion stays
within 5 ps of release 1.4's and its skew within 1.4's after the tree stage,
and the top's mean arrival within 10 ps of 1.4's.

The gates themselves move the trees. The tree builder balances gated against
free branches in whole BUFx12 stages, and with about 1,400 registers behind
small gates the partition's tree has 40.7 ps of skew and 5.5 ps more
insertion after its stage, against 17.8 ps and 270.4 ps in 1.4, whatever leaf
and skew settings were tried (``power_recovery_1``). ``make check-part-tree``
therefore fails, a listed miss; at sign-off the port-register skew is 18.8 ps
against the 30 ps limit, and the extra hold buffers on scan links draw
0.008 mW.

The top's mean clock arrival, which ``make clock-arrivals`` bounds to 10 ps
of release 1.4's at every top, is set by the partitions. Each partition's
clock pin is a sink with its timing view's insertion delay (about 310 ps at
SS, as in 1.4), and the tree builder balances the top's registers on it:
their mean arrival is the quickest way from ``core_clk`` to a partition pin
plus that insertion, while the top's own tree reaches its registers by
464 ps (``clock_arrival_3``). In 1.4 the builder's own root cell (BUFx8)
reached the pins through four buffers. On the 8-lane netlist of 1.5 the same
root cell reached them through six, 22 ps later, so the mean came out
+12.2 ps routed (``port_fix_1``), and it had moved between +8.3 and +30.9 ps
on earlier builds as the placement changed (``top_root_1``,
``top_ungated_1``, and ``release_7`` with a root delay buffer chosen on a
top placed against stale partition views). Both tops therefore set their
root cell, BUFx12f, and a root delay (``flow/bsu_top/cts.mk``), chosen at the
tree stage and checked routed on the top placed from the current RTL: two
BUFx2 at 8 lanes, for a routed mean of 550.4 ps (1.4: 550.5 ps), and one at
16 lanes, for 469.8 ps (1.4: 476.1 ps), in ``release_9``. On that placement
the builder's own root cell had left the 8-lane mean 24.2 ps early with one
root delay buffer, and the 16-lane mean 74.2 ps late behind a BUFx4 root. The
grade keeps the builder's choice. The settings hold the root, not the depth
of the way to the pins, which follows from the placement, so ``make
clock-arrivals`` at every build stays the bar.

**Port budgets with the gated tree.** The first release attempt
(``release_7``) found 12 port budget findings at 8 lanes, which the
development runs had not run. Two causes, two fixes:

* The top's ECO recovery pass downsized 2,076 cells for 29 um2, among them
  the drivers of the configuration pins, whose top side then took 633 ps of
  its 560 ps share. The pass sees the top's own timing (+124 ps to the
  partition's register), not the budgets, and saved no power that the
  sign-off's figure shows, so no top runs it.
* The partition's constraints count from the register nearest the mean
  at every corner, and with the gated tree that register lies about 21 ps
  before the mean at FF, while every output's guarantee is judged from the
  mean. The 8-lane partition therefore holds every output group (record,
  credit and scan) 25 ps beyond its guarantee (``constraints/bsu_part.sdc``),
  so that its repair keeps each guarantee from the mean. The partition's own
  sign-off and its hand-off SDC then hold the contract, and ``make
  port-budgets`` judges it from the mean at every build.

Both are consequences of the gated trees that the plan's tree bounds were
written to prevent; with the tree check a listed miss, ``make port-budgets``
at every build is the bar that guards the contract between the levels.

**The grade's clock arrival.** The grade's mean arrival is 81.6 ps after
the 16-lane reference in ``release_9`` (557.7 against 476.1 ps). Building its partition's tree against the 16-lane period and
its top's trunk from ``bsu_top16``'s root cell brought it to +3.5 ps after the
tree stage on release 1.4's top placement, but a build from an empty folder
places the top anew, and there it came to +16.5 ps routed with the top's
setup at +22.6 ps, under the grade's floor of +26.6 ps (``clock_arrival_2``).
The floor binds, so the grade keeps the builder's trees, its mean stays a
listed miss of the bar, and a chip taking the grade must rebalance its fabric
stations (Wadena-BSU integration, The faster speed grade at 1.1 GHz).

Verification
------------

The reference model implements Wadena-BSU interface, Search rules, and the
self-checking testbench compares each ASSIGN, HOP sequence and RESULT with it.
All twelve runs pass on the RTL.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it does
   * - ``workload``
     - full hops in which every candidate is inserted, so none is skipped or
       aborted. It prints the cycles a candidate in the steady window, the
       lanes the design was built with and the lane words of a query start,
       and gives the activity for power. It also checks that each GRANT leads
       the next record of its bank's query by at least 17 + L cycles (20 at 8
       lanes, 21 at 16), less the cycles the GRANT waited at the south port,
       so that a bank granted late is caught.
   * - ``short_hops``
     - 120 queries of 16 dimensions with one to three neighbors a hop over
       all slots, random bytes in unused fields, then one long query in every
       slot with the slot choice checked
   * - ``open_backlog``
     - OPENs waiting on all four lanes while all 32 slots are busy. It fails
       unless HOPs still leave during the backlog.
   * - ``bank_switch``
     - queries with full and empty beams on consecutive banks of every
       partition. It fails below eight such switches. A second group sends
       three queries with full 256-dimension beams whose answers come 2,000
       cycles after each HOP, and fails below 16 checked answers. A third
       group fills all 32 slots, most with their vectors held back. Three
       long queries of P0 switch full beams at every bank while the queries
       in P0 slots 4 and 5 end, and two queued OPENs can only take those
       slots. Their beams are spilled to words that must already be cleared,
       so a slot reported free before its spill clear ends gives a wrong HOP
       or RESULT. The run fails unless both land in P0 and finish while the
       long queries still run.
   * - ``slot_reuse``
     - an ASSIGN of a reused slot that leaves ahead of the RESULT that freed
       the slot, reached by construction: the south port is held while one
       OPEN can only land in that slot, and the run fails unless exactly that
       ASSIGN is counted. Then 160 queries that all start at one hub node, so
       that the visited clear of a reused slot lags behind its next query,
       and last ``s_ready`` high in 5% of cycles.
   * - ``core_reset``
     - a core reset in mid-traffic with APB accesses during it, then the same
       queries under new host ids in the same slots
   * - ``edges``
     - the register map, every descriptor limit and refusal (W of 1 and 32,
       k = W, k > W, D of 15, 16, 100, 256 and 257, H of 0, 1 and 255),
       beams that never hold k entries, an entry node equal to the query,
       narrowing steps larger than W, random bytes past D and in unused OPEN
       bits
   * - ``empty_hops``
     - empty lists, lists of visited nodes, repeated ids, ids that collide in
       the hash, then hops that abort every candidate, with the abort bound
       checked
   * - ``contention``
     - ``s_ready`` low for 20 to 60 cycles at a time, full beams with tied
       distances, aborting hops
   * - ``config_writes``
     - four groups, each with its own step and seed written while earlier
       groups run, with ids that collide under the seed of one group only
   * - ``apb_reset``
     - an APB reset in mid-traffic, a seed write after it, and an APB reset
       inside a core reset
   * - ``min_resets``
     - from a random start state, both resets at 40 ns, each alone and
       together, then a core reset and an APB reset in each of eight cycles
       of a configuration transfer

Every run also checks an APB access in the first cycle after each reset, the
time to ready after each core reset, the credit counts (16 a lane, four OPEN
credits), that the unit returns each lane credit within 8 cycles of its word
(its 7 cycles of the loop and the cycle that samples it), and that every word
of a record follows the one before it while ``s_ready`` is high. It checks
that the bits the interface does not list are 0 in every ASSIGN, HOP and GRANT
word, and compares every RESULT entry whole. The locked bench does not check
the RESULT header's unlisted bits (63:32, 67:66, 71, 79:78 and 127:88). The
project's south-port field check, ``tb/bsu_south_fields.sv``, does: ``make
bench-fields`` (in CI) binds it into the gather model of the 8- and 16-lane
benches and runs all twelve runs of each. Its findings count with the bench's
errors, and a run fails if the gather model checks a RESULT whose header the
field check did not see. The sign-off's bench check takes no ``bind``, so the
field check is not part of the sign-off's bench, coverage or mutants. In
``workload`` the fabric model also holds each credit for the whole 10-cycle
loop, and the run fails if a lane word ever waits for one, and an early GRANT
must be answered in the next cycle at least once. An answer of at least
150 words that starts while no other answer of its partition is in flight
must be followed by its query's next HOP or RESULT within its reads and
49 cycles (5 north edges, a 40-cycle pipeline allowance and 4 south edges),
plus any cycles the south port waits. The RTL carries these
assertions, which hold in every run:

* ``bsu_top``: a lane word at the north pins is at its partition's ``l_*``
  pins exactly three edges later, and no word appears there without one, at
  each of the four taps. A partition word reaches the south port register by
  edge 3 when its queue was empty, no other record was leaving and ``s_ready``
  was high, at each tap.
* ``bsu_chunk_store``: an answer word arrives only for a claimed bank with no
  reads left, and never in a cycle that reads that bank.
* ``bsu_lane_in``: a NEIGHBORS or CANDIDATE word names the slot of the bank it
  fills.
* ``bsu_beam``: an insert goes to a set that is computing a bank, owned and
  not loading, and comes before its hop close.
* ``bsu_read_seq``: without an abort, the reads of a candidate are
  consecutive and in chunk and pass order.
* ``bsu_hop_queue`` and ``bsu_result``: the HOP queue never takes a ninth slot,
  and no result credit is returned beyond six.

The four-state check runs ``min_resets`` from an unknown start state and from
three random ones, with no control output unknown after reset, and passes in
CI. The equivalence check proves the placed partition equal to its RTL through
the synthesized netlist (``equiv_part_1``). The floorplan check
(``check_floorplan``) holds the placed partition and top to their outline,
utilization, keep-outs, pin sides, macro orientation, channel widths, scan
chains and routing layers, and the layout check (``check_layout``) looks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies in every mode.

Outside CI, ``make signoff`` and its twin run on the routed levels the scan
shift simulation through every chain, the SLVT share, flat timing of the top
with the four partitions at SS and FF in both modes, the tap latency, the
partition port budgets, the bus plan record, the north inputs' routed hold,
the hand-off views and their timing against the sign-off, and the sign-off
command at every level; each release run's record in ``runs/`` gives what ran
and its figures.

The findings of the plan's review and the tests that cover them are listed in
Wadena-BSU design review.

Build targets
-------------

``build/`` holds every result and is never committed. It is best made a link
to a cache folder, because stages rerun only when the content of their inputs
changes, and a cache copied back from elsewhere gets its results' dates back.
Every target ``X`` of the 8-lane build has a twin ``X16`` for the 16-lane
build (``VARIANT=16``), in ``build/bsu_part16`` and ``build/bsu_top16``, and a
twin ``X16-1100`` for the 16-lane build at 1.1 GHz (``VARIANT=16 GRADE=1100``),
in ``build/bsu_part16_1100`` and ``build/bsu_top16_1100``; ``make
signoff16-1100`` signs off the grade. ``make grade-designs`` writes the grade's
design descriptions, ``make check-tile16-1100`` and ``make dropin16-1100``
compare its tile with the 16-lane build's, and ``make grade-checks-faults`` runs
the grade's own checks on faulty inputs (in CI).

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make ci``
     - the test command: RTL checks of the 8- and 16-lane levels (lock,
       design, bench, coverage, mutants), and for each of the three builds the
       partition through placement with its layout, floorplan and scan checks
       and the top's synthesis, with the early sign-off run of all six levels;
       equivalence of the placed 8-lane partition, the four-state reset check,
       the bench fault, the south-port field check and the port budget table
   * - ``make synth-part``, ``make synth-top``
     - synthesis of a level
   * - ``make place-part``, ``make place-top``
     - floorplan, power grid, scan and placement
   * - ``make cts-part``, ``make route-part``, ``make eco-part``,
       ``make fill-part``, ``make gds-part``, ``make handoff-part``
     - the partition's clock tree, detailed routing, post-route ECO stage,
       fill, GDS, LEF and per-corner Liberty
   * - ``make cts-top``, ``make route-top``, ``make eco-top``,
       ``make fill-top``, ``make gds-top``
     - the same for the top, with the four partitions merged into its GDS
   * - ``make check-part``, ``make check-top``
     - layout checks and the floorplan and scan target check
   * - ``make timing-part``, ``make timing-top``
     - timing of a stage at SS and FF (``PART_STAGE``, ``TOP_STAGE``)
   * - ``make equiv-part``
     - equivalence of the placed partition with its RTL
   * - ``make scan-part``, ``make scan-top``, ``make vt-part``,
       ``make vt-top``, ``make flat-timing``, ``make latency``,
       ``make port-budgets``, ``make bus-plan``
     - own sign-off checks of what the sign-off command does not measure
   * - ``make port-hold``
     - hold at FF of the top's north inputs, as the flow's repair after the
       tree saw it and as routed with the sign-off's parasitics; fails below
       the 20 ps repair margin
   * - ``make handoff``, ``make handoff-timing``, ``make handoff-timing-flat``
     - the hand-off views of both levels, and their timing alone and flat
       against the sign-off
   * - ``make budget-table``
     - the port budget table of this plan, from the constraints' budget table
   * - ``make mutant-proofs``
     - equivalence proofs that surviving mutants change no port
   * - ``make own-checks-faults``
     - each own check run on a faulty input, which it must fail for its reason
   * - ``make signoff``
     - both levels to GDS, the sign-off at each level, the own checks, the
       hand-off views and their timing
   * - ``make unit-sizes``
     - cells by unit, from a synthesis that keeps each unit whole
   * - ``make bumps``, ``make check-bumps``
     - the top's bump list for the sign-off's IR drop, written from its die
   * - ``make bench-fault``
     - the testbench's GRANT lead at 16 lanes against a late GRANT
   * - ``make bench-fields``
     - the south-port field check bound into the bench: all twelve runs at 8
       and 16 lanes must pass, and ``short_hops`` at 8 lanes with RESULT
       header bit 88 set must fail for that reason alone
   * - ``make query-stream``
     - the cycles a candidate of a stream of whole queries opened together,
       query starts included, at both lane counts (outside CI)
   * - ``make doc-pictures``
     - the small layout pictures in ``doc/layout``

.. list-table:: Folders
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog RTL, one module per file
   * - ``models/``
     - behavioural models of the SRAM macros and the clock gate
   * - ``tb/``, ``tests/cases/``
     - the top-level testbench (five locked files and the project's south-port
       field check), its generated inputs and the project's test inputs
   * - ``model/``
     - the Python reference model and the case generator
   * - ``constraints/``
     - SDC by level and mode, and the partition's budget table
   * - ``flow/``
     - floorplan, pins, power grid, scan, clock tree, routing and ECO settings by level
   * - ``scripts/``
     - own checks, CI and sign-off drivers, the ECO stage, hand-off, flow utilities
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and equivalence tools
   * - ``signoff/``
     - sign-off configurations, locked limits and open items
   * - ``doc/``
     - this plan, the interface, the design review, the bus plan record, the
       integration notes, layout pictures
   * - ``runs/``
     - the table of runs and a record of each run that decided something
