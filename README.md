# Wadena-BSU

Wadena-BSU is the graph beam-search unit of a retrieval serving chip, one per
memory-fabric column, built in ASAP7 for 1.0 GHz. It runs approximate
nearest-neighbor search over a proximity graph: query vectors, neighbor lists
and candidate vectors of up to 256 INT8 dimensions arrive on a 512-bit
credit stream at the north edge, and next-hop requests and top-k results
leave on a 128-bit valid/ready stream at the south edge. The partition
`bsu_part` (eight query slots, a distance pipeline with a one-cycle abort
loop, a sorted 32-entry beam and six SRAM macros) is hardened once and placed
four times in mirrored pairs around a north-south spine. The top `bsu_top`
holds the spine: port registers, lane router, stations, dispatcher, merger
and the APB configuration block.

The same RTL builds two designs, chosen by the define `BSU_DIST_LANES` of each
level's design description: the released build with 8 distance lanes
(`bsu_part`, `bsu_top`) and the derivative with 16 (`bsu_part16`,
`bsu_top16`), which scores a candidate in half the cycles.

<img src="doc/layout/bsu_top_routed.png" width="300" alt="bsu_top routed at 8 lanes: four partitions around the spine"> <img src="doc/layout/bsu_top16_routed.png" width="300" alt="bsu_top16 routed at 16 lanes">

The pictures show the routed tops of the release run, 8 lanes on the left and
16 on the right (each scaled to the same width): the four partitions in
mirrored pairs (west R0, east MY) drawn as boxes, and the spine logic between
them.
`doc/layout` also has the routed partitions. All are made by `make
doc-pictures` and `make doc-pictures16`.

**Release 1.2 (tag `v1.2`). All four levels are signed off.** From a clean
checkout of commit 916b4f9 with an empty build folder and the locked limits
and testbench beside it, `make signoff` and `make signoff16`, run side by side
at 8 threads each, rebuilt both builds from the RTL to GDS and gave SIGNOFF
PASS at all four levels with the lock check (`part_signoff_7`,
`top_signoff_9`, `part16_signoff_3`, `top16_signoff_4`). Every own check
passed at both lane counts (`own_checks_6`, `own_checks16_2`), and the
hand-off views of both builds were written and timed against their sign-off.
`signoff run --release` then passed at all four levels. The run is
`release_3` (`runs/release_3.rst`). The release commit, tagged `v1.2`, adds to
916b4f9 only the records of that run, the documents brought to its figures and
the pictures drawn from its build. Release 1.1 (tag `v1.1`) and 1.0 keep their
records in `runs/`.

What 1.2 changes since 1.1:

* The result credit loop (design review D5). In 1.1 a returned result credit
  waited a cycle in the partition's count, so a RESULT of 17 words stopped for
  a cycle after its sixth and twelfth words with `s_ready` high. Each
  partition now spends a credit in the cycle it arrives, so a record leaves at
  one word a cycle, in both builds. The 8-lane netlists and layouts changed
  with it, and the partition came out one site (0.054 um) narrower; ports,
  budgets and the top's die did not change. The integration notes say what an
  integrator of the 1.1 views must know.
* The 16-lane derivative, from the same RTL (frozen at ef2da61), scripts and
  constraints, with its own outline goals (at most 20,300 um2 for
  `bsu_part16` and 105,900 um2 for `bsu_top16`), signed off and released
  beside the 8-lane build. `make X16` builds any target `X` of the derivative.
* The testbench is locked: the bench of both builds is the one the sign-off's
  lock holds, and the closure of both is judged by it. It gained since 1.1 the
  checks that found D5, a GRANT lead that follows the lane count, and a
  `bank_switch` group that catches top mutant 26.
* The top's flow gives its north inputs 20 ps more hold in layout. At 16
  lanes the north input registers read +3.6 ps of hold at FF in the first
  pass, because the only hold repair (after the tree, on placement
  parasitics) overstated the 90 to 100 um wire from each pin by 13 to 18 ps
  (`runs/top_hold_1.rst`). They now read +25.0 ps at 8 lanes and
  +22.7 ps at 16 on the release build. `make port-hold` shows those paths as the repair saw
  them and as routed.
