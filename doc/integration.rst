Integration notes
=================

The OLT carries two copies of ``ribwort_mpcp`` for its 16 PON ports. Each
copy is a hard macro with its own four functional clocks, four resets and a
scan interface. These notes say what the chip level must provide and what it
gets.

Releases
--------

Release 3.1 is the layout that ``make handoff`` takes by default, signed off
in run r31. It is release 2.1's function with seven repairs of its queues,
resets, slot count and APB response, laid out anew on release 2.1's die, core
and pins with release 3.0's flow: clock gates inferred from the RTL's load
conditions, 19 registers loaded only when their value changes, spare flops
kept off the trees while they are built, and scan chains stitched again after
the trees. Release 3.0 was not signed off and is not handed off.

Against release 2.1, a top sees the following in release 3.1:

- Nothing changes at the pins. The die, the pins, their shapes and layers
  and the east pin order are release 2.1's.
- After every ``rst_fab_n``, joint or alone, the traffic manager must
  abandon each frame that it was sending and send a first beat next on every
  port. ``fab_tready`` rises 9 to 11 ns after ``rst_fab_n`` rises after a
  fabric reset alone, and 14 to 20 ns after the later of ``rst_fab_n`` and
  ``rst_core_n`` rises after a joint reset (Resets, below).
- An APB access answers one core_clk cycle later than in release 2.1, which
  moved no wait state in any case that the bench checks.
- Placement, clock trees, routing and hold buffers are new, and every layer
  of the GDS differs. The GDS, netlists, SPEF, models and constraints are
  release 3.1's own and must be taken together.
- The scan chains are new, and so is the domain of some of them: eleven
  core_clk chains of 1,166 or 1,167 flops, three fab_clk chains of 1,347 or
  1,348, one tod_clk chain of 118 and one apb_clk chain of 108. The table
  under Test interface gives each chain's domain, so release 3.1 needs test
  patterns of its own.
- Hold cells fell from 5,974 (4.13% of the cell area) to 1,390 (1.18%).
  Worst setup at SS is +31.1 ps against +30.8 ps, and worst hold at FF
  +1.1 ps against +7.2 ps.
- The cell area rose from 9,734 to 10,013 um2, most of it in the 32-record
  frame-end FIFOs.

Power on the sustained workload, from sign-off's power group (release 2.1
from run r25, release 3.1 from run r31), in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 2.1
     - Release 3.1
   * - Standard cells (clock, sequential, combinational)
     - 21.135 (5.056, 11.275, 4.804)
     - 18.257 (4.853, 8.481, 4.923)
   * - Whole block, memories included
     - 115.0
     - 112.1

Release 2.1 is release 2.0's routed layout
with a metal-only ECO (Release 2.1 ECO): an APB access now starts in the
access phase, when ``apb_psel`` and ``apb_penable`` are both high, instead of
the setup phase. Three of release 2.0's spare cells were taken, a ``BUFx2``
as the port buffer of ``apb_penable`` and a ``NAND2x1`` and an ``INVx1`` on
the ``apb_psel`` path ahead of the gate that starts an access.

Against release 2.0, a top sees the following in release 2.1:

- Nothing changes at the pins. The die, the pins, their shapes and layers
  and the east pin order are release 2.0's.
- ``apb_penable`` is now read. Every access takes one more ``apb_clk`` cycle
  at its start, since the block waits for the access phase, so ``apb_pready``
  rises one cycle later than in release 2.0. An APB master that follows the
  protocol needs no change, while one that never raises ``apb_penable`` gets
  no response.
- Only metal and via layers differ from release 2.0's GDS, so the base
  layers' masks are reused. The hand-off lists the layers that differ
  (``.mask_layers``, below). Against release 2.0's GDS, M2 to M5 and V1 to V4
  differ, in 2 to 33 areas a layer, and M1, V0 and every base layer are
  unchanged.
- The netlists, SPEF, models and constraints are release 2.1's own and must
  be taken together.

Release 2.0's function is release 1.1's, from the same synthesized netlist,
laid out anew on release 1.1's die and pins with spare cells, so that the
next fix after tape-out can be made in metal alone (Ribwort-MPCP plan,
Release 2.0). Its layout is that of run r20.

Release 1.1 (run r18) differs from release 1.0 (commit fae3534, run r15) in
the stamp log entry only. Bits ``[7:5]`` of a PTP entry carry the frame's
messageType, and bit ``[8]`` of an MPCPDU entry marks a DISCOVERY GATE,
where release 1.0 writes 0 (Ribwort-MPCP interface, Stamp log). Software
that reads the log must take these fields as new from release 1.1 on.
Release 1.1's layout is release 1.0's routed layout with an ECO (Release 1.1
ECO), on release 1.0's pins, outline, floorplan, power grid and clock tree.

Against release 1.1, a top sees the following in release 2.0:

- The die, 126.856 x 190.284 um, and the pins are release 1.1's. The
  abstract's pins, supply straps included, have release 1.1's shapes and
  layers, and the east pin order is unchanged. Only the obstructions differ.
- Placement, clock trees, routing and hold buffers are new, so every view is
  release 2.0's own. The GDS, netlists, SPEF, models and constraints must be
  taken together, never mixed with release 1.1's.
- The clock arrivals moved by up to 10.7 ps, and the hand-off constraints
  count from release 2.0's own (Clock arrivals).
- The 156 spare flops are stitched into the chains of their domains, and the
  stitching gave chains 0 and 13 to core_clk and chains 1 and 12 to fab_clk,
  the other way round from release 1.1. Every chain is longer, so the scan
  patterns must be generated again (Test interface).
- The models moved with the layout, and so did the corrections at the ports
  bounded without clock latency (Timing models).
- The hold tally leaves the unused spare cells out of its base (Hold
  buffers).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs r15, r16)
     - Release 1.1 (run r18)
     - Release 2.0 (run r20)
     - Release 2.1 (run r24)
   * - Logic cells in the netlist
     - 53,622
     - 54,126
     - 56,049, spares and their ties included
     - 56,049, the same cells
   * - Cells in the supply netlist, taps and fillers included
     - 338,937
     - 337,058
     - 332,686
     - 332,686
   * - core_clk sinks
     - 12,654
     - 12,714
     - 12,800
     - 12,800
   * - Spare cells and their ties
     - none
     - none
     - 793, 109.8 um2 in 43 clusters
     - 793, of which 3 used
   * - Hold buffers needed, all corners and modes
     - 4,279, 2.99% of the area
     - 4,297, 2.97% of the area
     - 5,974, 4.13% of the area less unused spares
     - 5,974, 4.13%, no spare used as a delay
   * - Largest model error against the layout tool, hold and setup
     - 0.3 ps and 1.0 ps
     - 0.3 ps and 1.0 ps
     - 0.4 ps and 1.1 ps
     - 0.4 ps and 1.1 ps
   * - Planted defects caught by the hand-off checks
     - 13 of 13
     - 13 of 13
     - 15 of 15
     - 17 of 17

