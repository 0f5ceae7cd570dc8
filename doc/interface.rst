Wadena-BSU interface
====================

This page specifies what can be seen at the ports and registers of ``bsu_top``
and of its partition ``bsu_part``. It is written so that a testbench can be
built from it alone. Bit numbers count from 0 at the least significant bit.
All times are in cycles of ``core_clk`` unless the text names ``apb_clk``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz in functional mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     - 
     - configuration clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``n_valid``
     - in
     - 4
     - core
     - bit ``i`` qualifies lane ``i`` in this cycle
   * - ``n_head``
     - in
     - 64
     - core
     - lane ``i`` header in bits ``16i+15:16i``
   * - ``n_data``
     - in
     - 512
     - core
     - lane ``i`` payload in bits ``128i+127:128i``
   * - ``n_credit``
     - out
     - 4
     - core
     - one-cycle pulse returns one credit of lane ``i``
   * - ``n_open_credit``
     - out
     - 1
     - core
     - one-cycle pulse grants one OPEN word
   * - ``s_valid``
     - out
     - 1
     - core
     - south word valid
   * - ``s_ready``
     - in
     - 1
     - core
     - gather engine accepts the word
   * - ``s_kind``
     - out
     - 2
     - core
     - record kind of the word
   * - ``s_last``
     - out
     - 1
     - core
     - last word of a record
   * - ``s_data``
     - out
     - 128
     - core
     - record word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - AMBA APB3 controls
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - apb
     - transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - transfer completes with an error
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - core
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core
     - scan chain outputs

Every output is driven from a register. In the RTL ``scan_out`` is tied low.
The chains are stitched in the netlist after placement.

North lanes
-----------

The 512-bit north bus carries four lanes. Lane ``i`` always feeds partition
``i``. A lane word is a 16-bit header and a 128-bit payload.

.. list-table:: Lane header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:14
     - kind
     - 0 OPEN, 1 QUERY, 2 NEIGHBORS, 3 CANDIDATE
   * - 13:11
     - slot
     - query slot in the partition (QUERY, NEIGHBORS, CANDIDATE)
   * - 10:6
     - index
     - NEIGHBORS: neighbor count of the hop (0 to 16); CANDIDATE: candidate number (0 to 15)
   * - 5:2
     - chunk
     - QUERY and CANDIDATE: chunk number (0 to 15); NEIGHBORS: word number (0 to 3)
   * - 1
     - 
     - 0
   * - 0
     - last
     - last word of a query vector or of a hop answer; 1 on OPEN

Fields that the table gives no meaning for a kind are ignored.

.. list-table:: OPEN payload
   :header-rows: 1

   * - bits
     - field
     - range accepted
   * - 31:0
     - host query id
     - any
   * - 63:32
     - entry node id
     - any
   * - 72:64
     - dimension count D
     - 16 to 256
   * - 85:80
     - beam width W
     - 1 to 32
   * - 93:88
     - result count k
     - 1 to W
   * - 103:96
     - hop limit H
     - 0 to 255

Other payload bits of an OPEN are ignored.

A QUERY or CANDIDATE payload is one chunk of 16 signed 8-bit dimensions, with
dimension ``16c + j`` of chunk ``c`` in bits ``8j+7:8j``. A vector of D
dimensions has ``C = ceil(D/16)`` chunks. In the last chunk the bytes past
dimension D-1 may hold any value, and the partition ignores them.

A NEIGHBORS payload holds four 32-bit node ids, neighbor ``4w + j`` of word
``w`` in bits ``32j+31:32j``. A hop answer with N neighbors has
``max(1, ceil(N/4))`` NEIGHBORS words. Ids past N in the last word are ignored.

Credits
~~~~~~~

The fabric sends a QUERY, NEIGHBORS or CANDIDATE word on lane ``i`` only while
it holds a credit of lane ``i``, and each word uses one. The partition returns
the credit with a pulse on ``n_credit[i]`` after it has written the word. After
a core reset each lane grants 16 credits, one pulse a cycle, once the partition
is ready. The credit loop is 10 cycles (7 in the unit from the north pins to the
``n_credit`` register, 3 allowed for the fabric), so 16 credits let a lane
carry one word in every cycle.

OPEN words take no lane credit. The fabric sends an OPEN on any lane only while
it holds an OPEN credit. The dispatcher pulses ``n_open_credit`` once for each
free query slot that it reserves. The dispatcher never has more than four OPEN
credits outstanding, counting each from its pulse until the ASSIGN of the OPEN
that spent it, refused or not, has left the south port, so while four ASSIGN
records are held up by ``s_ready``, no new OPEN credit is granted. A refused
OPEN returns its reserved slot, so a new credit follows.

