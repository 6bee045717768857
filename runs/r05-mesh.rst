Run r05: supply mesh over the whole core
========================================

What ran
--------

The same synthesized netlist as run r04, after two changes to the supply
grid: M8 straps over the rows, and M9 straps twice as dense. Detailed
placement now ends with a drop estimate for both supply nets, at an input
activity of 0.1 with the timer's own propagation. The flow gave the same
layout, byte for byte, in two runs from scratch.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - Worst setup
     - Total negative
     - Worst hold
   * - Global placement
     - 60.5%
     - -5.7 ps
     - -26 ps
     - -8.7 ps
   * - Detailed placement
     - 60.5%
     - +3.2 ps
     - 0
     - -8.7 ps

The trial global route ended without overflow, with 0.1% of the die above
what detailed routing can fill. The drop estimate was 17.0% at worst on VDD
and 15.8% on VSS, with a mean of 0.1% on each.

What it decided
---------------

M8 now carries straps over the rows. They are drawn after the grid generator,
0.3 um wide along a rail of their own net every 10.8 um, where they merge with
that net's stacks and keep at least 80 nm from the other net's. The floorplan
check asks for long straps on M8 and M9 for both nets.

With an M9 strap every 10.8 um per net, the estimate dropped 40% on one VDD
rail under the framer's CRC logic. The rails are M1 and M2 at 18 nm, about
35 ohms per um together, and the XOR cells there draw about 0.1 mW each, so
the drop grows with the square of the distance between stacks. With a strap
every 5.4 um per net the worst fell to 17%, and placed setup still met.

Padding the XOR cells by two sites to thin out that logic took the worst drop
only to 14.5%, and put 0.9% of the die over routing capacity against 0.2%. It
was not kept.

The drop is still far above the 3% limit where the CRC logic sits, so this is
open. The estimate's activity is not the workload's, and sign-off will judge
it with the workload, but the CRC logic is the place to watch: a stack at
every 2.7 um there, or a region with M9 straps at a finer pitch over the
framer, are the next steps.
