Wadena-BSU design review
========================

The plan was reviewed before any design work against the requirements alone.
Concrete cases were worked through it step by step and its budgets were
recomputed, and only faults that could be shown with a failing case were kept.
Rows R1 to R12 come from the first reading of the plan, and rows S1 to S6 from
a second one. Row H1 was found after the first partition RTL. Rows D1 to D4
come from the review of the derivative at 16 lanes, rows G1 to G4 from the
review of the faster speed grade, and rows P1 to P7 from the review of power
recovery at 8 lanes, each in a section of their own. Each fix is now
part of Wadena-BSU plan and Wadena-BSU interface. Later work that changes the
architecture gets the same review, and its findings are added to this table.

Severity is *serious* where the case gives a wrong result, a lost word, a hang
or a missed target, and *minor* where only a definition had to be made
precise. Testbench runs and RTL assertions are described in Wadena-BSU plan,
Verification. All twelve testbench runs pass. Where a covering check is not
built or not run yet, the row says so.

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
     - ``short_hops`` (hops of one to three candidates over all slots). The
       chunk-store assertion that an answer word arrives only for a claimed
       bank with no reads left, and the lane-input assertion that each word
       names the slot of its bank.
   * - R2
     - OPEN words spent lane credits. With all 32 slots busy, waiting OPENs
       hold every lane credit, no hop answer can come in, and no slot ever
       frees.
     - serious
     - OPEN words take no lane credit. They have a credit of their own, one
       for each free slot reserved, at most four outstanding.
     - ``open_backlog``, which fails unless HOPs leave while OPENs wait on all
       four lanes and every slot is busy. The testbench's count of at most
       four OPEN credits.
   * - R3
     - One threshold register served both queries at a switch. A query with an
       empty beam, starting right after one with a full beam, has its chunks
       aborted against the old threshold, and the old query's last insert can
       land in the new beam.
     - serious
     - A threshold register for each beam set, and a set tag on every chunk in
       flight that selects both its compare and its insert.
     - ``bank_switch`` (full and empty beams on consecutive banks, compared
       with the reference model). The beam assertion that an insert goes to a
       set that is computing, owned and not loading.
   * - R4
     - The lane, not the distance engine, bounds the rate. A full hop is 256
       CANDIDATE and 4 NEIGHBORS words, so a candidate takes 16.25 cycles even
       with perfect credits.
     - serious as first written
     - The plan derives the lane bound, and the throughput limit counts every
       lane word with 5% over one dimension per lane per cycle, which leaves
       8.8 cycles a hop at 16 lanes. At the built 8 lanes the engine binds
       and 25.6 cycles are left.
     - ``workload``, which prints the candidate cycles and lanes for the
       specification's limit on ``cycles_per_lane_dimension`` and fails above
       it
   * - R5
     - The ASSIGN of a reused slot can leave the merger ahead of the RESULT
       that freed the slot, so a gather engine that keys records by slot
       credits the result to the wrong query.
     - serious
     - Every record carries the host id, and the order kept and not kept
       between records is specified.
     - ``slot_reuse``, which holds the south port so that a reused slot's
       ASSIGN leaves ahead of the RESULT that freed the slot, and fails unless
       exactly that ASSIGN is counted. The scoreboard is keyed by host id.
   * - R6
     - After power-up or a core reset the visited and spill arrays hold old or
       random bits. The next query in a slot skips unvisited nodes or starts
       from a dropped query's beam, and the four-state simulation shows an
       unknown control output.
     - serious
     - After each core reset the partition clears all 256 words of both arrays
       before it grants a credit or reports a slot free. The 256 cycles are
       counted in the time to ready.
     - ``core_reset`` (reset in mid-traffic, then the same queries in the
       same slots, compared with the reference model). The four-state check
       from an unknown and three random start states.
   * - R7
     - With k larger than W, or a narrowing step larger than W, the width grew
       or wrapped past 32, the threshold rose and the RESULT length was
       undefined.
     - serious
     - OPENs with D outside 16 to 256, W outside 1 to 32 or k outside 1 to W
       are refused with a status in the ASSIGN. Narrowing saturates at k.
     - ``edges`` (W = 1 and 32, k = W, k > W, steps larger than W, D of 15,
       16, 100, 256 and 257, and every refusal status)
   * - R8
     - A hop with no candidates had no last candidate to end it, and the
       NEIGHBORS word had no count, so the slot waited forever.
     - serious
     - The NEIGHBORS header carries the neighbor count, and a hop with no
       candidates is one NEIGHBORS word with a count of 0.
     - ``empty_hops`` (empty hops, hops whose candidates are all visited and
       repeated ids)
   * - R9
     - The two banks stacked need about 172 um with halos, but 54% utilization
       at 1.6:1 gives a partition about 165 um tall.
     - serious
     - The banks stand side by side along the outer edge with a 12 um pin
       channel. The outline is set from 54% and 1.6:1 and never stretched.
     - ``check_floorplan`` in CI on the placed partition (utilization,
       aspect, macro orientation, bank at the west edge, pin channel width,
       no cells in the channel). In ``part_place_3`` the core is 0.06 um short
       of the stacked banks, and they stand side by side.
   * - R10
     - At 1.3:1 the spine is about 55 um wide. With the top's logic only at
       its ends and middle, long stretches of it are plain channel far wider
       than 10 um.
     - serious
     - The spine is a placement region along its whole length, with each
       partition's station and merger queue placed beside its pins.
     - ``check_floorplan`` in CI on the placed top (channel widths, cells
       only in the spine, each unit's registers in its place), and the layout
       picture of ``top_place_8``
   * - R11
     - The south latency bound cannot hold under contention. A HOP from P1
       that arrives as P0 starts a RESULT of 17 words waits for the whole
       RESULT.
     - minor
     - The bound is defined for a word that finds its queue empty, no other
       record leaving and ``s_ready`` high. The wait under contention is
       specified separately.
     - ``contention`` (``s_ready`` low for 20 to 60 cycles at a time) and the
       south latency assertion at all four taps. The latency script on the
       routed netlist is not built yet, because the top is not routed.
   * - R12
     - A hash seed written over APB while a query runs hashes its later
       neighbors differently, so a node can be admitted twice.
     - minor
     - Each slot samples the seed and the narrowing step when its OPEN is
       accepted.
     - ``config_writes`` (seed and step written while earlier groups run,
       each group compared with the reference model)
   * - S1
     - The entry node was never scored. A query equal to the entry node, with
       k = 1 and no other node listing it, returns a worse node instead of the
       entry node at distance 0.
     - serious
     - Each query starts with a seed HOP, answered with the entry node alone,
       which is scored and inserted like any candidate and does not count
       against the hop limit.
     - ``edges`` (an entry node equal to the query that no node lists, and
       H = 0 and 1), ``empty_hops`` (an entry node with no neighbors), and the
       reference model comparison in every run
   * - S2
     - A HOP waited for a free bank, so every hop paid the gather engine's
       whole latency. At 100 cycles of gather latency a candidate took about
       19.5 cycles, against the limit of 16.8.
     - serious
     - HOPs leave as soon as the node is known, at most one a slot, and a
       GRANT per bank releases each answer in HOP order. The GRANT leaves at
       most 8 cycles before the bank's last read, and the shortest loop is 9.
     - ``workload``, whose gather engine makes each answer ready only 300
       cycles after its HOP (a memory lookup) and sends it at the later of
       that time and its GRANT: the figure stays at 32.01 cycles a
       candidate, while a variant that adds the lookup after each GRANT
       reads 34.34 and fails the 1.05 limit. ``short_hops`` answers every
       GRANT at once, the shortest loop, under the chunk-store assertion of
       R1. No assertion checks the GRANT's distance from the last read.
   * - S3
     - A slot's first HOP could be answered before its query vector arrived,
       so the candidates were compared with the previous query's vector in
       that slot, with no error shown.
     - serious
     - A slot's first HOP is sent only after its last QUERY word has been
       written.
     - ``slot_reuse``, ``open_backlog`` and ``config_writes`` delay the
       QUERY words of half the queries by 0 to 300 cycles and hold back the
       last word of some vectors. The gather model fails any seed HOP that
       reaches the pins less than 10 cycles after the last QUERY word of
       its query left the fabric (the shortest legal path), and the
       reference model comparison catches a wrong vector.
   * - S4
     - A core reset alone returned the core copy of the configuration to its
       defaults while the APB registers kept the programmed values, so new
       queries ran with the default step and seed.
     - serious
     - The configuration is copied again after every core reset, and the
       first OPEN credit waits until the copy has arrived.
     - ``core_reset`` (step and seed programmed before the reset and checked
       in the queries after it), ``apb_reset`` and ``min_resets``
   * - S5
     - Bytes past dimension D in the last chunk were summed. At D = 100, the
       12 unused bytes can add up to 780,300 to a distance, which reorders the
       beam and causes false aborts.
     - serious
     - The lanes past D in the last chunk are forced to a difference of zero,
       and the sender may put any value there.
     - ``edges`` (D of 17, 33, 100, 127 and 255) and ``contention``, with
       random bytes past D in every last chunk
   * - S6
     - A RESULT was undefined when the beam held fewer than k entries. Empty
       entries sent as zeros read as node 0 at distance 0.
     - serious
     - The RESULT header carries the valid-entry count, and a RESULT always
       carries k entries, padded with all ones.
     - ``edges`` (k = 20 and k = 17 on a graph of four nodes, so the beam
       never holds k entries)
   * - H1
     - With the seed XORed into the id alone, the hashes of two ids differ by
       a value that does not depend on the seed. Two ids that collide under
       one seed collide under every seed, so the seed had no effect.
     - minor
     - The hash adds the two halves of the seeded id before it folds them, so
       the carries make the set of colliding ids depend on the seed.
     - ``config_writes`` (ids that collide under the seed of one group only,
       compared with the reference model, which implements the same hash)

Review of the derivative at 16 lanes
------------------------------------

The plan for building the same RTL at 16 distance lanes was reviewed once, by
reading the plan, the released specification, RTL, testbench, flow scripts
and run records against the requirements, with the same severity classes.
Nothing was run for the review. The reading cleared the distance tree (one
adder level a register stage), the accumulator widths, the squash and
abort-to-next counts (7 + L = 11 cycles at 16 lanes), the reuse of candidate
tags across banks, the bank handover (at least four cycles from a bank's last
read address to its next write), the spill switch (67 cycles, hidden behind a
fill of 260 cycles) and the partition's IR drop (estimated near 0.7% of its 1%
share). The fixes of the four findings, and of one that the first 16-lane
testbench runs found (D5), are now part of the RTL, the testbench, the
flow and Wadena-BSU plan, whose sections Lane setting, Throughput, Pipeline
cycle table and Partition floorplan give the details.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - At 16 lanes the core is taller than the 172.32 um that two stacked banks
       need (the early 16-lane synthesis gave a core of 110.7 x 177.1 um), so
       the released macro script stacks them. One bank then sits in the bottom
       84 um, beside the result pins and below every lane pin. Its pins face a
       gap of about 10 um that the spill and visited arrays close, and neither
       the row cut nor the floorplan check covers that gap.
     - serious
     - The banks stand side by side at the north end of the outer edge, with
       their pin channel, at every core height, and the stacked arrangement is
       dropped. The released floorplan does not change.
     - The floorplan check on the placed ``bsu_part16``, which fails unless
       each bank's centre lies within the band of the lane pins and fails
       stacked banks, and checks the pin channel and its row cut. The layout
       picture of the placed ``bsu_part16``.
   * - D2
     - A query start costs 34 lane words and more in time, since its seed
       answer takes a whole bank and the full answer behind it waits for the
       bank before the seed. Each start leaves the engine idle about 220
       cycles at 8 lanes and the lane about 240 cycles at 16. A stream of
       queries of three full hops each, a partition's eight queries opened
       together, runs at 34.8 cycles a candidate (1.09 against the limit
       of 1.05) at 8 lanes and 19.6 (1.23) at 16. In a steady stream most
       starts meet the wait; with every start meeting it, the start cost
       gives about 37.3 (1.16) and 22.0 (1.37).
       The testbench passes only because its window holds no query start.
     - serious as first worded
     - The figure is defined as the steady period of whole full hops with no
       query start in the window. The cost of a query start and the stream's
       figure are stated on their own.
     - ``workload``, which prints the cycles a candidate, the lanes and the
       lane words of a query start, and ``make query-stream`` at both lane
       counts (``query_stream_1``). The throughput section of Wadena-BSU
       plan.
   * - D3
     - Figures that follow the adder depth were written for L = 3. The
       testbench's gather model held each GRANT's lead over the next record of
       its bank's query to a fixed 6 + 13 cycles, though at L = 4 the least
       lead is 21 (17 + L), so a GRANT two cycles late would pass. The case
       generator marked hops for the abort-bound check with a fixed first pass
       of 8 lanes, which weakens that check at 16. The pipeline cycle table put
       the insert register at edge 10.
     - serious for the testbench
     - Every such figure is derived from the lane setting in the testbench,
       the case generator and the documents.
     - ``scripts/bench_fault.sh``, a 16-lane testbench run that fails with a
       late GRANT that the 8-lane lead would pass. The pipeline cycle table at
       both lane counts, with the insert register at edge 10 and 11.
   * - D4
     - The lane count was set in three places that disagreed (the partition
       defaulted to 8, two units to 16 and the testbench to 8 by hand), and
       the sign-off forbids parameter overrides at a hardened instance and in
       the testbench, so a parameter could not select the derivative.
     - minor
     - One define, ``BSU_DIST_LANES``, sets the lane count. It is given in
       each level's design description and in the testbench's defines, and the
       testbench prints the lane count the design was built with.
     - The testbench's ``FIGURE lanes`` at both lane counts, held by the
       derivative's sign-off goal of exactly 16.
   * - D5
     - Found by the first 16-lane testbench runs, not by the review. The
       result credit loop was seven cycles for six credits, because a
       returned credit waited a cycle in the partition's credit count before
       it could be spent. A RESULT of 17 words stopped for a cycle after its
       sixth and twelfth words with ``s_ready`` high, at both lane counts.
     - serious
     - The partition spends a credit from its credit input register in the
       cycle it arrives, so the loop is six cycles and a record leaves at one
       word a cycle. This changed the 8-lane build too, which was signed off
       again.
     - The testbench check that each word of a record follows the one before
       it while ``s_ready`` is high, which failed in 16-lane runs
       (``apb_reset`` and ``config_writes`` among them) before the fix, and
       passes in every run at both lane counts since. The Credits section
       of Wadena-BSU plan.

