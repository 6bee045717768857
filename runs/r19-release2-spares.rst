Run r19: release 2.0's first layout, with spares
================================================

What ran
--------

``make r2-layout`` at commit 20a9655 laid out release 1.1's synthesized
netlist on the die fixed at RTL freeze, with the spare stage after global
placement, four threads a stage. The spare stage ran four times before it
finished: the first three stopped on a placement status that the database
does not know (``FIXED`` for ``FIRM``), on a tie net set not to be touched
before its pins were connected, and on a fab_clk flop in the west strip that
no whole cluster fitted beside. The fourth placed each cluster in pieces.
Sign-off then ran on the routed layout with ``--record``, ``make
r2-equivalence`` and ``make r2-checks`` ran beside it, and the spare check
was written and run on the same layout.

Spare stage
-----------

::

    47422 cells to cover, flops by domain: core_clk 12704 fab_clk 2567 apb_clk 92 tod_clk 102
    42 clusters on the grid
    oa332 out of reach by 7.5 um at (39.1, 62.0): cluster added
    ...
    clusters 51
    spare_area_um2 128.3
    spare_share_pct 1.41
    counts TIELOx1 243 INVx1 102 BUFx2 51 HB1xp67 51 NAND2x1 51 NOR2x1 51 AOI22x1 51
      OAI22x1 51 XOR2x1 51 OA332x1 51 SDFHx1 180

Nine clusters were added beside cells that the grid left beyond 25 um, all
but one of them beside the memory columns.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0 (r19)
     - Release 1.0 (r15)
   * - Detailed placement, setup
     - +33.0 ps
     - +55.0 ps
   * - Clock tree, setup / hold
     - +7.8 / +9.0 ps
     - +16.0 / +9.2 ps
   * - Routed: DRC markers, antennas
     - 0, 0
     - 0, 0
   * - Routed: setup / hold (layout tool, all scenes)
     - +21.4 / +5.2 ps
     - +21.8 / +8.4 ps
   * - Hold cells, flow tally
     - 4,206, 273.3 um2, 2.91%
     - 4,279, 274.7 um2, 2.99%
   * - Wire length
     - 471,598 um
     - 491,593 um

The project's checks, apart from the spare check, passed on this layout:
scan shift (16 chains, 1,374 bits each), four-state, hold buffers 2.91%,
SLVT 3.02%, core_clk skew 29.5 / 24.4 / 21.5 ps and insertion 266.7 ps at SS,
fab_clk skew 25.0 / 18.9 / 17.2 ps, east spread 1.8 ps, utilization 54.27%.
Equivalence of the placed netlist with the patched RTL passed with the 180
spare flops in it: with ``scan_en`` held at 0 they feed nothing compared.

Failures
--------

Sign-off's ``parasitics`` group failed at every corner::

    fail SS: 243 of 55349 loaded nets have no or partial parasitics (unrouted or open?):
      spare_0_tie_0, spare_0_tie_1, spare_0_tie_2, spare_0_tie_3, spare_10_tie_0 and 238 more

The nets were routed and extracted. Each tie net had the name of the tie cell
that drove it, and the timer read the driver pin ``spare_0_tie_0:L`` of the
SPEF as an inner node ``L`` of the net ``spare_0_tie_0``, so no load was
reached from the driver. Tie nets are now named ``spare_<cluster>_low_<n>``.

The spare check failed on reach, 31.3 to 33.0 um for the gate kinds against
30 um. The worst cells were buffers that the tree and the repairs placed
after the spare stage, in the channel between the memory columns
(``clkbuf_memory_10``, ``rebuffer3524``), where no cell stood when the stage
measured. The stage now covers points every 2 um along every fourth row as
well as the cells, and spare pieces may stand in the channel, whose blockage
is soft. The added clusters also stood 17 to 27 um from the cell that called
for them, and the stage's report gave the intended points. It now reports
where each cluster's gates stand and how many rows the cluster spans.

The sign-off run with ``--record`` was stopped after 45 minutes, once the
layout was to be rebuilt, so it recorded nothing. By then lock, rebuilt,
size, design, lvs, placement, grid, electrical, slack (54 of 54 items),
corners, routing and macros had passed, and parasitics had failed. DRC,
power, IR drop, frozen, equiv, rtl and the bench groups did not run on this
layout.

A make run for the hand-off, from a tree at an older commit, rebuilt the
same build folder while the corrected layout was being made, and the two
runs wrote over each other's stages. The folder was emptied and the
corrected layout made again from the start (run r20).