* Each hand-off `MANIFEST` names its lane count and the commit of its sources.
  `make handoff-timing-flat`, `make mutant-proofs` and `make port-hold` have
  16-lane twins, and `make signoff` also runs the flat hand-off timing.

## Targets and results

Figures come from the release run `release_3` at commit 916b4f9: the
sign-off runs `part_signoff_7` and `top_signoff_9` and the own checks
`own_checks_6` at 8 lanes, and `part16_signoff_3`, `top16_signoff_4` and
`own_checks16_2` at 16. SRAM timing and power rest on typical-only views, so
those paths, the power and the IR drop are estimates.

| target | specification | 8 lanes (`bsu_part`, `bsu_top`) | 16 lanes (`bsu_part16`, `bsu_top16`) | runs |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 1.0 GHz | 30 ps uncertainty, 5% OCV | partition +29.7 ps; top +33.9 ps; flat +29.7 ps, +88.1 ps on the worst path across a partition edge | partition +29.3 ps; top +77.1 ps; flat +29.3 ps, +80.2 ps across an edge | sign-off runs, own checks |
| hold at SS and FF | 8 ps uncertainty | partition +9.0 ps; top +12.7 ps; flat +9.0 ps, +72.6 ps across an edge | partition +14.5 ps; top +14.3 ps; flat +14.3 ps, +53.8 ps across an edge | same |
| top north inputs, hold at FF | | +25.0 ps (+35.5 ps as the repair saw it) | +22.7 ps (+38.1 ps) | `make port-hold`, `make port-hold16` on the release build |
| APB clock | 100 MHz, asynchronous | crossings bounded at 1.0 ns, met | same | `top_signoff_9`, `top16_signoff_4` |
| north and south budgets | 450 ps and 500 ps; APB 4 ns | constrained and met | constrained and met | same |
| partition port budgets | each side within its share alone, one table for both builds | no finding at any placement, SS setup and FF hold, both modes | no finding, the same table | `own_checks_6`, `own_checks16_2` |
| north pin to chunk-store write | at most 5 cycles | 5 at every tap, worst slack +169.1 ps | 5 at every tap, +210.1 ps | bench, own checks |
| partition result register to south pin | at most 4 cycles | 4 at every tap, worst slack +56.9 ps | 4 at every tap, +93.9 ps | bench, own checks |
| clock slew at TT and port-register skew | 60 ps; 5% or 30 ps | partition 26.5 ps and 9.1 ps; top 29.2 ps and 10.4 ps | partition 29.5 ps and 17.1 ps; top 25.4 ps and 10.4 ps | sign-off runs |
| throughput, cycles per lane dimension | at most 1.05 | 1.000 (32.01 cycles a candidate) | 1.016 (16.25 cycles a candidate); a query start costs 34 lane words, stated apart | bench `workload` in the top sign-off runs |
| partition outline | at most 19,600 um2 (8 lanes), 20,300 um2 (16 lanes) | 109.728 x 174.420 um, 19,138.8 um2 | 111.888 x 178.200 um, 19,938.4 um2 | `part_signoff_7`, `part16_signoff_3` |
| top outline and channels | at most 100,600 um2 (8 lanes), 105,900 um2 (16 lanes); channels at most 10 um | 277.182 x 359.640 um, 99,685.7 um2, 1.3:1, 8.6 um | 282.960 x 367.200 um, 103,902.9 um2, 1.3:1, 8.6 um | `top_signoff_9`, `top16_signoff_4` |
| routing layers | partition M1-M5, top M1-M7, M8-M9 power | as routed; DRC and LVS pass at every level | same | sign-off runs |
| static IR drop | 3% per rail, shared 1% and 2% | partition 0.47% VDD, 0.48% VSS; top 1.18%, 1.09%; sums 1.65% and 1.57% | partition 0.47%, 0.57%; top 0.91%, 1.38%; sums 1.38% and 1.94% | sign-off runs |
| power at TT, `workload` | | partition 46.1 mW; top with four partitions 192.7 mW | partition 48.7 mW; top 205.9 mW | sign-off runs |
| SLVT share | at most 35% a level | partition 2.4%, top 0.7% | partition 2.4%, top 0.8% | own checks |
| size | about 25,000 a partition, 14,000 top, 114,000 in all | 29,769 a partition, 14,264 top, 133,340 in all | 32,000 a partition, 14,258 top, 142,258 in all | sign-off runs |
| SRAM macros | 24 | 24 | 24 | |
| coverage, mutation bars | 90%; 26 of 30, 14 of 20 control | lines and branches 99.7% (partition), 99.8% (top); 28 of 30 and 19 of 20 at both levels | 99.7% and 99.8%; 28 of 30 and 19 of 20 at both levels | sign-off runs |
| sign-off | SIGNOFF PASS at every level | PASS at both levels with the lock check, and the release bars | PASS at both levels with the lock check and the outline goals, and the release bars | sign-off runs, `release_3` |