Review of the faster speed grade (release 1.4)
----------------------------------------------

The plan for the 16-lane build at 1.1 GHz (Wadena-BSU plan, Faster speed
grade) was reviewed by reading it against the requirements, the released
flow, constraints and sign-off settings, with the same severity classes. In
the review of the plan its four findings are rows S1 to S4 of the grade's
section; here they are G1 to G4, since S1 to S6 name the second reading's rows
above. The last column names the check or run that covers each, and what of it
was run so far.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - One more distance tree level in the one RTL changes the released
       netlists at both lane counts, and the locked bench derives the adder
       depth from the lane count, so its HOP-to-GRANT lead stays 21 while the
       least real lead becomes 22: a GRANT one cycle late would pass (D3's
       failing case again).
     - serious
     - No cycle count changes. An RTL change keeps every cycle count, is
       selected by the grade's setting and is off in the 1.0 GHz builds, whose
       synthesized netlists are shown unchanged. The grade closed with no RTL
       change.
     - The locked bench on the grade's RTL (its sign-off's bench check);
       ``scripts/released_unchanged.sh``, which found the four released
       levels' synthesized netlists byte-identical to release 1.3's
       (``grade_trial_1``).
   * - G2
     - A shared flow sizes each core from its own netlist, so a netlist
       synthesized at 909 ps would move the die, pins, top outline and bumps;
       forcing the 16-lane outline instead would start above 54%, which the
       floorplan check (0.50 to 0.62) does not catch.
     - serious
     - Outline, pins, partition placements and bumps are taken from the
       16-lane levels explicitly (``flow/bsu_*/tile16.mk``,
       ``flow/bsu_*/pins16.tcl``, the 16-lane bump list). The grade's floorplan step fails above 54%; the grade is
       synthesized at high effort with SLVT priced lower to fit (53.75%).
     - The floorplan step's utilization bar (it failed the first grade
       netlist at 54.16%); ``make dropin16-1100`` on the routed abstract and
       top against the 16-lane levels', which failed the first full pass on
       its own pin order and passes with the 16-lane pin placement
       (``grade_trial_1``).
   * - G3
     - Netlist, GDS, DEF, SPEF, Liberty and SDC all change, and with cell
       names unchanged an integrator could pair the 1.1 GHz Liberty with the
       1.0 GHz GDS. The grade's new clock tree moves the mean arrival at the
       top's registers (476 ps at SS for ``bsu_top16``), from which the I/O
       budgets count.
     - serious
     - Only the abstract is shared; the other views come as one set from the
       grade's hand-off folder, whose ``MANIFEST`` records the lane count and
       the period. The grade publishes its mean arrival and holds it within
       10 ps of ``bsu_top16``'s, or the integration notes say the chip must
       rebalance.
     - The grade's hand-off ``MANIFEST`` (third line: the core period) and
       Wadena-BSU integration, The faster speed grade at 1.1 GHz; the mean
       arrival in the grade's top sign-off, 543.8 ps at SS against
       ``bsu_top16``'s 476.3 ps: 67.5 ps later, so the notes say that the
       chip must rebalance (``top16_1100_signoff_1``). Cause traced by
       ``make clock-arrivals`` (``clock_arrival_1``): trunk stages +40.1 ps,
       partition insertion +17.4 ps; not fixed.
   * - G4
     - The partition budget table had no period key and every partition
       level's sign-off configuration bounded its port constraints from it.
       Budgets derived at 909 ps written into it would change the released
       partitions' SDCs and layouts.
     - serious
     - The budget table and the port-constraint bounds are keyed by level
       (``constraints/bsu_part16_1100.budgets.tsv``,
       ``signoff/bsu_part16_1100.ports.toml``); the 1.0 GHz rows are
       unchanged.
     - ``make port-budgets16-1100``: 0 findings at the grade
       (``own_checks16_1100_1``); the released levels'
       written func and shift SDCs byte-identical to release 1.3's
       (``scripts/released_unchanged.sh``), and again in the release run
       ``release_6``, with the final DEFs.

