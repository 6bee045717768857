Run r28: release 3.0's hold ECO, starting utilization and two more power changes
==================================================================================

What ran
--------

On an empty build folder, ``make -j4 r21-layout r2-layout r3-synth THREADS=4``
rebuilt releases 2.0 and 2.1 (``final.def`` 343c08a7... and 7388c8a3..., as in
run r24), and ``make r3-layout THREADS=8`` rebuilt release 3.0 as run r27 left
it. Each trial below is a whole layout in a folder of its own, judged by
``signoff run signoff/ribwort_mpcp_r3.toml --only slack,power`` (``clocks``
too for the tree trials) with ``-D layout=`` naming the trial, and summed by
``scripts/power_groups.py``. No whole sign-off ran in this run.

The rebuilt run r27 layout gave the same power as run r27, 19.616 mW
(5.334 clock, 9.255 sequential, 5.027 combinational), and the same hold miss.

Hold ECO
--------

Sign-off found ``u_queue_reader.pair_rd_addr[13]`` to the high queue memory's
``rd_addr[6]`` of pair 1 short by 0.5 ps at FF, where the route stage's
extraction, with both corners loaded, read +2.3 ps at that pin. Release 3.0's
final stage now mends every end under 3 ps of hold on the routed database:

::

    hold ECO end u_stamper.g_context[4].added_reg[17]$_DFFE_PP_/SI at 1.2 ps: BUFx2_ASAP7_75t_SL, setup 601.6 ps, hold 10.4 ps
    hold ECO end g_pair[1].u_queue_pair.u_ram.u_high/rd_addr[6] at 2.3 ps: BUFx2_ASAP7_75t_SL, setup 455.4 ps, hold 17.1 ps
    hold ECO end u_stamper.g_context[4].correction_reg[0]$_DFFE_PP_/SI at 2.8 ps: BUFx2_ASAP7_75t_SL, setup 603.8 ps, hold 11.9 ps
    hold ECO: 3 ends mended, 0 left

Sign-off's slack group then passed 54 of 54 items, setup +21.3 ps and hold
+4.2 ps, and the pending row for hold went.

Starting utilization
--------------------

Release 3.0 keeps release 2.1's die and core, which the synthesis of the
frozen RTL fixed at 54.3% starting utilization (release 2.0's outline
record). Its clock-gated synthesis is smaller, so the same core starts at
52.7%. The floorplan check now reads the figure from the outline record of
the release that fixed the die, fails unless die and core are the same, and
prints release 3.0's own start as a note. It fails on a record with another
core and on one of 52.7%. The utilization check measures release 2.1's
synthesis on release 3.0's floorplan. The pending row for 52.71% went.

Power
-----

Three changes, each judged on a layout of its own against the one before:

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Sum (mW)
     - Setup, hold (ps)
     - Hold cells
   * - Release 2.1 (run r25)
     - 5.056
     - 11.275
     - 4.804
     - 21.135
     - +30.8, +7.2
     - 5,974, 4.13%
   * - Clock gates inferred (run r27 layout, with the ECO)
     - 5.334
     - 9.255
     - 5.027
     - 19.616
     - +21.3, +4.2
     - 1,367, 1.25%
   * - 19 registers loaded only when their value differs
     - 5.164
     - 8.495
     - 4.948
     - 18.608
     - +20.6, +2.7
     - 1,327, 1.24%
   * - Tree roots BUFx8, slew aim 65 ps
     - 4.934
     - 8.493
     - 4.954
     - 18.381
     - +17.3, +1.0
     - 1,365, 1.21%
   * - Tree roots BUFx8, slew aim 75 ps (kept)
     - 4.799
     - 8.499
     - 4.935
     - 18.232
     - +33.4, +1.2
     - 1,324, 1.20%

The goal is 17.96 mW, so release 3.0 misses it by 0.27 mW (86.3% of the
base). The goal stays in ``signoff/pending`` with that figure.

