Run r18: sign-off of releases 1.0 and 1.1
=========================================

What ran
--------

A clean checkout of commit d3998b1, with an empty build folder, ran::

    make -j2 signoff THREADS=6 SIGNOFF_FLAGS=--release

make rebuilt release 1.0's synthesis and layout, applied the ECO to it, and
ran each configuration's project checks beside its ``signoff run --release``,
the two configurations side by side. It started at 14:14 and ended at 16:09,
115 minutes in all, with a load average of 14 to 19 on 15 cores; each
sign-off run took 89 minutes. make exited 0.

A first try on commit 7eeb9ba stopped after synthesis: the ECO stage's content stamp
names release 1.0's ``final.def``, and no rule made that file, so make found
nothing to build it from in an empty folder. Commit d3998b1 gives the routed
DEF, netlist and scan chain list rules of their own. The development builds
had always held the file, which is why it was not seen before.

Release 1.0's rebuilt ``final.def`` is byte for byte run r15's (SHA-256
``8c6c028b...``), and the ECO stage wrote the same figures as run r17's
fifth run (508 cells added, 4 removed, none resized or moved; routed setup
+21.9 ps and hold +7.8 ps by the stage's own timing).

The checkout lay outside the project's working tree, so the sign-off
command found no locked limits beside it and its lock group had nothing to
compare (N/A). ``signoff run --only lock`` then ran on each configuration
from the working tree at the same commit, and both passed.

The ECO's layout also ran the drc group with two other window draws,
``--seed 1`` and ``--seed 2``, each in a run of its own with ``--only drc``,
while the sign-off runs went on.

Verdicts
--------

::

    SIGNOFF PASS ribwort_mpcp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS ribwort_mpcp-eco1: 30 passed; not applicable: lock, antenna, levels, faults

    (signoff run signoff/ribwort_mpcp.toml --only lock)
    PASS  lock         2 of 2 items passed, 0 s
    (signoff run signoff/ribwort_mpcp_eco1.toml --only lock)
    PASS  lock         1 of 1 items passed, 0 s

    (release 1.1, signoff run --only drc --seed 1)
    PASS  drc          3 of 3 items passed, 2859 s
            note: 57629 markers lie in 19 rules that stock blocks break too, and are not judged
    (release 1.1, signoff run --only drc --seed 2)
    PASS  drc          3 of 3 items passed, 2771 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r18)
     - Release 1.1 (r18)
   * - Worst setup slack, func, shift and capture at SS, TT and FF
     - +25.5 ps (func, SS)
     - +27.3 ps (func, SS)
   * - Worst hold slack
     - +6.9 ps (FF)
     - +6.9 ps (FF)
   * - Static IR drop, VDD and VSS
     - 1.477% and 1.243%
     - 1.478% and 1.243%
   * - Power on the workload, of which the memories
     - 115.1 mW, 94.0 mW
     - 115.2 mW, 94.0 mW
   * - Placed standard cells (``placed_cells``)
     - 53,612
     - 54,116
   * - Cell area
     - 9,476.6 um2
     - 9,548.3 um2
   * - Wire length
     - 490,962 um
     - 506,485 um
   * - Coverage, lines and branches
     - 99.51% and 99.55%
     - 99.51% and 99.56%
   * - Mutants, whole draw and control logic
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Bench runs together (``rtl_simulation_s``)
     - 25.0 s
     - 25.6 s
   * - ECO goals: cells added, nets rerouted, start cells moved
     - -
     - 508 (at most 800), 1,271 (at most 2,500), 0 (at most 0)
   * - Frozen: ports, pins, pin order, outline, placement, clock tree
     - -
     - 0 changes each, with the 4 removed cells and 60 new sinks under except

Both releases run the same bench (``tb/``), which has changed since run r15.
Release 1.0's power moved from run r15's 115.8 mW to 115.1 mW on the same
layout, so the change comes from the workload's activity in the new bench.
The record group found every recorded figure within
2% for both.

Of release 1.1's 115.2 mW, 94.0 mW is the memories': their Liberty power,
52.0 mW, and the stated 4 and 5 mW per macro, 42.0 mW, which the
configuration adds to each instance. The standard cells take 21.2 mW, so a
chip budget takes 63.2 mW, and the drop above is pessimistic by the 52.0 mW
counted twice.

The two mutant survivors are release 1.0's, in both copies:
``queue_reader`` ``doomed[2]`` and ``tdm_scheduler`` ``tail_now[2]``. The
draw of 30 held no mutant in the logic that the ECO adds, so the patch's
checks were probed by hand, below.

Hand-made mutants of the new fields
-----------------------------------

Sign-off's draw of 30 mutants held none in the logic that the ECO adds, so
five were planted there by hand, each in a scratch copy of the patched tree,
and the bench was built from that copy with the sign-off command's own
Verilator command line and run on all twelve runs. The script that did this
ran outside make and is not committed. Each was caught, every time by the
bench's check of the log entries' new bits, as in::

    BENCH FAIL 1589.309 ns: stamp log entry of port 0 sequence 0 is 8894515f00000008, expected 8894515f00000028

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that failed
   * - ``queue_reader``: a tagged frame's messageType taken from bits
       ``[19:17]`` instead of ``[18:16]``
     - ptp, tod_sweep, reset_tod_apb, contexts
   * - ``queue_reader``: an untagged frame's messageType taken from bits
       ``[115:113]`` instead of ``[114:112]``
     - ptp, tod_sweep, reset_tod_apb, contexts
   * - ``mpcpdu_builder``: the DISCOVERY flag held at 0
     - lengths, ptp, tod_sweep, reset_fab, reset_tod_apb, grants, errors,
       contexts, registers
   * - ``stamper``: the DISCOVERY bit set on PTP entries too, from the port's
       last GATE
     - ptp, tod_sweep, reset_tod_apb, contexts
   * - ``stamper``: bit 0 of the messageType dropped in the stamp context
     - ptp, tod_sweep, reset_tod_apb, contexts

