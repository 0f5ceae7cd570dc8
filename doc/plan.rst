Wadena-BSU plan
===============

Wadena-BSU is the graph beam-search unit of one memory-fabric column of the
retrieval serving chip. It runs approximate nearest-neighbor search over a
proximity graph. The gather engine feeds it query vectors, neighbor lists and
candidate vectors on the north edge, and the unit answers on the south edge
with the next node to expand for each query and, at the end, the query's k
nearest nodes. It is built in ASAP7 for 1.0 GHz in two levels. The partition
``bsu_part`` (about 25,000 cells and six SRAM macros) is hardened once and
placed four times in mirrored pairs, and the top ``bsu_top`` (about 14,000
cells of its own) holds the spine between them. Cell counts and cell areas in
this document are estimates until the first synthesis replaces them.

Word and record formats, port lists, the search rules and the register map are
specified in Wadena-BSU interface, and this document refers to its sections
rather than repeating them.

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
     - queues beside the partitions, arbiter and port at the south end
     - source queues, record arbiter, skid register, south port register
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
     - two 256x128 banks of 16 candidates of 16 chunks each, with ping-pong
       control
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
   * - ``bsu_result``
     - HOP queue, GRANT, HOP and RESULT records, result credits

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

The read sequencer reads one chunk a cycle from the compute bank, together with
the same chunk of the query from the query store. The distance engine has
``DIST_LANES`` subtract-and-square lanes of one dimension each, an adder tree
and a 24-bit accumulator. ``DIST_LANES`` is 16 in the plan, and 8 to 16 are
accepted after trial synthesis. At 16 lanes an unaborted 256-dimension
candidate takes 16 cycles, and at 8 lanes it takes 32. In the last chunk of a
vector the lanes at dimension D and above are forced to a difference of zero,
because the sender may put any value there. The largest distance is
256 x 255\ :sup:`2` = 16,646,400, which fits 24 bits and stays below the
all-ones value.

In every cycle the partial sum is compared with the threshold of the
candidate's beam set, and the result steers the very next chunk-store read. On
an abort the sequencer jumps to chunk 0 of the next candidate that is not
skipped, and squashes the reads of the aborted candidate that are already in
flight. The threshold is a register loaded from the beam insert, and the compare
sees the beam as it was one cycle earlier. This keeps the insert's fan-out off
the compare, which together with the read address mux is the partition's
critical loop.

We argue that aborts change cycle counts but not results. Within one query
the threshold does not rise. It is all ones until the beam holds W entries, an
insert into a full beam drops the last entry for a nearer one, and narrowing
only removes entries from the end. A threshold one cycle old is therefore at
least the current one, and a stale threshold can only delay an abort. Partial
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
the adder tree a few cycles later, is inserted into X's set.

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
The other slots keep their beams in the spill array, 32 words a slot. While a
bank is computed, the beam of the next bank's query is loaded into the shadow
set (up to 32 reads) and the set of the finished query is written back (up to
32 writes). Both fit in the 256 compute cycles of a full hop, and a query switch
costs no compute cycles in the sustained workload. After short hops the switch
can take longer than the compute, and the reads of the next bank wait for it.

Visited bitmap
~~~~~~~~~~~~~~

Each slot has 2,048 visited bits, which are 32 words of the visited array.
Each candidate id of a hop, in list order and including the seed, is hashed to
11 bits with the slot's seed (Wadena-BSU interface, Search rules), and its bit
is tested and set. A candidate whose bit was already set is skipped like an
abort at chunk 0. The check needs a read and a write of the array for each id,
so the 16 ids of a hop take up to 32 cycles. That is far inside the 260-cycle
fill of a full hop, and after a short hop the reads of the bank wait until the
check of its ids is done.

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
reach each stage of the partition. It is completed from the partition RTL once
its pipeline is fixed. Rows marked *open* are not yet set. Edges of the lane
rows count from the north port register (edge 1), and edges of the compute rows
count from the cycle in which the read address is issued (edge 0).

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - note
   * - partition lane register
     - 4
     - fixed by the north latency bound
   * - chunk-store or query-store write, credit register
     - 5
     - fixed by the north latency bound
   * - SRAM read data
     - *open*
     -
   * - subtract and square
     - *open*
     -
   * - adder tree
     - *open*
     -
   * - accumulator and abort compare
     - *open*
     - steers the read issued at the next edge
   * - beam insert
     - *open*
     -
   * - threshold register
     - *open*
     - one cycle after the insert
   * - HOP or GRANT in the result register
     - *open*
     -

Bank reservation
----------------

A partition writes each lane word in the cycle it arrives, and the word must
find a place already reserved for it. The QUERY words of a slot have their rows
from the moment the descriptor arrives. A hop answer needs a whole bank, and a
bank is given to it by a GRANT record (Wadena-BSU interface, HOP requests and
bank grants).