The figures of release 2.0 below come from the hand-off of run r20's layout,
and its power, drop and DRC from the sign-off of the same run. Those of
release 1.1 come from the hand-off of its layout in run r18, and its power
and drop from its sign-off in the same run. Release 2.0's sign-off passed
with a worst setup slack of +30.8 ps (functional mode at SS) and a worst
hold slack of +7.2 ps (FF).

Spare cells
~~~~~~~~~~~

Release 2.0 holds 43 clusters of spare cells, spread so that every cell has
spare gates, and every flop spare flops of its own domain, near it
(Ribwort-MPCP plan, Spare cells). Each cluster holds two ``INVx1`` and one
each of ``BUFx2``, ``HB1xp67``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x1`` and ``OA332x1``, all RVT, and two ``SDFHx1`` scan
flops for each clock domain that has a flop near it. The spare map (Spare
map) gives each cluster's place and contents.

.. list-table::
   :header-rows: 1

   * - Spare cells in run r20's layout
     - Cells
     - Area (um2)
   * - Gates
     - 430
     - 43.89
   * - Scan flops: 86 on core_clk, 44 on fab_clk, 12 on tod_clk, 14 on
       apb_clk
     - 156
     - 56.86
   * - ``TIELOx1`` ties
     - 207
     - 9.05
   * - All
     - 793
     - 109.80

Every spare instance is named ``spare_<cluster>_...``. A spare gate's inputs
are tied low by the ties of its cluster and its output is left open, so no
spare gate drives the block's logic. A spare flop is an ordinary scan flop,
with its data input tied low, its clock taken from its domain's tree above
every clock gate, and its scan input and output in its domain's chain. The
spares take 1.13% of the 9,734.5 um2 of standard cells. The top sees them
only in the longer chains and in the views. A later fix that takes spares
changes metal alone, and the top then takes that release's views whole.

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
and then count the credits that the block returns. After every
``rst_fab_n``, whether or not ``rst_core_n`` was low too, it must abandon
each frame that it was sending and start every port afresh with a first
beat. ``fab_tready`` rises 9 to 11 ns after ``rst_fab_n`` rises after a
fabric reset alone, and 14 to 20 ns after the later of ``rst_fab_n`` and
``rst_core_n`` rises after a joint reset.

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

The block's grid is on M8 and M9. The chip level feeds it from above, through
the 46 M9 straps of each rail that the abstract gives as ``VDD`` and ``VSS``.
The macro powers are the specification's estimates: 4 mW for each
``dual_clock_ram_128x64`` and 5 mW for each ``fakeram_256x64``, 42.0 mW for
the ten memories.

Release 2.0's figures come from its sign-off in run r20, and those of
releases 1.1 and 1.0 from their sign-offs in runs r18 and r15.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r20)
     - Release 1.1 (run r18)
     - Release 1.0 (run r15)
     - Limit
   * - Static drop on VDD
     - 1.48%
     - 1.48%
     - 1.49%
     - 3%
   * - Static drop on VSS
     - 1.24%
     - 1.24%
     - 1.25%
     - 3%
   * - Power on the sign-off workload
     - 115.2 mW
     - 115.2 mW
     - 115.8 mW
     -

Release 1.0's figures come from the bench of its time. The same layout gave
115.1 mW in run r18 with today's bench, whose workload's activity differs.

Sign-off adds each memory's stated power to the power that its Liberty view
gives, so the total holds the memories twice:

.. list-table::
   :header-rows: 1

   * - Part of the power (mW)
     - Release 2.0 (run r20)
     - Release 1.1 (run r18)
     - Release 1.0 (run r15)
   * - Standard cells
     - 21.2
     - 21.2
     - 21.2
   * - Memories, from their Liberty views
     - 52.0
     - 52.0
     - 52.7
   * - Memories, the stated 4 and 5 mW each
     - 42.0
     - 42.0
     - 42.0
   * - Sign-off's total (``macro_power_mw`` is the two memory rows, 94.0,
       94.0 and 94.7)
     - 115.2
     - 115.2
     - 115.8

The standard cells' power splits into 5.1 mW in the clock tree, 11.3 mW in
sequential and 4.8 mW in combinational cells in run r20, and into 5.1, 11.1
and 5.0 mW in run r18.

A chip power budget should take about 63.2 mW for any of the three
releases: the standard cells and the stated memory powers. This is an
estimate. The Liberty power of the memories comes from a typical-only
abstract and the kit's placeholder view, and the stated figures replace it.
The IR drop is computed with the whole total, so it is pessimistic by the
Liberty memory power, 52.0 mW in releases 1.1 and 2.0, about 45% of the
current.

The drop counts from the straps' top ends, so the top's own drop down to the
straps comes on top of it. Of the 3% per rail release 2.0 takes 1.48% on VDD
and 1.24% on VSS (run r20), as release 1.1 did. This leaves the chip level
1.52% (about 10.7 mV of the 0.7 V supply) on VDD and 1.76% on VSS above the
straps.

Hand-off views
--------------

