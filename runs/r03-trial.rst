Run r03: trial synthesis of the full RTL
========================================

What ran
--------

The flow ran on the trial netlist of the full RTL from synthesis: 41,478 cells,
14,789 registers and 7,260 um2 of cells beside 5,160 um2 of memories. The
outline came to 125.6 x 188.4 um, with a core of 123.4 x 186.0 um at 54.1%.
The run took 73 seconds on four threads, the floorplan check included.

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
     - -11.3 ps
     - -29 ps
     - -8.7 ps
   * - Detailed placement
     - 60.5%
     - +3.4 ps
     - 0
     - -8.8 ps

Timing is at SS with ideal clocks, the 5% derates, 10% on the memories and
the locked uncertainties. The trial global route ended without overflow, and
its tightest spot, at 97%, lies in the west strip where the fabric pins land.

What it decided
---------------

The pin placer had packed each group at its least spacing, the grant pins
into 7 um ten microns away from the grant memory. Every group is now spread
evenly on its edge's tracks, and the grant and control pins start 1 um east
of their memories. Setup stayed met.

The worst paths, at global placement and after repair alike, run from the
stamper's ``word_bytes`` register into the framer's ``second_data_part``. The
cells of each path sit together, so wire is not the cause. In the framer the
byte count first shifts the word into place, and the shifted 64 bits then go
through the CRC of the data part in the same cycle. The netlist builds that
CRC as a chain of 18 XOR gates on the worst path, where a balanced tree over
64 inputs needs six, and the path is 26 cells deep in all. This is reported as
an RTL cause for the framer: registering the shifted word a stage earlier, or
writing the data part as a balanced sum of terms, would leave room at the
clock tree stage, where placed slack of 3 ps will not hold.

The same RTL cause as in run r02 remains: 182 clock gates have their test
enable tied low, and the floorplan check fails on them.

The check was also run once on a deliberately broken copy of this run's
placed design under ``build/flow-dev/broken``, with one queue memory mirrored,
``fab_tdata[0]`` moved to the east edge and one scan input cut from its chain.
It failed on the write pins, the pin sides, the east order and the scan
chains, and ended with exit status 1.
