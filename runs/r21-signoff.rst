Run r21: sign-off of releases 1.0, 1.1 and 2.0 from an empty build folder
========================================================================

What ran
--------

A new checkout of the project's tree, on a machine with no earlier
results, with an empty build folder, ran at commit 32ddaec::

    make -j3 layout eco1-layout r2-layout THREADS=4

which rebuilt both syntheses, release 1.0's layout, the ECO on it and
release 2.0's layout in 8 minutes, and then, at commit 1a31985 (which adds
only run record r20),::

    make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4

which ran each configuration's project checks beside its ``signoff run
--release``, the three side by side, from 23:45 to 00:33, with a load
average of about 12.5 on 15 cores. make exited 0. The README held
uncommitted edits during the run; no layout stage, check or sign-off run
reads it.

The checkout lay inside the project's tree, so each configuration's lock
group compared its locked limits, and all three passed.

After the sign-off, on the same layouts:

- ``make r2-checks-faults``, each of release 2.0's checks on a planted
  defect;
- ``signoff run signoff/ribwort_mpcp_r2.toml --only drc`` with ``--seed 1``
  and with ``--seed 2``, each in a folder of its own;
- the test command of the README, ``.ci/run``, in a fresh clone of commit
  dd6e1b0 with an empty HOME;
- ``make handoff``, ``make handoff-faults`` and ``make handoff-doc
  HANDOFF_RUN=r20`` on release 2.0's layout.

Rebuilt layouts
---------------

::

    PASS release 1.0 rebuilt: final.def 8c6c028bc49b0693e2a8ae55ca2923d5f6f3abc33efd5d91477d00103a73196b

    (sha256sum build/flow/final.def build/eco1/flow/final.def build/r2/flow/final.def)
    8c6c028bc49b0693e2a8ae55ca2923d5f6f3abc33efd5d91477d00103a73196b  build/flow/final.def
    4c5ec818eb4795234d585b3c89589e482de397385b5508a7ae9a4f98cb3c342e  build/eco1/flow/final.def
    343c08a7304a1ded16d9c6619b82c0bcbae61193b30ec8e98f4b33f9211eea0f  build/r2/flow/final.def

Release 1.0's DEF is run r15's and release 2.0's is run r20's, byte for
byte. No earlier record gives the SHA-256 of the ECO's DEF; its sign-off
figures below are run r18's (508 cells added, 4 removed, 1,271 nets
rerouted). Release 2.0's global route ended with no overflow.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s     (release 1.0)
    PASS  lock         1 of 1 items passed, 0 s     (release 1.1)
    PASS  lock         1 of 1 items passed, 0 s     (release 2.0)
    SIGNOFF PASS ribwort_mpcp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ribwort_mpcp-r2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ribwort_mpcp-eco1: 31 passed; not applicable: antenna, levels, faults

Release 2.0's frozen group found 0 changes in ports, pins, pin order and
outline against release 1.1's routed DEF; release 1.1's found 0 changes in
its six items, with the 4 removed cells and 60 new sinks under except.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Worst setup slack, func, shift and capture at SS, TT and FF
     - +25.5 ps (func, SS)
     - +27.3 ps (func, SS)
     - +30.8 ps (func, SS)
   * - Worst hold slack
     - +6.9 ps (FF)
     - +6.9 ps (FF)
     - +7.2 ps (FF)
   * - Static IR drop, VDD and VSS
     - 1.477% and 1.243%
     - 1.478% and 1.243%
     - 1.477% and 1.243%
   * - Power on the workload, of which the memories
     - 115.1 mW, 94.0 mW
     - 115.2 mW, 94.0 mW
     - 115.2 mW, 94.0 mW
   * - Placed standard cells (``placed_cells``), cell area
     - 53,612, 9,476.6 um2
     - 54,116, 9,548.3 um2
     - 56,039, 9,734.5 um2
   * - Wire length
     - 490,962 um
     - 506,485 um
     - 469,038 um
   * - Coverage, lines and branches
     - 99.51% and 99.55%
     - 99.51% and 99.56%
     - 99.51% and 99.56%
   * - Mutants, whole draw and control logic
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - rtl group, compare points on random cycles
     - 32 of 47,144
     - 32 of 47,324
     - 33 of 47,432
   * - DRC markers in rules not judged, default draw
     - 58,433
     - 60,515
     - 59,043

The slack, drop, power, cell, wire, coverage, mutant and rtl figures of
releases 1.0 and 1.1 are run r18's, and every figure that
``runs/signoff.csv`` records for release 2.0 came out equal to run r20's
row. The two
mutant survivors are as before: ``queue_reader`` ``doomed[2]`` and
``tdm_scheduler`` ``tail_now[2]``. The record group passed on all three.

Project checks
--------------

