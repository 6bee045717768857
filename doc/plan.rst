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
has a 16-entry two-clock FIFO of frame-end records in flops. A record holds
the pointer of the frame's last entry, the valid bytes of its last beat, and
an abort flag. The ingress pushes a record at least two fab_clk cycles before
it publishes the write pointer past the frame's last entry, so the reader
always sees the record first.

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
     - 16 records per port
     - 64 entries / 5 entries per 60-byte frame = 12.8 frames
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
register that must survive the reset, such as a queue pointer. The joint reset
of the fabric and core sides is formed in each of the two domains from its own
reset and a synchronized copy of the other side's raw reset.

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
   * - core_clk
     - fab_clk
     - queue read pointers, record FIFO read pointers
     - Gray code, two-flop synchronizer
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
