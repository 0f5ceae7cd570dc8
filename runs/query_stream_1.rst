Query-stream throughput at 8 and 16 lanes
=========================================

The throughput figure of the specification is the steady period of whole full
hops, with no query start in its window (Wadena-BSU plan, Throughput). This
run measures the other figure a chip planner needs, the rate of a stream of
whole queries with their starts (OPEN, 16 QUERY words, seed answer) inside the
window. ``make query-stream`` runs the testbench's ``workload`` test at each
lane count with ``+gather_latency=0 +verbose``, so every GRANT is answered in
the cycle after it, and ``s_ready`` stays high. The workload is 32 queries,
eight a partition, each of a seed and three full hops of 16 candidates at
D = 256. ``scripts/query_stream.py`` reads the log.

What was run
------------

The RTL and testbench of 51bb262, ``tools/query_stream.sh`` of eff4a36 and the
parser of the commit that adds this record, in the simulator that ``tools/``
names, on two threads. Each run took about 2 s. Both runs ended in
``BENCH PASS``.

The window of a partition opens at the first QUERY word of its first query
and closes at the last word of its last RESULT at the south port. The
testbench prints no OPEN, so the first query's OPEN and its ASSIGN turnaround
fall just before the window. Counted candidates are those of the answers to
HOPs 1 to 3 (384 a partition). The seed candidates are not counted, but their
cycles stay in the window. The figure is the window's cycles over its counted
candidates, averaged over the four partitions, and the lane dimension figure
is that times the lanes over 256.

.. code-block:: text

   stream bsu_top: 34.8 cycles a candidate, 1.09 a lane dimension (8 lanes)
   stream bsu_top16: 19.6 cycles a candidate, 1.23 a lane dimension (16 lanes)

.. list-table::
   :header-rows: 1

   * - partition
     - 8 lanes, window (cycles)
     - 8 lanes, cycles a candidate
     - 16 lanes, window (cycles)
     - 16 lanes, cycles a candidate
   * - P0
     - 547 to 13921 (13374)
     - 34.828
     - 547 to 8072 (7525)
     - 19.596
   * - P1
     - 548 to 13926 (13378)
     - 34.839
     - 548 to 8077 (7529)
     - 19.607
   * - P2
     - 549 to 13931 (13382)
     - 34.849
     - 549 to 8082 (7533)
     - 19.617
   * - P3
     - 554 to 13936 (13382)
     - 34.849
     - 554 to 8087 (7533)
     - 19.617
   * - mean
     -
     - 34.84 (1.09 a lane dimension)
     -
     - 19.61 (1.23 a lane dimension)
   * - steady whole hops, same run
     -
     - 32.013 (1.000)
     -
     - 16.250 (1.016)

Where the cycles go
-------------------

The plan's estimate for such a stream is 32.7 cycles a candidate at 8 lanes
and 16.96 at 16 (Wadena-BSU plan, Throughput). Both measured figures are
higher, and for the same reason. A partition has two answer banks, so one
answer can be written while the other is read. A bank that holds a seed answer
covers only 32 cycles of reads at 8 lanes (16 at 16 lanes), where a full hop
covers 512 (256). When the answer behind a seed is a full hop, the engine
therefore idles while its 260 words are written, about 260 cycles less the
seed's reads. In P0 this happened three times at each lane count, all within
the first 3,200 cycles, where the eight seeds meet the first full hops. From
then on the GRANTs of P0 come every 512 cycles at 8 lanes.

At 8 lanes the engine sets the rate. P0's window holds 12,544 cycles of reads
(392 candidates of 32 cycles, the eight seeds included), three gaps of 231
cycles between GRANTs where 512 were expected, and about 140 cycles of start
and bank switches.

At 16 lanes the lane sets the rate. P0's lane carries 6,504 words in the
window (8 x 16 QUERY words, 8 x 17 seed words, 24 x 260 answer words), waits
243 cycles three times for a bank and 7 cycles in shorter gaps, and the
window then runs 285 cycles past the last answer (its first word plus 260)
for the reads of that answer and its RESULT. That is 16.94 + 1.90 + 0.76 =
19.60 cycles a candidate.

Not checked
-----------

* In this workload every partition opens its eight queries together, one a
  slot, so all starts fall at the head of the window. A stream with starts
  spread through it, one query ending as the next opens, was not run, and it
  could meet the seed-bank wait more often than three times in eight.
* The window leaves out the first query's OPEN word and ASSIGN turnaround, a
  few cycles, because the testbench does not print the OPEN.
* The end of the last answer's last word was not used as the window's end,
  because the log gives only the first word's cycle of each answer.
* Only the 1.0 GHz levels were run. The testbench's times came out in whole
  ns although the rising edges fall on the half ns, so the parser refuses a
  log whose core period is not a whole number of ns. The 1.1 GHz grade's log
  would be refused, which was not tried.
* The figures come from the simulator named in ``tools/`` alone, not from
  Verilator.

The parser fails on a log that it cannot read completely. On the cut excerpt
``tests/cases/query_stream_cut.log`` it stops with::

   query_stream.py: tests/cases/query_stream_cut.log:16: lane start does not parse: 566000 lane 0 starts host 000010a0 hop -1 node 0000
