Release 1.1 ECO
===============

Release 1.1 adds two fields to the stamp log entry, so that software can
match each entry to the message that it sent. Bits ``[7:5]`` carry a PTP
event frame's messageType and bit ``[8]`` marks a DISCOVERY GATE. Release 1.0
(run r15) is signed off and handed off, so the change is made as an ECO on its
routed database. Release 1.0's RTL, bench, constraints and layout scripts stay
as they are, and ``make`` still rebuilds that database exactly.

Logic change
------------

The log entry is formed from the queue head a few cycles after the frame's
preamble, while the frame's own words still pass the stamper. The fields must
therefore be known when the frame starts, and never taken from its later data
words.

* ``queue_reader`` already takes each PTP event frame's header from the
  prefetched entries at the start slot, where it finds the correctionField.
  A new register ``read_message`` takes the low three bits of byte 14, or of
  byte 18 with the VLAN tag, in the same cycle as ``read_correction``.
* ``stamper`` keeps the messageType in each stamp context, loaded with the
  correctionField when the context is claimed (``message_reg``, three flops a
  context on the context's own clock gate). The context stays busy until its
  entry is in the log, so the value cannot be overwritten before it is read.
* ``mpcpdu_builder`` registers its broadcast-LLID decision with each word
  (``build_discovery``). ``stamper`` takes it into a flop per port
  (``gate_discovery``) when the MPCPDU starts. A port starts no MPCPDU while
  its stamp waits for the log, so the flag stays valid until the entry is
  written.
* The entry gains ``message`` in ``[7:5]`` for a PTP entry (0 for an MPCPDU)
  and the flag in ``[8]`` for an MPCPDU (0 for PTP). The existing flops
  ``log_entry[8:5]``, which load 0 today, get the new data. Everything else in
  the entry, the log order and the overflow rule is unchanged, and no port's
  timing moves, since no existing register gains a cycle.

The RTL, reference model and bench changes are ``eco/eco1-rtl.patch`` and
``eco/eco1-bench.patch``. ``make`` copies ``rtl/``, ``tb/``, ``tests/`` and
``macros/`` to ``build/eco1/src`` and applies both patches there, and
``eco/design.json`` describes that copy.

New and changed registers, all in the core_clk domain:

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Clock
   * - ``u_queue_reader.read_message``
     - 3
     - core_clk tree
   * - ``u_mpcpdu_builder.build_discovery``
     - 1
     - core_clk tree
   * - ``u_stamper.g_context[0..15].message_reg``
     - 48
     - each context's clock gate
   * - ``u_stamper.gate_discovery``
     - 8
     - core_clk tree
   * - ``u_stamper.log_entry[8:5]``
     - 4 (existing)
     - unchanged

ECO steps
---------

The ECO is one scripted stage, ``flow/eco.tcl``, on release 1.0's
``final.odb``. It is an all-layer ECO, since the layout has no spare cells.

#. Synthesize the patched copy with release 1.0's synthesis script. This
   netlist is the ECO's ``files.synth``. Synthesis keeps every register and
   its name, so release 1.0's 15,405 registers all reappear under the same
   names.
#. Find the changed registers (``flow/eco_cones.py``). A register is new when
   the database lacks it, and changed when its data reaches a new register's
   output through logic alone. The script stops if a register of the
   database is missing from the new netlist, or if a new register reaches
   anything but a register's data pin. Every other register keeps the
   database's cone, and the equivalence check of the result against the new
   netlist proves that no other register changed.
#. Copy each changed register's cone, back to registers, clock gates and
   memories, into the database under new names (``eco1_*``). The cone's
   inputs are the database's register outputs, found by register name. New
   flops are created as the scan twins that the layout uses, under the new
   netlist's register names.
#. Disconnect the old cones of ``log_entry[8:5]`` and remove every cell that
   is then left without a load.
#. Remove the fillers and start an incremental global route, so that every
   later edit is routed again.
#. Place each new cell at the mean place of the cells that it shares nets
   with, and legalize with every start cell locked, so that only new cells
   move.
#. Hang each new flop on the leaf of its own clock's tree nearest to it. The
   leaves are found from the root through buffers and inverters only, so a
   ``message_reg`` flop joins a leaf below its own context's clock gate, and
   the other new flops join leaves of the free core_clk tree, never one below
   another clock gate.
#. Stitch each new flop into a core_clk chain behind the nearest chain flop
   that is not the chain's last, five flops to a chain, so that the twelve
   core_clk chains grow from 1,053 or 1,054 flops to 1,058 or 1,059. The link
   is cut at the next flop's scan input, so any hold cells on it stay in
   front of the new flop. The scan inputs and outputs stay as they are, and
   the stage writes the new chain list.
#. Mark every start cell, and every net that no new cell uses, as not to be
   touched. Repair slew, setup and hold in every mode at SS and FF on the
   global routes, legalize, delete the wiring of every net whose pins, or
   whose cells' places or masters, changed, and route in detail.
#. Extract, and repair and route once more if any scene misses.
#. Put back every start filler that no new cell covers, under its own name,
   and fill the gaps left with new fillers. Connect the supplies, check, and
   write the database, DEF, netlist, chain list and GDS.

Figures written by the stage: cells added, removed and resized, nets
rerouted, and each repair round's setup, hold and buffer count.

Estimates and targets
---------------------

* New flops: 60. The cones of the new and changed registers in the patched
  copy's synthesis hold 382 cells, so the copy adds 442 cells. Most of the
  cone cells select the messageType bits among four prefetched entries of
  eight ports, which release 1.0 never needed. Repair on the new paths,
  mainly hold on the scan paths into new flops in shift at FF and the new
  loads on the entry registers' outputs: up to about 150.
* Ceiling on ``cells_added``: 800.
* Nets whose pins change: the 442 nets of the copied logic, about 400
  register outputs that gain loads, the scan links at the 60 insertion
  points, the clock leaves that gain sinks (about 30) and the data nets of
  ``log_entry[8:5]``, about 1,000 in all, and the nets that repair touches.
  The router also reroutes neighbours of those nets in its repair passes.
  Ceiling on ``nets_rerouted``: 2,500.
* No start cell moves (``cells_moved`` = 0), and only the four cells that the
  change leaves without a load and the new clock sinks stand under ``except``
  in the frozen table.

Sign-off
--------

``signoff/ribwort_mpcp_eco1.toml`` names the design ``ribwort_mpcp-eco1``,
includes the same locked limits and the same shared entries as release 1.0's
configuration, points at ``eco/design.json`` and the ECO's layout, and
freezes ports, pins, pin order, outline, placement and the clock tree against
release 1.0's ``final.def``. Every locked limit applies, and the project's own
checks run on the ECO's layout as on release 1.0's.

Release 2.1 ECO
===============

Release 2.1 starts an APB access in the access phase, when ``apb_psel`` and
``apb_penable`` are both high, instead of in the setup phase on ``apb_psel``
alone. It is a metal-only change on release 2.0's routed database, made of
three of release 2.0's spare cells. The plan's section on release 2.1 gives
the function and the configuration. This section gives the change as made.

Cone in release 2.0
-------------------

In release 2.0's netlist the access start is one gate. ``apb_psel`` drives
only its port buffer, and the buffer's output drives only the AND4 that forms
``access_start``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Pins
   * - ``port_buffer_44``
     - BUFx4
     - ``A`` on the port ``apb_psel``, ``Y`` on ``port_net_44``
   * - ``_046375_``
     - AND4x1
     - ``A`` on ``port_net_44``, ``B``, ``C`` and ``D`` on the inverted
       outputs of ``state[1]``, ``state[0]`` and ``pready_q``, ``Y`` to the
       start and identifier logic

``apb_penable`` has a pin and no load, so it has no port buffer. Every
release 2.0 configuration lists it as an unread input.

The ECO puts ``apb_penable`` in series with ``apb_psel`` ahead of the AND4,
which gives exactly the release 2.1 RTL's term
``apb_psel & apb_penable & ~pready_q & (state == IDLE)``. Equivalence with
release 2.1's own synthesis proves this.

Spares and nets
---------------

``flow/eco21.tcl`` (``make r21``) finds the loads by query, picks the spares
by distance from release 2.0's spare list and writes what it chose to
``eco.changes`` and ``spares_used.txt``:

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Use
     - Distance
   * - ``spare_5_buf``
     - BUFx2
     - port buffer of ``apb_penable``
     - 12.1 um from the pin
   * - ``spare_3_nand2``
     - NAND2x1
     - NAND of the two buffered inputs
     - 14.5 um from the AND4
   * - ``spare_3_inv_0``
     - INVx1
     - inverts the NAND to form the AND
     - 13.6 um from the AND4

.. list-table::
   :header-rows: 1

   * - Net
     - Pins after the ECO
     - Routed length
   * - ``apb_penable``
     - port, ``spare_5_buf/A`` (new load)
     - 12.0 um
   * - ``eco21_apb_penable_buffered`` (new)
     - ``spare_5_buf/Y``, ``spare_3_nand2/B``
     - 25.4 um
   * - ``port_net_44``
     - ``port_buffer_44/Y``, ``spare_3_nand2/A`` (was ``_046375_/A``)
     - 11.3 um (3.0 um before)
   * - ``eco21_access_phase_n`` (new)
     - ``spare_3_nand2/Y``, ``spare_3_inv_0/A``
     - 1.1 um
   * - ``eco21_access_phase`` (new)
     - ``spare_3_inv_0/Y``, ``_046375_/A``
     - 13.7 um
   * - ``spare_5_low_0``, ``spare_3_low_0``
     - their tie cells and the other spares of the cluster
     - 1.3 um each

The do-not-touch setting is lifted on the three spares and their two tie nets
alone, because no connection can change while it holds. The tie nets keep the
other spares of their clusters and get the setting back. ``spare_5_buf`` and
the port net ``apb_penable`` are then set not to be touched, as the tree stage
sets every port buffer, and the flow's port-buffer check passes in the stage
(543 ports held). The new wires use M2 to M5.

Estimate of rerouted nets
-------------------------

Seven nets change their pins: the two port-side nets, the three new nets and
the two tie nets. Only these lose their wires. The detailed router may still
move a neighbour where a new wire needs room. Release 1.1's all-layer ECO
moved 289 neighbours for 982 changed nets, about 0.3 a net, so the estimate
allows three more: at most 10 nets rerouted, the ceiling of the
``nets_rerouted`` goal.

Timing of the new path
----------------------

The stage times both ports' paths through the new gates on the extracted
wires, in every mode at the SS and FF corners that sign-off judges
(``eco.paths``). The stage does not time TT. Worst slack, in ps:

.. list-table::
   :header-rows: 1

   * - Scene
     - ``apb_psel`` setup
     - ``apb_psel`` hold
     - ``apb_penable`` setup
     - ``apb_penable`` hold
   * - func SS
     - 4026.4
     - 162.9
     - 4014.1
     - 165.4
   * - func FF
     - 4371.3
     - 70.4
     - 4367.1
     - 71.9
   * - shift SS
     - 4003.2
     - 144.7
     - 3990.9
     - 147.3
   * - shift FF
     - 4360.2
     - 53.0
     - 4356.0
     - 54.5
   * - capture SS
     - 4003.2
     - 144.7
     - 3990.9
     - 147.3
   * - capture FF
     - 4360.2
     - 53.0
     - 4356.0
     - 54.5

The inputs have half of apb_clk's 10 ns period, so the two gates cost nothing
that matters, and the added delay only raises hold slack at the ports. No
further spare was needed for setup or hold. The inverter that drives the moved
load sees 2.5 fF (its Liberty limit is 46 fF) and gives a 40.9 ps rising slew
at SS, against the 320 ps limit. The spare buffer that is now ``apb_penable``'s
port buffer drives the 25.4 um net to the NAND2 with 4.5 fF and a 39.4 ps slew
at SS. The stage found no slew, capacitance or fanout violation.

.. figure:: eco_r21.png

   The seven changed nets (M2 green, M3 red, M4 purple, M5 yellow) over the
   cells around them, with the three used spares in orange and the cells on
   the changed nets in light grey, drawn from release 2.1's routed DEF by
   ``flow/eco_picture.py``. The ``apb_penable`` pin is at the bottom left,
   ``spare_5_buf`` top left, ``spare_3_nand2`` and ``spare_3_inv_0`` on the
   right, and ``port_buffer_44`` and the AND4 at the bottom.