OPENs that arrive on several lanes in one cycle are taken in lane order, lane 0
first. An accepted OPEN goes to the partition with the fewest slots in use
among those with a free slot, the lowest partition number on a tie, and to the
lowest free slot of that partition. Because every OPEN finds a reserved slot, a
backlog of new queries never blocks hop traffic.

Order on a lane
~~~~~~~~~~~~~~~

The QUERY words of one query are sent in chunk order, without any other word
of that lane between them, and the last one has ``last`` set. A hop answer is
its NEIGHBORS words followed by the CANDIDATE words of its candidates, in
candidate order and in chunk order within a candidate, all contiguous. Its
last word has ``last`` set. A hop with no candidates is one NEIGHBORS word with
a count of 0. The candidates of a hop are its neighbors in list order,
including neighbors that the partition will skip as visited.

Query flow
----------

#. The fabric sends an OPEN. The dispatcher checks it, picks a partition and a
   slot, passes the descriptor to that partition and sends an ASSIGN record.
   A refused OPEN gets an ASSIGN with a non-zero status and takes no slot.
#. The gather engine sends the query vector as QUERY words on the lane of the
   assigned partition, with the assigned slot in the header.
#. Once the last QUERY word is written, the partition sends a seed HOP for the
   entry node. Its answer is one NEIGHBORS word naming the entry node alone,
   followed by the entry node's vector. The entry node is scored and inserted
   like any candidate. The seed HOP does not count against the hop limit.
#. The partition expands the nearest unexpanded beam entry within W by a HOP
   request for that node. The gather engine answers with the node's neighbor
   list and the neighbors' vectors.
#. The query ends when no unexpanded entry is left within W, or when H
   expanding HOPs have been sent and answered. The partition sends a RESULT,
   clears the slot's state and reports the slot free. The clear takes at
   least 32 cycles after the RESULT and waits for other work on the arrays,
   so no upper bound is given.

HOP requests and bank grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition has two chunk-store banks of 16 candidates. It may send HOP
requests before a bank is free, at most one for each slot, so that the gather
engine can fetch the answer early. The gather engine must not send an answer
until the partition grants a bank with a GRANT record. Each GRANT releases
exactly one answer, that of the oldest HOP of that partition whose answer has
not been released, and the GRANT names that HOP's host id, slot and node. The
answer then fills the granted bank. Answers on a lane therefore arrive in the
order of the partition's HOP requests.

A bank is granted when all reads of its current contents are certain to end
before the first word of the new answer can reach it. The shortest path from a
GRANT leaving the partition's result register to a word written in the bank is
9 edges: the GRANT is at the south pins after edge 3 and sampled by the gather
engine at edge 4, and a word that the fabric drives in the next cycle is
written at edge 9. The partition grants a bank when at most 8 chunk reads of
its contents remain and the read sequencer can no longer stall within that
bank, so the last read comes before any write even when the gather engine
answers at once. Every word of an answer therefore finds a claimed
bank, and no chunk is overwritten before it is read.

South records
-------------

The south port is a valid/ready stream. A word moves in a cycle in which both
``s_valid`` and ``s_ready`` are high. While ``s_valid`` is high and ``s_ready``
is low the word and its ``s_kind`` and ``s_last`` stay unchanged. The words of
one record are sent together, with no word of another record between them.

.. list-table:: Record kinds
   :header-rows: 1

   * - ``s_kind``
     - record
     - words
     - source
   * - 0
     - ASSIGN
     - 1
     - dispatcher
   * - 1
     - HOP
     - 1
     - partition
   * - 2
     - RESULT
     - ``1 + ceil(k/2)``
     - partition
   * - 3
     - GRANT
     - 1
     - partition

.. list-table:: ASSIGN word
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - host query id
   * - 65:64
     - partition (0 to 3), 0 when refused
   * - 70:68
     - slot (0 to 7), 0 when refused
   * - 73:72
     - status: 0 accepted, 1 refused for D, 2 refused for W, 3 refused for k

The checks are made in that order, and the first that fails gives the status.
Other bits are 0.

.. list-table:: HOP and GRANT word
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - host query id
   * - 63:32
     - node id to expand (the entry node for a seed HOP)
   * - 65:64
     - partition
   * - 70:68
     - slot
   * - 87:80
     - hop number: 0 for the seed, then 1, 2 and so on
   * - 88
     - seed

