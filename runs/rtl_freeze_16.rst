RTL freeze of the 16-lane derivative
====================================

The RTL of the derivative is frozen at commit ef2da61, the last commit that
changed ``rtl/``. The derivative and the released build share that RTL, and
the define ``BSU_DIST_LANES`` of each level's design description selects 8 or
16 distance lanes. From here on an RTL change needs a reason from a report or
a failing test, written in its commit message, and signs off both builds again.

Since the 8-lane freeze (``rtl_freeze``, commit 337c488) the RTL changed twice:

* Commit 4f13381 took the lane count from the define, with no default. The
  8-lane synthesis stayed byte for byte release 1.1's and was proved equal to
  it (``part_synth_2``).
* Commit ef2da61 lets the partition spend a result credit in the cycle it
  arrives, which brings the result credit loop to the six cycles of its six
  credits (design review D5). It changes both builds.

Runs behind the freeze, all on ef2da61:

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - ``part_synth_2``
     - synthesis at both lane counts, cells by unit
     - 29,785 and 32,016 cells
   * - ``part_signoff_6``, ``top_signoff_7``
     - the released levels signed off again, lock check included
     - see ``derivative_pass_1``
   * - ``part16_signoff_2``, ``top16_signoff_2``
     - the derivative's first full pass after the fix
     - see ``derivative_pass_1``
   * - bench at both lane counts
     - twelve runs each, coverage and mutants, inside the four sign-off runs
     - all pass (16.25 cycles a candidate at 16 lanes, 32.01 at 8)
   * - ``make bench-fault``
     - a GRANT one cycle late at 16 lanes
     - fails with the derived lead of 21, passes with the 8-lane lead of 20

The testbench as it stands at this commit is locked for the derivative's
closure: later changes to ``tb/``, ``model/`` and ``tests/cases`` may add
checks but not remove or loosen one.
