Ribwort-MPCP plan
=================

Ribwort-MPCP is the downstream MPCP transmitter and time relay for eight
10G-EPON ports, hardened as one flat ASAP7 block, ``ribwort_mpcp``, closed at
1.25 GHz at SS 0.63 V 100 C. Frames come from the traffic manager on a 128-bit
AXI4-Stream on fab_clk, wait in per-port queues in eight two-clock SRAMs, are
merged with GATE and DISCOVERY MPCPDUs, framed, stamped, and leave as one
72-bit TDM word per core cycle to the PCS. What the ports and registers do is
in the interface note (Ribwort-MPCP interface). This note covers how the block
is built.

Data flow
---------

Data moves west to east::

    fab_*  -> ingress -> queue_pair x4 (dual_clock_ram_128x64 x2 each)
                              |
    dba_*  -> grant_store --> mpcpdu_builder --+
                              |                |
                              v                v
                         queue_reader --> tdm_scheduler --> stamper --> framer --> east_port -> pcs_*
                                                              ^
    tod_*  -> time_base ------------------------------------- +
    apb_*  -> apb_regs  <-> stamp_log

We chose a single flat level because the datapath is one TDM pipeline shared
by the eight ports. A partition boundary would cut 1.25 GHz paths with no
gain in run time.

Core pipeline
-------------

The core side is one pipeline in which cycle *n* serves port ``n mod 8``. Each
port gets one 64-bit word per 8 cycles (10 Gb/s of slots). Per-port state sits
in 8-entry register arrays that are read and written in the port's own cycle,
so no state is shared between two ports in flight.

Fixed latency
~~~~~~~~~~~~~

The merge decision for a port's slot is taken in cycle *d*, and the slot's
word is in the east output register in cycle *d* + 6. The six stages are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - *d*
     - ``tdm_scheduler``
     - Codeword position, parity check, merge decision
   * - *d* + 1
     - ``queue_reader``, ``mpcpdu_builder``
     - Select the word: prefetch buffer half or MPCPDU word
   * - *d* + 2
     - ``stamper``
     - Replace stamp bytes in the word
   * - *d* + 3, *d* + 4
     - ``framer``
     - CRC-32 over the word in two halves, per-port state
   * - *d* + 5
     - ``framer``
     - Preamble, FCS, /T/, /E/ and idle coding
   * - *d* + 6
     - ``east_port``
     - Output register

Because a port's slots are 8 cycles apart and the pipeline is 6 deep, each
port has at most one word in flight. The scheduler knows at cycle *d* whether
the slot is a parity slot: the position for the slot is updated from the
codeword flag of the port's previous slot, which is registered by cycle
*d* - 1.

Stamps are taken in the departure cycle *d* + 6 by reading the MPCP time and
the ToD copy in that cycle, and written into the frame's later words. The
first stamped byte is in line word 3 (the MPCP timestamp at frame bytes 16 to
19, and the untagged correctionField from byte 22), which leaves at least 16
cycles after the departure cycle. In that time the correction goes through
one carry-save stage and a 64-bit add in 16-bit steps, one step a cycle.

Queues
~~~~~~

Each ``queue_pair`` holds two ``dual_clock_ram_128x64`` side by side as a
128-entry queue of 128 bits. Port ``2k`` uses entries 0 to 63 and port
``2k + 1`` entries 64 to 127. Pointers are 7 bits (6 bits of entry and a wrap
bit) and cross as Gray codes through two-flop synchronizers. Each port also
has a 32-entry two-clock FIFO of frame-end records in flops. A record holds
the pointer of the frame's last entry, the valid bytes of its last beat, and
an abort flag.

The ingress publishes each entry as soon as it is written, but a frame's last
entry only two fab_clk cycles after its record, so the reader always sees the
record first. A frame that is ended as aborted ends on an end entry of its
own, which carries no data and which its record names. The reader may
already hold every entry that the frame wrote, and the end entry keeps the
record ahead of the entry that it names.

