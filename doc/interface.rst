Ribwort-MPCP interface
======================

Ribwort-MPCP takes Ethernet frames for eight 10G-EPON ports from the traffic
manager, adds GATE and DISCOVERY MPCPDUs built from the DBA engine's grants,
frames and stamps them, and hands one 72-bit TDM word per core cycle to the
PCS. This note gives what is seen at the ports and the registers, fully enough
to write a testbench from. The block level is ``ribwort_mpcp``.

Conventions
-----------

- A transfer, sample or pulse happens at a rising edge of the named clock.
  "Cycle *c*" of a clock is the interval that starts at its rising edge *c*.
- Byte lane *i* of a bus is bits ``[8i+7:8i]``. Lane 0 is the first byte on the
  line and the first byte of a frame.
- Multi-byte fields inside frames are in network order (most significant byte
  first). Register fields are little-endian bit vectors.
- "Port *p*" is one of the eight PON ports, 0 to 7.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - 1.25 GHz line clock, from the PON SerDes PLL
   * - ``rst_core_n``
     - in
     - async
     - Core-side reset, active low
   * - ``pcs_tx_word[71:0]``
     - out
     - core_clk
     - TDM word to the PCS: data ``[63:0]``, one control bit per lane in ``[71:64]``
   * - ``pcs_slot_strobe``
     - in
     - core_clk
     - High in the cycle that carries port 0's word, once every 8 cycles
   * - ``pcs_codeword_flag``
     - in
     - core_clk
     - High in a port's slot when that slot starts a new RS(255,223) codeword
   * - ``fab_clk``
     - in
     -
     - 800 MHz fabric clock
   * - ``rst_fab_n``
     - in
     - async
     - Fabric-side reset, active low
   * - ``fab_tdata[127:0]``
     - in
     - fab_clk
     - AXI4-Stream data, 16 byte lanes
   * - ``fab_tkeep[15:0]``
     - in
     - fab_clk
     - Valid byte lanes
   * - ``fab_tlast``
     - in
     - fab_clk
     - Last beat of a frame
   * - ``fab_tdest[2:0]``
     - in
     - fab_clk
     - Port of the beat
   * - ``fab_tuser[63:0]``
     - in
     - fab_clk
     - LLID and PTP ingress time, valid on the first beat of a frame
   * - ``fab_tvalid``
     - in
     - fab_clk
     - Beat valid
   * - ``fab_tready``
     - out
     - fab_clk
     - Beat accepted when high with ``fab_tvalid``
   * - ``fab_credit[7:0]``
     - out
     - fab_clk
     - One pulse on bit *p* returns one queue entry of port *p*
   * - ``dba_grant_data[63:0]``
     - in
     - core_clk
     - Grant descriptor
   * - ``dba_grant_port[2:0]``
     - in
     - core_clk
     - Port of the descriptor
   * - ``dba_grant_valid``
     - in
     - core_clk
     - Descriptor valid
   * - ``dba_grant_ready[7:0]``
     - out
     - core_clk
     - Bit *p* high: a descriptor for port *p* is accepted
   * - ``tod_clk``
     - in
     -
     - 125 MHz clock of the SyncE-locked timing unit
   * - ``rst_tod_n``
     - in
     - async
     - Time-side reset, active low
   * - ``tod_time[79:0]``
     - in
     - tod_clk
     - Time of day: seconds in ``[79:32]``, nanoseconds in ``[31:0]``
   * - ``tod_pps``
     - in
     - tod_clk
     - Pulse per second
   * - ``apb_clk``
     - in
     -
     - 100 MHz control clock
   * - ``rst_apb_n``
     - in
     - async
     - Control-side reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_clk
     - APB4 control
   * - ``apb_paddr[11:0]``
     - in
     - apb_clk
     - Byte address; bits ``[1:0]`` are ignored
   * - ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - apb_clk
     - Write data and byte strobes
   * - ``apb_pprot[2:0]``
     - in
     - apb_clk
     - Ignored
   * - ``apb_prdata[31:0]``
     - out
     - apb_clk
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - Access complete, and completed with an error
   * - ``scan_clk``
     - in
     -
     - Test clock, shift mode only
   * - ``test_mode``
     - in
     - static
     - 1 selects ``scan_clk`` on every clock tree
   * - ``scan_en``
     - in
     - scan_clk
     - Shift enable; also the test enable of every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - Scan chain inputs and outputs