``make handoff`` writes the views of release 2.1, the layout in
``build/r21/flow``, into ``build/r21/flow/handoff`` and reads them back. Make
first runs ``make r21-layout``, which builds release 2.1's layout where it is
missing or its sources changed, and then rewrites only the views whose
inputs changed. Release 2.0's views are written into ``build/r2/flow/handoff``
by ``make handoff HANDOFF_LAYOUT_DIR=build/r2/flow``, after
``make r2-layout``. Release 1.1's views, from the ECO's layout, are written into
``build/eco1/flow/handoff`` by
``make handoff HANDOFF_LAYOUT_DIR=build/eco1/flow``, and release 1.0's into
``build/handoff`` by ``make handoff HANDOFF_LAYOUT_DIR=build/flow``. A
whole run copied into any of these folders is taken as it stands with
``HANDOFF_AS_BUILT=1``. Any other folder that holds a ``final.odb``,
``final.def``, ``final.v``, ``final.gds`` and ``final.spef`` can be named by
``HANDOFF_LAYOUT_DIR``. It is always taken as it stands, and its views and
checks go into ``handoff`` in that folder. Every file below starts with
``ribwort_mpcp``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``.gds``
     - The final GDS. Both memories stand in it as their abstracts, since
       neither has a drawn layout.
   * - ``.lef``
     - An abstract of the final layout with the die's size as built. Signal
       pins are on M4 on the east and west edges and on M5 on the north and
       south edges. VDD and VSS are the M9 straps. Obstructions stand on M1
       to M9.
   * - ``.v``
     - The final netlist, without supply pins and without taps and fillers.
       It serves gate-level simulation and flat timing.
   * - ``.pg.v``
     - The final netlist for LVS, with ``VDD`` and ``VSS`` ports and every
       cell's supply pins on them, taps and fillers included. LVS at the top
       takes the block's GDS against it.
   * - ``.spef``
     - The parasitics of the final layout. The kit has one set of extraction
       rules, so this one file serves SS, TT and FF.
   * - ``_MODE_CORNER.lib``
     - Timing models for the modes ``func``, ``shift`` and ``capture`` at
       SS, TT and FF.
   * - ``.MODE.CORNER.sdc``
     - The constraints that the block was signed off with, for each mode and
       corner, with the port delays as numbers.
   * - ``.MODE.CORNER.model.sdc``
     - The same without ``set_driving_cell``. The models were written from
       these.
   * - ``.east_pins``
     - The east pin order from south to north, with each pin's height in um
       and its layer.
   * - ``.hold_tally``
     - The hold buffers that each corner and mode needs when timed alone,
       against the limit of 8% of the standard-cell area less the unused
       spares.
   * - ``.mask_layers``
     - The GDS layers that differ from release 2.0's GDS, by XOR of every
       layer and datatype, with the number of differing areas and labels.
       The step fails if a layer other than metal or via differs, or one
       that the kit's layer map does not name. It is written for releases
       2.0 and 2.1 only.

Release 2.0's layout names each spare tie's net ``spare_<cluster>_low_<n>``
and its cell ``spare_<cluster>_tie_<n>``, so the hand-off's renaming step
finds nothing to rename, and the hand-off still checks that no net or port is
named as a cell.

Reading the views
~~~~~~~~~~~~~~~~~

A top that times the block as a macro reads, for each of its scenes, the
model of the same mode and corner, for example ``ribwort_mpcp_func_SS.lib``
in its functional scene at SS. The block's SDC files are not read there. The
top takes from ``ribwort_mpcp.func.SS.sdc`` and its siblings the clock
periods and uncertainties and the values that each mode holds, and times the
block's ports with its own constraints.

A top that times flat reads ``ribwort_mpcp.v`` with the kit's Liberty of the
corner and ``read_spef -path`` with the instance, and carries over the
block's exceptions from the SDC of the mode and corner. Each SDC reads on its
own in OpenSTA and needs no script of this repository. Note that
OpenSTA passes no clock edge through a clock gate whose ``SE`` pin is held
at 1, so flat timing of the shift mode there leaves the registers behind the
block's clock gates unclocked. The shift models were written by a timer that
clocks them.

.. list-table::
   :header-rows: 1

   * - Top scene
     - Model
     - Block constraints
     - Held constant
   * - Functional
     - ``ribwort_mpcp_func_CORNER.lib``
     - ``ribwort_mpcp.func.CORNER.sdc``
     - ``test_mode``, ``scan_en`` and ``scan_clk`` at 0
   * - Scan shift
     - ``ribwort_mpcp_shift_CORNER.lib``
     - ``ribwort_mpcp.shift.CORNER.sdc``
     - ``test_mode`` and ``scan_en`` at 1, the four functional clocks at 0
   * - Scan capture
     - ``ribwort_mpcp_capture_CORNER.lib``
     - ``ribwort_mpcp.capture.CORNER.sdc``
     - ``test_mode`` at 1, the four functional clocks at 0

Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its own corner loaded. With two
corners loaded, the fast model took the slow corner's minimum periods. The
models' constraints leave out ``set_driving_cell``, so that no arc from a
clock port can take in the port buffer's delay. The top's own cells drive the
block's ports.

One model with functional timing does not serve the test modes. The
functional constraints hold ``scan_clk`` low, so the functional model has no
arc from ``scan_clk``, and a top that joins its chains to ``scan_in`` and
``scan_out`` would find no setup or hold check there. Each corner therefore
has a functional, a shift and a capture model. Neither the functional nor the
shift model has arcs on ``test_mode`` or ``scan_en``, which are constant in
those modes. The capture model times ``scan_en`` as an input on ``scan_clk``,
since it falls for the capture pulse and rises again for the shift.

The models carry the block's derates of 5% on cells and nets and 10% on the
memories. The layout tool's writer puts them into the setup and hold arcs but
leaves them off the clock-to-output and clock tree arcs, so
``flow/handoff_derate.py`` scales those arcs by the constraints' early and
late derates. Every output comes straight from a register, so the 5% holds
for the whole arc. A top that derates every cell exempts the block:

.. code-block:: tcl

   set_timing_derate -early 1.0 -cell_delay [get_lib_cells */ribwort_mpcp]
   set_timing_derate -late 1.0 -cell_delay [get_lib_cells */ribwort_mpcp]

In shift, ``scan_clk`` reaches the block's registers about 305 ps after its pin
at SS (run r20), so the scan and data inputs must hold well after the edge at
the pin. The shift models give that hold exactly. Those of run r20's layout
ask for up to 205 ps at ``scan_in`` and 206 ps at the data inputs at SS, and
its capture model 161 ps at ``scan_en``, with the pins driven at 0 ps of
transition. Release 1.1's asked for 207, 193 and 167 ps (run r18). A top
that feeds ``scan_in`` from its own registers on ``scan_clk`` puts a lockup
latch or enough delay in front of each input.

