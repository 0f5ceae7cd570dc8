# Wadena-BSU

Wadena-BSU is the graph beam-search unit of a retrieval serving chip, one per
memory-fabric column, in ASAP7 at 1.0 GHz. Query vectors, neighbor lists and
candidate vectors arrive on a 512-bit credit stream at the north edge; next-hop
requests and top-k results leave on a 128-bit valid/ready stream at the south
edge. The partition `bsu_part` (eight query slots, a distance pipeline, a
sorted beam, six SRAM macros) is hardened once and placed four times in
mirrored pairs around the spine of the top `bsu_top`. One RTL builds the
released design with 8 distance lanes (`bsu_part`, `bsu_top`), a derivative
with 16 (`bsu_part16`, `bsu_top16`) and a 1.1 GHz grade of the derivative
(`bsu_part16_1100`, `bsu_top16_1100`).

<img src="doc/layout/bsu_top_routed.png" width="260" alt="bsu_top routed at 8 lanes, release 1.6: four partitions around the spine">

**Status.** Release 1.6 (tag `v1.6`) is signed off at all six levels with the
lock check and the release bars (`release_9`, `runs/release_9.rst`; the
figures below are that run's). The run rebuilt all six levels from a clean
checkout of commit 51bb262; the 8- and 16-lane tops were then laid out again
from their clock tree stage with the root settings of 1d70b90 and 56cde24,
and every sign-off below is on those layouts. The picture is the 8-lane top of
that run. Own checks: all pass except the two listed misses below (`part_tree`
at 8 lanes, the grade's clock arrival).

Release 1.6 changes four things against 1.5:

* The dispatcher counts an OPEN credit as outstanding until the ASSIGN of the
  OPEN that spent it has been taken at the south port, in both builds, so at
  most four OPENs wait for their ASSIGN. The locked testbench checks this and
  passes at all six levels.
* The 8-lane partition's constraints hold every output group 25 ps beyond its
  clock-to-pin guarantee, because they count from a register about 21 ps
  before the mean clock arrival at FF (`constraints/bsu_part.sdc`).
* The 8- and 16-lane tops set their clock root cell and root delay
  (`flow/bsu_top/cts.mk`), which keeps both mean arrivals within 10 ps of
  release 1.4's.
* CI runs the early sign-off of all six levels, each build's partition placed
  and its top synthesized.

| level | setup / hold at SS / FF | power at TT, `workload` | IR drop, worst rail | mean `core_clk` arrival at SS, routed |
|---|---|---|---|---|
| `bsu_part` | +40.6 / +20.0 ps | 44.04 mW | 0.41% | 242.0 ps |
| `bsu_top` | +40.1 / +20.0 ps | 184.33 mW | 1.13% | 550.4 ps (1.4: 550.5) |
| `bsu_part16` | +45.5 / +20.0 ps | 48.74 mW | 0.57% | 236.8 ps |
| `bsu_top16` | +75.7 / +20.0 ps | 205.94 mW | 1.38% | 469.8 ps (1.4: 476.1) |
| `bsu_part16_1100` | +42.0 / +20.0 ps | 53.67 mW | 0.44% | 250.2 ps |
| `bsu_top16_1100` | +31.3 / +20.0 ps | 226.64 mW | 1.52% | 557.7 ps (miss, bar 476.1) |

Port budgets: 0 findings at every build (`make port-budgets`). North inputs'
routed hold: +20.2 ps at 8 lanes, +21.0 ps at 16 and +20.0 ps at the grade.
The 8-lane partition's credit outputs hold +51.5 to +57.5 ps beyond their 80 ps guarantee on the partition's side, the
record outputs +33.7 to +36.5 ps. A stream of queries of three full hops each
runs at 34.8 cycles a candidate at 8 lanes and 19.6 at 16, query starts
included, when each partition's eight queries open together (`query_stream_1`).
For a steady stream, plan on about 37.3 and 22.0, figures from the start cost
that no run measured (Wadena-BSU integration, Choosing a build). The
specification's figure over whole hops is 1.000 and 1.016 cycles a lane
dimension. Release 1.5's and 1.4's figures are
in `runs/release_history.rst`.

## Build and test

The project needs the `signoff` command (the project's sign-off, configured
here and never wrapped or copied), OpenROAD-flow-scripts with OpenROAD, OpenSTA
and KLayout, Yosys, Verilator, ImageMagick, Python 3, and the four tools whose
names, versions and steps are in `tools/`. Make `build/` a link to a cache
folder; a stage reruns when the content of its inputs changes.

    make ci               # the test command: RTL checks, each build through placement, early sign-off of all six levels, equivalence, four-state reset
    make signoff          # 8 lanes to GDS, sign-off at both levels, own checks, hand-off views
    make signoff16        # the same at 16 lanes; every target X has a twin X16
    make signoff16-1100   # the 1.1 GHz grade; every X16 has a twin X16-1100
    make power-breakdown  # power by cell class and unit from the sign-off's power check
    make query-stream     # throughput of a stream of whole queries at both lane counts
    make bench-fields     # the south-port field check bound into the testbench, every run at 8 and 16 lanes (in CI)

`.ci/run` from a clean clone of commit 6c77a26 with a cold build folder, an
empty HOME and the system's default PATH: 11 passed, 0 failed in 10.8 minutes
(`ci_16`), the early sign-off of all six levels, the south-port field check
and the faulty inputs of the power, tree and clock arrival checks among them. Wadena-BSU plan, Build targets, lists every target; `runs/` holds a
record of each run that decided something.

## Closed and open

Closed: the specification, interface, review and integration notes; the
locked testbench, which passes at every level, and beside it the project's
south-port field check of the RESULT header's unused bits, which the locked
bench does not read (`make bench-fields`, `runs/tests_fields_1.rst`); release 1.6 at all six levels
(`release_9`), with port budgets at 0 findings in every build and both tops'
mean clock arrival within 10 ps of release 1.4's. `signoff/pending` is empty.

Open:

* The power goals are missed: the partition reaches 44.04 mW against
  41.5 mW, the top 184.33 mW against 173.4 mW and its own cells 8.18 mW
  against 7.4 mW. The limiting classes are the registers that load every
  cycle (the distance pipeline, the router, ingress and spine stations) and
  the SRAM clock pins. Gating them with their valid bits and enables is an
  RTL change that this release does not make.
* `make check-part-tree` fails: with the clock gates the 8-lane partition's
  tree has 40.7 ps of skew and 5.5 ps more insertion after its stage, against
  17.8 ps and the 5 ps bound (`power_recovery_1`). Its cost at the ports is
  held back by the 25 ps output margin above.
* The grade's mean clock arrival is 81.6 ps after `bsu_top16`'s reference,
  so the bar fails there and the integration notes keep the rebalance note
  (`clock_arrival_2`). Its top setup is +31.3 ps, under the ECO stage's
  40 ps goal.
* Both tops' arrival fixes set the root cell and root delay, not the depth of
  the tree's way to the partitions, which follows from the placement: a later
  placement change can move the mean again, and `make clock-arrivals` shows it.
* The partition's input budgets count from the same early register as its
  outputs, so at 8 lanes its setup from an input pin is judged more leniently
  than the contract by that register's offset from the mean (about 21 ps at
  FF, not measured at SS). `make port-budgets`, which counts from the mean,
  guards that contract and found nothing.
* Not run for this release: `make dropin8` against a release 1.4 build (none
  was at hand; the committed tiles, pins and bumps are unchanged and their own
  checks pass), and a rebuild of the grade's top at 56cde24, whose grade
  settings are those of 51bb262 where it was built (`runs/release_9.rst`).
* Top mutant 14 survives the sign-off's draw at 8 and 16 lanes: the merger's
  round-robin pointer loads in every cycle, which changes only the order
  between sources, and no test checks that order (`runs/tests_fields_1.rst`).
  The south-port field check runs beside the sign-off, since its bench takes
  no `bind`, so it counts in none of the sign-off's figures.
* Mutants that survive (`runs/tests_mutants_3.rst`), the ECO stage's
  one-pass view of a hold buffer's neighbours, the hand-off SDC's reference
  pin, and the typical-only SRAM views, as listed in
  `runs/release_history.rst`.
