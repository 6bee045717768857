Run r29: the five releases from empty build folders
====================================================

What ran
--------

A new clone of the project's tree at commit b13870d, beside the project's
tree and with an empty build folder, ran::

    make -k -j3 signoff SIGNOFF_FLAGS=--release THREADS=4

from 20:32. Make rebuilt the syntheses and the layouts of releases 1.0, 1.1,
2.0 and 2.1 and ran each configuration's project checks beside its
``signoff run --release``. It could not start release 3.0's: in an empty
build folder the rule for release 3.0's RTL copy named release 2.1's patched
RTL files, which had no rule of their own::

    make: *** No rule to make target 'build/r21/src/rtl/clock_mux.v', needed by 'build/r3/src/copied'.

CI had not seen this, since its steps make release 2.1's copy first. Commit
601a746 gives those files release 2.1's stamp as their prerequisite. A
second new clone, at that commit and with an empty build folder, ran::

    make signoff-r3 SIGNOFF_FLAGS=--release THREADS=8

from 21:46, beside the first. It rebuilt release 2.1's layout, whose DEF
release 3.0's frozen table reads, and release 3.0's.

Beside them, ``.ci/run`` ran in a fresh clone of commit b13870d with an empty
HOME: 9 of 9 steps passed in 776 s (function 744 s, early 536 s,
equivalence 242 s). At commit d094194, after the fixes below, it passed 9
of 9 again in 522 s.

Results
-------

Releases 1.0 to 2.1, first clone at b13870d:

::

    PASS release 1.0 rebuilt: final.def 8c6c028bc49b0693e2a8ae55ca2923d5f6f3abc33efd5d91477d00103a73196b
    PASS release 2.0 rebuilt: final.def 343c08a7304a1ded16d9c6619b82c0bcbae61193b30ec8e98f4b33f9211eea0f
    PASS release 2.1 rebuilt: final.def 7388c8a378412a0c879e3adc9141964a64cc139b8fe256ea161d2ca6d23744cd
    SIGNOFF PASS ribwort_mpcp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ribwort_mpcp-r2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ribwort_mpcp-eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ribwort_mpcp-r21: 32 passed; not applicable: antenna, levels

Every project check passed on each of the four (7, 7, 8 and 8). Release
2.1's further DRC draws and its window check ran after its sign-off, as in
run r25, and the window check passed (every changed wire in a window of a
passing draw, 3 draws). make exited 2, only because release 3.0's target
could not be made.

Release 3.0, second clone at 601a746:

::

    PASS  slack        54 of 54 items passed, 331 s
    PASS  power        6 of 6 items passed, 968 s
    PASS  clocks       24 of 24 items passed, 1099 s
    PASS  mutants      2 of 2 items passed, 1709 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail standard_cell_power_mw: 18.232 (at most 17.96) [open: ...]
    ERROR faults       1 of 2 items passed, 107 s
            error r3_data_enable: the command prints 'Unproven' without the fault too
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ribwort_mpcp-r3 (not signed off): 29 passed; failed: goals, faults, record; not applicable: antenna, levels

The figures equal run r28's kept layout: standard-cell power 18.232 mW,
setup +33.4 ps, hold +1.2 ps, cell area 9,235.4 um2. Under ``--release`` the
two pending rows (the power goal and the record row) count as failures.
The fault entry for the RTL proof failed because make echoes the recipe,
whose text holds the word the entry looked for. Commit 144325f matches the
proof's own ``Unproven $equiv`` lines instead, and the faults group ran
again alone in the second clone at that commit::

    PASS  faults       2 of 2 items passed, 176 s

The project checks of release 3.0 all passed: scan shift through 16 chains
(1,375 bits through each), four-state, hold buffers 1.20% (limit 2.5%), SLVT
share 3.81%, clock tree, utilization 54.26% by release 2.1's synthesis, east
spread 8.4 ps, spares (44 clusters, 1.25% of the cell area), the gate and
reset check, both equivalence jobs, the RTL proof, the twelve runs of the
register checks and the asynchronous-reset check.

The mutant group left the two known survivors. Coverage, DRC (52 windows),
IR drop and gate-level simulation passed.

What stays open
---------------

Release 3.0 is not signed off: the power goal (18.232 mW against 17.96 mW)
stands in ``signoff/pending``, and with it the record row. Releases 1.0 to
2.1 are signed off again from empty build folders.
