Run r02: preview of the RTL in progress
=======================================

What ran
--------

The flow ran on a throwaway synthesis of the RTL as it stood in the working
tree, including units not yet committed: 40,600 cells, 14,571 registers and
7,140 um2 of cells beside 5,160 um2 of memories. The outline came to
125.0 x 187.5 um at 54%. The whole flow took 47 seconds on four threads.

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
     - -25.6 ps
     - -739 ps
     - -8.6 ps
   * - Detailed placement
     - 60.6%
     - +1.7 ps
     - 0
     - -8.7 ps

Timing is at SS with ideal clocks, the 5% derates, 10% on the memories and
the locked uncertainties. Hold is not repaired before the clock tree. The trial
global route ended without overflow; its tightest spot, 120% of what detailed
routing can fill, is at the read pins of the west column.

What it decided
---------------

The floorplan holds on a netlist of the real size. The worst paths left run
from the stamper's word registers into the framer's first CRC half, with 2 to
7 ps to spare, so the framer's split of the CRC is where the margin is.

The floorplan check fails on one item, which is an RTL cause: 182 clock gates
have their test enable tied low instead of taken from ``scan_en``, in the
ingress, the queue pairs, the grant store, the time base and the register
block. Their registers would not shift in scan mode.
