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

<img src="doc/layout/bsu_top_routed.png" width="300" alt="bsu_top routed: four partitions around the spine">

The picture shows the routed top of the release run: the four partitions in
mirrored pairs (west R0, east MY) drawn as boxes, and the spine logic between
them. `doc/layout` also has the routed partition. Both are made by
`make doc-pictures`.

**Release 1.1 (tag `v1.1`). Both levels are signed off.** `make signoff`,
run from a clean checkout of commit 4a6a473 with an empty build folder and the
locked limits beside it, rebuilt both levels from the RTL to GDS and gave
SIGNOFF PASS at both, the lock check included (`part_signoff_5`,
`top_signoff_6`), and every own check passed. `signoff run --release` then
passed at both levels. The release commit, tagged `v1.1`, adds to 4a6a473
only documentation: this README, the records of that run (`runs/release_2.rst`
and the files it names), the plan, integration notes and bus plan record
brought to its figures, and the pictures drawn from its build. Release 1.0's
records stay in `runs/`.

**Since release 1.1: one RTL at 8 and 16 lanes, both signed off.** The lane
count is the define `BSU_DIST_LANES` of each level's design description, and
the same sources build the released levels `bsu_part` and `bsu_top` at 8
lanes and the derivative `bsu_part16` and `bsu_top16` at 16 (`make X16` for
any target `X`). The first 16-lane bench runs found the result credit loop one
cycle long, which stalled long records at both lane counts. The fix (commit
ef2da61, design review D5) changes the 8-lane build, so the released levels
were rebuilt and signed off again with the lock check: SIGNOFF PASS at both
(`part_signoff_6`, `top_signoff_7`, `runs/part_signoff_6.rst`). The table
below keeps release 1.1's figures, which its tag stands for. The derivative's
RTL is frozen at ef2da61 (`runs/rtl_freeze_16.rst`), and its first full pass
gives SIGNOFF PASS at both levels (see 16-lane derivative).

Changes since release 1.0:

* Partition port budgets are one table, `constraints/bsu_part.budgets.tsv`,
  that the partition's constraints and `make port-budgets` both read. Each side
  of every partition edge now meets its own share alone at all four placements,
  setup at SS and hold at FF in both modes, with no finding
  (`runs/port_budgets_1.rst`). The top takes 550 ps of the lane inputs and
  560 ps of the configuration inputs, the partition guarantees 80 ps of
  clock-to-pin delay on its record and credit outputs and 20 ps on `scan_out`,
  and the scan pins get a 4 ns share of the 10 ns shift.
* The hand-off SPEF is extracted as the sign-off extracts, the partition's
  Liberty is written from it, and its `core_rst_n` check no longer counts the
  partition's clock latency twice. `make handoff-timing` times the hand-off
  views alone and holds them to the sign-off path by path
  (`runs/handoff_timing_1.rst`, `runs/release_2.rst`).
* The top's M6 grid over the partitions is placed from the tracks and the
  partition's supply pins (`runs/top_ir_2.rst`).
* The testbench catches top mutant 95, and `make mutant-proofs` proves top
  mutant 100 (`runs/tests_mutants_2.rst`).
* The partition was synthesized and laid out again at its new budgets. Its
  outline is 0.54 um lower (109.782 x 174.420 um), and the top's is 0.81 um
  narrower and 1.08 um lower (277.182 x 359.640 um).

## Targets and results

