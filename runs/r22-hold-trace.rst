Run r22: release 2.0's hold cells traced to the spare flops on the tree
========================================================================

Release 2.0 takes 1,677 more hold cells than release 1.1, and run r20 left
the cause untraced. The rise is made in the tree stage, on the scan chain
hops, and comes from the spare flops hanging on the domain clock nets while
the tree is built.

Failing figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Hold cells after routing (flow tally)
     - 4,279, 274.7 um2, 2.99%
     - 4,297, 275.7 um2, 2.97%
     - 5,974, 381.9 um2, 4.13%
   * - Hold cells after the tree stage
     - 2,762, 186.3 um2, 2.02%
     - release 1.0's tree
     - 4,428, 291.6 um2, 3.16%
   * - core_clk skew at FF, tree before repair
     - 23.6 ps
     - release 1.0's tree
     - 39.2 ps
   * - core_clk skew at FF, end of the tree stage
     - 23.6 ps
     - release 1.0's tree
     - 39.6 ps
   * - Ends missing hold at FF before repair, of them by less than 10 ps
     - 583, 94
     - release 1.0's tree
     - 875, 362

Run r20's table gave 39.6 ps as the skew before hold repair. That figure is
from the stage's last clock report, taken after repair, and the report taken
before repair gives 39.2 ps. Release 1.0 gives 23.6 ps in both.

Routing added about the same number of hold cells to both layouts (1,517 in
release 1.0, 1,546 in release 2.0), so the whole rise stands at the tree
stage.

What ran
--------

Everything ran with four threads a run, in scratch folders under
``build/trace-hold``, on copies of the stage databases, with the flow
scripts of commit 5bf955a. No release folder was written and no layout was
rebuilt by this run.

- ``scripts/tree_trial.tcl`` runs the tree stage of ``flow/cts.tcl`` on a
  copy of ``place_detail.odb``, either up to the setup repair (saving that
  state as ``tree.odb``) or to the end. It evaluates the stage's own script
  in three parts rather than a copy of it. ``TREE_SPARES`` leaves the spare
  flops on the domain net as the flow does (``tree``), takes their clock
  pins off before the tree (``off``), or takes them off and hangs each on
  its nearest leaf of the domain's own tree afterwards (``leaf``, and
  ``copy`` with a copy of the leaf and its parent for a spare beyond
  20 um).
- ``scripts/clock_branches.tcl`` times a tree database at FF in the flow's
  modes and sorts every register by branch: free (on the domain net, no gate
  between), gated, or spare, with the buffers above and below its gate and
  its leaf. It also lists the ends that miss hold and the launch and capture
  branches of their worst paths.
- ``scripts/hold_cell_ends.tcl`` follows each hold cell of a layout to the
  pin it ends on and, for a scan input, back to the launching register. It
  also lists every chain hop.
- ``scripts/hold_trace.py`` joins the two for a pair of layouts.

``make hold-trace`` (``scripts/hold_trace.mk``) runs the lot: both
releases' trees again, the hold cells of their ``cts.odb`` and
``final.odb``, and the trial with the spare flops on the leaves, with the
tree stage run to its end. The trees of both releases, built again, gave the
stage's own ``cts.tree``, ``cts.tree_clocks`` and ``cts.hold_before_repair``
byte for byte, and the full stage on release 2.0's copy gave its
``cts.figures`` exactly (4,428 hold cells). ``make hold-trace-same`` with
release 1.0's trace against release 2.0's folder failed, as it must. The
whole of ``make hold-trace`` took 9 min 37 s on a loaded machine. The trials
with the spares off the tree and with copies ran the same script by hand,
with ``TREE_SPARES=off`` and ``copy``, in folders of their own.

