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

**Release 1.0 (tag `v1.0`). Both levels are signed off.** `make signoff`,
run from a clean checkout of commit ae08f11 with an empty build folder, rebuilt
both levels from the RTL to GDS and gave SIGNOFF PASS at both
(`part_signoff_3`, `top_signoff_4`), and every own check passed
(`own_checks_3`). `signoff run --release` then passed at both levels. The
release commit, tagged `v1.0`, adds to ae08f11 only this README, the records of
that run (`runs/release_1.rst` and the files it names) and the pictures drawn
from its build.

## Targets and results

Figures come from the release run `release_1` at commit ae08f11. SRAM timing
and power rest on typical-only views, so those paths, the power and the IR
drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 1.0 GHz | 30 ps uncertainty, 5% OCV | partition +37.8 ps; top +38.8 ps; flat across both levels +37.8 ps | `part_signoff_3`, `top_signoff_4`, `own_checks_3` |
| hold at SS and FF | 8 ps uncertainty | partition +16.2 ps; top +8.9 ps; flat +5.9 ps | `part_signoff_3`, `top_signoff_4`, `own_checks_3` |
| APB clock | 100 MHz, asynchronous | crossings bounded at 1.0 ns, met | `top_signoff_4` |
| north and south budgets | 450 ps and 500 ps; APB 4 ns | constrained and met | `top_signoff_4` |
| north pin to chunk-store write | at most 5 cycles | 5 at every tap, worst slack +185.6 ps (RTL assertions in every bench run; register count on the routed netlists) | bench, `own_checks_3` |
| partition result register to south pin | at most 4 cycles | within 4 at every tap, worst slack +61.3 ps (bench assertions: 3 edges to the pins; routed netlists: 4 stages counting the result register) | bench, `own_checks_3` |
| clock slew at TT and port-register skew | 60 ps; 5% or 30 ps | partition 31.9 ps and 17.4 ps; top 28.2 ps and 11.6 ps | `part_signoff_3`, `top_signoff_4` |
| throughput, cycles per lane dimension | at most 1.05 | 1.000 (32.01 cycles a candidate at 8 lanes, with a 300-cycle gather lookup) | bench `workload` |
| partition outline | at most 19,600 um2 | 19,216.9 um2, 1.6:1 | `part_signoff_3` |
| top outline and channels | at most 100,600 um2, channels at most 10 um | 100,277.3 um2, 1.3:1, 8.6 um | `top_signoff_4` |
| routing layers | partition M1-M5, top M1-M7, M8-M9 power | as routed; DRC and LVS pass at both levels | `part_signoff_3`, `top_signoff_4` |
| static IR drop | 3% per rail, shared 1% and 2% | partition 0.40% VDD, 0.57% VSS; top 0.99% VDD, 1.09% VSS; sum 1.40% and 1.66% | `part_signoff_3`, `top_signoff_4` |
| SLVT share | at most 35% a level | partition 3.4%, top 2.7% | `own_checks_3` |
| size | about 25,000 a partition, 14,000 top, 114,000 in all | 29,972 a partition, 14,223 top, 134,111 in all (8 distance lanes) | `part_signoff_3`, `top_signoff_4` |
| SRAM macros | 24 | 24 | |
| mutation bars | 26 of 30, 14 of 20 control | partition 28 of 30 and 19 of 20; top 28 of 30 and 18 of 20 | `part_signoff_3`, `top_signoff_4` |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels, and the release bars | `part_signoff_3`, `top_signoff_4`, `release_1` |

## Using the repository

The project needs these installed tools: the `signoff` command (the project's
sign-off, which the repository configures but never wraps or copies),
OpenROAD-flow-scripts with OpenROAD, OpenSTA and KLayout, Yosys, Verilator,
ImageMagick and Python 3, and the four tools whose names, versions and steps
are listed in `tools/`. The test command is:

    make ci

It runs the RTL checks of both levels (lock, design, bench, coverage and
mutants), the partition through placement with its layout, floorplan and scan
checks, the top through synthesis, the early sign-off run on each level, the
equivalence check of the placed partition against its RTL, and the four-state
reset check. It ends with a line `N passed, N failed`. A run from a cold
build folder, with an empty HOME and a bare PATH, took about 7 minutes at
commit af2b3c7 (4 passed, 0 failed).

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
| `make handoff` | the hand-off views of both levels (below) |
| `make signoff` | both levels to GDS, the sign-off at each level, the own checks and the hand-off views |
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
level are the same. The hand-off SPEF is the flow's extraction, not the
sign-off command's, on which the figures above rest; the two differ, and the
difference has not been measured in a recorded run.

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

Closed: the specification, interface, design review and integration notes;
the reference model and the testbench (12 runs, coverage 99.8% of lines and
branches, mutation bars passed at both levels, gate-level runs pass); RTL
frozen at commit 337c488 (`runs/rtl_freeze.rst`); both levels through
sign-off and the release bars; the own checks (floorplan and scan targets,
equivalence, four-state reset, scan shift through all chains, SLVT share, flat
timing at SS and FF in both modes, tap latency, port budgets, bus plan); the
hand-off views; CI. `signoff/pending` is empty.

Findings and weaknesses, listed rather than closed:

* Port budgets (`make port-budgets`, `own_checks_3`): the top's side of the
  north partitions' lane and configuration inputs takes about 470 to 485 ps of
  its 450 ps share, and on the record and credit outputs the top's side needs
  up to 49 ps of hold from the partition's clock-to-output. The scan pins
  between partitions take more than their functional share, which shift at
  10 ns allows. Flat timing passes, because the partition's side has about
  250 ps of setup to spare on those inputs.
* The router's lane registers sit near mid-height of the spine, pulled south by
  the lanes of P2 and P3 through its OPEN queue. The north lanes still meet the
  5-cycle bound with +185.6 ps or more of setup slack at every tap
  (`own_checks_3`), so the
  floorplan check bars the router from the lowest third of the core only.
* The top's IR analysis draws each partition's current at the middle of its
  supply pins, and the top's M6 pattern over a partition is placed close to
  that line. With evenly drawn current the drop would be lower.
* Partition mutants 1, 5 and 105 and top mutants 9, 21, 95 and 100 survive.
  By the reasoning in `runs/tests_mutants_1.rst` the first three change no
  output that a port shows, which the mutation analysis could not prove; the
  top's were not studied. The slot clear has no specified upper bound, so
  the 600-cycle wait in `slot_reuse` is an assumption.
* The locked cell limits (50,000 and 28,000) stand above the requirements'
  estimates (about 25,000 and 14,000); the size check passes either way.
* The direct RTL-to-placed equivalence of the partition finds no register
  pairing; the two-step proof through the synthesized netlist passes.