Figures come from the release run `release_2` at commit 4a6a473. SRAM timing
and power rest on typical-only views, so those paths, the power and the IR
drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 1.0 GHz | 30 ps uncertainty, 5% OCV | partition +26.0 ps; top +51.7 ps; flat across both levels +26.0 ps, +79.8 ps on the worst path across a partition edge | `part_signoff_5`, `top_signoff_6`, `own_checks_4` |
| hold at SS and FF | 8 ps uncertainty | partition +7.8 ps; top +10.2 ps; flat +7.8 ps, +51.1 ps across a partition edge | `part_signoff_5`, `top_signoff_6`, `own_checks_4` |
| APB clock | 100 MHz, asynchronous | crossings bounded at 1.0 ns, met | `top_signoff_6` |
| north and south budgets | 450 ps and 500 ps; APB 4 ns | constrained and met | `top_signoff_6` |
| partition port budgets | each side within its share alone | no finding at any placement, SS setup and FF hold, both modes | `own_checks_4` |
| north pin to chunk-store write | at most 5 cycles | 5 at every tap, worst slack +207.0 ps (RTL assertions in every bench run; register count on the routed netlists) | bench, `own_checks_4` |
| partition result register to south pin | at most 4 cycles | within 4 at every tap, worst slack +93.4 ps (bench assertions: 3 edges to the pins; routed netlists: 4 stages counting the result register) | bench, `own_checks_4` |
| clock slew at TT and port-register skew | 60 ps; 5% or 30 ps | partition 33.6 ps and 12.6 ps; top 28.4 ps and 13.3 ps | `part_signoff_5`, `top_signoff_6` |
| throughput, cycles per lane dimension | at most 1.05 | 1.000 (32.01 cycles a candidate at 8 lanes, with a 300-cycle gather lookup) | bench `workload` |
| partition outline | at most 19,600 um2 | 19,148.2 um2, 1.6:1 | `part_signoff_5` |
| top outline and channels | at most 100,600 um2, channels at most 10 um | 99,685.7 um2, 1.3:1, 8.6 um | `top_signoff_6` |
| routing layers | partition M1-M5, top M1-M7, M8-M9 power | as routed; DRC and LVS pass at both levels | `part_signoff_5`, `top_signoff_6` |
| static IR drop | 3% per rail, shared 1% and 2% | partition 0.41% VDD, 0.57% VSS; top 1.20% VDD, 1.08% VSS; sum 1.61% and 1.65% | `part_signoff_5`, `top_signoff_6` |
| SLVT share | at most 35% a level | partition 2.4%, top 3.1% | `own_checks_4` |
| size | about 25,000 a partition, 14,000 top, 114,000 in all | 29,863 a partition, 14,249 top, 133,701 in all (8 distance lanes), buffers and ties aside | `part_signoff_5`, `top_signoff_6` |
| SRAM macros | 24 | 24 | |
| mutation bars | 26 of 30, 14 of 20 control | partition 28 of 30 and 19 of 20; top 28 of 30 and 19 of 20 | `part_signoff_5`, `top_signoff_6` |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels, with the lock check, and the release bars | `part_signoff_5`, `top_signoff_6`, `release_2` |

The locked cell figures (50,000 for the partition and 28,000 for the top) are
ceilings at twice each level's estimate, not estimates, and the sign-off's size
check allows half as much again. The size row compares the built design with
the requirements' estimates, and the plan explains the difference.

## 16-lane derivative

`bsu_part16` and `bsu_top16` are the same RTL, scripts and constraints built
with `BSU_DIST_LANES` = 16, so a candidate takes 16 cycles, and a partition
searches about twice as fast. Their RTL is frozen at ef2da61
(`runs/rtl_freeze_16.rst`), and the testbench at that point is locked for
their closure. The first full pass took both levels from synthesis through
routing, GDS, sign-off in both modes and every own check
(`runs/derivative_pass_1.rst`). Both levels give SIGNOFF PASS with the lock
check. The figures below come from that pass at ef2da61 (`part16_signoff_2`,
`top16_signoff_2`, own checks `own_checks16_1`).

<img src="doc/layout/bsu_top16_routed.png" width="300" alt="bsu_top16 routed">

