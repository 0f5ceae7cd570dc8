Own checks on the routed levels
===============================

The project's own checks ran on the final netlists and extracted parasitics
that the sign-off runs ``part_signoff_2`` and ``top_signoff_2`` wrote, at
commit f019820. All passed.

Flat timing (``make flat-timing``) read the top's netlist and SPEF and each of
the four partition copies with the partition's netlist and SPEF by instance
path, one corner per session, in both modes:

.. code-block:: text

   corner mode    setup WNS  setup TNS   hold WNS   hold TNS unannotated  (ps)
   SS     func         15.6        0.0       22.7        0.0         112
   SS     shift       139.5        0.0       22.7        0.0         112
   FF     func        237.8        0.0        7.1        0.0         112
   FF     shift       575.9        0.0        7.1        0.0         112
   FLAT PASS bsu_top with u_part0 u_part1 u_part2 u_part3

The worst setup and hold paths are the top's own, with the same figures as
the top's sign-off, so the partition's paths across the flat design are no
worse than in its own sign-off. 112 nets carry no parasitics in the flat
session. They were not looked at one by one.

The latency script counted register stages on every tap of the routed netlist
(north bound 5, south bound 4, the south count including the partition's
result register) and timed them at SS:

.. code-block:: text

   tap              stages bound  worst slack (ps)
   north u_part0         5     5             108.9
   south u_part0         4     4              58.9
   north u_part1         5     5              83.9
   south u_part1         4     4              58.9
   north u_part2         5     5             101.9
   south u_part2         4     4              58.9
   north u_part3         5     5             114.6
   south u_part3         4     4              58.9
   LATENCY PASS final.v

The scan shift simulation of the routed top shifted a pattern through all
eight top chains, each through the top's flops and the same-numbered chain of
all four partitions: chains 0 to 6 of 4,766 flops, chain 7 of 4,831 flops
with the APB flops behind one lockup latch. SLVT is 3.9% of the top's 25,017
counted cells (964), against 35%.