The locked cell figures (50,000 for the partition and 28,000 for the top) are
ceilings at twice each level's estimate, not estimates, and the sign-off's size
check allows half as much again. The size row compares the built design with
the requirements' estimates, buffers and ties aside, and the plan explains the
difference.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's
sign-off, which the repository configures but never wraps or copies),
OpenROAD-flow-scripts with OpenROAD, OpenSTA and KLayout, Yosys, Verilator,
ImageMagick and Python 3, and the four tools whose names, versions and steps
are listed in `tools/`. The test command is:

    make ci

It runs the RTL checks of both levels (lock, design, bench, coverage and
mutants) at 8 lanes and the same checks of the derivative's levels at 16
lanes, the partition through placement with its layout, floorplan and scan
checks, the top through synthesis, the early sign-off run on each level, the
equivalence check of the placed partition against its RTL, the four-state
reset check at both lane counts, and `make bench-fault`, which shows the
16-lane testbench failing a GRANT one cycle late that the 8-lane lead would
pass. It also checks that the plan's port budget table matches the budget table,
and ends with a line `N passed, N failed`. `.ci/run` from a clean clone of
916b4f9, the signed-off commit of release 1.2, with a cold build folder, an
empty HOME and a bare PATH took 9.9 minutes (7 passed, 0 failed; mutants 28 of
30 and 19 of 20 at all four levels; `runs/release_3.rst`). The same run from
a clean clone of 65b7145, which changes only the hand-off manifest script,
took 9.3 minutes (7 passed, 0 failed).

| target | does |
|---|---|
| `make synth-part`, `make synth-top` | synthesis of a level |
| `make place-part`, `make place-top` | floorplan, power grid, scan and placement |
| `make cts-part`, `make route-part`, `make gds-part`, `make handoff-part` | the partition's clock tree, routing, GDS, LEF and per-corner Liberty |
| `make cts-top`, `make route-top`, `make gds-top` | the same for the top, with the four partitions merged into its GDS |
| `make check-part`, `make check-top` | layout checks and the floorplan and scan target check |
| `make timing-part`, `make timing-top` | timing of a stage at SS and FF (`PART_STAGE`, `TOP_STAGE`) |
| `make equiv-part` | equivalence of the placed partition with its RTL |
| `make scan-part`, `make scan-top`, `make vt-part`, `make vt-top`, `make flat-timing`, `make latency`, `make port-budgets`, `make bus-plan` | own sign-off checks of what the sign-off command does not measure |
| `make handoff-timing` | the hand-off views timed alone and held to the sign-off, path by path |
| `make handoff-timing-flat` | the same, with a flat run of its own that also times the Liberty's worst edge paths flat |
| `make port-hold` | hold at FF of the top's north inputs, as the flow's repair saw it after the tree and as routed, with each register's distance from its pin |
| `make budget-table` | the partition's port budget table of the plan, from the budget table that the constraints read |
| `make mutant-proofs` | equivalence proofs that surviving mutants change no port (fails, see Closed and open) |
| `make own-checks-faults` | each own check run on a faulty input, which it must fail for its reason |
| `make handoff` | the hand-off views of both levels (below) |
| `make signoff` | both levels to GDS, the sign-off at each level, the own checks, the hand-off views and their timing, flat and alone |
| `make X16`, such as `make place-part16`, `make signoff16`, `make handoff-timing-flat16` or `make mutant-proofs16` | the same target for the 16-lane build (`VARIANT=16`), in `build/bsu_part16` and `build/bsu_top16` |
| `make unit-sizes`, `make unit-sizes16` | cells by unit, from a synthesis that keeps each unit whole |
| `make bumps`, `make check-bumps` | the top's bump list for the sign-off's IR drop, written from its die (`signoff/bsu_top.bumps.toml`, `signoff/bsu_top16.bumps.toml`) |
| `make bench-fault` | the testbench's GRANT lead at 16 lanes against a late GRANT |
| `make doc-pictures`, `make doc-pictures16` | the small layout pictures in `doc/layout` |