Release 2.0's models differ from release 1.1's wherever the new placement,
tree and routing moved a path. The table sets the read-back's figures at SS
of both releases side by side for the groups that moved most, in ps, with the
east outputs for reference. Clock-to-output is given as earliest to latest,
and setup and hold as the largest of the group.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Figure at SS
     - Release 1.1 (run r18)
     - Release 2.0 (run r20)
   * - func
     - ``pcs_tx_word*``
     - clock to output
     - 306 to 388
     - 295 to 386
   * - func
     - ``fab_tready``, ``fab_credit*``
     - clock to output
     - 337 to 506
     - 344 to 509
   * - func
     - ``apb_prdata*``, ``apb_pready``, ``apb_pslverr``
     - clock to output
     - 267 to 451
     - 265 to 345
   * - func
     - ``fab_*`` inputs
     - setup / hold
     - 256 / 104
     - 223 / 111
   * - func
     - ``apb_*`` inputs
     - setup / hold
     - 833 / 26
     - 603 / 29
   * - func
     - ``dba_grant_*`` inputs
     - setup / hold
     - 30 / 115
     - 54 / 97
   * - func
     - core_clk, fab_clk, tod_clk, apb_clk
     - minimum period
     - 776, 886, 2203, 1258
     - 764, 866, 2053, 1044
   * - shift
     - ``scan_out*``
     - clock to output
     - 420 to 822
     - 404 to 637
   * - shift
     - ``scan_in*``
     - setup / hold
     - 11 / 207
     - 11 / 205
   * - capture
     - ``scan_en``
     - setup / hold
     - 782 / 167
     - 744 / 161
   * - shift, capture
     - scan_clk
     - minimum period
     - 2263
     - 2113

Ports bounded without clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A few ports are bounded with ``set_max_delay -ignore_clock_latency`` instead
of being timed against a clock: the raw resets in every mode, by 800 ps, and
``scan_in`` and ``scan_out`` in the functional mode, by the 10 ns scan period.
The model writer leaves out exceptions with ``-to``, such as the bound on
``scan_out``, and a model's arcs hold the clock insertion inside the block,
which such a bound leaves out. A top that applies the block's bound at the
block's pins therefore reads a slack that differs from flat timing by the
insertion of the register behind each port. At ``scan_out`` the model is too
tight, by 101 to 292 ps on run r31's layout. At the raw resets and ``scan_in``
it is optimistic, by up to 275 ps and 256 ps, which a top must not accept.
The figures of each port move with each new tree, so a top takes them from
the release that it reads.

The top therefore bounds each of these ports by the block's limit plus the
figure in the table below, and then reads flat timing's slack. With release
3.1's models, for example, ``rst_core_n`` in the functional scene at SS is
bounded by 800 - 234.8 = 565.2 ps, and ``scan_out[1]`` by 10,000 + 250.1
ps. The figures hold for clock pins driven at 0 ps of transition, as the
comparison drives them. Other transitions were not measured.

.. generated table: port bounds

The table is generated by ``make handoff-doc`` (``flow/handoff_tables.py``)
from the comparison of the models with flat timing on the final layout of run
r31. Each figure is the layout tool's flat slack less the model's, with the
block's own bound applied to both and the clock pins driven at 0 ps of
transition.

.. list-table::
   :header-rows: 1

   * - Mode
     - Port
     - Bound
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - func
     - ``rst_apb_n``
     - from, 800 ps
     - -138.2
     - -105.2
     - -87.0
   * - func
     - ``rst_core_n``
     - from, 800 ps
     - -234.8
     - -181.6
     - -152.7
   * - func
     - ``rst_fab_n``
     - from, 800 ps
     - -204.0
     - -157.9
     - -132.9
   * - func
     - ``rst_tod_n``
     - from, 800 ps
     - -136.3
     - -103.7
     - -85.5
   * - func
     - ``scan_in[0]``
     - from, 10000 ps
     - -232.7
     - -180.1
     - -151.8
   * - func
     - ``scan_in[1]``
     - from, 10000 ps
     - -227.7
     - -179.0
     - -152.9
   * - func
     - ``scan_in[2]``
     - from, 10000 ps
     - -233.4
     - -180.7
     - -152.3
   * - func
     - ``scan_in[3]``
     - from, 10000 ps
     - -137.3
     - -104.6
     - -86.6
   * - func
     - ``scan_in[4]``
     - from, 10000 ps
     - -231.2
     - -178.5
     - -150.1
   * - func
     - ``scan_in[5]``
     - from, 10000 ps
     - -204.8
     - -158.1
     - -132.6
   * - func
     - ``scan_in[6]``
     - from, 10000 ps
     - -256.3
     - -193.2
     - -158.1
   * - func
     - ``scan_in[7]``
     - from, 10000 ps
     - -240.1
     - -182.4
     - -150.5
   * - func
     - ``scan_in[8]``
     - from, 10000 ps
     - -242.9
     - -184.4
     - -152.2
   * - func
     - ``scan_in[9]``
     - from, 10000 ps
     - -242.4
     - -184.7
     - -152.7
   * - func
     - ``scan_in[10]``
     - from, 10000 ps
     - -237.3
     - -178.8
     - -146.3
   * - func
     - ``scan_in[11]``
     - from, 10000 ps
     - -236.1
     - -180.8
     - -150.8
   * - func
     - ``scan_in[12]``
     - from, 10000 ps
     - -129.4
     - -98.0
     - -80.3
   * - func
     - ``scan_in[13]``
     - from, 10000 ps
     - -224.7
     - -172.2
     - -143.6
   * - func
     - ``scan_in[14]``
     - from, 10000 ps
     - -205.2
     - -156.5
     - -129.7
   * - func
     - ``scan_in[15]``
     - from, 10000 ps
     - -238.6
     - -182.5
     - -152.0
   * - func
     - ``scan_out[0]``
     - to, 10000 ps
     - +269.4
     - +206.9
     - +174.0
   * - func
     - ``scan_out[1]``
     - to, 10000 ps
     - +250.1
     - +190.2
     - +158.3
   * - func
     - ``scan_out[2]``
     - to, 10000 ps
     - +286.9
     - +217.1
     - +179.8
   * - func
     - ``scan_out[3]``
     - to, 10000 ps
     - +165.0
     - +123.7
     - +100.8
   * - func
     - ``scan_out[4]``
     - to, 10000 ps
     - +278.1
     - +212.0
     - +176.7
   * - func
     - ``scan_out[5]``
     - to, 10000 ps
     - +248.9
     - +191.2
     - +160.6
   * - func
     - ``scan_out[6]``
     - to, 10000 ps
     - +273.8
     - +209.2
     - +175.0
   * - func
     - ``scan_out[7]``
     - to, 10000 ps
     - +292.0
     - +221.8
     - +183.9
   * - func
     - ``scan_out[8]``
     - to, 10000 ps
     - +286.2
     - +218.3
     - +182.4
   * - func
     - ``scan_out[9]``
     - to, 10000 ps
     - +291.5
     - +219.2
     - +180.4
   * - func
     - ``scan_out[10]``
     - to, 10000 ps
     - +285.1
     - +215.3
     - +178.3
   * - func
     - ``scan_out[11]``
     - to, 10000 ps
     - +292.4
     - +219.8
     - +180.8
   * - func
     - ``scan_out[12]``
     - to, 10000 ps
     - +193.8
     - +146.7
     - +121.3
   * - func
     - ``scan_out[13]``
     - to, 10000 ps
     - +273.1
     - +208.4
     - +174.3
   * - func
     - ``scan_out[14]``
     - to, 10000 ps
     - +254.7
     - +193.6
     - +160.8
   * - func
     - ``scan_out[15]``
     - to, 10000 ps
     - +289.7
     - +218.8
     - +181.4
   * - shift
     - ``rst_apb_n``
     - from, 800 ps
     - -275.3
     - -217.4
     - -185.9
   * - shift
     - ``rst_core_n``
     - from, 800 ps
     - -268.4
     - -210.9
     - -179.9
   * - shift
     - ``rst_fab_n``
     - from, 800 ps
     - -256.2
     - -201.4
     - -171.8
   * - shift
     - ``rst_tod_n``
     - from, 800 ps
     - -273.4
     - -215.6
     - -184.0
   * - capture
     - ``rst_apb_n``
     - from, 800 ps
     - -275.3
     - -217.4
     - -185.9
   * - capture
     - ``rst_core_n``
     - from, 800 ps
     - -268.4
     - -210.9
     - -179.9
   * - capture
     - ``rst_fab_n``
     - from, 800 ps
     - -256.2
     - -201.4
     - -171.8
   * - capture
     - ``rst_tod_n``
     - from, 800 ps
     - -273.4
     - -215.6
     - -184.0