| target | specification | measured at 16 lanes | run |
|---|---|---|---|
| setup at SS, 1.0 GHz | 30 ps uncertainty, 5% OCV | partition +29.3 ps (distance tree); top +61.2 ps; flat +29.3 ps, +74.7 ps across a partition edge | `part16_signoff_2`, `top16_signoff_2`, `own_checks16_1` |
| hold | 8 ps uncertainty | partition +14.5 ps; top +3.6 ps at FF (north input registers); flat +3.7 ps, +54.5 ps across a partition edge | same |
| north and south latency | 5 and 4 cycles at every tap | 5 and 4, worst slack +192.9 ps north, +87.1 ps south | `own_checks16_1` |
| partition port budgets | each side alone, every placement | no finding, both modes, SS setup and FF hold | `own_checks16_1` |
| throughput | at most 1.05 cycles a lane dimension, exactly 16 lanes | 1.0156 (16.25 cycles a candidate); a query start costs 34 lane words, printed apart | bench `workload` |
| partition outline | 54% at 1.6:1 from its own netlist | 111.888 x 178.200 um, 19,938.4 um2 | `part16_signoff_2` |
| top outline and channels | 1.3:1, channels at most 10 um | 282.960 x 367.200 um, 103,902.9 um2, 8.6 um | `top16_signoff_2` |
| static IR drop | 3% a rail over both levels | partition 0.47% and 0.57%; top 0.91% and 1.38%; sums 1.38% and 1.94% | same |
| clock slew, port skew | 60 ps; 5% or 30 ps | partition 29.5 ps, 17.1 ps; top 27.7 ps, 15.8 ps | same |
| power at TT, workload | | partition 48.7 mW, top with four partitions 205.3 mW | same |
| SLVT share | at most 35% | partition 2.4%, top 0.9% | `own_checks16_1` |
| size | 50,000 and 28,000 ceilings | 32,000 a partition, 14,258 top | same |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% at the partition, 99.8% at the top; 28 of 30 and 19 of 20 at both | same |
| hand-off views against sign-off | | within 3.4 ps on the 20 worst paths of every level, mode and corner | `own_checks16_1` |

The 16-lane views carry the same module and cell names as the released ones,
so a chip library holds one build or the other; each `MANIFEST` names its lane
count. `make handoff16` writes them to `build/handoff/bsu_part16` and
`bsu_top16`.

Open at 16 lanes: the outline goals on `die_area_um2` are not set yet (the
plan gives the arithmetic), and the top's hold margin at its north input
registers (+3.6 ps at FF) is the thinnest figure of the pass. The derivative
has no release of its own.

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
pass. It ends with a line `N passed, N failed`. A run from a clean clone of commit
45eb031 with a cold build folder, an empty HOME and a bare PATH took 9.5
minutes (7 passed, 0 failed; mutants 28 of 30 and 19 of 20 at all four
levels), and also checks that the plan's port budget table matches the budget
table.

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
| `make budget-table` | the partition's port budget table of the plan, from the budget table that the constraints read |
| `make mutant-proofs` | equivalence proofs that surviving mutants change no port (fails today, see below) |
| `make own-checks-faults` | each own check run on a faulty input, which it must fail for its reason |
| `make handoff` | the hand-off views of both levels (below) |
| `make signoff` | both levels to GDS, the sign-off at each level, the own checks and the hand-off views |
| `make X16`, such as `make place-part16` or `make signoff16` | the same target for the 16-lane derivative (`VARIANT=16`), in `build/bsu_part16` and `build/bsu_top16` |
| `make unit-sizes`, `make unit-sizes16` | cells by unit, from a synthesis that keeps each unit whole |
| `make bumps`, `make check-bumps` | the top's bump list for the sign-off's IR drop, written from its die (`signoff/bsu_top.bumps.toml`, `signoff/bsu_top16.bumps.toml`) |
| `make bench-fault` | the testbench's GRANT lead at 16 lanes against a late GRANT |
| `make doc-pictures` | the small layout pictures in `doc/layout` |

`build/` holds every result and is never committed. It is best made a link to
a cache folder, because stages rerun only when the content of their inputs
changes, and a cache copied back from elsewhere gets its results' dates back.

## Hand-off views

`make handoff` builds both levels through GDS and writes the views for the chip
into `build/handoff/`, one folder a level, each with a `MANIFEST` of sizes and
SHA-256 hashes. `make gds`, `make lef`, `make liberty`, `make netlist`,
`make spef` and `make sdc` build one kind for both levels. The integration
notes are in `doc/integration.rst`, the bus plan record in `doc/bus_plan.rst`,
and the flat timing reports land in `build/own_checks/flat_timing`.