Data enables. The workload's activity run, on run r27's groups, found 172
free groups under 20% data activity, 1,419 registers and 1.88 mW. Leaving
out synchronizer stages and the Gray pointers that cross domains, and
registers loaded bit by bit, 19 registers of 10 bits and more remained
(``eco/r3-data-enables.txt``). ``eco/r3-rtl.patch`` turns each assignment
``q <= e`` of them into ``if (e != q) q <= e``, which keeps every next value,
and synthesis then gates 4,167 bits under 329 inferred gates, against 3,539
under 280. ``make r3-rtl-proof`` proves the patched RTL equal to release
2.1's with registers matched (47,922 equivalences, 48 of them needing four
cycles of history) and fails on a patch that keeps ``word_aligned`` in a last
word. The gated netlist's two equivalence jobs passed, and the gate and reset
check, which needed three changes for these gates (below), passed.

Tree. With the roots of every net at BUFx16f, 469 of them stood behind
clock gates. BUFx8 roots and a slew aim of 65 ps gave 1,271 buffers; 75 ps
gave 1,213, 48.3 ps of slew at TT against its limit of 60 ps, core_clk skew
41.0 ps and insertion 299.5 ps at SS, and fab_clk skew 62.5 ps. Setup rose to
+33.4 ps, above release 2.1's +30.8 ps.

Standard-cell power by unit (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.1 (r26)
     - Gates inferred (r27)
     - Data enables
     - Tree roots and slew 75 ps (kept)
   * - ``u_stamper``
     - 7.062
     - 7.079
     - 6.809
     - 6.703
   * - ``u_framer``
     - 3.188
     - 3.218
     - 2.941
     - 2.907
   * - ``u_queue_reader``
     - 3.338
     - 2.766
     - 2.566
     - 2.448
   * - ``g_pair[0]`` to ``g_pair[3]``
     - 2.715
     - 2.326
     - 2.328
     - 2.239
   * - ``u_ingress``
     - 1.209
     - 0.937
     - 0.910
     - 0.896
   * - ``u_grant_store``
     - 0.962
     - 0.733
     - 0.670
     - 0.635
   * - Spares
     - 0.307
     - 0.568
     - 0.522
     - 0.528
   * - ``u_mpcpdu_builder``
     - 0.336
     - 0.327
     - 0.171
     - 0.176
   * - ``u_time_base``
     - 0.399
     - 0.298
     - 0.243
     - 0.239

Where the rest goes. After the three changes 3,740 free registers take
7.20 mW, and the largest free groups change in 97 to 100% of cycles: the
stamper's departure and correction pipeline (``depart_*``, ``step9_*`` to
``step12_*``, ``result_*``), ``u_queue_reader.read_word`` and
``read_correction``, ``u_framer.second_data`` and ``third_data``, and
``u_grant_store.cap_data``. Their stages take new data in every cycle while
their valids are high in a handful of the 34,547. Loading them on their valids
would gate them, but it leaves other values in those registers in idle
cycles than release 2.1 has, which breaks the register-for-register equality
that release 3.0 keeps, so the change was not made.

Gate and reset check
--------------------

With the patch, synthesis named 1,177 registers after another cell kind
(``u_stamp_log.empty$_DFFE_PP_`` for ``$_SDFFE_PP1P_``), so the check now
matches registers by name without the kind. A data enable can stay shut in a
reset where its register already holds the reset value, so a gate shut in a
reset is a fault only where one of its registers would change. Bits that load
in every cycle may differ in what a reset leaves on their inputs, so a gate
is mixed only where it holds a register that a reset keeps beside one that the
reset sets or loads. On planted netlists the check still failed: a kept
register moved under a loading gate gave MIXED and KEPT, and a queue
pointer's gate tied shut gave MISSED.

Register checks
---------------

``tests/r3_register_checks.sv`` binds two checkers into release 2.1's RTL:
the tail byte count holds through every decision that does not write it, and
each port's taken and doomed counts follow a count kept from the reader's own
reads and pops. ``make r3-register-checks`` ran all twelve bench runs with
them and passed. In a scratch build with ``tail_now[2]`` cleared on a keeping
decision, every run failed (``port 1: tail byte count went from 4 to 0 on a
decision that does not write it``). Sign-off's mutant group builds the bench
around a flattened copy of the design, where the checkers have nothing to
bind to, and its design group fails any ``bind`` in a bench file, so they
stay a project check and both survivors remain in sign-off's figures.
``doomed[2]`` stuck at 0 changes no signal in any run, since no port ever
holds more than two taken frames.

Not checked
-----------

The trials ran only the slack, power and clocks groups. Electrical, IR drop,
DRC and the rest ran on none of them.