In functional operation ``test_mode`` and ``scan_en`` are 0. Every output is
driven straight from a register.

Resets
------

Each reset is asserted and released by the outside at any time. Inside the
block both edges are taken through a two-flop synchronizer of plain flops, so
a reset acts 2 to 3 cycles of its own clock after its pin changes, and every
register of the domain sees the same edge. A reset must be held low for at
least 8 cycles of its own clock. A joint reset of the fabric and core sides
needs both ``rst_fab_n`` and ``rst_core_n`` low together for at least 40 ns.

No port accepts a transfer while the logic behind it is in reset:
``fab_tready`` is low during a fabric reset, ``dba_grant_ready`` during a core
reset, and an APB access needs the control side out of reset (and the core
side too, for every register but ``ID``).

.. list-table:: What a reset of one side alone does
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Reset
     - Fabric side
     - Core side and east port
     - Time side
     - Control side
   * - ``rst_fab_n``
     - ``fab_tready`` and ``fab_credit`` low. Queue write pointers and
       frame-end records are kept. Each frame that was being received is
       ended as aborted when the reset acts, and each port's next beat after
       the reset starts a new frame. ``fab_tready`` rises 9 to 11 ns after
       ``rst_fab_n`` rises after a fabric reset alone, and 14 to 20 ns after
       the later of ``rst_fab_n`` and ``rst_core_n`` rises after a joint
       reset. Then one credit is returned for each free entry of each port.
     - Carries on. A frame ended as aborted is dropped if it has not started
       on the line, else it ends with /E/. Either way it counts in
       ``DROP_COUNT``. A frame on the line that runs out of entries after the
       reset acts ends as aborted, not as an underrun.
     - No effect.
     - No effect.
   * - ``rst_core_n``
     - Carries on while it has credits. Credits flow again as entries are read
       or dropped.
     - East output idle, ``dba_grant_ready`` low. Grant rings, the stamp log,
       the MPCP time, the ToD copy, every register in the core side and the
       TDM and codeword alignment are cleared. Queue read pointers and in-frame
       state are kept. After it, each port drops the frame it was sending,
       and the next frame of its queue if the core side had read that
       frame's header ahead (see Credits), a disabled port too. Each counts
       in ``DROP_COUNT``, so at most two frames a port at each reset.
     - No effect.
     - An access completes with ``apb_pslverr`` and has no effect.
   * - ``rst_tod_n``
     - No effect.
     - The ToD copy becomes invalid until the first sample after the reset.
       PTP event frames leave uncorrected meanwhile, logged and counted.
     - Sampling stops.
     - No effect.
   * - ``rst_apb_n``
     - No effect.
     - No effect. No register write is lost, repeated or invented: an access
       that had not reached the core side is dropped. A ``LOG_HEAD_LO`` read
       abandoned after it reached the core side still takes its entry from
       the log.
     - No effect.
     - Access in progress is abandoned; ``apb_pready`` low.

After every fabric reset, joint or alone, the source must abandon each frame
that it was sending and send a first beat next on every port. It needs no
credit for the beats that it abandons.

Queue pointers, frame-end records and the credit counts are cleared only by a
joint reset. The core side decides whether a fabric reset is joint, and both
sides then clear or neither does. The reset is joint when the core side is in
reset while the fabric side's request reaches it, or enters reset before it
has answered that request. ``rst_fab_n`` and ``rst_core_n`` low together for
at least 40 ns, as at power-up, always give a joint reset. A shorter overlap
can be taken either way. After a joint reset every queue is empty, and each
port gets 64 credits.

East interface
--------------

``pcs_tx_word`` carries one 64-bit word with eight control bits in every core
cycle. Lane *i* is data ``[8i+7:8i]`` with its control bit ``[64+i]`` (1 for a
control character). The characters used are:

.. list-table::
   :header-rows: 1

   * - Character
     - Code
     - Use
   * - /I/
     - 0x07, control
     - Idle
   * - /S/
     - 0xFB, control
     - Start, always in lane 0
   * - /T/
     - 0xFD, control
     - Terminate, in the lane after the last FCS byte
   * - /E/
     - 0xFE, control
     - Error

Slots
~~~~~

The PCS asserts ``pcs_slot_strobe`` in the cycle in which ``pcs_tx_word``
carries port 0's word. The word of the following cycles belongs to ports 1, 2
and so on, so the word of cycle *c* belongs to port ``(c - s) mod 8``, where *s*
is a strobe cycle. The block aligns its TDM count to the first strobe after a
core reset, and sends only idle words until then. It reads no queue or grant
ring before that strobe, and so drops no frame. A later strobe that
disagrees with the count realigns it and increments
``STROBE_REALIGN_COUNT``. With *s* the cycle of that strobe, the words of
cycles *s* to *s* + 7 still follow the old count, those of cycles *s* + 8 to
*s* + 15 are idle, and from cycle *s* + 16 on the words follow the new count.
No queue or grant ring is read for cycles *s* + 8 to *s* + 15. Port 0's
codeword position steps in cycle *s*, and every port's position follows the
new count from then on, so a word of cycles *s* + 1 to *s* + 7 can fall in a
slot that the new count makes a parity slot.
Every frame or MPCPDU in progress then ends with an /E/ word in its port's
first data slot from cycle *s* + 16 on, and the rest of a cut frame's entries
are dropped. A cut MPCPDU or PTP event frame still writes its log entry. A cut
PTP event frame is logged, and counted in ``PTP_UNCORRECTED_COUNT``, as it
would have been had it left whole. The descriptor of a cut MPCPDU is not
sent again. The cut itself counts in no counter but
``STROBE_REALIGN_COUNT``. A missing strobe is not an error.

Each port's slots are grouped in codewords of 31. The first 27 slots carry the
port's MAC stream, the last 4 are parity slots. The PCS asserts
``pcs_codeword_flag`` in the slot that is the first of a new codeword. The
block keeps a per-port codeword position aligned to the flag. Until a port has
seen its first flag after a core reset it sends only idle words. That first
flag aligns the port without counting in ``CW_REALIGN_COUNT``. A flag in the
cycle of the first strobe after a core reset is not seen. A later flag in a
slot whose position is not 0 realigns the position and increments
``CW_REALIGN_COUNT``; a missing flag is not an error. A realignment affects the
port's next slot onwards.

In a parity slot the block sends an idle word, which the PCS replaces with
parity. Parity slots are not part of the MAC stream: gaps, latencies and
throughput below count data slots only, unless they say otherwise.

Framing
~~~~~~~

A port's MAC stream carries frames and MPCPDUs, each as:

1. The preamble word: /S/, 0x55, 0xD5, 0x55, 0x55, LLID[15:8], LLID[7:0] and
   CRC-8, in lanes 0 to 7.
2. The frame's bytes, from the destination address to the last FCS byte, in
   lane order, eight to a word.
3. /T/ in the lane after the last FCS byte, and /I/ in the rest of that word. If
   the last FCS byte is in lane 7, /T/ is in lane 0 of the next data slot.

The CRC-8 covers lanes 2 to 6 of the preamble word. With the register *r* set
to 0, each byte is taken lane 2 first, and within a byte bit 0 first. For each
bit *b*: ``f = r[7] ^ b``, ``r = (r << 1) & 0xFF``, and if ``f`` then
``r ^= 0x07``. Lane 7 holds *r* with its bits reversed (lane bit *i* is
``r[7-i]``).

The FCS is the Ethernet CRC-32 (reflected polynomial 0xEDB88320, start
0xFFFFFFFF, final inversion) over the frame from the destination address to
the last data byte, sent least significant byte first. It is computed over the
bytes as sent, after stamping.

A frame starts in lane 0 of a data slot. At least 12 /I/ characters of data
slots separate the /T/ (or the /E/ word) of one frame from the /S/ of the
next. With starts in lane 0 a frame of *n* bytes (preamble included) takes
``8 * ceil((n + 13) / 8)`` bytes of data slots when the next frame is ready.

A port ends a frame with a word of /E/ in all eight lanes when a data entry it
needs has not arrived (an underrun) or when the frame was aborted on the
fabric side after it started. Such a frame has no FCS or /T/, and the receiver
discards it. Underruns count in ``UNDERRUN_COUNT``, aborted frames in
``DROP_COUNT``. A frame counts in one counter only, that of whatever ended it
first on the line, so a frame that underran and was then aborted counts as an
underrun. A dropped frame, or the rest of a frame ended with /E/, is discarded
at one entry per slot of its port, and the port's next frame waits that long.

Merge order
~~~~~~~~~~~

At each frame boundary of an enabled port the block sends, in this order of
preference:

1. an MPCPDU, if the port's grant ring holds a descriptor;
2. the frame at the head of the port's queue, if it may start;
3. idle.

A frame may start once its header and 32 data entries, or its whole frame, are
queued, and (for a PTP event frame) a stamp context of the port is free. An
entry is queued once it is written, a few fab_clk cycles after its beat
transfers. A frame's last entry is queued two fab_clk cycles after its
frame-end record. A
port's frames leave in the order they arrived, and so do its MPCPDUs. A frame
that has started is never interleaved with another on its port.

A port that is disabled in ``PORT_ENABLE`` finishes the frame or MPCPDU in
progress and then sends idle words. Its queue keeps its frames (they hold the
fabric's credits), but for those that a core reset drops (see Resets). Its
grant ring is emptied without counting, and descriptors that arrive for it
are accepted, discarded and counted in ``GRANT_DISCARD_COUNT``.

Latency and stamps
~~~~~~~~~~~~~~~~~~

The block takes each port's merge decision 6 core cycles before the slot that
will carry the preamble word. That word is on ``pcs_tx_word`` exactly 6 cycles
after the decision, for every port and every frame, whatever parity slots
follow. Stamps refer to the cycle in which the preamble word is on
``pcs_tx_word``, the *departure cycle*.

- An MPCPDU's timestamp is the MPCP time in its departure cycle, exactly.
- A PTP event frame's correctionField is increased by its residence time plus
  the port's ``ASYMMETRY`` value. The residence time is the departure time,
  which is the ToD at the rising core_clk edge that starts the departure cycle,
  less the frame's ingress time from ``fab_tuser``. The added value is within
  800 ps of that exact sum.

PTP event frames
~~~~~~~~~~~~~~~~

A frame is a PTP event frame when bytes 12 and 13 are 0x88F7 and the low
nibble of byte 14 (messageType) is below 8, or when bytes 12 and 13 are 0x8100,
bytes 16 and 17 are 0x88F7 and the low nibble of byte 18 is below 8. Its
correctionField is the signed 64-bit field at bytes 22 to 29 (26 to 33 with the
VLAN tag), in units of 2^-16 ns.

The residence time is ``(s_d - s_i) * 10^9 + (n_d - n_i)`` ns, where ``s`` are
the low 16 bits of the seconds (taken modulo 2^16) and ``n`` the nanoseconds of
departure (*d*) and ingress (*i*), plus the departure time's fraction of a
nanosecond. The correction added is ``round(residence * 2^16) + ASYMMETRY[p]``,
to 64 bits. The frame leaves with its correctionField unchanged, logged as
uncorrected and counted in ``PTP_UNCORRECTED_COUNT``, when the ToD copy is not
valid, or when ``s_d - s_i`` modulo 2^16 is neither 0 nor 1.

Each port has ``STAMP_CONTEXTS`` stamp contexts (a parameter, 2 in this
design). One is taken when a PTP event frame is found at the head of the queue,
and freed once the frame has left and its log entry is written or dropped. With
none free, the port holds the frame and everything behind it. MPCPDUs need no
context.

MPCPDUs
~~~~~~~

An MPCPDU is a 64-byte frame (60 bytes and the FCS), 72 bytes with its
preamble. Its preamble carries the descriptor's LLID. A descriptor with LLID
0x7FFE (broadcast) gives a DISCOVERY GATE, any other a GATE. A frame from the
fabric that is itself an MPCPDU leaves as it came, with no timestamp and no
log entry.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - GATE
     - DISCOVERY GATE
   * - 0 to 5
     - Destination
     - 01-80-C2-00-00-01
     - 01-80-C2-00-00-01
   * - 6 to 11
     - Source
     - ``OLT_MAC``
     - ``OLT_MAC``
   * - 12 to 13
     - Type
     - 0x8808
     - 0x8808
   * - 14 to 15
     - Opcode
     - 0x0002
     - 0x0002
   * - 16 to 19
     - Timestamp
     - MPCP time at departure
     - MPCP time at departure
   * - 20
     - Flags
     - 0x01, or 0x11 when the port's ``FORCE_REPORT`` bit is set
     - 0x09
   * - 21 to 24
     - Grant start time
     - descriptor ``[47:16]``
     - descriptor ``[47:16]``
   * - 25 to 26
     - Grant length
     - descriptor ``[63:48]``
     - descriptor ``[63:48]``
   * - 27 to 28
     - Sync time
     - 0
     - ``SYNC_TIME``
   * - 29 to 30
     - Discovery information
     - 0
     - ``DISCOVERY_INFO``
   * - 31 to 59
     - Pad
     - 0
     - 0
   * - 60 to 63
     - FCS
     -
     -

Register fields are read when the word that holds them is formed. A write to
``OLT_MAC_*``, ``SYNC_TIME``, ``DISCOVERY_INFO`` or ``FORCE_REPORT`` while
MPCPDUs leave can give one MPCPDU a mix of old and new values, so software
changes them with the ports that use them disabled.

Fabric interface
----------------

A beat transfers when ``fab_tvalid`` and ``fab_tready`` are high at a fab_clk
edge. ``fab_tready`` is a register output. It is low during a fabric reset and
for one cycle after each transferred first beat of a frame, while the header
entry is written. The source follows AXI4-Stream rules: it holds a beat until
it transfers.

The source sends a frame of 60 to 1518 bytes, from the destination address
to the last data byte, and the block adds the FCS. It is 4 to 95 beats on one
``fab_tdest``. Every beat but the last has ``fab_tkeep`` all ones; the last has
1 to 16 ones from lane 0 up. On the first beat ``fab_tuser[15:0]`` is the
LLID, ``fab_tuser[47:16]`` the ingress nanoseconds and ``fab_tuser[63:48]``
the low 16 bits of the ingress seconds, in the ToD's time scale. Beats of
different ports may interleave in any order.

Credits
~~~~~~~

Each port has 64 queue entries of 16 bytes. A frame of *b* beats takes *b* + 1
entries (a header entry and one per beat), so a 1518-byte frame takes 96 and
passes through the queue cut-through. A frame ended as aborted takes one
entry more, an end entry without data, for which the source spends no
credit. The block places it in a free entry whose credit it has not yet
returned, and that credit returns when the core side drops the frame. The
source spends one credit per entry:
two on a frame's first beat, one on each later beat. It must not send a beat
without the credits for it. The block takes a beat whenever its queue has room
for it, whatever the source's count. A first beat without room is dropped with
the rest of its frame, up to and including ``fab_tlast``, and is not counted.
A later beat without room is dropped with the rest of its frame up to
``fab_tlast``, and the frame is ended as aborted.

A high cycle of ``fab_credit[p]`` returns one entry of port *p*. Entries
return as the core side reads or drops them, at most one per port per cycle,
some cycles after the read. The core side reads ahead of the line up to the
head frame's header and four data entries, on a disabled port too. The
traffic manager clears its own count when ``rst_fab_n`` is asserted. After
each fabric reset (joint or alone) the block returns one credit per free entry
of each port, one per cycle, so that the source's count equals the free
entries. Beats dropped on the fabric side
return their credits at once.

Grant interface
---------------

A descriptor transfers when ``dba_grant_valid`` and
``dba_grant_ready[dba_grant_port]`` are high at a core_clk edge. Its fields are
the LLID in ``[15:0]``, the grant start time in ``[47:16]`` (MPCP time units)
and the grant length in ``[63:48]``.

Each port has a ring of 32 descriptors in the grant memory. A port holds up to
33 descriptors, its ring of 32 and one that the MPCPDU builder has read.
Descriptors enter a shared two-entry buffer, which writes one into the memory
in every cycle in which the MPCPDU builder does not read it.
``dba_grant_ready[p]`` is a register output. It is high while the core side is
out of reset, port *p*'s ring has room for one more descriptor (counting those
accepted but not yet written), and the buffer has room. A full ring therefore
holds back only its own port. Since the inputs are registered before the block
sees them, a ring with room for exactly one more shows its ready in every other
cycle. The buffer holds back every port only while reads take the memory, at
most one cycle for each descriptor read. So the number of cycles in which a
port with room for two or more sees its ready low never exceeds the number of
descriptors read so far plus two. Descriptors of one port leave as MPCPDUs in
the order they were accepted. Descriptors for a disabled port are accepted and
discarded.

