Hand-off scripts, first runs
============================

For the hand-off we extended the flat timing and added two scripts, one for
the partition port budgets and one for the bus plan. All three read the final
netlists, the SPEF of each corner and the routed DEF of both levels, here the
layouts of ``top_signoff_2`` and ``part_signoff_2`` with the constraints of
commit c73d14f. The targets are ``flat-timing``, ``port-budgets`` and
``bus-plan`` in ``scripts/own_checks.mk``. Each corner and mode is one OpenSTA
session on 4 threads, about 4 minutes and 3.8 GB for the flat top, two at a
time.

Flat timing
-----------

The figures are unchanged from ``own_checks_2``. Each session now also writes
the ten worst paths through any partition pin, setup at SS and hold at FF,
with the full report of each, and lists every driver without parasitics by
kind.

.. code-block:: text

   corner mode    setup WNS  setup TNS   hold WNS   hold TNS unannotated  (ps)
   SS     func         15.6        0.0       22.7        0.0         112
   SS     shift       139.5        0.0       22.7        0.0         112
   FF     func        237.8        0.0        7.1        0.0         112
   FF     shift       575.9        0.0        7.1        0.0         112
   SS  func   setup  1     91.1  u_part3/u_dist.difference[42]$_DFF_P_/QN -> scan_out[5] (through u_part3/scan_out[5])
   SS  func   setup  5    139.5  core_rst_n -> u_part2/u_reset_sync.stage2$_DFF_PN0_/RESETN (through u_part2/core_rst_n)
   FF  func   hold   1      8.1  u_part0/u_result.r_data[121]$_DFFE_PP_/QN -> g_lane[0].u_station.result_data[121]$_DFF_P_/D (through u_part0/r_data[121])
   FF  func   hold   6     10.9  u_part1/u_result.r_data[99]$_DFFE_PP_/QN -> g_lane[1].u_station.result_data[99]$_DFF_P_/D (through u_part1/r_data[99])
   FLAT PASS bsu_top with u_part0 u_part1 u_part2 u_part3

The worst setup paths across an edge in ``func`` are the last flops of the
chains in ``u_part3`` to the top's ``scan_out`` pins, which the top's
constraints time in every mode, and the reset input to the partitions' reset
synchronizers. The worst hold paths are the result bits of ``u_part0`` and
``u_part1`` into their stations, 1 ps above the top's worst hold path.

The 112 drivers are the same in every session and fall into two kinds, neither
of which has a wire. A net with loads and no parasitics fails the check.

.. list-table::
   :header-rows: 1

   * - kind
     - drivers
     - why they carry no parasitics
   * - unused top input
     - 18: ``apb_paddr[1:0]``, ``apb_pwdata[31:16]``
     - the APB side ignores the byte address bits, and no register is wider
       than 16 bits, so these pins drive nothing
   * - open cell or macro output
     - 94: the inverted carry (``CON``) of 6 full adders of the top and 15 of
       each partition, and ``rd_out[63:57]`` of each partition's spill array
     - no load, so nothing was routed. A spill word holds 57 bits of the
       array's 64.

Partition port budgets
----------------------

``port_budgets.py`` splits every partition pin at its budget, counted from the
mean clock arrival at the registers of its copy (494.8 ps for ``u_part0`` at
SS). The edge is taken at the partition's own cells, so the wire on both sides
of the pin counts as the top's. The script lists 13 findings and passes, as
it does unless ``--strict`` is given.

.. code-block:: text

   group  direction  instance    placed  top use  top setup  partition setup  top hold  partition hold
    lane      input   u_part0        R0    508.3      -58.3            247.1      87.0            46.8
    lane      input   u_part1  mirrored    463.1      -13.1            251.4      91.5            49.4
    lane      input   u_part2        R0    169.4      280.6            273.9      15.8            38.7
  record     output   u_part0        R0     85.6      364.4            197.7     -24.4            26.6
  config      input   u_part0        R0    481.8      -31.8            279.5     130.5            57.0
    scan      input   u_part2        R0    595.2     -145.2           9266.4     178.2            24.4
    scan     output   u_part3  mirrored    639.4     -189.4           9235.4      93.1            37.2

The lane and configuration inputs of the north pair take up to 58 ps more
than their 450 ps share at SS (``l_head[6]`` of ``u_part0`` arrives 508 ps
after the copy's mean clock arrival, and ``cfg_hash_seed[11]`` 482 ps). At FF
the top's side of the result outputs needs up to 24 ps of hold from the
partition, so the stations of the north pair capture later than the copy's
mean clock arrival by more than the delay of the top's wire. The flat paths still meet both checks, because the partition
has 247 ps and 27 ps in hand. The scan pins miss their share between
partitions, where one copy's ``scan_out`` drives the next copy's ``scan_in``
across the spine. That is allowed by the 10 ns of shift, and the budget is
tighter than shift needs on purpose.

Bus plan
--------

``bus_plan.py`` wrote the tables of Wadena-BSU bus plan. Every latency is the
plan's at all four taps, and every slack is positive.

.. code-block:: text

   north lanes P1           width  145  cycles 5  setup    83.9  hold    21.2
   descriptors P3           width  108  cycles 2  setup   184.0  hold    57.8
   partition results P0     width  132  cycles 3  setup    58.9  hold     8.1
   result credits P2        width    1  cycles 2  setup   487.4  hold    51.1
   configuration copy P2    width   22  cycles 1  setup   318.7  hold   101.1
   BUS PLAN PASS, table doc/bus_plan_table.rst

The north slacks are those of the latency script in ``own_checks_2``. Two
placements differ from the plan. The router's lane registers of P2 and P3 sit
at about 180 um, half way down the spine, so the long north wire runs between
the port register and the router, not between the router and the station. The
merger's result credit registers sit at the south end (26 to 42 um) for all
four partitions, so the credits of the north pair cross the spine. The lanes
of P2 and P3 keep 102 ps and 115 ps of setup slack at SS, and the result
credits more than 470 ps.

Faulty inputs
-------------

``make own-checks-faults`` now also runs the new checks on faulty inputs, and
each fails for its reason:

.. code-block:: text

   break_spef: took out *1015 of 39487 nets
   flat_timing: SS func: u_slot_table.slot_node\[160\]$_DFFE_PP_/QN has no parasitics (a net with loads whose SPEF has no entry for it, ...)
   port_budgets: finding: lane input u_part0: the top's side takes 508.3 ps of its 100 ps share
   port_budgets: SS_func: session ended with status 0 or its report was not parsed, ...
   bus_plan: north lanes P0: 6 cycles, where the plan has 5
   own checks: every faulty input failed for its reason

.. list-table:: Flat timing before and after
   :header-rows: 1

   * - item
     - ``own_checks_2``
     - this run
   * - drivers without parasitics
     - 112, counted, allowed up to one in a hundred cells
     - 112, named and sorted by kind, none allowed with loads
   * - paths across a partition edge
     - not reported
     - ten worst in each session, with full reports
   * - sessions
     - one at a time, one thread
     - two at a time, four threads each

Not checked
-----------

The port budget and bus plan faults read the session reports of the real runs
(``--reports``) instead of timing the faulty cases again. The split of each pin
takes the worst arrival and the worst slack at the partition's cells, which
may come from different transitions. The routed length of a bus counts the
top's wires only. The full reports of the flat runs are in the own-checks
folder and are not committed.