The project's checks
--------------------

The lines below are copied in order from the run's ``checks.log`` (release
1.0) and ``eco1-checks.log`` (release 1.1) in ``build/signoff``. make
printed each file again after its sign-off run's verdict, and the run's make
output holds the same lines. The FIGURE lines and the tables by chain, scene
and clock are left out. The four_state check simulates twice, once with the
inputs held still and once with the line running, and prints a PASS line for
each. The check of asynchronous resets runs beside the seven others and is
not in their count.

Release 1.0's, on the rebuilt layout, with run r15's figures::

    PASS scan_shift: 16 chains, 1348 bits through each after exactly its length
    inputs still: 2243 core, 1434 fabric and 174 control samples from reset to 2000 core cycles after it
    PASS four_state: no control output unknown after reset
    line running: 2243 core, 1434 fabric and 174 control samples from reset to 2000 core cycles after it
    PASS four_state: no control output unknown after reset
    PASS none of 15405 registers has an asynchronous clear or preset
    4279 hold buffers, 1069 needed in some scene, 3210 in none
    PASS hold_buffers: 274.69 um2 of hold buffers is 2.99% of the 9201.9 um2 of other standard cells, limit 8%
    PASS slvt_share: 3.28% of standard cells are SLVT, limit 25%
    PASS clock_tree: core_clk and fab_clk skew within 80 ps and core_clk insertion within 350 ps at SS, TT and FF
    PASS utilization: 54.06% at the start against 54%, die 3:2 upright, 24138.667104 um2
    PASS east_spread: east port registers within 8.7 ps of their mean clock arrival, limit 20 ps
    7 passed, 0 failed

Release 1.1's, on the ECO's layout and the patched copy's netlists::

    PASS scan_shift: 16 chains, 1348 bits through each after exactly its length
    inputs still: 2243 core, 1434 fabric and 174 control samples from reset to 2000 core cycles after it
    PASS four_state: no control output unknown after reset
    line running: 2243 core, 1434 fabric and 174 control samples from reset to 2000 core cycles after it
    PASS four_state: no control output unknown after reset
    4297 hold buffers, 1064 needed in some scene, 3233 in none
    PASS hold_buffers: 275.74 um2 of hold buffers is 2.97% of the 9272.5 um2 of other standard cells, limit 8%
    PASS slvt_share: 3.35% of standard cells are SLVT, limit 25%
    PASS clock_tree: core_clk and fab_clk skew within 80 ps and core_clk insertion within 350 ps at SS, TT and FF
    PASS utilization: 54.27% at the start against 54%, die 3:2 upright, 24138.667104 um2
    PASS east_spread: east port registers within 9.0 ps of their mean clock arrival, limit 20 ps
    7 passed, 0 failed
    PASS none of 15465 registers has an asynchronous clear or preset

core_clk skew at SS, TT and FF is 31.4, 22.1 and 18.8 ps on release 1.1
(30.5, 21.2 and 18.2 on release 1.0), its insertion at SS 262.6 ps (261.4),
and fab_clk's skew 17.6, 15.1 and 16.9 ps on both.

Bench run times
---------------

Measured after the sign-off runs, on the machine with nothing else running
(load average under 1.2), and in run r18 itself:

.. list-table::
   :header-rows: 1

   * - Bench
     - Sign-off's figure, loaded (r18)
     - Sign-off's figure, idle
     - Runs one after another, idle
   * - Release 1.0's bench (commit fae3534)
     - 40 s (run r15)
     - 34.6 s
     - 33.6 s
   * - This bench on release 1.0's RTL
     - 25.0 s
     - 26.0 s
     - 24.2 s
   * - This bench with the ECO's patch, release 1.1's RTL
     - 25.6 s
     -
     - 24.9 s

The idle sign-off figures come from ``signoff run --only bench -j 6`` on
each tree, release 1.0's in a scratch checkout of commit fae3534; the
third column runs each of the twelve binaries that those runs built once,
one after another, and adds their wall times. The bench is a quarter
faster than release 1.0's, and 14 s under sign-off's 40 s. The
``lengths`` run takes 7 to 8 s of it.

Hand-off and CI
---------------

``make handoff THREADS=4`` then ran on this run's build, with the layout
folder of release 1.1 as its default. It wrote every view, and each
read-back and model comparison passed (22 PASS lines, the supply netlist's
among them: 674,116 supply pins, all on VDD and VSS). It took 62 minutes,
the first 20 beside CI. ``make handoff-doc HANDOFF_RUN=r18`` rewrote the
integration notes' generated tables from these views, and they came out the
same as the committed ones, which the hand-off of run r18's layout in the
earlier build had written (run record r16).

``.ci/run`` ran in a fresh clone of commit d3998b1 with an empty HOME and
passed 6 of 6 steps (function, eco_function, place, floorplan, equivalence,
early) in 19 minutes, beside the hand-off and the mutant builds. The commits
after it change only the README, the notes and runs/.

What was not checked
--------------------

The drc group samples 52 of the die's 260 windows in each draw; three draws
passed on release 1.1's layout, one on release 1.0's in this run and three
on the same file in run r15. No whole-die deck run was made on release 1.1's
layout.
