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

<img src="doc/layout/bsu_top_routed.png" width="260" alt="bsu_top routed at 8 lanes, release 1.5: four partitions around the spine">

**Status.** Release 1.5 (tag `v1.5`) is signed off at all six levels with
the lock check and the release bars, from one clean checkout of commit
13618e9 (`release_8`, `runs/release_8.rst`; figures below are that run's).
It recovers power at 8 lanes with the same RTL, tiles, pins and bumps
(Wadena-BSU plan, Power recovery at 8 lanes); the 16-lane levels and the
grade are byte for byte release 1.4's (`release_8`). The picture is the
8-lane top of that run. Own checks: all pass except the two listed misses
below (`part_tree` at 8 lanes, the grade's clock arrival).

## 8 lanes: release 1.4 against release 1.5

| figure | specification or goal | 1.4 (`release_6`) | 1.5 (`release_8`) |
|---|---|---|---|
| partition power at TT, `workload` | 41.5 mW goal | 46.11 mW | 44.07 mW (miss) |
| partition standard cells | | 8.74 mW | 6.70 mW |
| top power with four partitions | 173.4 mW goal | 192.74 mW | 184.37 mW (miss) |
| top's own cells | 7.4 mW goal | 8.29 mW | 8.08 mW (miss) |
| cell leakage, partition, TT / SS 100 C (`make leakage`) | | 0.018 / 0.160 mW | 0.025 / 0.208 mW (SLVT 4.2% of cells, 2.4% in 1.4) |
| partition cells after synthesis; cell area at sign-off | | 29,779; 5,988 um2 | 27,913; 5,936 um2 |
| partition setup / hold at SS / FF | +40 / +20 ps floor | +44.3 / +20.0 ps | +44.4 / +20.0 ps |
| top setup / hold | +40 / +20 ps floor | +43.0 / +20.0 ps | +60.3 / +20.0 ps |
| port budget findings (`make port-budgets`) | 0 | 0 | 0 |
| north inputs' routed hold (`make port-hold`) | 20 ps | +20.0 ps | +20.0 ps |
| partition tree after its stage: insertion, skew | within 5 ps; at most 1.4's | 270.4 ps, 17.8 ps | 275.9 ps, 40.7 ps (miss) |
| top mean `core_clk` arrival at SS, routed | within 10 ps of 1.4 | 550.5 ps | 548.1 ps (-2.4 ps) |
| clock gates; free-running registers (partition) | | 72; 3,166 | 204; 1,744 |
| hold buffers on scan links (partition) | | 3,693 | 4,782 |
| starting utilization in the 1.4 outline | at most 54% | 53.9% | 53.1% |
| outlines, pins, placements (`make dropin8`) | release 1.4's | | same (`dropin8_3`) |

At 16 lanes and at the grade the figures are release 1.4's
(`runs/release_8.rst`): `bsu_part16` +45.5 / +20.0 ps and 48.75 mW, `bsu_top16` +82.3 / +20.0 ps and 205.91 mW; the grade
+42.0 / +20.0 ps and 53.68 mW, +26.6 / +19.8 ps and 227.20 mW. Older
releases' figures are in `runs/release_history.rst`.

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

`.ci/run` from a clean clone of the tag `v1.5` (9bbea79) with a cold build
folder, an empty HOME and the system's default PATH: 8 passed, 0 failed in
8.6 minutes (`ci_12`; `ci_11` at 13618e9 likewise), the faulty inputs of the power, tree and
clock arrival checks among them. Wadena-BSU plan, Build targets, lists every target; `runs/` holds a
record of each run that decided something.

## Closed and open

Closed: the specification, interface, review (rows P1 to P7) and
integration notes; the locked testbench; the RTL, frozen at ef2da61; release
1.5 at all six levels (`release_8`). For 1.5: the breakdown
(`power_breakdown_1`); clock gates inserted by synthesis with `scan_en` as
test enable, proved as enables by equivalence, with scan shift through all
chains and the four-state reset check passing on the gated partition
netlist; the 1.4 tiles, pins and bumps kept; port budgets at 0 findings; the
8-lane top's mean clock arrival back within 10 ps of 1.4's
(`runs/clock_arrival_3.rst`). `signoff/pending` is empty.

Open:

* The power goals are missed: the partition reaches 44.07 mW against
  41.5 mW, the top 184.37 mW against 173.4 mW and its own cells 8.08 mW
  against 7.4 mW. The limiting classes are the registers that load every
  cycle (the distance pipeline, the router, ingress and spine stations) and
  the SRAM clock pins (21.5 mW a partition). Gating them with their valid
  bits and enables is an RTL change that this release does not make.
* `make check-part-tree` fails: with the gates the partition's tree has
  40.7 ps of skew and 5.5 ps more insertion after its stage, against 17.8 ps
  and the 5 ps bound (`power_recovery_1`). Its cost at the ports, record
  outputs 21 ps closer to the mean, is held back by a 25 ps constraint margin.
* The grade's mean clock arrival stays 67.5 ps after `bsu_top16`'s, so the
  bar fails there and the integration notes keep the rebalance note
  (`clock_arrival_2`). Its top setup is +26.6 ps, under the ECO stage's 40 ps
  goal; its hold +19.8 ps.
* The 8-lane top's arrival fix holds its root cell, not the depth of the
  tree's way to the partitions, which follows from the placement; a later
  placement change can move the mean again, and `make clock-arrivals` shows it.
* Mutants that survive (`runs/tests_mutants_3.rst`), the ECO stage's
  one-pass view of a hold buffer's neighbours, the hand-off SDC's reference
  pin, and the typical-only SRAM views, as listed in
  `runs/release_history.rst`.
