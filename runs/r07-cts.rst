Run r07: clock trees and hold repair
====================================

What ran
--------

The new clock tree stage ran on the placed design of the netlist that
synthesis wrote after the framer and stamper changes: 12,525 core_clk
registers, 2,567 fab_clk, 102 tod_clk and 92 apb_clk, 8,842 um2 of cells at
60.5%. The design has both corners, SS and FF, and both modes, functional and
shift, loaded at once. The stage took 2 minutes 40 seconds on four threads.
Trials of single choices ran on the netlist before those RTL changes, from
the same placement flow.

Figures
-------

Arrivals are the middle of the early and late edge at the registers, after
placement with estimated wires, memories and clock gates left out, as the
port budgets take them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Latest
     - Spread
     - Port registers off the mean
   * - core_clk
     - SS
     - 287.4 ps
     - 302.9 ps
     - 24.4 ps
     - 4.8 ps
   * - core_clk
     - FF
     - 170.2 ps
     - 184.4 ps
     - 25.2 ps
     - 6.1 ps
   * - fab_clk
     - SS
     - 297.3 ps
     - 308.3 ps
     - 17.6 ps
     - 11.0 ps
   * - fab_clk
     - FF
     - 181.1 ps
     - 197.4 ps
     - 22.1 ps
     - 16.2 ps
   * - tod_clk
     - SS, FF
     - 196.6, 112.6 ps
     - 199.2, 117.1 ps
     - 5.1, 6.5 ps
     - 2.5, 4.1 ps
   * - apb_clk
     - SS, FF
     - 138.6, 78.2 ps
     - 139.3, 80.0 ps
     - 1.2, 2.5 ps
     - 0.5, 1.6 ps
   * - scan_clk, shift
     - SS, FF
     - 421.1, 253.3 ps
     - 446.6, 281.0 ps
     - 37.6, 41.3 ps
     - 25.5, 27.7 ps

The east port registers lay within 3.2 ps of their own mean at SS and 3.0 ps
at FF. The memory clock pins came within -12 to +26 ps of the mean of the
registers that talk to them, at both corners; the write ports of the east
column, 60 to 87 um from the nearest ungated fab_clk leaf, are the late ones.

Setup ended at +1.3 ps at SS with no negative slack, and hold at +7.6 ps, at
FF in both modes. Hold repair added 4,730 cells of 322.4 um2, 3.6% of the
9,057 um2 of standard cells before it, against the 8% allowed.

What it decided
---------------

The first trial used the tree builder as it comes, with M5 wire values for the
clocks. It built a tree of three buffers on each clock pin's net, which put
the mux 120 ps into the tree, gave the queue memories' read ports a branch of
their own 55 ps after the registers that read them, and reached 344 ps of
insertion on core_clk. Each mux now stands beside its pin and the pins' nets
are left unbuffered, which brought the tree's insertion to 311 ps, and the
memory clock pins leave the net while the tree is built.

Each memory pin then hangs on a buffer of its own, a copy of a nearby leaf
fed from the leaf's own input. Hung directly on a leaf, its 25 fF pin would
have tripled the leaf's load. A copy beside the leaf with 55 um of wire to
the pin came 37 ps late, and one at the pin with the long wire on its input
slowed the leaf's neighbours and put fab_clk's port registers 34 ps off the
mean. A pin more than 20 um from its leaf now gets a copy of the leaf's
parent too, with the long wire between the two.

The scan clock keeps its tree to the four muxes, and the builder uses it to
bring the four trees level in shift, which keeps the crossings between
domains, timed in shift, within the spread above.

Hold repair with the smallest buffers took 5,882 cells and 467 um2 on one
checkpoint; with the kit's hold cells allowed for hold alone it took 4,166
cells and 282 um2, so hold repair now uses them. They left 47 nets over the
slew limit, each driving two queue memories' write data 56 um apart, so a
slew repair and a second hold pass for the ends that miss follow.

Most hold repair is at the input ports: the port budgets time an input from
the register nearest the mean, early and late derates apply to both clock
paths with no reconvergence credit, and so every input needs 50 to 80 ps of
delay. The rest is at the memories' inputs and on the scan paths.

What was not checked
--------------------

Arrivals are on estimated wires. A trial with 20 ps of skew allowed for timing
changed nothing in the tree. The tree was not balanced by hand, and no clock
gate was resized or copied.