From ``build/signoff/checks.log``, ``eco1-checks.log`` and
``r2-checks.log``::

    (release 1.0)
    PASS scan_shift: 16 chains, 1348 bits through each after exactly its length
    PASS four_state: no control output unknown after reset        (twice)
    PASS hold_buffers: 274.69 um2 of hold buffers is 2.99% of the 9201.9 um2 of other standard cells, limit 8%
    PASS slvt_share: 3.28% of standard cells are SLVT, limit 25%
    PASS clock_tree: core_clk and fab_clk skew within 80 ps and core_clk insertion within 350 ps at SS, TT and FF
    PASS utilization: 54.06% at the start against 54%, die 3:2 upright, 24138.667104 um2
    PASS east_spread: east port registers within 8.7 ps of their mean clock arrival, limit 20 ps
    7 passed, 0 failed
    PASS none of 15405 registers has an asynchronous clear or preset

    (release 1.1)
    PASS scan_shift: 16 chains, 1348 bits through each after exactly its length
    PASS four_state: no control output unknown after reset        (twice)
    PASS hold_buffers: 275.74 um2 of hold buffers is 2.97% of the 9272.5 um2 of other standard cells, limit 8%
    PASS slvt_share: 3.35% of standard cells are SLVT, limit 25%
    PASS clock_tree: ...
    PASS utilization: 54.27% at the start against 54%, die 3:2 upright, 24138.667104 um2
    PASS east_spread: east port registers within 9.0 ps of their mean clock arrival, limit 20 ps
    7 passed, 0 failed
    PASS none of 15465 registers has an asynchronous clear or preset

    (release 2.0)
    PASS scan_shift: 16 chains, 1370 bits through each after exactly its length
    PASS four_state: no control output unknown after reset        (twice)
    PASS hold_buffers: 381.81 um2 of hold buffers is 4.13% of the 9242.9 um2 of other standard cells, limit 8%
    PASS slvt_share: 2.48% of standard cells are SLVT, limit 25%
    PASS clock_tree: core_clk and fab_clk skew within 80 ps and core_clk insertion within 350 ps at SS, TT and FF
    PASS utilization: 54.27% at the start against 54%, die 3:2 upright, 24138.667104 um2
    PASS east_spread: east port registers within 5.2 ps of their mean clock arrival, limit 20 ps
    PASS spares: 43 clusters, every cell within 30 um of each gate kind and every flop of a spare flop of its domain,
         1.13% of the standard-cell area, 430 gates and 156 flops wired as set, 0 of them used
    8 passed, 0 failed
    PASS none of 15465 registers has an asynchronous clear or preset

Release 2.0's clock tree figures, from the same log: core_clk skew 32.1,
26.3 and 28.9 ps at SS, TT and FF, insertion 265.7 ps at SS; fab_clk skew
16.2, 14.0 and 15.0 ps. They equal run r20's.

Planted defects
---------------

``make r2-checks-faults`` (00:47 to 01:07) planted one defect for each of
release 2.0's checks in a copy of its inputs, and the spare check's four
cases; every defect was caught and make exited 0::

    caught  scan_shift: FAIL scan_shift: 1 of 16 chains
    caught  four_state: FAIL four_state: 246 unknown samples
    caught  hold_buffers: FAIL hold_buffers: 1273.29 um2 of hold buffers is 15.23% of the 8360.8 um2 of other standard cells, limit 8%
    caught  slvt_share: FAIL slvt_share: 100.00% of standard cells are SLVT, limit 25%
    caught  clock_tree: FAIL clock_tree: core_clk skew 260.5 ps at SS, limit 80; ...
    caught  utilization: FAIL utilization: die 126.856 x 95.142 um is not 3:2 upright; ...
    caught  east_spread: FAIL east_spread: east port registers within 233.5 ps of their mean clock arrival, limit 20 ps
    7 passed, 0 failed
    caught  cluster_removed: cluster 16, 16 cells and 6 nets dropped, ...; spare_gate_reach_um from 25.5 to 36.0 spare_flop_reach_um from 23.4 to 35.6
    caught  input_floating: spare_0_nand2: input A floats
    passed  used_floating: spare_0_nand2 on the used list gives the layout's own verdict, PASS spares: ...
    caught  flop_off_chain: spare_2_flop_apb_clk_1: SI from spare_2_tie_4 L, not a scan flop; on no chain from a scan input
    4 passed, 0 failed

The four_state fault is the east port swap that commit 32ddaec plants in
the patched copy's own list; before it, release 2.0's fault run missed
that fault.

DRC draws
---------

Sign-off's DRC samples 52 of the die's 260 windows. On release 2.0's layout,
besides the default draw of the sign-off run, each other draw passed in a
run of its own::

    (--only drc --seed 1)
    PASS  drc          3 of 3 items passed, 429 s
            note: 56009 markers lie in 19 rules that stock blocks break too, and are not judged
    (--only drc --seed 2)
    PASS  drc          3 of 3 items passed, 455 s
            note: 57970 markers lie in 20 rules that stock blocks break too, and are not judged

Run record r20 gave 59,043 markers for its ``--seed 2`` run. That is the
default draw's count in this sign-off run, on the same layout, and this
``--seed 2`` run gave 57,970, so r20's figure was most likely copied from
the default draw's report; r20's record now gives both. r20's logs were not
kept, so this was not checked against them.

Hand-off
--------

``make -j4 handoff THREADS=4`` then built release 2.0's views from the
rebuilt layout (01:08 to 01:15) and exited 0: the netlists, SDC, Liberty,
LEF and supply netlist read back (``PASS handoff: netlist``, ``sdc``,
``liberty`` nine times, ``lef``, ``PASS handoff_pg: every cell on VDD and
VSS, logic equal to the netlist, every layout component present, no net
named as a cell``), and the models were compared with flat timing at every
mode and corner (``compared func at SS TT FF, shift at SS TT FF, capture at
SS TT FF``). ``make handoff-faults`` caught 15 of 15 planted defects.
``make handoff-doc HANDOFF_RUN=r20`` rewrote the integration notes' tables
from these views with no change to the committed file.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit dd6e1b0, with
``env -i PATH FLOW_HOME HOME=<empty folder>``, ended::

    function     pass    499 s
    release1.0_function pass     98 s
    eco_function pass     99 s
    place        pass     42 s
    floorplan    pass     13 s
    equivalence  pass     29 s
    early        pass    355 s
    7 passed, 0 failed

in 8 minutes, beside ``make r2-checks-faults``.