The header entry holds the LLID in ``[15:0]`` and the ingress time in
``[63:16]``; ``[127:64]`` are 0.

``queue_reader`` keeps, for each port, a prefetch buffer of four entries. It
reads one entry per cycle at most from each pair, in the cycles of the pair's
two ports, and a port drains one entry per 16 cycles, so the buffer never
runs dry while the queue holds data. It parses EtherType, the VLAN tag and
messageType from the first two data entries, and captures the
correctionField before the frame's merge decision.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - Queue per port
     - 64 entries, 1 KB
     - half of a 128 x 128-bit pair
   * - Frame-end FIFO
     - 32 records per port
     - 64 entries / 2, the fewest entries a frame takes (header and first
       beat), so the FIFO holds a record for every frame the queue can hold
       and needs no full flag
   * - Start threshold
     - header and 32 data entries
     - covers bytes 0 to 511, so the correctionField (to byte 33) and
       400 ns of the port's drain at 12.8 ns per entry
   * - Grant rings
     - 8 x 32 descriptors
     - one 256 x 64 single-port macro
   * - Stamp log
     - 256 entries
     - one 256 x 64 single-port macro
   * - Stamp contexts
     - ``STAMP_CONTEXTS`` per port, 2
     - back-to-back PTP event frames with the log busy

Throughput
~~~~~~~~~~

With starts in lane 0 and 12 idle bytes after /T/, a 1518-byte frame (1526
bytes with its preamble) takes 1544 bytes of data slots and a GATE 88. With
one GATE per port every 16 frames and 27 of every 31 slots carrying data, the
ideal frame rate over all ports is
80 x 27/31 x (1526 + 72/16) / (1544 + 88/16) = 68.8 Gb/s. The goal is at
least 68.6 Gb/s, which a scheduler that loses one slot per frame (68.5 Gb/s)
fails.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Uncertainty (setup / hold)
   * - ``core_clk``
     - 0.8 ns
     - PON SerDes PLL
     - 24 / 10 ps
   * - ``fab_clk``
     - 1.25 ns
     - traffic manager
     - 37.5 / 10 ps
   * - ``tod_clk``
     - 8 ns
     - timing unit
     - 240 / 10 ps
   * - ``apb_clk``
     - 10 ns
     - control CPU
     - 300 / 10 ps
   * - ``scan_clk``
     - 10 ns
     - test controller, shift and capture
     - 300 / 10 ps

The four functional clocks are asynchronous to each other. Each root goes
through a ``clock_mux`` selected by ``test_mode``, so that ``scan_clk`` drives
all four trees in shift and capture. Capture is timed as a mode of its own,
since every path between the trees is then a path of one clock. Register groups that load together sit behind a
``clock_gate`` (an ICG whose test enable is ``scan_en``).

Each domain's reset passes through a ``reset_synchronizer`` of two plain flops,
for assertion and release alike, and acts on the registers as a synchronous
reset. An asynchronous assertion in a setup window can then never tear a
register that must survive the reset, such as a queue pointer.

The core side decides whether a fabric reset is joint, through a four-phase
handshake with the fabric side. From its reset on, the fabric side holds its
logic and raises ``join_request``. The core side marks the decision
(``join_decision``) in every cycle in which it sees the request while in its
own reset, and acknowledges only once out of reset. After the acknowledge
falls, the fabric side clears its queue state on a joint decision and then
drops ``join_busy``, and the core side holds its own queue state cleared until
it sees that. Both sides thus clear their pointers or neither does, and each
clears only while the other holds its receivers of those pointers. Every
fabric reset, joint or not, ends the frames being received as aborted.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Scheme
   * - fab_clk
     - core_clk
     - queue write pointers, record FIFO write pointers
     - Gray code, two-flop synchronizer
   * - fab_clk
     - core_clk
     - frame-end records
     - held, read once the synchronized write pointer shows them
   * - core_clk
     - fab_clk
     - queue read pointers
     - Gray code, two-flop synchronizer
   * - fab_clk, core_clk
     - core_clk, fab_clk
     - joint-reset request, busy, acknowledge and decision
     - four-phase handshake, two-flop synchronizers
   * - tod_clk
     - core_clk
     - ToD samples and the PPS flag
     - four-phase handshake, data held
   * - apb_clk
     - core_clk
     - register accesses
     - four-phase handshake, data held
   * - core_clk
     - apb_clk
     - read data, errors, core reset state
     - four-phase handshake, data held; two-flop synchronizer
   * - any
     - any
     - raw resets
     - two-flop synchronizer

