Run r27: release 3.0's first layout and its sign-off run, not signed off
========================================================================

What ran
--------

In the project's checkout at commit 9daaa6e, on a build folder that held
nothing at the start, ``make -j3 r21-layout r2-layout THREADS=4`` rebuilt
the syntheses, release 1.0's, 2.0's and 2.1's layouts (release 2.0's
``final.def`` 343c08a7..., release 2.1's 7388c8a3..., both as in run r24).
Then::

    make r3-synth
    make r3-layout THREADS=8
    signoff run signoff/ribwort_mpcp_r3.toml -j 8 --out build/signoff/ribwort_mpcp-r3
    make -k r3-checks THREADS=4            (beside the sign-off run)
    make r3-gate-resets r3-equivalence THREADS=4
    python3 scripts/power_groups.py ...    (on the run's power/instances.tsv)

The sign-off run was started by hand, not through ``make signoff-r3``, so
the macro views of ``check-macros`` were not built first and the ``rebuilt``
group stopped on them (below). Beside it, ``.ci/run`` ran in a fresh clone
of commit 9daaa6e; its results are at the end. No whole sign-off of the five
configurations ran.

Release 3.0
-----------

Synthesis of release 2.1's RTL with clock-gate inference put 280 gates over
3,539 register bits (263 gates stand in the RTL), with the four clock muxes
restored and every inferred gate's test enable on ``scan_en``: 39,082 cells.
The layout is release 2.0's floorplan and pins on release 2.1's die, with
spares placed afresh. The tree stage takes the 168 spare flops off the tree
while it is built and hangs each on a leaf net outside the gates that clocks
no port register (41 pairs on 68 buffers of their own, at most 20.5 um from
their leaf), and stitches the 16 chains again leaf by leaf: 14,422 of 15,617
hops within one leaf, against 5,268 as stitched at placement, for 43.9 mm of
scan wire against 24.8 mm. Every hold pass mends only the ends that miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run r25)
     - Release 3.0 (run r27)
   * - Worst setup, worst hold (ps)
     - +30.8, +7.2
     - +21.3, -0.5 (FF)
   * - Hold cells, share of cell area (``make hold_buffers``)
     - 5,974, 4.13%
     - 1,364, 1.25% (limit 2.5%)
   * - Standard-cell power on the workload (mW)
     - 21.135
     - 19.616 (goal 17.96)
   * - Clock, sequential, combinational (mW)
     - 5.056, 11.275, 4.804
     - 5.334, 9.255, 5.027
   * - Core clock skew, insertion at SS (ps, project check)
     - see run r25
     - 45.6, 307.7
   * - East spread at SS, TT, FF (ps)
     - see run r25
     - 3.6, 3.2, 3.5
   * - Standard-cell area (um2), SLVT share
     - 9,734.5
     - 9,176.8, 4.58%
   * - IR drop
     - see run r25
     - 10.3 mV, 1.47%
   * - Bench: frame, small-frame throughput (Gb/s), worst stamp error (ps)
     - 68.825, 57.009, 173
     - 68.825, 57.009, 173

Power by unit, release 2.1 from run r26's tables and release 3.0 from this
run's, in mW (clock + sequential + combinational):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.1
     - Release 3.0
   * - ``u_stamper``
     - 7.062
     - 7.079
   * - ``u_queue_reader``
     - 3.338
     - 2.766
   * - ``u_framer``
     - 3.188
     - 3.218
   * - ``g_pair[0]`` to ``g_pair[3]``
     - 2.715
     - 2.326
   * - ``u_ingress``
     - 1.209
     - 0.937
   * - ``u_grant_store``
     - 0.962
     - 0.733
   * - ``u_tdm_scheduler``
     - 0.560
     - 0.555
   * - ``u_apb_regs``
     - 0.516
     - 0.289
   * - Spare flops and cells
     - 0.307
     - 0.568
   * - ``u_time_base``
     - 0.399
     - 0.298
   * - ``u_mpcpdu_builder``
     - 0.336
     - 0.327
   * - ``u_east_port``
     - 0.313
     - 0.311