While this ran, another make run rebuilt release 2.0's folder from the spare
stage on, since the layout hooks had changed under every stage's stamp. The
first results here were read from the databases that the folder held before.
The rebuilt ``place_detail.odb`` was byte for byte the copy taken before,
the rebuilt ``cts.odb`` was byte for byte this trace's own run of the whole
stage on that copy, and the rebuilt ``final.odb`` gave the same hold cells on
the same ends and the same chain hops. The last ``make hold-trace`` ran on
the rebuilt folder.

Branch by branch
----------------

core_clk at FF before hold repair. Arrivals are the middle of the early and
late rising edge at the clock pin, as the stage's clock report takes them.
The two right-hand columns are release 2.0's placement, scan chains and
netlist with only the spare flops' clock pins changed.

.. list-table::
   :header-rows: 1

   * - Branch
     - Release 1.0
     - Release 2.0
     - 2.0, spares off the tree
     - 2.0, spares on leaves after the tree
   * - All registers: count, earliest to latest, skew
     - 12,644, 147.8 to 171.4, 23.6 ps
     - 12,790, 144.9 to 184.1, 39.2 ps
     - 12,704, 149.6 to 171.0, 21.4 ps
     - 12,790, 149.6 to 172.8, 23.3 ps
   * - Free registers
     - 5,156, 153.0 to 171.4
     - 5,168, 153.4 to 183.4
     - 5,168, 155.7 to 170.9
     - 5,168, 155.7 to 172.8
   * - Free registers by buffers from the mux
     - all 6
     - 2,756 at 5, 712 at 6, 1,700 at 7
     - 3,582 at 6, 1,586 at 7
     - as without spares
   * - Spare flops
     - none
     - 86, 155.7 to 184.1
     - unclocked
     - 86, 159.1 to 172.1
   * - Gated registers
     - 7,488, 147.8 to 170.0
     - 7,536, 144.9 to 175.4
     - 7,536, 149.6 to 171.0
     - as without spares
   * - Gates two buffers below the mux: gates, registers
     - 12, 1,408
     - 48, 5,696
     - 6, 712
     - 6, 712
   * - Ends missing hold at FF, of them by less than 10 ps
     - 583, 94
     - 875, 362
     - 561, 70
     - 589, 108
   * - Hold cells after the tree stage's repair
     - 2,762 (2.02%)
     - 4,428 (3.16%)
     - 2,683 (1.96%)
     - 2,765 (2.02%)

The early end of release 2.0's spread is the queue reader's data registers
below gates that stand two buffers below the mux, with two buffers between
gate and register (``u_queue_reader.g_port[7].g_entry[3].data_reg[7]`` at
144.9 ps). The 36 gates of that shape clock 4,440 registers and take their
clock at 93.5 ps on average. The late end is free registers and spares on
leaves that reach out to spare flops::

    leaf                        pins spares  far_um  mean_ps early_ps  late_ps
    clkbuf_leaf_55__016370_       11      6    46.7    180.6    179.0    184.1
    clkbuf_leaf_61__016370_       22      1    38.3    178.0    176.2    181.4
    clkbuf_leaf_63__016370_       25      1    20.4    179.1    176.4    180.7
    clkbuf_leaf_54__016370_       28      1     8.8    177.2    176.8    177.7

44 of core_clk's 131 leaves on the domain net carry a spare. Without the
spares the latest leaf arrives at 170.9 ps. fab_clk and tod_clk came out
more level than in release 1.0 (15.8 and 7.3 ps against 21.0 and 12.9 ps).
apb_clk rose from 4.8 to 13.9 ps, with free registers and spares late
together (up to 109.8 and 110.5 ps).

Where the hold cells went
-------------------------

Hold cells by the pin they end on. A cell that feeds several ends counts for
each in equal shares.

.. list-table::
   :header-rows: 1

   * - Pin
     - 1.0, tree stage
     - 1.0, routed
     - 2.0, tree stage
     - 2.0, routed
     - Trial, tree stage
   * - Scan input
     - 1,618
     - 2,854
     - 3,102
     - 4,096
     - 1,589
   * - Data input
     - 916
     - 1,180
     - 1,044
     - 1,568
     - 906
   * - Memory pins
     - 202
     - 218
     - 246
     - 264
     - 243
   * - Logic, scan enable
     - 25
     - 26
     - 36
     - 46
     - 27

