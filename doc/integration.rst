Integration notes
=================

The OLT carries two copies of ``ribwort_mpcp`` for its 16 PON ports. Each
copy is a hard macro with its own four functional clocks, four resets and a
scan interface. These notes say what the chip level must provide and what it
gets.

Clocks
------

- ``core_clk`` (1.25 GHz) comes from the PON SerDes PLL and also clocks the
  PCS side of the east interface. The port budgets assume that the PCS
  registers and the block's east port registers see the same clock edge to
  within the 520 ps that each side keeps.
- ``fab_clk`` (800 MHz), ``tod_clk`` (125 MHz) and ``apb_clk`` (100 MHz) are
  asynchronous to ``core_clk`` and to each other. No phase relation is
  assumed.
- ``scan_clk`` (100 MHz) drives every tree when ``test_mode`` is 1.
  ``test_mode`` is static in each mode.

Resets
------

Each reset may be asserted and released at any time, but must stay low for
at least 8 cycles of its own clock. To clear the queues, ``rst_fab_n`` and
``rst_core_n`` must be low together for at least 40 ns, as at power-up. The
traffic manager must clear its credit count whenever ``rst_fab_n`` is low,
and then count the credits that the block returns.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget outside the block
   * - East
     - ``pcs_*``
     - core_clk
     - 520 ps input and output delay
   * - West
     - ``fab_*``
     - fab_clk
     - 560 ps
   * - North
     - ``dba_*``
     - core_clk
     - 320 ps
   * - North
     - ``tod_*``
     - tod_clk
     - 4 ns
   * - South
     - ``apb_*``
     - apb_clk
     - 5 ns

Budgets count from the mean clock arrival at the block's port registers.
Every output comes straight from a register and every input goes straight to
one. The east pin order is delivered with the layout.

Power
-----

The block's grid is on M8 and M9. The chip level feeds it from above, and the
block's share of the static drop limit (3% per rail) is stated with the
sign-off results. The macro powers used are estimates: 4 mW for each
``dual_clock_ram_128x64`` and 5 mW for each ``fakeram_256x64``.
