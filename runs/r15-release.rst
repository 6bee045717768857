Run r15: closure and release 1.0
================================

What ran
--------

A clean checkout of commit 9385505 with an empty build folder ran
``make signoff THREADS=6 SIGNOFF_FLAGS="--record --release"``. It built
synthesis, the layout to GDS and the project's checks, every one of which
passed, and the sign-off command then refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

In the same checkout and build, ``signoff run --record`` then ran on the
groups that give the recorded figures (size, placement, bench, slack,
routing, power, exceptions, constrained and goals), all of which passed, in
30 minutes. Its ``runs/signoff.csv`` is commit 2d4cb1e, and the integration
notes' tables of this layout are commit fae3534, the release commit.

The same checkout, moved to the release commit and still clean, then ran
``make signoff THREADS=6 SIGNOFF_FLAGS=--release``. Between the two commits
only ``runs/signoff.csv`` and ``doc/integration.rst`` differ, so make, which
judges each stage by the content of its inputs, rebuilt no stage. It ran the
project's checks again and the whole ``signoff run --release``.

The layout is the same file as the one that the development build made at
commit e2b5119 (equal SHA-256 of ``final.def``). There, sign-off's slack,
clocks, electrical, sdc, constrained and exceptions groups passed, and its
drc group passed with two other window draws, ``--seed 1`` and ``--seed 2``,
each on 52 of the die's 260 windows. The deck's M4 to M9 rules over the whole
die found no marker of a class that stock blocks do not break (run record
r14).

``make handoff`` ran on this run's build in 17 minutes and passed every
read-back, and ``make handoff-doc HANDOFF_RUN=r15`` wrote the integration
notes' tables.

Against run r11
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r15
   * - Modes timed
     - func, shift
     - func, shift, capture
   * - Worst setup slack (func, SS)
     - +12.4 ps
     - +25.5 ps
   * - Worst hold slack (FF)
     - +7.1 ps
     - +6.9 ps
   * - Hold cells
     - 6,864, 450.5 um2, 4.90%
     - 4,279, 274.7 um2, 2.99%
   * - core_clk insertion, SS
     - 347.2 ps
     - 261.4 ps
   * - core_clk skew, SS / TT / FF
     - 49.4 / 35.0 / 30.4 ps
     - 30.5 / 21.2 / 18.2 ps
   * - fab_clk skew, SS / TT / FF
     - 17.0 / 12.1 / 11.3 ps
     - 17.6 / 15.1 / 16.9 ps
   * - SLVT share
     - 2.08%
     - 3.28%
   * - East register spread
     - 7.0 ps
     - 8.7 ps
   * - Cell area
     - 9,644.0 um2
     - 9,476.6 um2
   * - Wire length
     - 491,314 um
     - 490,962 um
   * - Power on the workload
     - 115.8 mW
     - 115.8 mW

The hold cells fell with the tree: each clock mux now stands at the centre of
its sinks and the trees are shallower, and the memories moved east by 0.8 to
1.4 um with their columns. The capture mode's own need
is small, because the four trees are level under ``scan_clk``.

The project's checks::

    PASS scan_shift: 16 chains, 1348 bits through each after exactly its length
    PASS four_state: no control output unknown after reset
    PASS hold_buffers: 274.69 um2 of hold buffers is 2.99% of the 9201.9 um2 of other standard cells, limit 8%
    PASS slvt_share: 3.28% of standard cells are SLVT, limit 25%
    PASS clock_tree: core_clk and fab_clk skew within 80 ps and core_clk insertion within 350 ps at SS, TT and FF
    PASS utilization: 54.06% at the start against 54%, die 3:2 upright, 24138.667104 um2
    PASS east_spread: east port registers within 8.7 ps of their mean clock arrival, limit 20 ps
    PASS none of 15405 registers has an asynchronous clear or preset

The flow's hold tally and the check agree: 4,279 cells and 274.7 um2.

Release run
-----------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` took 80 minutes::

    PASS  slack        54 of 54 items passed, 2308 s
    PASS  ir           2 of 2 items passed, 3476 s
    PASS  drc          3 of 3 items passed, 3807 s
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 4004 s
    PASS  mutants      2 of 2 items passed, 4268 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ribwort_mpcp: 30 passed; not applicable: frozen, antenna, levels, faults

Setup and hold passed in func, shift and capture at SS, TT and FF, worst
+25.5 ps (func, SS) and +6.9 ps (FF). The static drop was 1.49% on VDD and
1.25% on VSS, at a queue memory of pair 1, and power on the workload
115.8 mW, both estimates since they rest on the memories' stated powers.
Coverage was 99.30% of lines and 99.33% of branches, and mutants 28 of 30 in
the full draw and 20 of 20 in control logic, with ``queue_reader``
``doomed[2]`` and ``tdm_scheduler`` ``tail_now[2]`` surviving. Gate-level
simulation passed on both netlists, the test-mode run with ``scan_clk``
included. The record group found every figure within 2% of the record.

What was not checked
--------------------

The drc group samples 52 of 260 windows in each draw; three draws passed on
this layout, and the whole-die runs covered only the M4 to M9 rules. The
bench runs took 40 s in all in the record run on a loaded machine, at the
limit of what sign-off calls quick. ``make handoff-faults`` did not run on
this layout; it ran on r11's (run record r13).
