Wadena-BSU design review
========================

The plan was reviewed before any design work against the requirements alone.
Concrete cases were worked through it step by step and its budgets were
recomputed, and only faults that could be shown with a failing case were kept.
Rows R1 to R12 come from the first reading of the plan, and rows S1 to S6 from
a second one. Each fix is now part of Wadena-BSU plan and Wadena-BSU interface.
Later work that changes the architecture gets the same review, and its findings
are added to this table.

Severity is *serious* where the case gives a wrong result, a lost word, a hang
or a missed target, and *minor* where only a definition had to be made
precise. Testbench runs are named as in Wadena-BSU plan, Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane credit covers one word but not a bank. While bank B computes for
       256 cycles and a short hop fills bank A, the fabric still holds credits
       and sends a third hop, which has no bank to go to.
     - serious
     - A hop answer is released into a bank by a GRANT record, one per bank.
       QUERY words use their slot's rows, reserved at ASSIGN.
     - ``short_hops`` (short hops over all eight slots). Assertions that no
       lane word arrives without a granted bank and that no chunk is
       overwritten before it is read.
   * - R2
     - OPEN words spent lane credits. With all 32 slots busy, waiting OPENs
       hold every lane credit, no hop answer can come in, and no slot ever
       frees.
     - serious
     - OPEN words take no lane credit. They have a credit of their own, one
       for each free slot reserved, at most four outstanding.
     - ``open_backlog`` (OPENs waiting on all lanes while every slot is busy,
       and every query still finishes)
   * - R3
     - One threshold register served both queries at a switch. A query with an
       empty beam, starting right after one with a full beam, has its chunks
       aborted against the old threshold, and the old query's last insert can
       land in the new beam.
     - serious
     - A threshold register for each beam set, and a set tag on every chunk in
       flight that selects both its compare and its insert.
     - ``set_switch`` (full and empty beams on consecutive banks, compared with
       the reference model). Assertion that every insert goes to the set of its
       chunk.
   * - R4
     - The lane, not the distance engine, bounds the rate. A full hop is 256
       CANDIDATE and 4 NEIGHBORS words, so a candidate takes 16.25 cycles even
       with perfect credits.
     - serious as first written
     - The plan derives the lane bound, and the throughput limit counts every
       lane word with 5% over one dimension per lane per cycle, which leaves
       8.8 cycles a hop.
     - ``workload``, which prints the candidate cycles and lanes for the
       specification's limit on ``cycles_per_lane_dimension``
   * - R5
     - The ASSIGN of a reused slot can leave the merger ahead of the RESULT
       that freed the slot, so a gather engine that keys records by slot
       credits the result to the wrong query.
     - serious
     - Every record carries the host id, and the order kept and not kept
       between records is specified.
     - ``slot_reuse`` (a slot freed and reopened while ``s_ready`` is held
       low, with the scoreboard keyed by host id)
   * - R6
     - After power-up or a core reset the visited and spill arrays hold old or
       random bits. The next query in a slot skips unvisited nodes or starts
       from a dropped query's beam, and the four-state simulation shows an
       unknown control output.
     - serious
     - After each core reset the partition clears all 256 words of both arrays
       before it grants a credit or reports a slot free. The 256 cycles are
       counted in the time to ready.
     - ``core_reset`` (reset in mid-traffic, then new queries in the same
       slots, compared with the reference model). The four-state simulation
       after reset.
   * - R7
     - With k larger than W, or a narrowing step larger than W, the width grew
       or wrapped past 32, the threshold rose and the RESULT length was
       undefined.
     - serious
     - OPENs with D outside 16 to 256, W outside 1 to 32 or k outside 1 to W
       are refused with a status in the ASSIGN. Narrowing saturates at k.
     - ``descriptors`` (W = 1 and 32, k = W, k > W, step larger than W, D of
       16, 100 and 256, and every refusal status)
   * - R8
     - A hop with no candidates had no last candidate to end it, and the
       NEIGHBORS word had no count, so the slot waited forever.
     - serious
     - The NEIGHBORS header carries the neighbor count, and a hop with no
       candidates is one NEIGHBORS word with a count of 0.
     - ``empty_hops`` (empty hops and hops whose candidates are all visited)
   * - R9
     - The two banks stacked need about 172 um with halos, but 54% utilization
       at 1.6:1 gives a partition about 165 um tall.
     - serious
     - The banks stand side by side along the outer edge with a 12 um pin
       channel. The outline is set from 54% and 1.6:1 and never stretched.
     - floorplan check in CI on the placed partition (utilization, aspect,
       macro orientation, keep-outs)
   * - R10
     - At 1.3:1 the spine is about 55 um wide. With the top's logic only at
       its ends and middle, long stretches of it are plain channel far wider
       than 10 um.
     - serious
     - The spine is a placement region along its whole length, with each
       partition's station and merger queue placed beside its pins.
     - floorplan check in CI on the placed top (channel widths, cells along
       the spine), and the layout picture
   * - R11
     - The south latency bound cannot hold under contention. A HOP from P1
       that arrives as P0 starts a RESULT of 17 words waits for the whole
       RESULT.
     - minor
     - The bound is defined for a word that finds its queue empty, no other
       record leaving and ``s_ready`` high. The wait under contention is
       specified separately.
     - ``contention``, latency assertions at all four taps, and the latency
       script on the routed netlist
   * - R12
     - A hash seed written over APB while a query runs hashes its later
       neighbors differently, so a node can be admitted twice.
     - minor
     - Each slot samples the seed and the narrowing step when its OPEN is
       accepted.
     - ``config_change`` (seed and step written while queries run)
   * - S1
     - The entry node was never scored. A query equal to the entry node, with
       k = 1 and no other node listing it, returns a worse node instead of the
       entry node at distance 0.
     - serious
     - Each query starts with a seed HOP, answered with the entry node alone,
       which is scored and inserted like any candidate and does not count
       against the hop limit.
     - ``empty_hops`` (an entry node with no neighbors and one nobody lists,
       H = 0 and 1), and the reference model comparison in every run
   * - S2
     - A HOP waited for a free bank, so every hop paid the gather engine's
       whole latency. At 100 cycles of gather latency a candidate took about
       19.5 cycles, against the limit of 16.8.
     - serious
     - HOPs leave as soon as the node is known, at most one a slot, and a
       GRANT per bank releases each answer in HOP order. The GRANT leaves at
       most 8 cycles before the bank's last read, and the shortest loop is 9.
     - ``workload`` with a gather engine that answers a HOP after 100 cycles
       and a GRANT within 4. ``short_hops`` and the assertions of R1. An
       assertion that a GRANT leaves at most 8 cycles before its bank's last
       read.
   * - S3
     - A slot's first HOP could be answered before its query vector arrived,
       so the candidates were compared with the previous query's vector in
       that slot, with no error shown.
     - serious
     - A slot's first HOP is sent only after its last QUERY word has been
       written.
     - ``slot_reuse`` with the QUERY words delayed behind hop traffic. An
       assertion that a slot's first HOP follows its last QUERY word.
   * - S4
     - A core reset alone returned the core copy of the configuration to its
       defaults while the APB registers kept the programmed values, so new
       queries ran with the default step and seed.
     - serious
     - The configuration is copied again after every core reset, and the
       first OPEN credit waits until the copy has arrived.
     - ``core_reset`` (step and seed programmed before the reset and checked
       in the queries after it), ``apb_reset`` and ``reset_min``
   * - S5
     - Bytes past dimension D in the last chunk were summed. At D = 100, the
       12 unused bytes can add up to 780,300 to a distance, which reorders the
       beam and causes false aborts.
     - serious
     - The lanes past D in the last chunk are forced to a difference of zero,
       and the sender may put any value there.
     - ``descriptors`` with random bytes past D in every last chunk
   * - S6
     - A RESULT was undefined when the beam held fewer than k entries. Empty
       entries sent as zeros read as node 0 at distance 0.
     - serious
     - The RESULT header carries the valid-entry count, and a RESULT always
       carries k entries, padded with all ones.
     - ``empty_hops`` (k = 10, H = 1, an entry node with five neighbors)