`build/` holds every result and is never committed. It is best made a link to
a cache folder, because stages rerun only when the content of their inputs
changes, and a cache copied back from elsewhere gets its results' dates back.

## Hand-off views

`make handoff` builds the 8-lane levels through GDS and writes the views for
the chip into `build/handoff/bsu_part` and `build/handoff/bsu_top`; `make
handoff16` writes the 16-lane views into `build/handoff/bsu_part16` and
`build/handoff/bsu_top16`. Each folder has a `MANIFEST` whose second line
names the lane count and whose third names the commit of the sources, then
the size and SHA-256 of every view. The file names are the same in both
builds, because the modules are: one chip library holds one build or the
other. `make gds`, `make lef`, `make liberty`, `make netlist`, `make spef` and
`make sdc` (and their twins) build one kind for both levels. The integration
notes are in `doc/integration.rst`, the bus plan record in `doc/bus_plan.rst`,
and the flat timing reports land in `build/own_checks/flat_timing` and
`build/own_checks16/flat_timing`.

| view | `bsu_part/`, `bsu_part16/` | `bsu_top/`, `bsu_top16/` |
|---|---|---|
| abstract | `bsu_part.lef` | `bsu_top.lef` |
| layout | `bsu_part.gds` | `bsu_top.gds`, four partitions merged |
| Liberty at SS, TT, FF | `bsu_part.SS.lib`, `bsu_part.TT.lib`, `bsu_part.FF.lib` | none |
| routed netlist | `bsu_part.v` | `bsu_top.v` |
| SPEF at SS, TT, FF | `bsu_part.SS.spef`, `bsu_part.TT.spef`, `bsu_part.FF.spef` | `bsu_top.SS.spef`, `bsu_top.TT.spef`, `bsu_top.FF.spef` |
| SDC per mode | `bsu_part.func.sdc`, `bsu_part.shift.sdc` | `bsu_top.func.sdc`, `bsu_top.shift.sdc` |
| manifest | `MANIFEST` | `MANIFEST` |

The kit's extraction rules hold one RC model, so the three SPEF files of a
level are the same. The SPEF is extracted as the sign-off extracts, and the
partition's Liberty is written from it, one corner a session. Timed alone,
each build's hand-off views agreed with its own sign-off within 7.3 ps
(8 lanes) and 3.7 ps (16 lanes) on the 20 worst setup and hold paths of
every level, mode and corner (`make handoff-timing`, `make
handoff-timing16`). The top's sign-off, which times the partitions by their
Liberty, agreed with the flat run within 6.7 ps and 6.8 ps on the flat
run's worst paths across the partition edges, and the Liberty's worst edge
paths timed flat in a run of their own (`make handoff-timing-flat` and its
twin) agreed with their flat timing within 7.0 ps and 6.8 ps. All of these
ran in `release_3`, the flat comparison at 8 lanes for the first time since
release 1.0.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the SRAM macros and the clock gate |
| `tb/`, `tests/cases/` | the top-level testbench and its generated inputs |
| `model/` | the Python reference model and the case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing settings by level |
| `scripts/` | own checks, CI and sign-off drivers, hand-off, flow utilities |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | Wadena-BSU plan (the specification), Wadena-BSU interface, the design review, the bus plan record, the integration notes, layout pictures |
| `runs/` | the table of runs and a record of each run that decided something |

## Closed and open

