Run r32: release 3.1 signed off with the stopped tod_clk check
==============================================================

What ran
--------

A one-line fault in ``time_base`` passed every run of release 3.1's bench.
It sets the ToD copy's valid flag in every cycle without a capture, so the
flag rises as soon as a core reset ends instead of at the first sample after
it. With tod_clk running, the first sample reaches the copy a few tod_clk
cycles after the reset, while every port is still disabled, and no run read
``STATUS`` in that time.

Commit 8e34272 ends the ``reset_tod_apb`` run of release 3.1's bench
(``eco/r31-bench.patch``) with a core reset while tod_clk is stopped, once
every source has finished. ``STATUS.TOD_VALID`` must then read 0, at once and
3 us later, and every event frame sent in those 3 us must leave uncorrected,
logged and counted. The run fails if no event frame leaves. The clock stays
stopped to the end of the run. No RTL changed.

In scratch builds beside the project, the fault failed seeds 1 to 8 of the
run, and release 3.1's RTL passed seeds 1 to 12. With seed 1 the fault gave
250 failures::

    BENCH FAIL 11489.309 ns: STATUS shows the ToD copy valid after a core reset while tod_clk is stopped
    BENCH FAIL 12632.000 ns: port 6 PTP frame 509 departing 12548.400 ns is corrected by 1654824819 but must leave uncorrected (ToD state 0, seconds apart 0)
    BENCH FAIL 250 checks failed in test reset_tod_apb

A first version restarted tod_clk at the end of the run. Seed 11 then failed
on the RTL, with three event frames within about 50 ns of the restart
corrected 5.74 us short, the length of the stop. A sample taken just before
the clock stopped was taken into the copy once it ran again. The interface
note does not cover a stopped tod_clk, so the bench no longer restarts it,
and the interface note and README now state the behaviour. Seed 8 of that
version also read ``DROP_COUNT`` one high after the core reset, which was
then made among traffic. The final version makes it on a quiet line, and we
did not trace the extra count.

The build folder was empty. ``make r31-layout release2.0-identity
THREADS=4`` rebuilt both layouts. Release 2.0's ``final.def`` has run r20's
SHA-256, and release 3.1's is run r31's (09b714a9...). Then, at commit
19e846c, ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran sign-off and
the project's checks side by side::

    PASS  bench        19 of 19 items passed, 2972 s
    PASS  mutants      2 of 2 items passed, 4565 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ribwort_mpcp-r31: 32 passed; not applicable: antenna, levels
    PASS none of 16925 registers has an asynchronous clear or preset

Every project check passed, among them the register checks through all
twelve runs. A bench-only run (``signoff run --only bench -j 4``) followed
on an idle machine. Then ``.ci/run`` ran in a new clone of commit 72fb3ce
with an empty HOME, and 5 of 5 steps passed (function 1,813 s, early 604 s,
equivalence 244 s, place 97 s, floorplan 46 s).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r31
     - Run r32
   * - Worst setup, func at SS, and worst hold, FF
     - +31.1 ps, +1.1 ps
     - +31.1 ps, +1.1 ps
   * - Standard-cell power
     - 18.257 mW
     - 18.257 mW
   * - Frame throughput, small frames, PTP error
     - 68.825 Gb/s, 57.009 Gb/s, 173 ps
     - 68.825 Gb/s, 57.009 Gb/s, 173 ps
   * - Lines and branches covered
     - 99.5%, 99.6%
     - 99.5%, 99.6%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Bench runs together (``rtl_simulation_s``)
     - 44.1 s
     - 62.5 s in the whole sign-off, 46.8 s alone on an idle machine
   * - ``reset_tod_apb``, simulated
     - 47 us
     - 54 us, 2.2 s of the idle total

The same three mutants survive the draw. The bench's total stays over the
40 s that sign-off asks for, and the bench group does not fail on it.
Sign-off's count depends on the load, and runs r31 and r32 ran on different
machines, so the two totals are not directly comparable.

Not run
-------

- The bench does not check the copy after tod_clk starts again.