A GRANT repeats the fields of the HOP whose answer it releases. Other bits are
0.

.. list-table:: RESULT words
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:0
     - host query id
   * - 0
     - 65:64
     - partition
   * - 0
     - 70:68
     - slot
   * - 0
     - 77:72
     - number of valid entries, ``min(k, entries in the beam)``
   * - 0
     - 87:80
     - expanding HOPs sent
   * - ``1 + m``
     - 63:0
     - entry ``2m``
   * - ``1 + m``
     - 127:64
     - entry ``2m + 1``

An entry holds the node id in bits 31:0 and its squared L2 distance in bits
55:32, with bits 63:56 zero in every entry. Header bits not listed are 0. Entries are in beam order, nearest first. A RESULT
always carries k entries. Entries past the valid count, and the second half of
the last word when k is odd, have all ones in the node id and the distance.

Order between records
~~~~~~~~~~~~~~~~~~~~~

The merger arbitrates round robin between the dispatcher and the four
partitions, a whole record at a time. The arbiter works two words ahead of the
pins (a skid register and the south port register), so records that it picked
before an ``s_ready`` stall leave first. Records of one source leave in the
order in which the source made them. There is no order between sources. In
particular the ASSIGN of a reused slot can leave ahead of the RESULT that freed
that slot, so the gather engine keys every record by host id.

At a partition's result port, a waiting GRANT is sent before a waiting HOP, and
a HOP before a waiting RESULT, whenever the port is free between records.

Search rules
------------

These rules fix each query's HOP sequence and RESULT exactly. The cycle timing
of the design never changes them.

Distance
  The distance of a candidate is the sum over dimensions ``0`` to ``D-1`` of
  ``(q - x)^2``, with q and x signed 8-bit values. It fits in 24 bits.

Visited check
  Each slot has a 2,048-bit visited bitmap, cleared when the slot is freed.
  Every candidate id of a hop, the seed included, is tested and set in list
  order. A candidate whose bit was already set is skipped, is not scored and
  is not inserted. Two different ids that hash to one bit are treated as the
  same node.