.. end of generated table

Constraints at the top
~~~~~~~~~~~~~~~~~~~~~~

The committed constraints count each port delay from the mean clock arrival
at the block's registers, through procedures of the sign-off installation
that a top does not have. The hand-off SDC files hold the result as numbers
for each corner, since the tree's arrival differs between corners. Each clock
is propagated, and a comment above each group of ports names the register
nearest the mean arrival and its early and late arrival. An input delay counts
from the late arrival for setup and the early one for hold, and an output
delay the other way round, as the timer takes a reference pin. Against the
committed file the inputs keep their slack exactly, and an output loses at
most the credit for the clock path that it shares with that register, which
is at most that register's spread between early and late arrival.

With the models, the top times the block's ports directly and needs none of
the budgets. The block's exceptions bound the crossings, the raw resets and
the scan ports inside it, where the models see no path. The raw resets have
setup arcs and no hold arc, since the block checks no hold on them. The top
bounds its reset nets into the block as the block bounds its own, by 800 ps
without regard to clock latency and with no hold check. With the models it
corrects that bound as given under Ports bounded without clock latency. For
flat timing, the exceptions written by clock hold as they stand where the
top's clocks keep the block's names, though they then bound the top's own
paths between those clocks too. Those that name the block's ports, the raw
resets and the scan ports, go through the instance's pins with ``-through``.

Read-back
~~~~~~~~~

Each SDC is resolved in a session of the layout tool and read again there
with ``/opt/signoff`` hidden, and every port must keep the committed file's
slack as above. OpenSTA then reads it on the netlist and the parasitics, with
``/opt/signoff`` hidden again. Any warning, such as an object that matches
nothing, fails, as does a clock of the committed file that is missing or not
propagated, or a port slack more than 15 ps from the layout tool's.

The layout tool by default times the inputs of a gate that are tied to one
net as switching together, and OpenSTA takes them one by one. On an
``AO32x1`` whose ``A2`` and ``A3`` share a net, this takes about 15 ps off the
early delay at SS. On run r20's layout it put the layout tool's hold at
``apb_psel`` 16.7 ps below OpenSTA's and at ``fab_tlast`` 14.1 ps below, and
the tolerance had been raised to 20 ps. The session that writes the
constraints and the port slacks now takes such inputs one by one, as the
timer at a top does, so the resolved reference arrivals in the constraints
and the slacks that the read-back compares come from the same delay model
(run record r23). The Liberty models are still written with the layout tool's
default, so a model's hold at a port behind such a gate can be up to about
15 ps tighter than flat timing in OpenSTA gives.

The supply netlist must hold every component of the final DEF with the same
master, give each one's ``VDD`` and ``VSS`` pins exactly those nets, and match
the netlist without supplies cell for cell and connection for connection.
Cells that only it holds may have no signal pins, and neither netlist may
give a net or port the name of a cell. On run r20's layout it holds 332,686
cells, the 56,049 of the netlist, 272,112 fillers and 4,525 taps, and all
665,372 supply pins are on their rails (release 1.1 in run r18: 337,058
cells, 54,126 of the netlist, 278,407 fillers). The netlist is linked at TT
and annotated with the parasitics, which must cover every driver that has a
load.
OpenSTA reads each model alone and times it inside a top that only
instantiates it. OpenROAD reads the abstract with the kit's technology LEF
beside the final DEF. The pins of the abstract and of every model must be the
netlist's ports, bit for bit and with the same directions. Each signal pin of
the abstract must have the layout's shape, on the edge that the floorplan
check gives its interface and on that edge's layer. VDD and VSS must cover the
layout's supply pins, every layer that the layout uses must carry an
obstruction, and the size must be the die's. Clock-to-output and minimum
periods must fall from SS to TT to FF. Any difference fails the target. The
models' figures stand in ``readback/figures.txt`` in the views' folder.

Last, every mode's model at SS, TT and FF is timed at its ports beside flat
timing of the same layout, in the layout tool and in OpenSTA, each in a
session with only its corner loaded (``make handoff-compare``). Each port's
hold, setup and clock-to-output and each clock's insertion must lie within
5 ps or 2% of the layout tool's, the timer that wrote the model. The table
stands in ``compare/models.rst`` in the views' folder, the figures that
decide hold first. Every mode is compared at SS, TT and FF, nine scenes in
all, and the target names them as it ends. On run r20's layout every model
lies within 0.4 ps of the layout tool's flat timing in the figures that
decide hold and within 1.1 ps in those that decide setup, at every port
and in every scene. On release 1.1's layout (run r18) the same figures were
0.3 ps and 1.0 ps.

