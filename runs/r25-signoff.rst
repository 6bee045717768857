Run r25: sign-off of releases 1.0, 1.1, 2.0 and 2.1 from an empty build folder
================================================================================

What ran
--------

A new clone of the project's tree at commit 2adc00b, with an empty build
folder, ran::

    make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4

from 04:19 to 06:31. Make rebuilt the three syntheses, release 1.0's layout,
the ECO on it, release 2.0's layout and release 2.1's ECO on that, then ran
each configuration's project checks beside its ``signoff run --release``,
three at a time, and after release 2.1's run its two further DRC draws and
the window check. make exited 0. The clone lay beside the project's tree, so
each configuration's lock group compared its locked limits, and all four
passed.

Beside the sign-off, in the project's own checkout on the layouts of run r24,
which r25 rebuilt byte for byte:

- the test command of the README, ``.ci/run``, in a fresh clone of commit
  ca4a1e9 with an empty HOME, 8 of 8 steps passing in about ten minutes
  (the function step, coverage and mutants on release 2.1, took 587 s);
- ``make r21-checks-faults``: 7 of 7 check faults and 7 of 7 spare cases.
  Its first run missed the planted hold-cell fault, because the fault also
  renamed the used spares and the hold check stopped on its used list
  instead of failing on the share. The planting now leaves spares alone.

Rebuilt layouts
---------------

::

    PASS release 1.0 rebuilt: final.def 8c6c028bc49b0693e2a8ae55ca2923d5f6f3abc33efd5d91477d00103a73196b
    PASS release 2.0 rebuilt: final.def 343c08a7304a1ded16d9c6619b82c0bcbae61193b30ec8e98f4b33f9211eea0f

Release 1.1's ``final.def`` came out as ``4c5ec818...`` and release 2.1's as
``7388c8a3...``, both as in runs r21 and r24.

Sign-off
--------

::

    SIGNOFF PASS ribwort_mpcp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ribwort_mpcp-eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ribwort_mpcp-r2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ribwort_mpcp-r21: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Release 2.1
   * - Worst setup, worst hold (ps)
     - +25.5, +6.9
     - +27.3, +6.9
     - +30.8, +7.2
     - +30.8, +7.2
   * - Power (mW, estimate)
     - 115.1
     - 115.2
     - 115.2
     - 115.0
   * - Project checks
     - 7 of 7
     - 7 of 7
     - 8 of 8
     - 8 of 8

Every release's record group passed against ``runs/signoff.csv``, release
2.1's against the rows that run r24 wrote. Release 2.1's goals held: 0 cells
added, removed, resized and moved, and 7 nets rerouted against at most 10.
Its mutants group left only the two known survivors, and both planted faults
failed the bench.

DRC over the change
-------------------

After release 2.1's whole run, ``--seed 1`` and ``--seed 2`` ran in folders
of their own and passed, and ``make r21-drc-windows`` read the three draws::

    apb_penable: 251 points, 0 outside every passing draw
    eco21_apb_penable_buffered: 520 points, 0 outside every passing draw
    port_net_44: 238 points, 0 outside every passing draw
    PASS drc_windows: every changed wire lies in a window of a passing draw (3 draws)

The draws took the same windows as in run r24: (9, 0) in ``--seed 2``,
(9, 1) and (10, 0) in the default draw and (11, 0) in both seeds.

Not checked
-----------

- The DRC deck ran on 52 of the die's 260 windows in each draw.
- The hand-off views were written from run r24's layout, which this run
  rebuilt byte for byte, and were not written again here.