Time
----

``tod_time`` gives the ToD at each tod_clk edge: the value sampled at edge *e*
is the time of edge *e*. Between edges the ToD advances with real time. The
block samples it continuously and keeps a copy on core_clk that advances by
0.8 ns per core cycle and is realigned from each sample. The copy is valid from
the first sample after a reset of the time or core side. ``STATUS.TOD_VALID``
shows it. No sample is taken while tod_clk is stopped, so after a reset the
copy stays invalid until the clock runs again. A sample taken just before the
clock stopped can then realign the copy once, which leaves it behind by the
length of the stop until the next sample. A rising edge of ``tod_pps``
increments ``PPS_COUNT`` 10 to 70 ns after it. Rising edges at least 7 tod_clk cycles apart are each counted, and
closer ones can be counted as one. An edge during a core reset is counted once
the reset ends, except one in the first 3 tod_clk cycles after the reset acts,
which can be lost. An edge just before the reset acts is cleared with the
count.

The MPCP time is a 32-bit count of 16 ns units. It is 0 after a core reset,
advances every 20 core cycles, and is loaded by a write of ``MPCP_TIME``; it
then advances 20 cycles after the load. The cycle in which a write takes effect
is not fixed, but all stamps follow the count as it then runs.

Registers
---------

All registers are 32 bits. Reads of bits that a register does not hold return
0. A write honors ``apb_pstrb``. A write to a read-only register is ignored and
completes without error. An address not listed completes with
``apb_pslverr``, with no effect and ``apb_prdata`` 0.

