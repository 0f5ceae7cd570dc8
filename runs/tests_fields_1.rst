South-port field check
======================

A partition that drives RESULT header bit 88 high (``bsu_result.sv``, the
header's top 40 bits ``40'd1`` in place of ``40'd0``) passes every run of the
locked bench: at 8 lanes ``short_hops``, ``workload`` and ``edges`` end in
BENCH PASS on that RTL. The bench checks the unused bits of ASSIGN, HOP and
GRANT words, and compares every RESULT entry whole, but reads only the listed
fields of a RESULT header, while Wadena-BSU interface, RESULT words, says that
header bits not listed are 0.

The bench is locked, so the check is a separate file, ``tb/bsu_south_fields.sv``,
bound into the gather model. It fails a run on a RESULT header with any of
bits 63:32, 67:66, 71, 79:78 or 127:88 set, and on a RESULT that the gather
model checked without its header seen by the field check.

The sign-off's bench check takes no ``bind``: with the file in a design
description's bench, its design check fails ("places where the bench reaches
inside the design: tb/bsu_south_fields.sv:54 bind bsu_gather"). So ``make
bench-fields`` runs the field check beside the sign-off, and it counts in none
of the sign-off's bench, coverage or mutants figures.

Runs
----

``make bench-fields`` (``scripts/bench_fields.sh``), 32 s on 15 cores:

.. code-block:: text

   24 runs (the twelve of design.json at 8 lanes and of designs/bsu_top16.json at 16): PASS
   fault8 +test=short_hops, header bit 88 set: BENCH FAIL 152 errors
     1134000 BENCH ERROR RESULT for host 00001082 has non-zero unused header bits: 00000000010301620000000000001082
   BENCH FIELDS PASS: 24 runs pass with the field check, and the set header bit fails it

The guard was seen to fail once, by hand on a scratch copy of ``tb/`` whose
field check no longer counts the headers it sees: ``short_hops`` at 8 lanes
ended in BENCH FAIL 152 errors, the first "1 RESULTs checked and only 0 RESULT
headers seen by the field check". That copy is not kept.

Also seen
---------

The sign-off's mutants check in the same CI run passed at both tops, with top
mutant 14 a survivor at 8 and 16 lanes: ``bsu_merge.sv:135``, ``take`` stuck
at 1 as the load condition of ``last_source``, the merger's round-robin
pointer. The pointer then loads in every cycle, also while the skid register
holds a word or no source requests. Records stay whole, and the bench accepts
any order between sources, so no run fails. A test of the round-robin order
between sources would be needed to catch it; none was written here.