| view | `build/handoff/bsu_part/` | `build/handoff/bsu_top/` |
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
partition's Liberty is written from it. Timed alone, the hand-off views of the
release build agreed with the sign-off within 2.3 ps on the 20 worst setup and
hold paths of every level, mode and corner, and the top's sign-off, which
times the partitions by their Liberty, agreed with the flat run within 5.6 ps
on the flat run's worst paths across the partition edges (`make
handoff-timing`, `release_2`). The reverse comparison, the Liberty's worst
edge paths timed flat (`make handoff-timing-flat`), was run only on the
release 1.0 build (`runs/handoff_timing_1.rst`).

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

Closed: the specification, interface, design review and integration notes,
at both lane counts; the reference model and the testbench (12 runs at each
lane count, coverage 99.7% to 99.8% of lines and branches, mutation bars
passed at all four levels, gate-level runs pass); the RTL, frozen for both
builds at commit ef2da61 (`runs/rtl_freeze_16.rst`); both released levels
signed off again on it with the lock check (`part_signoff_6`,
`top_signoff_7`), and both derivative levels through their first full pass
with SIGNOFF PASS (`part16_signoff_2`, `top16_signoff_2`); the own checks at
both lane counts (floorplan and scan targets, equivalence, four-state reset,
scan shift through all chains, SLVT share, flat timing at SS and FF in both
modes, tap latency, partition port budgets with no finding, bus plan, hand-off
views and their timing against the sign-off, and every check failing on its
faulty input); CI. `signoff/pending` is empty.

Since those sign-off runs the testbench gained one stimulus group in
`bank_switch` (commit 5c6420e), which catches top mutant 26, a new survivor of
the released top's draw after the credit fix. CI runs the function checks of
all four levels on the current bench.

Open, and weaknesses found, listed rather than closed:

* `make mutant-proofs` fails. Partition mutants 1, 5 and 105 and top mutants 9
  and 21 survive the sign-off's draw (`runs/tests_mutants_2.rst`). Top mutant
  95 is now caught by a GRANT-lead check in `workload`, and top mutant 100 is
  proved equal on `bsu_spill`, with the spill RAM's inputs taken as don't-care
  while it is disabled, a rule taken from the RAM's model. Mutants 1 and 105
  show only under inputs that the interface forbids, and the equivalence
  checker takes no input constraints, so both stay unproven. Mutant 21
  changes `STATUS` only in an APB cycle that the specification leaves open, so
  no test written from it can catch it. No proof was found for mutants 5 and
  9 (no answer within the budget). The slot clear has no specified upper
  bound, so the 600-cycle wait in `slot_reuse` is an assumption.
* The partition's internal margins stay below release 1.0's (+37.8 ps setup,
  +16.2 ps hold): +29.7 ps and +9.0 ps at 8 lanes, +29.3 ps and +14.5 ps at 16,
  on the distance tree and on the lane data into a chunk-store bank. The
  top's hold at its north input registers is +8.2 ps at 8 lanes and +3.6 ps
  at 16.
* The 16-lane levels have no outline goals yet, and no release.
* The result credit fix changed the released 8-lane build, so the current
  8-lane netlist is no longer the one that release 1.1 shipped; the tag keeps
  that one, and `runs/part_synth_2.rst` records the change and its reason.
* The top's IR analysis draws each partition's current at the middle of its
  supply pins. With the M6 grid now placed from the tracks, VDD rose from
  0.99% to 1.20%, with its worst point on that line (`runs/top_ir_2.rst`).
* The hand-off SDC keeps the reference pin that the port budgets chose at SS,
  while the sign-off chooses one at each corner, so at FF a port path can read
  a few ps apart from the sign-off.
* The router's lane registers sit near mid-height of the spine, pulled south by
  the lanes of P2 and P3 through its OPEN queue. The north lanes still meet the
  5-cycle bound at every tap (`own_checks_4`), and the floorplan check bars the
  router from the lowest third of the core only.
* The direct RTL-to-placed equivalence of the partition finds no register
  pairing; the two-step proof through the synthesized netlist passes.