``make handoff-faults`` runs each of these checks once on a copy of the
views with one defect planted, and each must fail there. Two defects were
added for release 2.0: a wire given a cell's name in the supply netlist, and
a layout whose hold buffer is renamed as a spare, which the hold tally must
refuse rather than leave out. All fifteen were caught on release 2.0's
views of run r20's layout. Release 1.1's views caught the thirteen of that
time in run r18. Release 2.1 adds two cases of the mask-layer comparison: a
copy of release 2.0's GDS with one poly shape added must fail, and one with
an M3 shape added must pass with M3 alone listed. All seventeen were caught
or passed as they must on release 2.1's views (run r24).

East pin order
--------------

.. generated table: east pins

The table is generated by ``make handoff-doc`` (``flow/handoff_tables.py``)
from the final layout of run r31, and lists the pins from south to north.
Heights are pin centres above the die's south edge.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 14

   * - Bit
     - Port
     - Layer
     - Height (um)
   * - 0
     - ``pcs_tx_word``
     - M4
     - 53.724
   * - 1
     - ``pcs_tx_word``
     - M4
     - 54.828
   * - 2
     - ``pcs_tx_word``
     - M4
     - 55.932
   * - 3
     - ``pcs_tx_word``
     - M4
     - 57.036
   * - 4
     - ``pcs_tx_word``
     - M4
     - 58.140
   * - 5
     - ``pcs_tx_word``
     - M4
     - 59.244
   * - 6
     - ``pcs_tx_word``
     - M4
     - 60.348
   * - 7
     - ``pcs_tx_word``
     - M4
     - 61.452
   * - 64
     - ``pcs_tx_word``
     - M4
     - 62.556
   * - 8
     - ``pcs_tx_word``
     - M4
     - 63.660
   * - 9
     - ``pcs_tx_word``
     - M4
     - 64.764
   * - 10
     - ``pcs_tx_word``
     - M4
     - 65.868
   * - 11
     - ``pcs_tx_word``
     - M4
     - 66.972
   * - 12
     - ``pcs_tx_word``
     - M4
     - 68.076
   * - 13
     - ``pcs_tx_word``
     - M4
     - 69.180
   * - 14
     - ``pcs_tx_word``
     - M4
     - 70.284
   * - 15
     - ``pcs_tx_word``
     - M4
     - 71.388
   * - 65
     - ``pcs_tx_word``
     - M4
     - 72.492
   * - 16
     - ``pcs_tx_word``
     - M4
     - 73.596
   * - 17
     - ``pcs_tx_word``
     - M4
     - 74.700
   * - 18
     - ``pcs_tx_word``
     - M4
     - 75.804
   * - 19
     - ``pcs_tx_word``
     - M4
     - 76.908
   * - 20
     - ``pcs_tx_word``
     - M4
     - 78.012
   * - 21
     - ``pcs_tx_word``
     - M4
     - 79.116
   * - 22
     - ``pcs_tx_word``
     - M4
     - 80.220
   * - 23
     - ``pcs_tx_word``
     - M4
     - 81.324
   * - 66
     - ``pcs_tx_word``
     - M4
     - 82.428
   * - 24
     - ``pcs_tx_word``
     - M4
     - 83.532
   * - 25
     - ``pcs_tx_word``
     - M4
     - 84.636
   * - 26
     - ``pcs_tx_word``
     - M4
     - 85.740
   * - 27
     - ``pcs_tx_word``
     - M4
     - 86.844
   * - 28
     - ``pcs_tx_word``
     - M4
     - 87.948
   * - 29
     - ``pcs_tx_word``
     - M4
     - 89.052
   * - 30
     - ``pcs_tx_word``
     - M4
     - 90.156
   * - 31
     - ``pcs_tx_word``
     - M4
     - 91.260
   * - 67
     - ``pcs_tx_word``
     - M4
     - 92.364
   * - 
     - ``pcs_slot_strobe``
     - M4
     - 93.468
   * - 
     - ``rst_core_n``
     - M4
     - 94.572
   * - 
     - ``core_clk``
     - M4
     - 95.676
   * - 
     - ``pcs_codeword_flag``
     - M4
     - 96.780
   * - 32
     - ``pcs_tx_word``
     - M4
     - 97.884
   * - 33
     - ``pcs_tx_word``
     - M4
     - 98.988
   * - 34
     - ``pcs_tx_word``
     - M4
     - 100.092
   * - 35
     - ``pcs_tx_word``
     - M4
     - 101.196
   * - 36
     - ``pcs_tx_word``
     - M4
     - 102.300
   * - 37
     - ``pcs_tx_word``
     - M4
     - 103.404
   * - 38
     - ``pcs_tx_word``
     - M4
     - 104.508
   * - 39
     - ``pcs_tx_word``
     - M4
     - 105.612
   * - 68
     - ``pcs_tx_word``
     - M4
     - 106.716
   * - 40
     - ``pcs_tx_word``
     - M4
     - 107.820
   * - 41
     - ``pcs_tx_word``
     - M4
     - 108.924
   * - 42
     - ``pcs_tx_word``
     - M4
     - 110.028
   * - 43
     - ``pcs_tx_word``
     - M4
     - 111.132
   * - 44
     - ``pcs_tx_word``
     - M4
     - 112.236
   * - 45
     - ``pcs_tx_word``
     - M4
     - 113.340
   * - 46
     - ``pcs_tx_word``
     - M4
     - 114.444
   * - 47
     - ``pcs_tx_word``
     - M4
     - 115.548
   * - 69
     - ``pcs_tx_word``
     - M4
     - 116.652
   * - 48
     - ``pcs_tx_word``
     - M4
     - 117.756
   * - 49
     - ``pcs_tx_word``
     - M4
     - 118.860
   * - 50
     - ``pcs_tx_word``
     - M4
     - 119.964
   * - 51
     - ``pcs_tx_word``
     - M4
     - 121.068
   * - 52
     - ``pcs_tx_word``
     - M4
     - 122.172
   * - 53
     - ``pcs_tx_word``
     - M4
     - 123.276
   * - 54
     - ``pcs_tx_word``
     - M4
     - 124.380
   * - 55
     - ``pcs_tx_word``
     - M4
     - 125.484
   * - 70
     - ``pcs_tx_word``
     - M4
     - 126.588
   * - 56
     - ``pcs_tx_word``
     - M4
     - 127.692
   * - 57
     - ``pcs_tx_word``
     - M4
     - 128.796
   * - 58
     - ``pcs_tx_word``
     - M4
     - 129.900
   * - 59
     - ``pcs_tx_word``
     - M4
     - 131.004
   * - 60
     - ``pcs_tx_word``
     - M4
     - 132.108
   * - 61
     - ``pcs_tx_word``
     - M4
     - 133.212
   * - 62
     - ``pcs_tx_word``
     - M4
     - 134.316
   * - 63
     - ``pcs_tx_word``
     - M4
     - 135.420
   * - 71
     - ``pcs_tx_word``
     - M4
     - 136.524

