Partition equivalence, first run
================================

We now prove the partition's last netlist in CI, the one written from the
placed database after the scan swap, the chain stitch and placement repair,
equal to the RTL of ``bsu_part``. The proof runs in two steps that share one
reference written from the RTL. Synthesis is proved against the RTL, and the
placed netlist is then proved against the synthesized one, so together they
cover RTL to placement. The macros (``fakeram_256x128``, ``fakeram_256x64``,
``fakeregfile_128x64``) are compared at their pins, and the 72 clock gates and
the reset synchronizer are read as plain clock and reset controls of
``core_clk``, the partition's only clock.

Both steps hold ``scan_en`` at 0 and leave ``scan_out`` out of both sides,
because the RTL ties it low and the stitch drives it from the chains. Tap
cells, which have no signal pins, are left out of the placed netlist. Each step
has a wall budget of 300 s, and anything but a proof fails the target.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - compare points
     - wall time
   * - RTL against the synthesized netlist
     - proved
     - 1,073 (137 outputs, 720 macro pins, 216 sequential inputs)
     - 12 s
   * - synthesized against the placed netlist
     - proved
     - 16,625 (7,846 register bits on each side)
     - 14 s
   * - placed netlist with one gate changed
     - difference found, as required
     - 16,625
     - 19 s

``make equiv-part`` took 47 s in all on 4 threads, writing the netlist from the
database included.

.. code-block:: text

   equiv synth: exit 0 after 12 s, 1073 points, 137 outputs, 720 macro pins, 7859 and 7846 register bits
   EQUIV PASS synth
   equiv placed: exit 0 after 14 s, 16625 points, 137 outputs, 720 macro pins, 7846 and 7846 register bits
   EQUIV PASS placed
   equiv mutant: exit 1 after 19 s, 16625 points, 137 outputs, 720 macro pins, 7846 and 7846 register bits
   EQUIV PASS mutant (difference found, as expected)

The negative test is part of the target. A copy of the placed netlist has the
first AND2 that feeds a distance-pipeline flop made an OR2 of the same drive
and threshold (instance ``_47698_``, into ``u_dist.low_product[34]``). The
check found outputs that differ (``r_data[34]`` among them) and the target
passes only on that result. A budget of 1 s was also seen to end as "no
answer", which the target reports as a failure.

The placed netlist was first proved against the RTL directly. On the placement
of the earlier RTL this took 60 s. After the RTL changed, the same job found
no relation between the registers within 250 s and ended with no answer.
Holding the reset for three cycles, giving the stages of a repeated synthesis
run as hints (its netlist was identical byte for byte) and tying off every
scan input did not change that. The synthesized netlist of the same RTL still
proves in 12 s, and the placed one proves against it in 14 s, which is why the
target goes through the synthesized netlist.

Not checked: glitches on the gated clocks and the reset release are left to
timing. Registers are compared as free (not paired one to one), and 13 RTL
register bits have no partner in the netlist, which is allowed because nothing
reads them. The direct proof of the placed netlist against the RTL is still
open.
