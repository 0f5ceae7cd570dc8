Top clock tree
==============

``top_signoff_2`` failed the clock slew at TT and the port-register skew at SS.

.. code-block:: text

   fail slew/func/TT: 100.47 ps (at most 60), g_lane[0].u_station.l_data[61]$_DFF_P_/CLK; 429 of 7118 pins over
   fail port_skew/func/SS/core_clk: 0.053323 ns (at most 0.05), u_ingress.g_lane[2].data[35]$_DFF_P_/CLK at 0.557, mean 0.5037; 48 of 726 port registers over

The tree of that run was built with the stock settings (``BUFx12`` only, no
bound on skew), and its log showed why both failed:

.. code-block:: text

   [INFO LPN-0154] ... leaves of the tree aim at a slew of 37.5 ps at the registers ... and drive 64 pin(s) at most
   [INFO CTS-0100]  Leaf buffers 297
   [INFO CTS-0901]  Latency 230.9 - 585.4 ps, skew 354.4 ps, largest slew at a register 189.1 ps, wire 20237 um

Leaves drove up to 64 registers across the whole spine, and with no skew bound
the builder spent skew on setup. A first run with leaves of at most 16
registers and a 30 ps bound still left 128 pins over 60 ps at TT (placement
parasitics). Their leaf buffers all stood on one row at y = 259 um, up to
55 um from their registers in the station bands at 310 to 316 um. The tree
builder keeps its buffers out of placement regions, and the station bands and
the north, APB and south units were all regions until after the tree.

The tree is now set from the floorplan (``flow/bsu_top/cts.mk``, and the
plan's Floorplan section says what it is):

* ``core_clk`` enters at the north edge and the tree runs down the spine to
  leaves at the north port registers and the router, each partition's station
  bands, the APB block at mid-height and the merger and south port registers.
  Each partition's ``core_clk`` pin is a sink with the insertion delay of its
  timing view, so the top's registers are balanced on it.
* Leaves of at most 16 registers within 20 um (a third of the spine), driven by
  ``BUFx4``. The tree takes ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12``
  (LVT) and sizes each by its load.
* A slew aim of 60 ps at SS, of which the builder aims at four fifths, and a
  skew bound of 30 ps with routing included.
* The placement regions are removed before the tree (``cts_pre.tcl``) instead
  of after it.

.. code-block:: text

   [INFO CTS-0100]  Leaf buffers 744
   [INFO CTS-0901]  Latency 180.1 - 489.5 ps, skew 309.4 ps, largest slew at a register 39.9 ps, wire 18106 um
   [WARNING CTS-0912] The tree of core_clk has a skew of 15.5 ps, and routing may add 31.0 ps. That passes -max_skew.

The 309 ps of latency spread in that line is the partitions' clock pins,
which the tree reaches about 265 ps early because the partition's own tree
adds that much behind them.

.. list-table::
   :header-rows: 1

   * - run
     - clock slew at TT
     - pins over 60 ps
     - port skew at SS
     - leaf buffers
   * - ``top_signoff_2``
     - 100.5 ps
     - 429
     - 53.3 ps
     - 297
   * - ``top_closure_b``
     - 29.1 ps
     - 0
     - 8.7 ps
     - 712
   * - ``top_signoff_4``
     - 28.2 ps
     - 0
     - 11.6 ps
     - 744

The tree costs more buffers and the same clock power within a few percent
(``top_signoff_3``). Hold at FF stays at +7.2 ps, set by the same paths as
before (see ``top_signoff_3``).