A partition queues a HOP as soon as it knows the node, at most one for each
slot, and up to eight HOPs can wait for a bank. The gather engine can fetch the
neighbor list and vectors of a HOP while both banks are busy. When a bank has
at most eight chunk reads left, the partition sends the GRANT for the oldest
HOP whose answer has not been released. The read sequencer does not stall within
a bank, and an abort only ends the reads earlier. At that point the last read
is therefore at most eight cycles away. The shortest path from the GRANT in the
partition's result register to the answer's first write is 9 cycles (4 to the
gather engine, 5 back in), and the first word reaches the bank at least one
cycle after its last read. A GRANT that waits in the merger only delays the
answer. Answers arrive in HOP order and banks are granted in that order too, so
the lane input always knows the bank of the next answer. No word waits, and
none overwrites an unread chunk.

Throughput
----------

The sustained rate is set by the lane. A full hop of 16 candidates of 256
dimensions is 256 CANDIDATE words and 4 NEIGHBORS words, 260 lane words in
all, and a candidate takes 260 / 16 = 16.25 cycles. The distance engine needs
256 cycles for the same bank at 16 lanes, which is less. The specification's
limit is on ``cycles_per_lane_dimension = candidate_cycles * lanes / 256``,
at most 1.05. At 16 lanes a candidate may therefore take 1.05 x 16 = 16.8
cycles.

.. list-table::
   :header-rows: 1

   * - ``DIST_LANES``
     - lane, cycles a candidate
     - engine, cycles a candidate
     - figure
     - margin a hop
   * - 16
     - 16.25
     - 16
     - 16.25 x 16 / 256 = 1.016
     - (16.8 - 16.25) x 16 = 8.8 cycles
   * - 8
     - 16.25
     - 32
     - 32 x 8 / 256 = 1.000
     - (33.6 - 32) x 16 = 25.6 cycles

The margin is what a hop may lose to GRANT turnaround, to GRANTs waiting behind
other records in the merger and to query switches before the limit is missed.

Bank timing with early grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following example runs at 16 lanes with full hops, no aborts and reads
that start in the cycle after a bank's last write.

.. list-table::
   :header-rows: 1

   * - cycle
     - bank A
     - bank B
   * - 0 to 259
     - hop 1 written
     - hop 0 read
   * - 260 to 515
     - hop 1 read
     - hop 2 written (260 to 519)
   * - 507
     - 8 reads left, GRANT for hop 3 in the result register
     -
   * - 516
     - earliest write of hop 3 (507 + 9)
     -
   * - 520
     - hop 3 must start for the lane to stay busy
     - last write of hop 2 at 519

The gather engine therefore has 520 - 516 = 4 cycles between seeing the GRANT
at the south pins and putting the first word on the north pins, and within that
the lane does not idle. Each further cycle idles the lane once a hop. With the
margin of 8.8 cycles a hop, the limit still holds at a turnaround of up to 12
cycles. Aborts end the reads earlier and only add to this slack.

The gather engine's memory latency is hidden by the early HOP. A query's next
HOP is queued a few cycles after its last insert, about 520 cycles after its
answer started, and its GRANT comes when its turn in the queue arrives. With Q
queries taking turns in a partition, the gather engine has about
260 x Q - 533 cycles between seeing the HOP and the GRANT. That is about 250
cycles with three queries and about 1,500 with all eight slots busy. With only
two queries each hop waits for the previous one to be computed, and the lane
idles for the round trip.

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
the ASSIGN of its OPEN has left the merger. At most four are outstanding, which
bounds both the router's OPEN queue and the merger's ASSIGN queue at four
entries. A refused OPEN takes no slot, and its slot is offered again with a new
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
     - partition credit input register
   * - 6
     - the credit can be spent on the next word

The loop is 6 cycles and each queue has 6 entries. A partition can therefore
send one word a cycle while its records win the port and ``s_ready`` stays high. The
merger starts a record as soon as its first word is at the queue head, and a
RESULT of up to 17 words then leaves without a gap. There is no margin in this
loop. A stage added to it needs a seventh queue entry.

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
tester clock, because one scan chain passes from ``apb_clk`` flops to
``core_clk`` flops (see Scan).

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

.. list-table:: Core reset to ready, counted from ``core_rst_n`` rising
   :header-rows: 1

   * - step
     - cycles
   * - reset synchronizer releases the core flops
     - 2
   * - clear all 256 words of the visited and spill arrays, one word of each
       a cycle
     - 256
   * - 16 lane credit pulses, one a cycle
     - 16
   * - credit register, station and north credit output register
     - 3
   * - total, against the bound of 300
     - 277

We count the unit as ready when all four lanes have granted their 16
credits.

