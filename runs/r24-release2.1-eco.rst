Run r24: release 2.1, the metal-only ECO on release 2.0
=======================================================

What ran
--------

``make r21`` ran the ECO stage (``flow/eco21.tcl``, four threads) on release
2.0's routed database, whose ``final.def`` had run r20's SHA-256
(``343c08a7...``), in under two minutes. ``make r21-layout`` then wrote the
GDS, the picture and the timing views. On the result we ran:

- a sign-off run of every group but the bench, coverage, mutants, gatesim,
  power, IR and DRC (``build/signoff/r21-trial``), to judge the layout first;
- ``signoff run signoff/ribwort_mpcp_r21.toml --record``, which wrote release
  2.1's rows of ``runs/signoff.csv``;
- ``signoff run --only drc`` with ``--seed 1`` and ``--seed 2``, each in a
  folder of its own, and ``make r21-drc-windows`` over the three draws;
- ``make r21-checks``, the spare check with the ECO's used list among them;
- ``make handoff``, ``make handoff-faults`` and ``make handoff-doc
  HANDOFF_RUN=r24``, now on release 2.1 by default.

The ``final.def`` of this run has SHA-256 ``7388c8a3...``.

ECO stage
---------

::

    apb_psel: port buffer port_buffer_44, net port_net_44, 1 loads: _046375_/A
    spare spare_5_buf (BUFx2_ASAP7_75t_R), 12.1 um from the apb_penable pin
    spare spare_3_nand2 (NAND2x1_ASAP7_75t_R), 14.5 um from the moved loads
    spare spare_3_inv_0 (INVx1_ASAP7_75t_R), 13.6 um from the moved loads
    tie nets freed: spare_5_low_0, spare_3_low_0
    Port buffers: 543 held, 0 faults
    nets whose pins changed: 7: apb_penable, eco21_access_phase,
      eco21_access_phase_n, eco21_apb_penable_buffered, port_net_44,
      spare_3_low_0, spare_5_low_0

The router found nothing to mend, and its own check, the antenna check and
the wiring check reported no fault. Compared section by section with release
2.0's ``final.def``, the components, pins, special nets and every other
section are byte for byte the same, and in the nets section exactly the
seven nets above differ. No neighbour was moved, so the estimate of at most
10 rerouted nets had three to spare.

Timing in the stage, on the extracted wires, did not move anywhere else:

.. list-table::
   :header-rows: 1

   * - Scene
     - Worst setup (ps)
     - Worst hold (ps)
   * - func SS, shift SS, capture SS
     - +27.7, +696.5, +696.5
     - +11.1 in each
   * - func FF, shift FF, capture FF
     - +143.3, +747.0, +747.0
     - +6.9 in each

The new path's own slack at each mode and corner, and the driving
inverter's slew and load, are in the ECO notes (Release 2.1 ECO, Timing of
the new path). The smallest is +53.0 ps of hold at ``apb_psel`` in shift and
capture at FF.

Sign-off
--------

The first run without the bench groups failed on two items that were not
the layout's. The design group counted 13 bench runs against a limit of 12,
because the access-phase tests had gone in as a run of their own. They now
run with ``+apb_phase`` on the ``reset_core`` run. The goals group could not
find ``bench_frame_gbps`` without a bench run. Every layout group passed,
among them frozen (``ports``, ``pins``, ``pin_order``, ``outline``,
``placement``, ``base_layers`` and ``clock_tree``, 0 changes each), equiv and
rtl against release 2.1's own synthesis, and routing.

The ``--record`` run ended::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS ribwort_mpcp-r21: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r24)
     - Release 2.0 (r20)
   * - Worst setup, worst hold
     - +30.8 ps, +7.2 ps
     - +30.8 ps, +7.2 ps
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0 (goals: at most 0)
     - -
   * - Nets rerouted
     - 7 (goal: at most 10)
     - -
   * - Power on the sustained workload
     - 115.0 mW (estimate)
     - 115.2 mW (estimate)
   * - IR drop, VDD and VSS
     - 1.48%, 1.24% (estimate)
     - 1.48%, 1.24% (estimate)
   * - Frame throughput
     - 68.825 Gb/s
     - 68.825 Gb/s

The two planted faults, the access start without ``apb_penable`` and without
``apb_psel``, each failed the bench. The mutants group passed its bars, with
a survivor that release 2.0's draw did not have: the condition that ends a
request when the synchronized core reset is seen, stuck at 1 in the logic of
``request`` alone. The draw moved because ``apb_regs.v`` changed. That
survivor gets a test of its own (a short core reset while the control side
waits for the answer), and the whole sign-off run r25 judges the bench with
it.

DRC over the change
-------------------

Each draw runs the deck on 52 of the die's 260 windows, a grid of 13 by 20
windows of 9.758 by 9.514 um. The new wires cross four of them, all along
the south edge. ``scripts/drc_windows.py`` reads which windows each passing
draw of ``ribwort_mpcp-r21`` ran on release 2.1's GDS as it stands, from the
window files in the run's folder:

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - Region (um)
     - Nets crossing it
     - Drawn by
   * - 9, 0
     - 87.8 to 97.6, 0.0 to 9.5
     - ``apb_penable``, ``eco21_apb_penable_buffered``
     - ``--seed 2``
   * - 9, 1
     - 87.8 to 97.6, 9.5 to 19.0
     - ``apb_penable``, ``eco21_apb_penable_buffered``, ``spare_5_low_0``
     - the default draw
   * - 10, 0
     - 97.6 to 107.3, 0.0 to 9.5
     - ``eco21_access_phase``, ``eco21_apb_penable_buffered``,
       ``port_net_44``
     - the default draw
   * - 11, 0
     - 107.3 to 117.1, 0.0 to 9.5
     - every net but ``apb_penable`` and ``spare_5_low_0``
     - ``--seed 1`` and ``--seed 2``

Every point of every changed wire lies in a window of a passing draw, and
each draw passed with no marker in a judged rule (59,043, 56,009 and 57,970
in the rules that stock blocks break too, as on release 2.0). The check
failed, as it must, on the two seeded draws without the default one (713
points outside) and on release 2.0's draw of seed 1, whose report names
another configuration.

Spares, hold and hand-off
-------------------------

- ``make spares`` with the used list: the three used spares are wired as
  used, every unused one as before. Judged reach with every spare as placed
  is release 2.0's, 25.5 um for gates and 23.4 um for flops. Of the free
  spares, the nearest free BUFx2 is now 36.1 um from
  ``u_apb_regs.log_head_hi[26]`` and the nearest free NAND2 29.7 um from its
  worst cell.
- Hold buffers: 5,974, 4.13% of the standard cells less 790 unused spares,
  with the three used spares in the base and none counted as a delay.
- ``make handoff`` on release 2.1 passed. The mask-layer list gives M2 to M5
  and V1 to V4, in 2 to 33 areas a layer, and nothing else. Every scene's
  port slacks read back within 0.97 ps (run record r23), and
  ``make handoff-faults`` caught or passed all 17 cases.

Not checked
-----------

- The stage times the new path at SS and FF only. TT is in the hold tally.
- The DRC deck ran on the four windows over the new wires and on the rest
  of the three draws, 52 windows each, not on the whole die.
- The ECO picture (``doc/eco_r21.png``) is drawn from the DEF by our own
  script, not by the layout viewer.