Review of power recovery at 8 lanes (release 1.5)
-------------------------------------------------

The first draft of the plan's section on power recovery at 8 lanes and the
grade's clock arrival was reviewed once by reading it against the requirements
and the release 1.4 repository (the run records of the clock arrival, the ECO
stage, the partition's tree and the release, the flow's tree and ECO settings,
the synthesis script). Nothing was run for the review. Row P7 was found by the
power breakdown that the plan asks for before any change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Vt raises and downsizing made before routing spend slack down to
       +40 ps. The 8-lane partition routed at +29.7 ps in 1.3 and reached
       +44.3 ps only through the ECO stage, whose setup target is the same
       40 ps and which swaps a failing path's cells to SLVT. Every recovered
       endpoint that routes under 40 ps is swapped back.
     - serious
     - Downsizing and Vt raises are the ECO stage's last pass, on its
       sign-off parasitics and after its repair passes, on cells whose paths
       keep the floor. Vt raises are reported as leakage.
     - The ECO stage's record at both 8-lane levels.
   * - P2
     - The draft's clock lever (a sparser tree) rests on a wrong premise: the
       partition's tree already aims at 60 ps of slew at SS. A sparser tree
       raises the partition's insertion, which enters the top's mean arrival,
       and its skew, which costs hold buffers on scan links.
     - serious
     - The tree is not a lever. The partition's SS insertion stays within
       5 ps of 1.4's after its tree stage and its skew within 1.4's; the top's
       mean arrival within 10 ps of 1.4's.
     - ``make check-part-tree`` after the partition's tree stage;
       ``make clock-arrivals`` at the 8-lane top against 1.4's build; ``make
       port-budgets`` at 8 lanes, which found what the skewed trees cost
       (``release_7``, ``port_fix_1``). The 8-lane top's mean came out
       +12.2 ps in ``port_fix_1``, from a longer way to the partitions' pins;
       its own root cell and one root delay buffer bring it to -2.4 ps
       (``clock_arrival_3``, ``top_root_2``).
   * - P3
     - The grade's arrival fix as drafted (the 16-lane trunk sizes and
       partition insertion) recovers 40.1 and 17.4 ps of the 67.5 ps and
       leaves about 10 ps in the lower stages, exactly on the bound.
     - serious
     - The grade takes ``bsu_top16``'s tree settings and stage sizes down to
       the leaves and aims at 5 ps, measured after the tree stage. After three
       attempts the best figure is a listed miss and the rebalance note stays.
     - ``make clock-arrivals`` at the grade, which fails above 10 ps.
   * - P4
     - A +40 ps setup and +20 ps hold floor at every level cannot hold at the
       grade's top, which signed off at +26.6 and +19.8 ps in 1.4.
     - serious
     - The floor is kept by level: +40 and +20 ps at the four 1.0 GHz levels,
       the grade's 1.4 sign-off figures at its two levels, with 40 ps kept as
       the grade ECO stage's goal.
     - Each level's sign-off run in the release run.
   * - P5
     - The top's figure is four partition runs plus its own cells
       (192.7 = 4 x 46.1 + 8.3 mW), so a top whose own cells save nothing
       misses, and the draft's breakdown covered the partition only.
     - minor
     - The top's own cells have a target of at most 7.4 mW and are in the
       breakdown.
     - ``power_breakdown_1`` and the top's sign-off power.
   * - P6
     - Clock gating saves power only because the clock pins' activity
       changes, and the draft said the activity is not changed.
     - minor
     - The bench's traffic and seed stay the same, and the activity comes from
       the workload simulated on each final netlist.
     - The sign-off's power check (annotated pins).
   * - P7
     - The plan took the partition's cells to draw 31.1 mW (46.1 mW less the
       macros' fixed 15 mW). The sign-off's instance table holds 22.4 mW of
       the macros' own Liberty power as well (2.69 mW for every SRAM clock
       pin, used or not), so the cells draw 8.74 mW and the 10% target is 53%
       of their power.
     - serious
     - The targets stand, and a miss is listed with its limiting class and the
       RTL change that would recover the rest: gating the pipeline registers
       that load every cycle, and each SRAM's clock with its enable.
     - ``power_breakdown_1``.