The core-side ToD copy is loaded with the sample plus a fixed offset that
includes 2.5 core cycles, the middle of the synchronizer's one-cycle window.
The phase between tod_clk and core_clk then gives at most 400 ps of error when
the two clocks keep their nominal rates. A rate difference adds the drift over
one copy interval of seven tod_clk periods, 28 ps at 500 ppm, and the bench's
sweep at that rate shows 405 ps. The rest of the 800 ps goes to the copy's 0.2
ns fraction steps (no error, as 0.8 ns is four steps), the rounding of the
correction (under 8 fs) and the offset between the tod_clk and core_clk trees
at the sampling registers, which is held under 150 ps.

Units and their interfaces
--------------------------

All internal resets are active-high synchronous signals from the top:
``core_reset``, ``fab_reset``, ``tod_reset``, ``apb_reset``, and the joint
resets ``core_joint_reset`` and ``fab_joint_reset``. Every module has one
clock per domain and no other asynchronous input.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Role and main signals
   * - ``ingress``
     - fab_clk. Takes the stream, writes header and data entries
       (``wr_en[3:0]``, ``wr_addr[6:0]``, ``wr_data[127:0]``), owns the write
       pointers ``wr_ptr`` (8 x 7 bits) and the credit logic, pushes frame-end
       records (``rec_push[7:0]``, ``rec_data[11:0]``).
   * - ``queue_pair``
     - Both clocks. Two macros, Gray pointers both ways, two record FIFOs.
       Core side: ``rd_en``, ``rd_addr[6:0]``, ``rd_data[127:0]`` one cycle
       after ``rd_en``; per port the synchronized write pointer, the reader's
       read pointer, and ``rec_valid``, ``rec_data``, ``rec_pop``.
   * - ``queue_reader``
     - core_clk. Read pointers (kept across a core-only reset), prefetch
       buffers, frame-end records, PTP parsing, start rule, drop after an
       abort or a core-only reset.
   * - ``grant_store``
     - core_clk. Two-entry input buffer, per-port ``dba_grant_ready``, eight
       32-entry rings in the grant macro. Read request ``rd_req``,
       ``rd_port[2:0]`` gives ``rd_data[63:0]`` exactly two cycles later;
       ``ring_nonempty[7:0]``.
   * - ``mpcpdu_builder``
     - core_clk. One prefetched descriptor per port, MPCPDU words by index.
   * - ``tdm_scheduler``
     - core_clk. TDM count, codeword positions, merge decisions.
   * - ``stamper``
     - core_clk. Stamp contexts, MPCP and PTP stamps, log entries
       (``log_valid``, ``log_entry[63:0]``, ``log_ready``).
   * - ``framer``
     - core_clk. Preamble with CRC-8, CRC-32 per port, /S/ /T/ /E/ /I/.
   * - ``east_port``
     - core_clk. Output register, input registers of strobe and flag.
   * - ``time_base``
     - tod_clk and core_clk. MPCP time, ToD copy (``tod_sec[15:0]``,
       ``tod_ns[29:0]``, ``tod_frac[2:0]`` in fifths of a ns, ``tod_valid``),
       PPS event.
   * - ``apb_regs``
     - apb_clk and core_clk. APB slave, handshake, core-side registers and
       counters.
   * - ``stamp_log``
     - core_clk. 256-entry ring in the log macro, reads first.

Wrappers: ``clock_mux``, ``clock_gate``, ``synchronizer``,
``reset_synchronizer``, ``queue_ram`` (two ``dual_clock_ram_128x64``),
``single_port_ram`` (``fakeram_256x64``).

``STAMP_CONTEXTS`` is a parameter of ``ribwort_mpcp``. It is set once, after
the first synthesis and before the outline is derived, to the value in 1 to 3
that comes nearest 50,000 placed instances. That value is 2: a step costs
about 4,000 synthesized cells, and 2 gave 49,351 placed instances.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
   * - ``dual_clock_ram_128x64``
     - 8
     - queue pairs, write on fab_clk, read on core_clk
     - 16.72 x 28.08
   * - ``fakeram_256x64``
     - 2
     - grant rings (north), stamp log (south)
     - 16.72 x 42.00

The kit has no two-clock macro, so we generate the abstract of
``dual_clock_ram_128x64`` (LEF, Liberty, Verilog model) with a committed
script, in the style of the kit's fakeram views, without GDS. Write pins are on
the west edge and read pins on the east edge, on M4, with M1 to M4 obstructed.
Its timing is typical only and follows the kit's 128x64 macro (about 220 ps
read access, 50 ps setup and hold), so it carries the 10% typical-view derate
at every corner. Every figure that rests on these views is an estimate.

Floorplan
---------

The first estimate, from about 6,000 um2 of synthesized cells and 5,160 um2 of
macros at 54% starting utilization, is a 3:2 rectangle about 118 um wide and
176 um tall, with the long edges east and west. The floorplan stage derives the
outline from the synthesis of the RTL, which is frozen at commit 846ef1b. In
run r11 that synthesis gave 7,507.0 um2 of standard cells in 43,986 instances
and 5,160.5 um2 of macros. At 54% they need a core of 23,458.3 um2, and with a
margin of 1.08 um for the pins the die is 126.856 x 190.284 um, 24,138.667104
um2. The core snaps to 124.686 x 187.920 um, which starts at 54.06%.

- West strip, about 10 um: the fab_clk ingress, beside the ``fab_`` pins.
- Two columns of four ``dual_clock_ram_128x64`` (pairs 0 and 1 west, pairs 2
  and 3 east of them), write pins facing west, with a 10 um channel between
  the columns. The east column's write data crosses the west column on M5 to
  M7.
- Grant macro at the north edge near the ``dba_`` pins, stamp-log macro at
  the south edge near the ``apb_`` pins.
- The core pipeline fills the east half, with the east port registers in a
  narrow band along the east edge, each facing its own pin.

East budget
~~~~~~~~~~~

The PCS takes 520 ps of the 800 ps period on each side, so 280 ps remain in
the block. At SS, after 24 ps of uncertainty, 5% OCV on the launch clock,
about 50 ps of clock-to-output and 40 ps of setup, about 165 ps remain for the
output buffer and wire and about 210 ps for the input wire. The east port
registers must lie within 20 ps of their mean clock arrival.

Power grid
----------

Signals use M1 to M7. M8 and M9 carry the power mesh, which reaches the cell
rails through stacked vias and every macro through its M4 supply pins. The
static drop limit is 3% per rail.

Test
----

Full scan, 16 chains, each within one clock domain, stitched by location after
the first global placement. No chain ends on a synchronizer's first stage.
The scan ports stand in the RTL with ``scan_out`` tied low until stitching.

Release 2.0
-----------

Release 1.1 had to touch every layer, because release 1.0 has no spare
cells. Release 2.0 is the next base layout: release 1.1's function, laid out
anew on release 1.1's outline and pins, with spare cells placed so that the
next fix after tape-out can be made in metal alone.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Netlist
     - Layout
   * - 1.0
     - ``signoff/ribwort_mpcp.toml``
     - ``build/synth``
     - ``build/flow``, the flow on ``rtl/``
   * - 1.1
     - ``signoff/ribwort_mpcp_eco1.toml``
     - ``build/eco1/synth``
     - ``build/eco1/flow``, the ECO on release 1.0's routed database
   * - 2.0
     - ``signoff/ribwort_mpcp_r2.toml``
     - ``build/eco1/synth``
     - ``build/r2/flow``, the flow with spares on the same netlist

Every configuration includes the locked limits and then
``signoff/ribwort_mpcp.common.toml``, which holds what the releases share:
the modes, the port drivers, loads and test-mode budgets, the macros and
their rebuilt views, the scan insertion, the crossings and the unread inputs.
A configuration itself keeps only its name, design description, build paths,
frozen table and goals, and release 2.0's repeats none of the shared entries.

Sources
~~~~~~~

``rtl/`` stays release 1.0's, so that make rebuilds release 1.0's routed
database byte for byte from the same files and scripts as run r15. Release
2.0's RTL and bench are release 1.1's, made by applying ``eco/eco1-rtl.patch``
and ``eco/eco1-bench.patch`` to a copy in ``build/eco1/src``, and release 2.0
takes release 1.1's synthesis unchanged. Folding the patch into ``rtl/`` would
need a reverse patch to rebuild release 1.0, and the synthesis reads its
sources by path. A later release that changes the RTL again folds the patch
in, and releases 1.0 and 1.1 are then rebuilt from their own commits, which
the README names under Releases.

The layout scripts are shared, so that a fix to the flow reaches every
release. What release 2.0 does differently is set by a make of its own,
called with release 2.0's build folder, netlist, fixed die and spare stage on
its command line, so that no setting reaches a target of release 1.0 or 1.1.
Release 1.0's stages read none of these settings, and their defaults leave
its path unchanged. Every whole sign-off run compares the SHA-256 of release
1.0's rebuilt ``final.def`` with run r15's and fails if they differ.

Outline and pins
~~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze. The floorplan stage takes release 1.1's
die, 126.856 x 190.284 um, and its core, (1.080, 1.080) to (125.766, 189.000)
um, as given. Derived again from release 1.1's netlist at 54%, the die would
be about 127.096 x 190.644 um (24,230 um2), outside the die-area goal, and
every pin would move. Release 1.1's synthesized cells start at 54.27% of that
core, which the utilization check accepts. The pin stage places the pins from
the die and the port list alone, so the same ports give the same pin shapes
and east order. Release 2.0's configuration proves this with a [frozen] table
against release 1.1's ``final.def`` that keeps ``ports``, ``pins``,
``pin_order`` and ``outline``. Chain lengths, clock arrivals and timing models
may change, and the integration notes list what a top sees change.

Spare cells
~~~~~~~~~~~

Spares go in as a stage of their own, ``spares``, after global placement and
before the chains are stitched. They are placed in clusters, each in one row,
and are fixed. Every spare instance and net is named ``spare_<cluster>_...``,
so that later scripts find them by name.

A cluster's gates are the kinds that a small fix needs, chosen from the cells
that release 1.1's synthesis and ECO used most (counts from the synthesized
netlist and the ECO's added cells):

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Synthesis / ECO use
     - Why
   * - ``INVx1``
     - 2
     - 7,803 / 74
     - most used in synthesis, second in the ECO, polarity fixes
   * - ``BUFx2``
     - 1
     - 16 / 46
     - repeater, fanout split
   * - ``HB1xp67``
     - 1
     - (hold repair) / 18
     - delay for a hold fix
   * - ``NAND2x1``
     - 1
     - 369 / 15
     - gating and decode terms
   * - ``NOR2x1``
     - 1
     - 539 / 1
     - gating and decode terms
   * - ``AOI22x1``
     - 1
     - 25 / 2
     - two-way select with an inverted output
   * - ``OAI22x1``
     - 1
     - 601 / 56
     - third most used in the ECO
   * - ``XOR2x1``
     - 1
     - 634 / 0
     - parity and compare bits (XOR2 is used 3.4 times as often as XNOR2)
   * - ``OA332x1``
     - 1
     - 4,585 / 105
     - the ECO's most used cell, synthesis's most used complex gate

All are RVT, as most of the synthesized logic is. Their inputs go to
``TIELOx1`` cells of the cluster, at most ten inputs a tie, and their outputs
have no net. The gates, the ties and the tie nets are set not to be touched,
so that repair neither sizes nor buffers them. A cluster's gates are 3.78 um
wide and take 1.02 um2, 1.15 um2 with their three ties.

A cluster's flops are ``SDFHx1`` scan flops, two for each clock domain that
has a flop within 30 um of the cluster, so every domain gets spare flops near
its own logic, tod_clk and apb_clk included. Each domain's pair has a tie of
its own for the data inputs. A spare flop is set up as any
other flop before stitching:

- ``D`` on a tie of the cluster;
- ``SE`` on ``scan_en``;
- ``CLK`` on its domain's clock net at the clock mux output, above every clock
  gate, so that the tree builder takes it as an ordinary sink and a fix can
  use it as a free-running register;
- ``SI`` and ``QN`` left to the stitching, which takes spare flops with the
  others of their domain, by location.

Spare flops are fixed but may be touched, because the tree builder must
rewire their clock pins. Their data input on a tie and their output only on
the next scan input mean that using one needs only new data and output wires,
and it is tested like any other flop.

The clusters stand on a staggered grid, 40 um apart in x and 20 um in y with
every second row shifted by 20 um, whose points lie within 20 um (Manhattan)
of every point between them. The grid runs past the core, and its outer points
are pulled in to 5 um inside the edges. A cluster is placed in pieces: the
gates with their ties, and each domain's flops with their tie. Each piece takes
the free stretch of row nearest the grid point, within 15 um in y, so a point
inside a macro, a keep-out, the channel blockage or the east port band ends up
beside it. The stage then measures the coverage of the cells where they
stand after global placement and of points every 2 um along every fourth row,
and adds a cluster beside the worst cell, flop or point still uncovered,
until all are within 25 um. The row points stand for the buffers that the
tree and the repairs add later, some where no cell stood before. The 5 um left of the 30 um
target is for legalization and for the buffers that the tree and the repairs
add later. The targets are judged on the routed layout:

- every placed standard cell has a spare gate of each kind within 30 um, cell
  centre to cell centre;
- every flop has a spare flop of its own domain within 30 um;
- the spares take at most 2% of the standard-cell area.

A free stretch is one that holds no fixed or firm cell (taps, end caps, the
east port registers), lies outside every macro keep-out, and fits the piece
whole. The channel between the memory columns is open to spares, since its
blockage is soft and the buffers placed in it need spares as well. The global placement's own cells there are
moved aside by the detailed placement. The grid alone needs at least 35
clusters. In run r20 the stage placed 42 on the grid and one more beside an
uncovered cell at the east edge, with 156 spare flops (86 core_clk, 44
fab_clk, 12 tod_clk, 14 apb_clk). The spares took 109.8 um2, 1.21% of the
9,055.5 um2 of cells at that stage and 1.13% of the routed cells. Run r19,
which covered the cells alone and kept the pieces out of the channel, needed
51 clusters and still left the buffers that the tree later put in the channel
33 um from a spare.

Spare check
~~~~~~~~~~~

``make spares`` reads the routed layout and judges:

- coverage of every kind and of every domain, with the worst distance and the
  cell that sets it;
- the area share, and the counts by kind and domain;
- spare gates: every input on a tie, every output without a load;
- spare flops: ``D`` on a tie, ``SE`` on ``scan_en``, ``SI`` from the chain's
  previous flop (through buffers) or its scan input, ``QN`` only to the next
  flop's ``SI`` or the scan output, and ``CLK`` on a leaf of its domain's tree
  with no clock gate above it.

It takes a list of spares that a later fix has used, one per line, with the
word ``delay`` after any spare that the fix uses as a hold delay (a buffer, a
delay cell, or each of a pair of inverters). A used spare is held to its new
wiring instead of the tie and load rules: no input floating, on a tie or
without a driver, and an output that drives a load. A used buffer fed from an
input port must be that port's only load. A used spare still counts in the
area. Reach is judged with every spare as placed, which a metal fix cannot
change, and the reach of the free spares is reported beside it. The check is
seen to fail on planted faults on the routed layout: a cluster removed, a
spare gate's input left floating, a spare flop taken out of its chain, and,
with a used list, a used spare left on its tie, a used spare whose output
drives nothing and a used buffer sharing a port net.

Hold cells are found by name, so an unused spare buffer or delay cell is never
one. The hold tally leaves unused spares out of its base, so that they do not
dilute the share, and counts every used spare listed as a delay as a hold
cell. The spare flops' own scan hops take hold buffers like any other, and
these count in the tally. The spare map (``doc/spare_map.rst``) is generated from the routed
layout and lists each cluster's place, contents and domains.

Layout and closure
~~~~~~~~~~~~~~~~~~

Release 2.0 runs the same stages and settings as release 1.0, with the spare
stage after global placement. The spare flops add 156 sinks, about 1% of the
flops, all ungated: 86 on core_clk, 44 on fab_clk and 26 on the two slow
clocks. A spare flop sits above every clock gate, so its clock arrives one
gate's delay (30 to 100 ps) ahead of a gated neighbour. In shift this costs
hold on the hop into that neighbour, which the hold repair mends as it does
elsewhere. The tree builder balances all sinks together, so the skew and
insertion figures are rechecked on the routed layout. The netlist is 0.2 points fuller than release
1.0's, at 54.27%, and the spares add about 0.3 points. Release 1.0 closed at
+25.5 ps setup and +6.9 ps hold, so we expect the same flow to close without
new settings. Violations left at the end are mended by a scripted ECO stage on
the routed database, as in release 1.1.

Equivalence compares the routed netlist with the RTL in functional mode, with
``scan_en`` held at 0. A spare flop then feeds nothing but the scan input of
the next flop, which the scan mux ignores, and the scan outputs, which are not
compared. The rtl and equiv groups of release 2.0's first sign-off run show
whether they accept the extra registers.

CI runs the flow through placement, the floorplan check, equivalence and the
early sign-off run on release 2.0. It keeps the lock, design and bench groups
for every configuration, and runs coverage and mutants on release 2.0's, whose
RTL and bench are release 1.1's. ``make signoff`` rebuilds and signs off
all three releases, each with its own project checks. ``make handoff``
writes release 2.0's views.

Release 2.1
-----------

Release 2.0's APB slave starts an access on ``apb_psel`` alone, in the setup
phase, and never reads ``apb_penable``. An APB transfer's access phase has
both asserted, so release 2.1 starts an access only there. The change is made
in metal alone on release 2.0's routed database, from release 2.0's spare
cells, and the ECO notes (``doc/eco.rst``) give its cone, spares, nets and
timing.

Function
~~~~~~~~

An access starts when ``apb_psel`` and ``apb_penable`` are both high and the
slave is idle. A setup phase alone has no effect, nor has ``apb_penable``
high with ``apb_psel`` low, which is a transfer to another slave. The access
starts one apb_clk cycle later than in release 2.0, at the first edge of the
access phase, and the identifier read gains one wait state. A core-side
access is not simply one cycle later in every case. With ``apb_psel`` held
across back-to-back transfers, the second can complete in the same cycle as in
release 2.0. A core reset that ends between the setup and access phases turns
release 2.0's error into a completed access, and one that begins between them
ends the access with an error earlier than release 2.0. The interface notes
give both releases' cycles in a table, and the bench tests each case.

Sources
~~~~~~~