Hash
  With the seed S sampled at OPEN, ``x = id ^ {S, S}`` (the 16-bit seed
  repeated to 32 bits), ``y = x + {x[15:0], x[31:16]}`` modulo 2^32, and
  ``h = y[10:0] ^ y[21:11] ^ {1'b0, y[31:22]}``. The carries of the add make
  the set of colliding ids depend on the seed.

Insert
  A scored candidate is inserted if the beam holds fewer than W entries, or
  if its distance is strictly less than that of the last entry. An inserted
  entry goes after every entry of equal or smaller distance. When the beam
  already held W entries its last entry is dropped.

Abort
  The partition stops scoring a candidate once its partial sum is at least
  the distance of the last entry of a full beam. Such a candidate could not
  have been inserted, so aborts change cycle counts and never results. The
  read sequencer starts the next live candidate at most 12 cycles after the
  read whose partial sum crossed the threshold, so a hop whose 16
  candidates all cross it in their first read (the first pass of chunk 0)
  reads for at most 192 cycles.

Narrowing
  After an expanding hop in which no candidate was inserted,
  ``W = max(k, W - step)``, with the step sampled at OPEN. Entries past the
  new W are dropped. The seed hop never narrows the beam.

Next node
  After each hop, the nearest entry that is not yet expanded is chosen. If
  there is none, or H expanding HOPs have been sent, the query ends.
  Otherwise the entry is marked expanded and a HOP is sent for it.

Reference model
  ``model/bsu_model.py`` implements these rules and gives the expected
  ASSIGN status, HOP sequence and RESULT of each query.

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - stages
   * - word sampled at the north pins to its chunk-store write
     - 5 edges
     - north port register, router register, spine station, partition lane
       register, SRAM write
   * - partition result register to the south pins
     - 4 edges
     - spine station, merger queue, south port register (drives the pins)

The south bound holds for a word that finds its merger queue empty, no other
record leaving and ``s_ready`` high. Otherwise a word also waits one cycle for
every word ahead of it in its own queue, for each record of another source
that leaves first (``1 + ceil(k/2)`` cycles for a RESULT, one cycle for any
other record), and for every cycle in which ``s_ready`` is low.

Resets
------

Both resets are asynchronous and active low. Each is synchronized in its own
domain. All other control flops reset synchronously from the synchronized
reset. Some wide data registers have no reset, and none of them is read before
it is written.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``core_rst_n`` alone
     - 40 ns (4 ``apb_clk`` cycles)
     - Drops every query, word and record in flight. ``n_credit``,
       ``n_open_credit`` and ``s_valid`` are 0 during the reset. The
       configuration is copied again from the APB registers afterwards.
   * - ``apb_rst_n`` alone
     - 40 ns
     - Returns the APB registers to their defaults. The core keeps running
       with its copy of the configuration until the next register write.
   * - both
     - 40 ns
     - Everything returns to its reset state.

While ``apb_rst_n`` is low ``apb_pready`` is 0, so no APB transfer completes.

The minimum is set by the APB side, which must see a core reset to answer
with PSLVERR and to copy the configuration again. Once ``core_rst_n`` rises,
each partition clears its visited and spill arrays (256 cycles) and then
grants its lane credits and reports its slots free. The dispatcher grants the
first OPEN credit once a slot is free and the core holds the configuration.
The unit is ready, with every lane holding 16 credits and the first OPEN
credit granted, at most 300 cycles after ``core_rst_n`` rises while
``apb_rst_n`` is high.

A core reset and the fabric share one reset. Credits held by the fabric are
void when the reset asserts.

APB registers
-------------

APB3 on ``apb_clk``. Reads return the APB-side registers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4253_5501
     - identification
   * - 0x004
     - ``NARROW_STEP``
     - RW
     - 4
     - 5:0 beam narrowing step
   * - 0x008
     - ``HASH_SEED``
     - RW
     - 0
     - 15:0 visited hash seed
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - bit 0 core in reset, bit 1 set from the start of a transfer until its
       handshake is idle, up to three ``apb_clk`` cycles after the write
       completes

Unused register bits read 0. An access to any other address completes with
PSLVERR and no effect. A write to ``ID`` or ``STATUS`` completes without error
and has no effect. Writes to ``ID``, ``STATUS`` and unmapped addresses complete
without wait states. ``apb_prdata`` is 0 for writes and for accesses that end
with PSLVERR.

A read completes without wait states, except that an access whose setup
phase is sampled at the first ``apb_clk`` edge after ``apb_rst_n`` rises may
take two, and one sampled at the second edge may take one. ``STATUS`` bit 0
and the PSLVERR rule follow an edge of ``core_rst_n`` from the third
``apb_clk`` edge after it, and a core reset that is low when ``apb_rst_n``
rises from the fifth edge after that rise. A transfer set up earlier may see
either state.

A write to ``NARROW_STEP`` or ``HASH_SEED`` updates the register and completes
once the core domain holds the new values of both registers. That takes 3 to 8
``apb_clk`` cycles from the setup phase to the cycle in which ``apb_pready`` is
high, both included, plus any wait for an earlier transfer (the copy after a
core reset is one). Each slot samples both values when its OPEN is accepted,
so a write never changes a query that is already running.

An OPEN that is accepted while a write completes may run with either the old
or the new values. Both values of one query always come from one transfer.

While the APB side sees the core in reset (``STATUS`` bit 0), reads of ``ID``
and ``STATUS`` complete normally, and every other access completes at once
with PSLVERR and no effect. A write that is waiting when a core reset begins
completes with PSLVERR, and its new value is copied to the core after the
reset.

An APB reset during a transfer leaves the core with the old or the new values
of both registers, never a mix. After an APB reset the next write sends both
registers, the other one at its default.

Partition ports
---------------

``bsu_part`` is hardened once. Every output is driven from a register and
every data input goes to a register first.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - clock and raw core reset, synchronized inside
   * - ``l_valid``, ``l_head``, ``l_data``
     - in
     - 1, 16, 128
     - lane word, formats as on the north lanes
   * - ``l_credit``
     - out
     - 1
     - credit return pulse
   * - ``r_valid``, ``r_kind``, ``r_last``, ``r_data``
     - out
     - 1, 2, 1, 128
     - record word, formats as on the south port
   * - ``r_credit``
     - in
     - 1
     - merger queue credit return pulse; the partition holds 6 credits after a reset
   * - ``q_valid``, ``q_slot``, ``q_desc``
     - in
     - 1, 3, 104
     - descriptor of an accepted OPEN (bits 103:0 of its payload)
   * - ``q_free``, ``q_free_slot``
     - out
     - 1, 3
     - pulse reports one slot free
   * - ``cfg_narrow_step``, ``cfg_hash_seed``
     - in
     - 6, 16
     - core copy of the configuration
   * - ``cfg_partition``
     - in
     - 2
     - partition number, tied at each instance, written into records
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan
