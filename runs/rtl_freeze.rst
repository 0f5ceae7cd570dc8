RTL freeze
==========

The RTL is frozen at commit 337c488, the last commit that changed ``rtl/``.
From then on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

At the freeze the bench passes every run at both levels, coverage is 99.8%
of lines and 99.8% of branches at the top (99.7% and 99.7% at the partition),
and the mutation bars pass at both levels (top 28 of 30 and 18 of 20,
partition 26 of 30 and 19 of 20). The partition's full sign-off passes on
this RTL (``part_signoff_1``). The top's sign-off still has open items, none of
which traces to a functional path that misses timing.

Known open points that would need an RTL change if they are to be closed:

* The partition's mutation count over all modules stands exactly at the bar.
  Survivors in the slot table's clear bookkeeping (``visited_cleared``) show a
  slot could be freed before its visited words are cleared without any run
  failing. This is a test weakness, listed, not a design change.
* The partition's scan inputs at ``u_part0`` are driven by the top's chain in
  the layout but by the port in the RTL, which the equivalence checks report
  (see the pending list).