By the domain of the register they end on, core_clk took 3,356 of the tree
stage's cells against 1,825 in release 1.0, fab_clk 570 against 528, apb_clk
129 against 89 and tod_clk 95 in both. The scan inputs take 1,484 of the
1,666 extra cells. A chain hop has no logic between the two flops, so it
needs a hold cell wherever the capture clock comes a few picoseconds after
the launch clock. On release
2.0's tree, 1,893 hops between registers below the lifted gates (two buffers
below the mux) took a hold cell, at 4.4 ps of mean skew in shift at FF, and
227 hops from such a register to a free one, at 11.2 ps. With the spares on
the leaves, the same chains (15,577 of 15,582 hops in common) took hold cells
on 1,581 scan inputs in all, and the largest group was 569 hops between
registers below gates three buffers down.

The chain hops that touch a spare flop took hold cells on 58 scan inputs in
both trees, so the spares' own places in the chains are a small part of the
rise. Release 1.0's chains share only 857 hops with release 2.0's, because
release 2.0's placement was stitched afresh, so the two releases cannot be
compared hop by hop. The trial on release 2.0's own placement is the
comparison that holds the chains fixed.

Cause
-----

The spare stage hangs each spare flop on its domain's clock net, below the
mux and above the gates, so the tree builder takes the spares as sinks of
the domain's root tree beside the gates and the free registers. The spares
stand on the spare grid, often away from the free registers. With them
among the sinks, the builder built a different root tree for core_clk: it
lifted 48 gates to two buffers below the mux, where their registers arrive
early, and left leaves stretched out to spares late. The spread of 39.2 ps,
against 21.4 ps for the same placement without the spares, turns into hold
cells on the scan chain hops, nearly all of which cross between branches.
We did not trace inside the tree builder why the spares lift the gates.

Fix for the next base layout
----------------------------

- In ``flow/cts.tcl``, take the spare flops' clock pins off the domain nets
  before the tree, with the memory clock pins, and hang them on the tree
  once it is built. In the trial this gave a core_clk skew of 23.3 ps before
  repair and 2,765 hold cells after the tree stage (2.02%, as in release
  1.0), with setup at +17.0 ps against +6.1 ps and hold at +6.3 ps against
  +8.2 ps.
- Hang them the way the memory pins are hung, not on the nearest leaf alone.
  The trial's nearest leaf stood up to 74.6 um from a spare, and 14 fab_clk
  spares on ``clkbuf_leaf_10__016462_`` arrived at up to 192.4 ps, so
  fab_clk's skew rose from 15.8 to 43.3 ps. Copies of the leaf and its
  parent (``TREE_SPARES=copy``, 21 pairs, since later spares took an earlier
  copy as their nearest leaf) gave 36.4 ps and 2,827 hold cells. A buffer
  sized to bring each spare near its domain's mean, as the memory buffers
  are sized, was not tried.
- The spare check should then also judge a spare flop's clock arrival, since
  a spare far from every leaf of its domain is where this fix leaves skew.

Not checked
-----------

- No trial was routed. Routing added about 1,500 hold cells to both releases,
  and we did not check that it adds the same to the trial.
- No trial went through sign-off or the project's checks. The trials are
  scratch layouts, not candidates.
- Only the FF corner and the scan inputs were traced branch by branch. The
  data input cells were counted by pin, not traced to their launch branch.
- The chain walk found 15,370 of release 1.0's 15,389 hops and 15,582 of
  release 2.0's 15,605, and the rest are left out of the hop counts. The
  one missing hop we looked at passes an inverter that the repair put in
  (``rebuffer6403``), which the walk does not follow.
- Release 1.1 was not traced. Its tree is release 1.0's, and its tally is
  release 1.0's with the ECO's cells.
