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

The picture shows the routed top (run `top_route_2`): the four partitions in
mirrored pairs (west R0, east MY) drawn as boxes, and the spine logic between
them. `doc/layout` also has the routed partition. Both are made by
`make doc-pictures`.

**Status: not signed off.** The partition `bsu_part` is signed off: its full
sign-off run gives SIGNOFF PASS (run `part_signoff_2`, commit 9ce5794, figures
in `runs/signoff.csv`). The top `bsu_top` is routed and merged to one GDS,
but its full sign-off still fails on clock slew, port skew, data slew at the
partitions' scan outputs, static IR drop and the partition scan inputs in the
equivalence checks. Each miss stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the sign-off runs named, on the layouts built at commit
1719af9 (the partition at 9ce5794 is the same layout). SRAM timing and power
rest on typical-only views, so those paths and the IR drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 1.0 GHz | 30 ps uncertainty, 5% OCV | partition +37.8 ps; top +15.6 ps, also flat across both levels | `part_signoff_2`, `top_signoff_2`, `own_checks_2` |
| hold at SS and FF | 8 ps uncertainty | partition +16.2 ps; top +7.1 ps | `part_signoff_2`, `top_signoff_2` |
| APB clock | 100 MHz, asynchronous | crossings bounded at 1.0 ns, met | `top_signoff_2` |
| north and south budgets | 450 ps and 500 ps; APB 4 ns | constrained and met | `top_signoff_2` |
| north pin to chunk-store write | at most 5 cycles | 5 at every tap, worst slack +83.9 ps (RTL assertions in every bench run; register count on the routed netlist) | bench, `own_checks_2` |
| partition result register to south pin | at most 4 cycles | within 4 at every tap, worst slack +58.9 ps (bench assertions: 3 edges to the pins; routed netlist: 4 stages counting the result register) | bench, `own_checks_2` |
| clock slew and port skew | sign-off limits | partition within; top 100.5 ps slew at TT (60), 53.3 ps port skew (50) | `top_signoff_2` |
| throughput, cycles per lane dimension | at most 1.05 | 1.000 (32.01 cycles a candidate at 8 lanes, with a 300-cycle gather lookup) | bench `workload` |
| partition outline | about 1.6:1 at 54% | 1.60, cells and macros at 54% of the core from synthesis | `part_place_3` |
| top outline and channels | about 1.3:1, channels at most 10 um | 1.30, 8.6 um | `top_floorplan_1` |
| routing layers | partition M1-M5, top M1-M7, M8-M9 power | as routed; DRC and LVS pass at both levels | `part_signoff_2`, `top_signoff_2` |
| static IR drop | 3% per rail, shared 1% and 2% | partition 0.57%; top 6.07% VDD, 6.22% VSS (fails its 2%) | `part_route_4`, `top_signoff_2` |
| SLVT share | at most 35% a level | partition 3.4%, top 3.9% | `own_checks_1`, `own_checks_2` |
| size | about 25,000 a partition, 14,000 top, 114,000 in all | 29,988 a partition, 14,225 top, 134,177 in all (synthesis, 8 distance lanes) | `part_synth_2` |
| SRAM macros | 24 | 24 | |
| sign-off | SIGNOFF PASS at both levels | partition PASS; top FAIL | `part_signoff_2`, `top_signoff_2` |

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
build folder took 9 minutes here.

| target | does |
|---|---|
| `make synth-part`, `make synth-top` | synthesis of a level |
| `make place-part`, `make place-top` | floorplan, power grid, scan and placement |
| `make cts-part`, `make route-part`, `make gds-part`, `make handoff-part` | the partition's clock tree, routing, GDS, LEF and per-corner Liberty |
| `make cts-top`, `make route-top`, `make gds-top` | the same for the top, with the four partitions merged into its GDS |
| `make check-part`, `make check-top` | layout checks and the floorplan and scan target check |
| `make timing-part`, `make timing-top` | timing of a stage at SS and FF (`PART_STAGE`, `TOP_STAGE`) |
| `make equiv-part` | equivalence of the placed partition with its RTL |
| `make scan-part`, `make scan-top`, `make vt-part`, `make vt-top`, `make flat-timing`, `make latency` | own sign-off checks of what the sign-off command does not measure |
| `make signoff` | both levels to GDS, the sign-off at each level, then the own checks |
| `make doc-pictures` | the small layout pictures in `doc/layout` |

`build/` holds every result and is never committed. It is best made a link to
a cache folder, because stages rerun only when the content of their inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the SRAM macros and the clock gate |
| `tb/`, `tests/cases/` | the top-level testbench and its generated inputs |
| `model/` | the Python reference model and the case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing settings by level |
| `scripts/` | own checks, CI and sign-off drivers, flow utilities |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | Wadena-BSU plan (the specification), Wadena-BSU interface, the design review, the bus plan record, layout pictures |
| `runs/` | the table of runs and a record of each run that decided something |

## Closed and open

Closed: the specification, interface and design review; the reference model
and the testbench (12 runs, coverage 99.8% of lines and branches, mutation
bars passed at both levels, gate-level runs pass); RTL frozen at commit
337c488 (`runs/rtl_freeze.rst`); the partition through sign-off (SIGNOFF
PASS); the top routed with DRC, LVS, setup and hold passing; CI.

Open, each in `signoff/pending` with its figure:

* Top clock slew at TT (100.5 ps against 60 ps on 429 pins) and port-register
  skew (53.3 ps against 50 ps). The tree has too few leaf buffers in the spine
  bands since the placement regions became inclusive.
* Top data slew at the partitions' scan outputs, which drive the long chain
  nets between partitions (0.393 ns against 0.32 ns at SS).
* Top static IR drop of 6.1% and 6.2% against its 2% share: the M8 and M9
  straps are too thin for bumps 50 um apart, and a denser mesh broke routing.
* Equivalence and RTL checks of the top report the eight scan inputs of
  `u_part0`, which the layout's top chains drive and the RTL ties to the
  ports. The sign-off's `[[inserted]]` takes top-level ports only.
* The top's figures are not recorded in `runs/signoff.csv` until it passes.
* `make signoff` has not been run end to end from a clean checkout; its steps
  were run one by one. The own checks on the routed levels pass: flat timing
  of the top with its four partition copies (setup +15.6 ps at SS, hold
  +7.1 ps at FF), the scan shift through all eight top chains, the tap
  latencies and the SLVT share (`own_checks_2`).