.. end of generated table

Clock arrivals
--------------

Release 2.0's trees were built anew, with the spare flops among their sinks,
so every clock arrives at other times than in release 1.1. The table sets
the late arrivals of run r20's layout beside those of release 1.1 (run r18),
from the same measurement as the generated table below. The mean arrival
moved by at most 7.8 ps and the latest arrival, the insertion that a top
balances against, by at most 10.7 ps, both for tod_clk at SS, which now
arrives earlier. The skews of core_clk and fab_clk stay well within the
80 ps that the clock tree check allows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean, 1.1 (ps)
     - Mean, 2.0 (ps)
     - Moved (ps)
     - Latest, 1.1 (ps)
     - Latest, 2.0 (ps)
     - Skew, 1.1 (ps)
     - Skew, 2.0 (ps)
   * - core_clk
     - SS
     - 244.7
     - 247.4
     - +2.6
     - 262.6
     - 265.7
     - 31.4
     - 32.1
   * - core_clk
     - TT
     - 184.6
     - 187.0
     - +2.4
     - 198.0
     - 202.1
     - 22.1
     - 26.3
   * - core_clk
     - FF
     - 153.3
     - 155.4
     - +2.1
     - 164.1
     - 171.9
     - 18.8
     - 28.9
   * - fab_clk
     - SS
     - 227.5
     - 229.1
     - +1.6
     - 237.0
     - 237.8
     - 17.6
     - 16.2
   * - fab_clk
     - TT
     - 172.6
     - 175.3
     - +2.7
     - 182.0
     - 184.5
     - 15.1
     - 14.0
   * - fab_clk
     - FF
     - 144.1
     - 147.5
     - +3.4
     - 153.5
     - 157.3
     - 16.9
     - 15.0
   * - tod_clk
     - SS
     - 172.8
     - 165.1
     - -7.8
     - 176.6
     - 166.0
     - 5.5
     - 4.7
   * - tod_clk
     - TT
     - 126.4
     - 120.3
     - -6.1
     - 130.4
     - 121.7
     - 5.6
     - 2.2
   * - tod_clk
     - FF
     - 101.5
     - 96.5
     - -5.0
     - 107.5
     - 99.5
     - 8.1
     - 4.2
   * - apb_clk
     - SS
     - 156.9
     - 157.6
     - +0.8
     - 159.5
     - 161.1
     - 4.0
     - 11.5
   * - apb_clk
     - TT
     - 114.6
     - 117.7
     - +3.1
     - 116.0
     - 118.7
     - 2.8
     - 2.6
   * - apb_clk
     - FF
     - 92.3
     - 96.8
     - +4.5
     - 93.9
     - 101.2
     - 3.3
     - 5.5

.. generated table: clock arrivals

The table is generated by ``make handoff-doc`` (``flow/handoff_tables.py``)
from the clock arrivals of the final layout of run r31. Arrivals are the late
rising edge at each register and memory clock pin, from the edge at the
block's clock pin, without derates. Skew is the spread of these arrivals.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - East port registers (ps)
   * - core_clk
     - SS
     - 12839
     - 248.1
     - 279.8
     - 303.2
     - 55.2
     - 270.6 to 275.5
   * - core_clk
     - TT
     - 12839
     - 184.7
     - 210.4
     - 226.8
     - 42.1
     - 205.2 to 209.5
   * - core_clk
     - FF
     - 12839
     - 150.9
     - 173.4
     - 190.2
     - 39.3
     - 170.6 to 175.8
   * - fab_clk
     - SS
     - 4042
     - 233.2
     - 245.5
     - 272.2
     - 38.9
     - 
   * - fab_clk
     - TT
     - 4042
     - 179.0
     - 185.6
     - 211.7
     - 32.7
     - 
   * - fab_clk
     - FF
     - 4042
     - 147.7
     - 153.7
     - 180.8
     - 33.0
     - 
   * - tod_clk
     - SS
     - 118
     - 156.1
     - 163.2
     - 165.8
     - 9.7
     - 
   * - tod_clk
     - TT
     - 118
     - 117.8
     - 121.2
     - 122.8
     - 5.0
     - 
   * - tod_clk
     - FF
     - 118
     - 96.8
     - 98.9
     - 100.0
     - 3.2
     - 
   * - apb_clk
     - SS
     - 108
     - 150.5
     - 162.6
     - 191.0
     - 40.5
     - 
   * - apb_clk
     - TT
     - 108
     - 112.4
     - 120.4
     - 143.7
     - 31.3
     - 
   * - apb_clk
     - FF
     - 108
     - 92.0
     - 98.1
     - 118.4
     - 26.4
     - 

.. end of generated table

Hold buffers
------------

The hold tally of the hand-off counts the hold buffers of the final layout
by name, as the hold buffer check does, and takes their share of the other
standard cells. It leaves the unused spare cells out of that base, so that
cells placed for later fixes do not dilute the share, and counts no spare as
a hold buffer, although each cluster holds an ``HB1xp67``. The final DEF
must hold exactly the buffers that the check's table counts. In run r20's
layout the 5,974 buffers take 381.88 um2, 4.13% of the 9,242.8 um2 of other
standard cells. The hold buffer check now also leaves the 793 unused spares
out of its base and gave the same 4.13% on this layout. Release 1.1 needed
4,297 buffers, 2.97% (run r18), and held no spares.

.. generated table: hold buffers

The table is generated by ``make handoff-doc`` (``flow/handoff_tables.py``)
from the hand-off's hold tally on the final layout of run r31. The share is
taken of the standard cells other than hold buffers and unused spares (830
cells, 117.1 um2), and no spare counts as a hold buffer. The limit is 8% of
that area.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Buffers needed
     - Area (um2)
     - Worst hold slack (ps)
   * - func
     - SS
     - 412
     - 35.36
     - 33.9
   * - func
     - TT
     - 577
     - 49.70
     - 17.2
   * - func
     - FF
     - 1010
     - 84.65
     - 7.0
   * - shift
     - SS
     - 142
     - 11.46
     - 52.8
   * - shift
     - TT
     - 166
     - 13.46
     - 16.6
   * - shift
     - FF
     - 257
     - 20.98
     - 12.3
   * - capture
     - SS
     - 660
     - 56.23
     - 33.9
   * - capture
     - TT
     - 796
     - 68.06
     - 17.2
   * - capture
     - FF
     - 1144
     - 97.02
     - 7.0
   * - all
     - 
     - 1390
     - 115.02
     - 1.18% of 9,781.2 um2

