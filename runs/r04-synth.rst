Run r04: first netlist from synthesis
=====================================

What ran
--------

``make place check_floorplan`` ran on the netlist that synthesis wrote to its
own folder: 41,383 cells, 14,789 registers and 7,256 um2 of cells beside
5,160 um2 of memories. The outline came to 125.6 x 188.4 um, with a core of
123.4 x 186.0 um at 54.1%. The flow took 74 seconds on four threads. The
netlist was taken as it stood, without rebuilding it from the RTL that was
then being edited.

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
     - -12.4 ps
     - -43 ps
     - -8.8 ps
   * - Detailed placement
     - 60.6%
     - +7.0 ps
     - 0
     - -8.7 ps

Timing is at SS in the functional mode with ideal clocks, scan flops and clock
gates in, the 5% derates, 10% on the memories and the locked uncertainties.
Hold waits for the clock tree. The trial global route ended without overflow.
Its tightest spot, at 108% of what detailed routing can fill, is where the
ingress strip meets the write pins of the west column, and 0.2% of the die is
above 100%.

What it showed
--------------

The paths nearest the limit are the framer's two CRC halves, from
``crc_state_read`` and from the stamper's ``word_bytes``, as in run r03. They
meet at placement with 7 ps to spare, which the clock tree will not leave.

The floorplan check passes every item but the scan enables: 182 clock gates
still have their test enable tied low in the RTL.

The check was run on a deliberately broken copy of this run's placed design,
in ``build/flow/broken``, with one queue memory mirrored, ``fab_tdata[0]`` on
the east edge and one flop cut from its scan chain. It failed on the write
pins, the pin sides, the east order and the chains, and ended with exit
status 1.
