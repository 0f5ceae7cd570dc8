Release 1.3, first attempt
==========================

The first attempt at the run that release 1.3 rests on. It is kept because it
found a fault in ``make port-hold``; the release rests on the rerun
``release_5``, whose builds came out the same.

The run
-------

On 2026-12-24 the repository was cloned at commit 4b8b600 into an empty folder
next to the locked limits and testbench, ``build/`` was linked to an empty
cache folder, and ``make signoff`` (from 06:58 UTC) and ``make signoff16``
(from 07:12) ran side by side at 8 threads each. A development build had shown
that the tops' wire length had moved beyond the record check's 2% (the ECO
stage's hold buffers, and the top synthesized on the placed partition's view),
so the tops' figures were recorded from development builds of the ECO stage
(``signoff run --only routing,power --record``) and committed as cdd8e1e,
which changes only ``runs/signoff.csv``. The clone was fast-forwarded to
cdd8e1e at 07:13, after both partitions' layout had begun and before either
top's sign-off: the partitions' sign-off ran at 4b8b600, the tops' at
cdd8e1e, with the same sources.

Results
-------

.. code-block:: text

   make signoff (8 lanes), 06:58 to 08:39           make signoff16 (16 lanes), from 07:12
   PASS layout_part (637 s)                         PASS layout_part (967 s)
   PASS signoff_part (1208 s)                       PASS signoff_part (1081 s)
       SIGNOFF PASS bsu_part: 29 passed                 SIGNOFF PASS bsu_part16: 29 passed
   PASS layout_top (292 s)                          PASS layout_top (326 s)
   PASS signoff_top (1611 s)                        PASS signoff_top (1781 s)
       SIGNOFF PASS bsu_top: 30 passed                  SIGNOFF PASS bsu_top16: 30 passed
   PASS port_hold (8 s)                             FAIL port_hold (6 s), exit 2
                                                        north input hold 15.2 ps is below the bar of 20 ps
   ... every other step passed ...                  ... every other step passed ...
   21 passed, 0 failed                              20 passed, 1 failed (08:48)

``signoff run --release`` of ``bsu_part`` (own folder, 6 cores, 08:03 to
08:19) gave SIGNOFF PASS. The other levels' release runs were not started,
since the rerun replaced this attempt. CI from a clean clone of cdd8e1e with an
empty HOME and a bare PATH, beside this run: 7 passed, 0 failed, 1,121 s.

The fault in ``make port-hold``
-------------------------------

At 16 lanes the step read the north inputs' routed hold at FF as 15.2 ps
(``n_data[30]`` into ``u_ingress.g_lane[0].data[30]``), while the top's
sign-off (``top16_signoff_5``, this attempt) and the ECO stage's last pass read
the same endpoint at +20.24 ps, on the same layout and the same FF parasitics.
The script read the mode constraints before the parasitics. The port budgets
count from the registers' mean clock arrival, which the constraints turn into
a reference pin when they are read, and read without parasitics that arrival
was 5 ps off. The sign-off reads the parasitics first. At 8 lanes the same
order made the step read 26.2 ps where the sign-off reads +20.0 ps, so it
passed while overstating the margin; the 1.2 figures of the step (+25.0 ps and
+22.7 ps) were read in the same order.

Fixed in f6dc185: the routed part of the step now reads the final DEF in
OpenROAD, as the sign-off reads the layout, with the parasitics before the
constraints. On this attempt's layouts it gives +20.0 ps (8 lanes) and
+20.2 ps (16 lanes), the sign-off's figures, and it now fails when it finds no
north input register. The same commit lets ``make signoff`` pass
``SIGNOFF_ARGS`` to its sign-off runs.

What was the same in the rerun
------------------------------

``release_5`` rebuilt both builds from a clean clone of f6dc185, which differs
from 4b8b600 in the port-hold script and its make target, ``signoff_all.sh`` and the sign-off
record only. Its ECO stage reports and sign-off figures are compared with this
attempt's in ``runs/release_5.rst``.