Closed, in release 1.2 at both lane counts: the specification, interface,
design review and integration notes; the reference model and the testbench,
locked for this release (12 runs at each lane count, coverage 99.7% to 99.8%
of lines and branches, mutation bars passed at all four levels, gate-level runs pass);
the RTL, frozen for both builds at commit ef2da61 (`runs/rtl_freeze_16.rst`);
all four levels signed off with the lock check and passing `signoff run
--release`, the 16-lane outline goals included; the own checks at both lane
counts (floorplan and scan targets, equivalence, four-state reset, scan shift
through all chains, SLVT share, flat timing at SS and FF in both modes, tap
latency, partition port budgets with no finding, bus plan, hand-off views
and their timing against the sign-off, alone and flat, and every check failing
on its faulty input); CI. `signoff/pending` is empty.

Open, and weaknesses found, listed rather than closed:

* `make mutant-proofs` and `make mutant-proofs16` fail
  (`runs/tests_mutants_3.rst`). Partition mutants 1, 5 and 105 and top mutants 9 (10 in the 16-lane draw)
  and 21 survive the sign-off's draws; top mutant 100 is proved equal on
  `bsu_spill`, and top mutant 26 is caught by the locked bench. The bench is
  locked for this release, so no test was added, and each survivor stays
  listed with what would settle it. Mutants 1 and 105 change a port only under
  inputs that the interface forbids (no legal test can catch them; a proof
  with the interface's input rules as constraints would, and the equivalence
  checker takes none). Mutant 21 changes `STATUS` only in an APB cycle that
  the specification leaves open, so no test written from it can catch it.
  For mutants 5 and 9 the proofs stay undecided within their 180 s budget;
  by reading the RTL, not by proof, neither can reach a port (mutant 5's
  register is loaded by every read before its data is used, and mutant 9's
  two init flags rise in the same cycle), so no test would catch them either.
  No survivor is therefore waiting on a better test. The slot clear has no
  specified upper bound, so the 600-cycle wait in `slot_reuse` is an
  assumption.
* The partition's internal margins stay below release 1.0's (+37.8 ps setup,
  +16.2 ps hold): +29.7 ps and +9.0 ps at 8 lanes, +29.3 ps and +14.5 ps at
  16, on the distance tree and, for hold, on the lane data into a chunk-store
  bank (8 lanes) and a distance-stage node into the candidate id table (16
  lanes). Flat timing inside a block can read a few ps worse than
  the block alone; the flat runs of both builds read no hold worse than the
  levels alone (+9.0 ps and +14.3 ps).
* The top's IR analysis draws each partition's current at the middle of its
  supply pins, and the worst VDD point of the top lies on that line
  (`runs/top_ir_2.rst`), so the top's figure depends on that model of the
  partition's current.
* The hand-off SDC keeps the reference pin that the port budgets chose at SS,
  while the sign-off chooses one at each corner, so at FF a port path can read
  apart from the sign-off: up to 7.3 ps, on the 8-lane top's input port paths,
  in the release run.
* The router's lane registers sit near mid-height of the spine, pulled south by
  the lanes of P2 and P3 through its OPEN queue. The north lanes still meet the
  5-cycle bound at every tap at both lane counts, and the floorplan check bars
  the router from the lowest third of the core only.
* The top's flow SDC gives the north inputs a least input delay of -20 ps in
  layout only, so that the hold repair keeps a margin the routed wire does not
  eat; the sign-off and the hand-off SDC keep 0 ps. This is a margin of the
  repair, not a change to the budget, and `constraints/bsu_top.flow.sdc` gives
  its reason.
* The direct RTL-to-placed equivalence of the partition finds no register
  pairing; the two-step proof through the synthesized netlist passes.
* The SRAM macros have typical views only, so SRAM path timing, power and IR
  drop are estimates (integration notes, Estimates from the SRAM views).
* The hand-off `MANIFEST` of the release run says "with uncommitted changes"
  (to 1 tracked file at 8 lanes, 2 at 16): the bus plan step of `make
  signoff` rewrites `doc/bus_plan_table.rst` and its twin with the run names
  before the views are written, and the manifest script counted every tracked
  file. No source differed from 916b4f9 (`runs/release_3.rst`). Since the tag
  `v1.2` the script leaves out changes under `doc/` and `runs/`
  (`runs/handoff_manifest_1.rst`); the 1.2 views keep the old line.
* Two earlier attempts at the release run were stopped by the machine running
  out of memory, because release runs had been started beside both tops'
  sign-off; a third was cut off with its session. None gave a verdict, and
  `runs/release_3.rst` says so.