Registers below a gate now number 11,265 for 1.18 mW; the 4,368 free ones
take 8.07 mW, and the largest free groups are pipelines that load every
cycle (``u_stamper.depart_ns`` 0.39 mW, ``u_queue_reader.read_word``,
``u_stamper.word_data``, ``u_framer.second_data``). The gain sits where the
analysis of run r26 put it, in the queue reader, the queue pairs, the
ingress, the grant store and the registers; the stamper and framer, whose
registers change in nearly every cycle, are where they were. The spare
flops cost 0.26 mW more: their 68 own buffers are on the tree. The power
recovery step of the route stage resized nothing (setup +16.1 ps before and
after); the repairs before it had already taken the sizes back.

Sign-off run
------------

::

    SIGNOFF FAIL ribwort_mpcp-r3 (not signed off): 27 passed; failed: slack, rebuilt, goals, record; not applicable: antenna, levels, faults
    ERROR rebuilt      there is no file build/synth/macros/dual_clock_ram_128x64.*
    FAIL  slack        fail hold/func/FF: -0.000499 ns (at least 0), u_queue_reader.pair_rd_addr[13]$_SDFF_PP0_/QN to g_pair[1].u_queue_pair.u_ram.u_high/rd_addr[6]; 1 of 32144 endpoints miss
    FAIL  goals        fail standard_cell_power_mw: 19.616 (at most 17.96)
    ERROR record       runs/signoff.csv has no row for ribwort_mpcp-r3
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        6 of 6 items passed
    PASS  bench        19 of 19 items passed
    PASS  mutants      2 of 2 items passed

Sign-off's own equivalence and RTL groups passed on the clock-gated
netlist, so no 'tool:' row stands for them. The mutant run left two
survivors, ``u_queue_reader.g_port[7].doomed[2]`` stuck at 0 and
``u_tdm_scheduler.tail_now[2]`` stuck at 0; no test has been added for
them yet.

Project checks
--------------

``make -k r3-checks``: 7 passed, 1 failed. Among them ``scan_shift`` (16
chains, 1,376 bits through each after exactly its length), ``four_state``,
``hold_buffers`` (1.25%, limit 2.5%), ``slvt_share``, ``clock_tree``,
``east_spread`` and ``spares`` (44 clusters, 1.26% of the cell area, gate
reach 24.9 um, flop reach 24.5 um, 0 used) passed, and ``utilization``
failed: starting utilization 52.71% against 54% +- 0.5, since the gated
netlist is smaller on the same die. Its ``make -k`` stopped before the
gate and equivalence jobs, which then ran alone: ``r3-gate-resets`` passed
(0 faults, a random-pattern check, not a proof), and both equivalence jobs
ended ``EQUIVALENT``. ``make spares-faults`` with release 3.0's settings
caught 8 of 8 planted cases, among them a free spare flop hung below the
gate ``u_stamper.g_context[15].u_gate.u_icg`` (``CLK below clock gate``).
The other planted faults of ``make r3-checks-faults`` did not run.

Chain lengths: core_clk 12 chains of 1,066, fab_clk 1,311 and 1,312,
tod_clk 114, apb_clk 104.

CI
--

``.ci/run`` in the fresh clone, 8 of 9 steps passing: the function step
on release 3.0's configuration (lock, design, bench, coverage, mutants,
783 s), the lock, design and bench steps of releases 1.0 to 2.1, release
3.0's placement, the equivalence of its placed netlist (87 s) and the early
sign-off on its placed DEF (550 s). The floorplan check failed on the same
starting utilization (52.7% against 54%), so CI fails until that row is
settled.

Open
----

The four rows of ``signoff/pending`` that name release 3.0: the power goal,
the 0.5 ps hold miss at FF, the missing record row and the starting
utilization. Not done in this run: the RTL change for the low-activity
groups, the clock tree's sizing, a hold ECO stage, the planted faults of
release 3.0's configuration, the hand-off of release 3.0 and the sign-off
of all five configurations from a clean checkout.