``eco/r21-rtl.patch`` changes the one line that forms the access start, and
``eco/r21-bench.patch`` adds the bench's access-phase run. Make copies
``rtl/``, ``tb/``, ``tests/`` and ``macros/`` to ``build/r21/src`` and applies
release 1.1's patches and then these two. Release 2.1 has its own design
description (``eco/r21-design.json``) and its own synthesis
(``build/r21/synth``), which is the netlist that equivalence compares the
changed layout with. Release 1.1's copy, its description and release 2.0's
sources and layout scripts are not touched, so releases 1.0 and 2.0 still rebuild
byte for byte, and every whole sign-off run compares release 2.0's
``final.def`` with run r20's SHA-256 before release 2.1's ECO reads it.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Netlist
     - Layout
   * - 2.1
     - ``signoff/ribwort_mpcp_r21.toml``
     - ``build/r21/synth``
     - ``build/r21/flow``, the ECO on release 2.0's routed database

ECO
~~~

The ECO stage (``flow/eco21.tcl``, ``make r21``) reads release 2.0's routed
database and finds everything by query:

- the access-start loads are the loads of ``apb_psel``'s port buffer output
  net;
- the spare buffer nearest the ``apb_penable`` pin becomes that input's port
  buffer, since the flow buffers only ports with loads and release 2.0's
  ``apb_penable`` has none. It and the port net are then set not to be
  touched, as the tree stage sets every port buffer, and the flow's
  port-buffer check runs in the stage;
- the AND of the two buffered inputs is a spare NAND2 and a spare inverter,
  the ones nearest the moved loads in release 2.0's spare list, within the
  30 um spare reach;
- the do-not-touch setting is lifted on the three used spares and their tie
  nets alone, since no connection can change while it holds, and set again
  on the tie nets, which still tie the other spares of their clusters;
- the used inputs leave their ties, three new nets are made, the loads move to
  the inverter's output, and only the nets whose pins changed lose their
  wires and are routed again.

No cell is added, removed, resized or moved, and no filler changes. A setup
or hold fix of the new path would be made with further spares, in metal. The
ECO notes give the path's slack at every mode and corner, and the driving
inverter's slew and load.

Configuration and checks
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/ribwort_mpcp_r21.toml`` (``ribwort_mpcp-r21``) includes the locked
limits and the shared entries unchanged, names its own design description and
netlist, and holds a [frozen] table against release 2.0's ``final.def`` that
keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``,
``base_layers`` and ``clock_tree``. Its goals are zero cells added, removed,
resized and moved, and at most the ECO plan's estimate of rerouted nets. The
shared entries' unread-input allowance for ``apb_penable`` moves to the
configurations of releases 1.0, 1.1 and 2.0, which do not read it.

The spare check runs on release 2.1 with the used spares listed, the used ones
held to their new wiring and the rest to the base's rules. Reach is judged
against the base's 30 um target with every spare as placed, and the reach of
the unused spares is reported beside it. Taking the buffer nearest the
``apb_penable`` pin leaves the nearest free buffer 36.1 um from one register
(``u_apb_regs.log_head_hi[26]``), where release 2.0 had 25.5 um for every kind.
The next buffer, 27.2 um from the pin, would have left 30.0 um, but the port
buffer should sit close to its pin, and the next fix in that corner may take
the delay cell or a buffer 36 um away. The hold tally counts any
used spare listed as a delay. The hand-off lists the mask layers whose shapes
differ between release 2.0's and release 2.1's GDS, from a layer-by-layer
comparison, and only metal and via layers may differ.

Sign-off samples DRC windows, so the new wires may fall outside its draw.
``make r21-drc-draws`` runs further ``--only drc`` draws with other seeds,
each in a folder of its own, and ``make r21-drc-windows`` reads which windows
each passing draw ran and fails unless every point of every changed wire lies
in one of them.

CI moves its coverage and mutants to release 2.1's RTL and bench and keeps
the lock, design and bench groups of every configuration. Its flow through
placement, equivalence and early run stay on release 2.0, whose layout
release 2.1 changes only in metal. ``make signoff`` signs off all four
releases.