Every register but ``ID`` lives on the core side: an access waits (``apb_pready``
low) until the core side has done it, which takes under 20 apb_clk cycles. An
access while the core side is in reset completes with ``apb_pslverr`` and no
effect. Core-side registers return to their reset values with ``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 10 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D504350
     - Block identifier
   * - 0x004
     - ``PORT_ENABLE``
     - RW
     - 0
     - ``[7:0]`` port *p* sends frames and MPCPDUs
   * - 0x008
     - ``FORCE_REPORT``
     - RW
     - 0
     - ``[7:0]`` force-report flag of port *p*'s GATEs
   * - 0x00C
     - ``OLT_MAC_LO``
     - RW
     - 0
     - Source address bytes 2 to 5 (byte 2 in ``[31:24]``)
   * - 0x010
     - ``OLT_MAC_HI``
     - RW
     - 0
     - ``[15:0]`` source address bytes 0 and 1 (byte 0 in ``[15:8]``)
   * - 0x014
     - ``SYNC_TIME``
     - RW
     - 0
     - ``[15:0]`` DISCOVERY GATE sync time
   * - 0x018
     - ``DISCOVERY_INFO``
     - RW
     - 0
     - ``[15:0]`` DISCOVERY GATE discovery information
   * - 0x01C
     - ``MPCP_TIME``
     - RW
     - 0
     - Write loads the MPCP time; read returns it. Bytes that a write leaves
       out come from the count of up to two cycles before the load, so the
       time can lose one step. Write it whole
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` ToD copy valid, ``[1]`` TDM aligned, ``[15:8]`` port *p*
       codeword aligned
   * - 0x040 + 4 *p*
     - ``ASYMMETRY[p]``
     - RW
     - 0
     - Signed correction of port *p*, in 2^-16 ns
   * - 0x080
     - ``CW_REALIGN_COUNT``
     - RO
     - 0
     - ``[15:0]`` codeword flags that realigned a port
   * - 0x084
     - ``STROBE_REALIGN_COUNT``
     - RO
     - 0
     - ``[15:0]`` slot strobes that realigned the TDM count
   * - 0x088
     - ``UNDERRUN_COUNT``
     - RO
     - 0
     - ``[15:0]`` frames ended by an underrun
   * - 0x08C
     - ``DROP_COUNT``
     - RO
     - 0
     - ``[15:0]`` frames dropped or ended after an abort or a core reset
   * - 0x090
     - ``GRANT_DISCARD_COUNT``
     - RO
     - 0
     - ``[15:0]`` descriptors that arrived for a disabled port
   * - 0x094
     - ``LOG_OVERFLOW_COUNT``
     - RO
     - 0
     - ``[15:0]`` stamps not logged because the log was full
   * - 0x098
     - ``PTP_UNCORRECTED_COUNT``
     - RO
     - 0
     - ``[15:0]`` PTP event frames that left uncorrected
   * - 0x09C
     - ``PPS_COUNT``
     - RO
     - 0
     - ``[15:0]`` rising edges of ``tod_pps``
   * - 0x100
     - ``LOG_HEAD_LO``
     - RO
     - 0
     - Read: bits ``[31:0]`` of the oldest log entry, which leaves the log.
       Bits ``[8:5]`` hold the fields that release 1.1 adds (see Stamp log)
       and read 0 in release 1.0
   * - 0x104
     - ``LOG_HEAD_HI``
     - RO
     - 0
     - Bits ``[63:32]`` of the entry taken by the last ``LOG_HEAD_LO`` read
   * - 0x108
     - ``LOG_COUNT``
     - RO
     - 0
     - ``[8:0]`` entries in the log, 0 to 256

Counters count core-side events, at most one per cycle, and wrap from 0xFFFF
to 0. Reading does not clear them.

APB access
~~~~~~~~~~

Releases up to 2.0 never read ``apb_penable``. They start an access at the
first rising edge of apb_clk with ``apb_psel`` high and the slave idle, which
is the edge that ends the setup phase. Releases 2.1 and 3.1 start it at the
first edge with both ``apb_psel`` and ``apb_penable`` high and the slave idle,
which is the first edge of the access phase. In releases 2.1 and 3.1 a setup
phase alone has no effect, whether it is held or dropped, and neither has
``apb_penable`` with ``apb_psel`` low (a transfer to another slave).

The table gives the wait states of each case, that is the access-phase edges
at which ``apb_pready`` is sampled low, with apb_clk at 100 MHz and core_clk at
1.25 GHz. The access completes at the next edge. A core reset is counted as
beginning or ending at the first apb_clk edge at which the control side sees
the change, 2 to 3 cycles after the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 2.0
     - Releases 2.1 and 3.1
   * - Single access to a core-side register
     - 3
     - 4
   * - Access to an address not listed
     - 3, with ``apb_pslverr``
     - 4, with ``apb_pslverr``
   * - ``ID`` read or write
     - 0
     - 1
   * - Core-side access just after another, ``apb_psel`` held high between
       them
     - 4, since the slave waits for the first access's acknowledge to fall
     - 4
   * - Core reset that ends between the setup and access phases
     - 0, with ``apb_pslverr`` and no effect
     - 4, carried out
   * - Core reset that begins between the setup and access phases
     - 3, with ``apb_pslverr``
     - 1, with ``apb_pslverr``

An access whose setup phase ends while the control side is still in reset,
and whose access phase starts at the first edge out of it, starts at that edge
in every release. It then has release 2.1's wait states in release 2.0 too.

The core side writes an access's answer a core cycle before it raises its
acknowledge, and keeps both until the control side drops its request. A core
reset clears neither, so a read that the core side has answered returns the
register's value. A core reset that acts on the core side before the control
side has the answer to an access, and ends before the control side sees it,
still fails the access. The core side answers again with an error when it
leaves reset, so the access completes with ``apb_pslverr`` and the core-side
registers hold their reset values. In releases 2.1 and 3.1 the shortest such
reset, acting just after the
core side has carried the access out and ending in the last core cycle before
an apb_clk edge, gives 5 wait states.

The bench checks every row for releases 2.1 and 3.1 in the run
``test=reset_core`` with ``+apb_phase``, which fails on release 2.0. Its checks ``SYNC_TIME
write`` and ``SYNC_TIME read`` cover the single access, ``ID read`` the
identifier, the three ``back-to-back`` checks the held ``apb_psel``, and the
checks of a write across a core reset's end and start the last two rows. The
same run also holds a setup phase for five cycles, drops one without an access
phase, drives ``apb_penable`` without ``apb_psel``, and starts accesses in the
first cycle after a control-side and a core reset. Its check ``SYNC_TIME write
inside a core reset unseen by the control side`` gives such an unseen reset the
shortest length allowed.

Stamp log
~~~~~~~~~

Every MPCPDU built from a descriptor and every PTP event frame that leaves
writes one 64-bit entry.
Release 1.1 adds the messageType of a PTP entry and the kind of GATE of an
MPCPDU entry, in bits that release 1.0 writes as 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Release 1.0
     - Release 1.1
   * - ``[2:0]``
     - Port
     - Port
   * - ``[3]``
     - 1 for a PTP event frame, 0 for an MPCPDU
     - 1 for a PTP event frame, 0 for an MPCPDU
   * - ``[4]``
     - PTP frame left uncorrected
     - PTP frame left uncorrected
   * - ``[7:5]``
     - 0
     - PTP: the frame's messageType, the low nibble of byte 14, or of byte 18
       with the VLAN tag (below 8 for an event frame), also when the frame
       leaves uncorrected. MPCPDU: 0
   * - ``[8]``
     - 0
     - 1 for a DISCOVERY GATE, 0 for a GATE and for every PTP entry
   * - ``[15:9]``
     - 0
     - 0
   * - ``[31:16]``
     - Port's stamp sequence number
     - Port's stamp sequence number
   * - ``[63:32]``
     - MPCPDU: its timestamp. PTP: bits ``[31:0]`` of the correction added
       (0 if uncorrected)
     - As release 1.0

The log's order, its overflow rule and the timing at every port are the same
in both releases.

Each port numbers its stamped frames from 0 after a core reset, in departure
order, wrapping at 2^16. The log holds 256 entries. When it is full a new
entry is dropped, its sequence number is still used, and
``LOG_OVERFLOW_COUNT`` increments. Entries of one port are logged in their
departure order; the order among ports is free. A ``LOG_HEAD_LO`` read of an
empty log returns 0 and sets ``LOG_HEAD_HI`` to 0. Port 0's first GATE entry
after a core reset also reads 0 in ``LOG_HEAD_LO``, so software reads
``LOG_COUNT`` first.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Queue write and read of one port in the same cycle
     - Independent: the writer publishes an entry only after writing it, and
       the reader reads only published entries.
   * - Frame end and cut-through
     - A frame's last data entry, or an aborted frame's end entry, is
       published only after its frame-end record, so the reader never passes
       the end of a frame.
   * - Grant ring write and read of one port
     - Reads go first at the grant memory; a descriptor waits in the input
       buffer. ``dba_grant_ready`` counts it, so it is never lost.
   * - Stamp-log write and ``LOG_HEAD_LO`` read
     - The read goes first; the write waits. An entry written in the cycle of
       a read is counted by the next ``LOG_COUNT`` read.
   * - APB write and the core's use of a register
     - The core uses the old value up to the cycle of the write and the new one
       after it. Each multi-field register is written whole in one cycle.
   * - ``MPCP_TIME`` write and a departure in the same cycle
     - Order free: the stamp is the old or the new count.
   * - Counter event and APB read in the same cycle
     - Order free: the read returns the value before or after the event.
   * - Counter at 0xFFFF and an event
     - It becomes 0.
   * - Two ports' stamps and a log read together
     - The read first, then the ports in any order.