The configuration copy runs in parallel. The APB side sees the end of the core
reset within three ``apb_clk`` cycles and the transfer takes at most eight, so
the core holds the configuration about 110 cycles after release. The first
slot is reported free right after the clear, and the first OPEN credit leaves
about five cycles later, long after the configuration has arrived. When
``apb_rst_n`` is released after ``core_rst_n``, the copy starts only then, and
the count runs from the later of the two.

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

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The outline is set at 54% utilization, counting cells and macros over the
core, and at 1.6:1 tall. The macro sizes come from the library views.

.. list-table:: Partition area
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - about 25,000 cells at 0.18 um\ :sup:`2` on average (estimate: about
       7,000 flops and 18,000 other cells)
     - 4,400
   * - two 256x128 banks, 16.72 x 84.0 um each
     - 2,809
   * - two 256x64 arrays, 16.72 x 42.0 um each
     - 1,404
   * - two 128x64 arrays, 8.36 x 33.6 um each
     - 562
   * - total
     - 9,175

The core is 9,175 / 0.54 = 16,991 um\ :sup:`2`, which at 1.6:1 is about
103 x 165 um. After the first synthesis the same arithmetic is redone with the
real cell area. The outline is not stretched to fit the macros.

Stacked, the two banks with a 1 um halo each need 2 x (84 + 2) = 172 um, more
than the 165 um height. They therefore stand side by side along the outer edge,
with a 12 um channel between them. The macros have all their pins on one long
side, on M4, and both banks are flipped so that the pins face the spine. The
inner bank's pins face the logic directly. The outer bank's 267 signal pins
face the channel, whose wires leave it at both ends on M3 and M5. Those two
layers give 12 / 0.036 + 12 / 0.048 = 583 vertical tracks. The outer bank's
wires use under half of them, which leaves room for pin access and the supply
straps. The channel holds no cells, which also keeps out rows too short for
tap cells.

The bank column is 2 x 18.7 + 12 = 49 um wide and 86 um tall and sits in the
north part of the outer edge, near the lane input. The spill and visited arrays
stand side by side below it, on the outer edge near the beam logic and the
result pins. The two query-store arrays sit in the middle, beside the distance
engine. All macros keep their pins toward the spine. The exact coordinates are
computed by the floorplan script from the library views.

All signal pins of the partition are on its spine-facing edge, on M4. The lane
pins are toward the north end, the result pins toward the south end, and the
descriptor, configuration, clock, reset and scan pins between them. That edge
carries about 430 pins on 165 um, or one pin in about eight M4 tracks.

Top floorplan
~~~~~~~~~~~~~

The four partitions sit in two columns on either side of the spine. P0 is
north-west, P1 north-east, P2 south-west and P3 south-east. The west column is
placed R0 and the east column MY. Each partition then has its pins on the
spine-facing edge, with lane pins to the north and result pins to the south.
No bus feeds through a partition.

The outline follows from the partition size, the 10 um channel between the
partitions of a column and the aspect ratio of 1.3:1.

.. list-table:: Top outline
   :header-rows: 1

   * - quantity
     - arithmetic
     - value
   * - core height
     - 2 x 165 + 10
     - 340 um
   * - core width at 1.3:1
     - 340 / 1.3
     - 261.5 um
   * - spine width
     - 261.5 - 2 x 103
     - 55.5 um
   * - spine area
     - 55.5 x 340
     - 18,870 um\ :sup:`2`
   * - top cell area, 14,000 cells at 0.21 um\ :sup:`2` (estimate, flop-heavy:
       the merger queues alone hold 4 x 6 x 131 flops)
     - 
     - 2,900 um\ :sup:`2`
   * - spine width that the cells alone would need at 54%
     - 2,900 / 0.54 / 340
     - 16 um
   * - vertical tracks in the spine on M3, M5 and M7
     - 55.5 x (1 / 0.036 + 1 / 0.048 + 1 / 0.064)
     - 3,560

The aspect ratio, not the cell area, sets the spine width, and the top's cells
fill only about 15% of it. The buses that cross the middle of the spine (two
lanes of 145 wires to the south pair, two result buses of 132 wires from the
north pair, and the descriptor and configuration buses of the south pair) come
to about 830 wires, under a quarter of its vertical tracks. At 55 um the spine
is far wider than a plain channel, and it is a placement region along its whole
length. The north port registers, router and dispatcher sit at its north end,
each partition's station and merger queue beside that partition's pins, the
APB block at mid-height, and the merger arbiter and south port register at the
south end. The die adds the margin of the power grid around this core, which is
not set yet.

Placing the lane pins at the north end and the result pins at the south end of
each partition keeps both long buses to about half the die height. The lanes of
the south pair run from the router to the top of P2 and P3, and the results of
the north pair run from the bottom of P0 and P1 to the arbiter.