.. end of generated table

Test interface
--------------

The chains shift on ``scan_clk`` with ``test_mode`` and ``scan_en`` at 1.
For capture, ``scan_en`` falls for one pulse of ``scan_clk`` with
``test_mode`` still 1. Chain ``N`` runs from ``scan_in[N]`` to
``scan_out[N]`` and keeps to one clock domain.

``test_mode`` is static and is held by case analysis in every mode. In shift
``scan_en`` is held at 1 as well. In capture it is timed as an input on
``scan_clk``, with the tester's 5 ns either side of the edge, and must reach
every scan flop and clock gate within the 10 ns period. The worst setup slack
of capture at SS is 696.5 ps on run r20's layout, by the layout tool's own
timing in that run, against 686 ps on release 1.1's and 685 ps in release
1.0 (run r15). Both test modes hold their inputs to the
``scan_clk`` edge at the block's registers, which the tree places about
305 ps after the pin at SS, so the models ask for the input hold given
under Timing models. Capture paths between the four trees are ordinary paths
of ``scan_clk``, closed at SS, TT and FF with the other modes.

The spare flops lengthen every chain. Release 2.0's chains hold 15,621
flops against release 1.1's 15,465, of which 86 more on core_clk, 44 on
fab_clk, 12 on tod_clk and 14 on apb_clk. The stitching also swapped the
domains of two pairs of chains, so a tester program that maps chains to
domains must be changed with the patterns:

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.1 (run r18), domain
     - Flops
     - Release 2.0 (run r20), domain
     - Flops
   * - 0
     - fab_clk
     - 1,283
     - core_clk
     - 1,065
   * - 1
     - core_clk
     - 1,058
     - fab_clk
     - 1,305
   * - 2
     - tod_clk
     - 102
     - tod_clk
     - 114
   * - 3
     - core_clk
     - 1,059
     - core_clk
     - 1,066
   * - 4
     - core_clk
     - 1,059
     - core_clk
     - 1,066
   * - 5
     - core_clk
     - 1,058
     - core_clk
     - 1,066
   * - 6
     - core_clk
     - 1,059
     - core_clk
     - 1,066
   * - 7
     - core_clk
     - 1,059
     - core_clk
     - 1,066
   * - 8
     - core_clk
     - 1,058
     - core_clk
     - 1,065
   * - 9
     - core_clk
     - 1,059
     - core_clk
     - 1,066
   * - 10
     - apb_clk
     - 92
     - apb_clk
     - 106
   * - 11
     - core_clk
     - 1,059
     - core_clk
     - 1,066
   * - 12
     - core_clk
     - 1,058
     - fab_clk
     - 1,306
   * - 13
     - fab_clk
     - 1,284
     - core_clk
     - 1,066
   * - 14
     - core_clk
     - 1,059
     - core_clk
     - 1,066
   * - 15
     - core_clk
     - 1,059
     - core_clk
     - 1,066

.. generated table: scan chains

The table is generated by ``make handoff-doc`` (``flow/handoff_tables.py``)
from the scan chains of the final layout of run r31.

.. list-table::
   :header-rows: 1

   * - Input
     - Output
     - Clock domain
     - Flops
   * - ``scan_in[0]``
     - ``scan_out[0]``
     - core_clk
     - 1166
   * - ``scan_in[1]``
     - ``scan_out[1]``
     - fab_clk
     - 1347
   * - ``scan_in[2]``
     - ``scan_out[2]``
     - core_clk
     - 1166
   * - ``scan_in[3]``
     - ``scan_out[3]``
     - tod_clk
     - 118
   * - ``scan_in[4]``
     - ``scan_out[4]``
     - core_clk
     - 1166
   * - ``scan_in[5]``
     - ``scan_out[5]``
     - fab_clk
     - 1347
   * - ``scan_in[6]``
     - ``scan_out[6]``
     - core_clk
     - 1167
   * - ``scan_in[7]``
     - ``scan_out[7]``
     - core_clk
     - 1166
   * - ``scan_in[8]``
     - ``scan_out[8]``
     - core_clk
     - 1166
   * - ``scan_in[9]``
     - ``scan_out[9]``
     - core_clk
     - 1166
   * - ``scan_in[10]``
     - ``scan_out[10]``
     - core_clk
     - 1167
   * - ``scan_in[11]``
     - ``scan_out[11]``
     - core_clk
     - 1166
   * - ``scan_in[12]``
     - ``scan_out[12]``
     - apb_clk
     - 108
   * - ``scan_in[13]``
     - ``scan_out[13]``
     - core_clk
     - 1166
   * - ``scan_in[14]``
     - ``scan_out[14]``
     - fab_clk
     - 1348
   * - ``scan_in[15]``
     - ``scan_out[15]``
     - core_clk
     - 1167

.. end of generated table

Estimates and limits
--------------------

- Every figure that touches a memory is an estimate: the queue RAM is our own
  abstract with typical timing only, derated by 10% at every corner, and the
  kit's ``fakeram_256x64`` likewise. Their powers are the stated 4 and 5 mW.
- The memories' insides are not checked by DRC or LVS. Sign-off traces the
  metal to their pins.
- The DRC deck runs on a sample of 52 of the die's 260 windows. Three draws
  passed on release 2.0's layout in run r20. The default draw ran in its
  sign-off, and ``--seed 1`` and ``--seed 2`` in separate runs. Three draws
  passed on release 1.1's layout (run r18) and three on release 1.0's (run
  r15). The deck's M4 to M9 rules passed over the whole die on release 1.0's
  layout. No whole-die run was made on release 1.1's layout, nor in run r20
  on release 2.0's.
- The RTL comparison rests on random cycles for 32 of 47,144 compare points
  in the framer.
- One SPEF serves every corner, since the kit has one set of extraction
  rules.
- The supply netlist is checked against the layout's DEF and the netlist
  without supplies, not by LVS against the GDS, for which the kit has no
  deck.
- The models were compared with flat timing with every input and clock pin
  driven at 0 ps of transition and every output loaded with 4 fF, and the
  corrections at the bounded ports hold for that transition only.