The 585 north fabric pins sit over the spine on the north edge, spread over M5
and M7 so that the pins of each layer are at least two tracks apart. The APB pins
sit beside them on the north edge. The south and scan pins sit under the spine on the
south edge. ``core_clk`` and ``core_rst_n`` sit with the fabric pins, and
``apb_clk`` and ``apb_rst_n`` with the APB pins.

Layers, power and cell mix
--------------------------

The partition routes M1 to M5 and brings its supply pins up on M5. The top
routes signals up to M7 and uses M8 and M9 for power only, fed from bump sites
on M9, with via stacks down to the partitions' M5 supply pins and to the
spine's grid.

Static IR drop is shared between the levels, because their drops add. The
partition gets 1% and the top 2% of the 3% per rail, using 4 mW for each
256x128, 2 mW for each 256x64 and 1.5 mW for each 128x64 macro, which is
15 mW of macro power in each partition and 60 mW at the top. The top gets the
larger share because it carries the current of all four partitions from the
bumps. Cell power comes from the activity of the workload run. The strap
pitches are set in the power grid script and held by the IR check.

SLVT cells are at most 35% of the cells at each level. RVT is the default, and
SLVT is used by the repair on the paths that need it, mainly the abort loop,
the beam insert and the long spine wires.

Scan
----

All flops are scanned except the synchronizer stages. The partition has eight
chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced within the
partition. Each top chain runs through its share of the top's flops and then
through the same-numbered chain of each partition. The APB-domain flops join
one chain behind a lockup latch, because all eight scan ports already carry a
core chain. The clock gates are instances of the clock gate wrapper and take
``scan_en`` on their test enable, so that shift reaches all flops. In the RTL
``scan_out`` is tied low, and the chains are stitched by location after the
first global placement.

Partition port budgets
----------------------

The flow's constraints take these budgets as targets. They are derived here
from the bus plan. The lane, descriptor, slot-free and result ports are
driven or sampled by registers of the station beside the partition's pins, and
the partition puts a register right behind each input and in front of each
output. A path across the partition edge therefore has one short wire and a
whole cycle of 1,000 - 30 = 970 ps. The ``cfg_*`` inputs have no station. They
come from the core copy of the configuration at mid-height of the spine, at
most about 120 um away, and change only in a configuration transfer.

We give the partition the same budget as the top's north edge, where the fabric
station also sits just past the pins: 450 ps for the far side each way. The far
side's clock-to-output or setup and about 20 um of wire take about 150 ps at SS
(estimate), and the rest of its share covers the difference in clock arrival
between the top's station and the partition's clock pin. For ``cfg_*`` the
same share also covers the wire from the core copy, about 150 ps more
(estimate). The partition keeps 970 - 450 = 520 ps from its pin to its
register and from its register to its pin. The minimum delays are 0, and each
level closes hold on its side of the edge.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay (min, max)
     - output delay (min, max)
   * - ``l_*``, ``r_*``, ``q_*``, ``cfg_*``
     - ``func``
     - 0, 450 ps
     - 0, 450 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``shift``
     - 0, 4 ns
     - 0, 4 ns
   * - ``core_rst_n``
     - both
     - asynchronous, to the reset synchronizer only
     -

``cfg_partition`` is tied at each instance and is constant at the top, but it
is constrained like the other inputs in the partition, so that no endpoint is
left unconstrained. ``scan_en`` is held at 0 in ``func``. The scan budgets take
40% of the 10 ns shift cycle each way, as the APB budget does on ``apb_clk``.

Verification
------------

The checks below cover this plan. The reference model implements Wadena-BSU
interface, Search rules, and the self-checking testbench compares each
ASSIGN, HOP sequence and RESULT with it.

* Testbench runs: ``workload`` (sustained throughput, prints the candidate
  cycles and lanes for the specification's throughput limit, and gives the
  activity for power), ``short_hops``, ``open_backlog``, ``set_switch``,
  ``slot_reuse``, ``core_reset``, ``descriptors``, ``empty_hops``,
  ``contention``, ``config_change``, ``apb_reset`` and ``reset_min``.
* RTL assertions: no lane word arrives without a granted bank, no chunk is
  overwritten before it is read, a GRANT leaves at most eight cycles before
  its bank's last read, every insert goes to the set of its chunk, a slot's
  first HOP follows its last QUERY word, both latency bounds at every tap when
  their condition holds, and no credit count overflows.
* A short four-state simulation after reset, in which no control output is
  unknown.
* A scan shift simulation through every chain of the stitched netlist.
* Flat timing across both levels with extracted parasitics at both corners.
* The project's target scripts: both latency bounds on the routed netlist
  at all four taps, and the floorplan check in CI on the placed partition and
  top (utilization, aspect, keep-outs, pin sides, macro orientation, channel
  widths, scan chains and routing layers).
* The sign-off command at both levels.

The findings of the plan's review and the tests that cover them are listed in
Wadena-BSU design review.
