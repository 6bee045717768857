Verification
============

The testbench ``ribwort_mpcp_tb`` drives ``ribwort_mpcp`` at its ports only
and judges every output against a reference model written from the interface
note (Ribwort-MPCP interface). It never looks inside the block, so the same
runs serve the RTL, the synthesized netlist and the routed netlist. It builds
with Verilator (``--binary --timing``) and keeps to constructs that a
four-state simulator also runs.

A run is chosen with ``+test=NAME``. ``+period_ns`` sets the core_clk period
(0.8 ns), and ``+seed``, ``+codewords``, ``+watchdog_ns`` and ``+scan`` are
optional. A run ends with the line ``BENCH PASS`` only when every check
passed. A failed check prints ``BENCH FAIL`` with the time, the port, and what
was expected and seen, and the run ends with a count of failures by kind.

Stimulus
--------

- The traffic manager runs on fab_clk. It counts the credits that
  ``fab_credit`` returns, clears its count while ``rst_fab_n`` is low, spends
  two credits on a first beat and one on each later beat, and interleaves the
  ports beat by beat among those with credit. It holds each beat until it
  transfers. Frames carry random LLIDs, and the ingress time in ``fab_tuser``
  is taken from the same time scale as the ToD source. Runs keep its queues
  topped up with filler frames, and when a run stops its sources the filler
  frames not yet begun are withdrawn. In release 3.1's bench it abandons
  every frame that a fabric reset interrupts and sends a first beat next on
  every port. Release 2.1's bench sends the rest of such a frame.
- The DBA engine offers descriptors one per cycle to ports whose
  ``dba_grant_ready`` bit is high, and in some runs also to ports that are not
  ready, which must not take them.
- The PCS model raises ``pcs_slot_strobe`` every 8 cycles and
  ``pcs_codeword_flag`` in the first slot of each port's codeword of 31, each
  port at its own random phase. Runs can add flags that disagree, or move the
  strobe.
- The ToD source drives ``tod_time`` with the true time of each tod_clk edge,
  so that the value sampled at an edge is the time of that edge. The second
  boundary falls on an edge, as it does for a timing unit locked to 125 MHz,
  and ``tod_pps`` is high at that edge, whose ``tod_time`` is a whole second.
  Every run starts 20 to 60 us before a second boundary whose low 16 bits of
  seconds wrap from 0xFFFF to 0 (16 to 20 us in the ``ptp`` run and 3.8 to
  4.0 us in ``reset_tod_apb``).
- The APB master makes APB4 accesses with random ``apb_pprot`` and checks that
  each completes within 20 apb_clk cycles. Accesses queued together run back
  to back, each set up in the cycle after the last one completes.

Checks made in every run
------------------------

The PCS model reads every word of every port. Before alignment, in parity
slots, and during a core reset every word must be idle. In data slots it
rebuilds each port's stream and checks the preamble and its CRC-8, the start
in lane 0, at least 12 idle characters between frames, the /T/ placement, the
FCS over the bytes as sent, and every byte against the frame the fabric sent
or the MPCPDU the model builds. Frames of a port must leave in the order they
arrived and MPCPDUs in the order their descriptors were accepted. Any
interleaving of the two is accepted, but a frame may not leave while a
descriptor accepted at least 64 cycles before its merge decision is still
waiting. No frame may be decided before the fabric has sent its first 32
beats, or all of them for a shorter frame, and a frame aborted before its
32nd beat must not reach the line at all. Where a run asks for it, a port
that has a frame ready (its header and 32 data beats, or all of it,
transferred 80 ns before the decision) or a waiting descriptor may not leave
a data slot idle beyond the gap rule.

MPCPDU timestamps must equal the MPCP time of the departure cycle exactly.
The bench does not assume the cycle in which the count starts after a reset
or a load. It keeps the range of start cycles that agrees with every stamp so
far and narrows it with each one, so after a few stamps from different
departure cycles each later stamp is checked to the cycle.

A PTP event frame's correctionField must grow by the residence time plus the
port's ``ASYMMETRY``, within 800 ps of the exact value computed from the true
ToD at the departure edge. Frames that the rules send uncorrected must leave
unchanged. Every stamped departure creates an expected stamp log entry, and
each entry read through ``LOG_HEAD_LO`` and ``LOG_HEAD_HI`` must match the
next expected entry of its port.

The bench also samples ``tod_pps`` and ``tod_time`` at each rising tod_clk
edge, as the block does. At the edge where ``tod_pps`` rises, ``tod_time``
must be a whole second. Every corrected frame that ends after that edge is
checked a second time, against the ToD counted from the edge alone (its
second plus 8 ns per tod_clk edge), within the same 800 ps. The two checks
agree while the source gives each edge its own time. A source or a block
that takes the value sampled at edge *e* for the time of edge *e* - 1 or
*e* + 1 is 8 ns off the time counted from ``tod_pps``, so a run that crosses
the boundary with event frames fails.

A port whose ring has room for two or more descriptors may see its
``dba_grant_ready`` low in no more cycles than the descriptors read so far,
plus two. The bench takes as possibly read every descriptor accepted for an
enabled port, less those beyond two that each port still owes.

At the end of every run the sources stop, every frame and MPCPDU must have
left, the traffic manager must hold 64 credits per port, the log is drained,
and every counter must equal the bench's own count.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 36 36 14

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Untagged frames of 1514 bytes from the destination address to the
       last data byte on all eight ports, with one GATE per port every 16
       frames.
     - ``FIGURE frame_gbps`` over 115 codewords of every port once all ports
       send, which fails below 68.6 Gb/s. No data slot is left idle beyond the
       gap rule.
     - R-2, R-8
   * - ``small``
     - 60-byte frames on all ports.
     - ``FIGURE small_frame_gbps`` over 22 codewords, two repeats of the
       11-codeword pattern of 60-byte frames and parity slots, against its
       ideal of 57.0 Gb/s, with the workload's margin.
     - R-8
   * - ``lengths``
     - One frame of every length from 60 to 1518 bytes from the fabric, which
       gives every ``fab_tkeep`` pattern of a last beat, and some GATEs.
     - Bytes and FCS of every frame, and the gap rule.
     - R-1
   * - ``ptp``
     - Event and general PTP frames, tagged and untagged, and other frames.
       Some sources pause after the first beats. Some ingress times are two
       seconds old, one second ahead or just under one second old. Each port
       has a random asymmetry, and the ToD keeps a constant phase.
     - Corrections within 800 ps, including at least six whose
       correctionField follows a parity slot. Uncorrected frames leave
       unchanged and are counted. Event frames on every port then run across
       the second boundary until 24 corrections, two of them within 200 ns of
       the edge where ``tod_pps`` rises, are also checked against the time
       counted from that edge.
     - R-7, R-10, R-18
   * - ``tod_sweep``
     - Back-to-back event frames with tod_clk at 8.004 ns, which moves its
       phase through a full core period every 1.6 us.
     - Corrections within 800 ps in every eighth of the core period.
     - R-10
   * - ``reset_fab``
     - ``rst_fab_n`` alone at beat 40 of a 95-beat frame on a backlogged
       port, and again later. Then, on port 5 while the others send, a
       95-beat frame whose source stops after exactly 40 beats until the
       reset has begun, once already on the line and once queued behind a
       1514-byte frame, with two frames behind it. Then on every port a frame
       cut after its first one or two beats, whose header the core side has
       fetched, while the port sends MPCPDUs. APB reads the log all along.
     - The frame cut at beat 40 ends with /E/ or is absent, and with /E/ when
       it was on the line. A frame cut before its 32nd beat is absent. Each
       counts in ``DROP_COUNT``. The two frames behind each directed cut must
       leave whole, byte for byte with a good FCS, and later frames are whole
       and the credits balance.
     - R-3, R-4, R-5, R-17
   * - ``reset_core``
     - First 26 core resets of minimum length, each released 0.4 ns later
       against the request of an APB read of a core-side register, with
       codeword flags stopped. Then ``rst_core_n`` alone in mid-traffic, with
       APB reads during it and a descriptor and an APB access in the first
       cycle after it, and again among 1514-byte frames half a round of
       slots later in phase. Then, on port 6 while the others send,
       ``rst_core_n`` alone with a 95-beat frame at exactly beat 40, once on
       the line and once queued behind a 1514-byte frame, with two frames
       behind it.
     - Each read across a short reset ends within 20 cycles with the reset
       value or ``apb_pslverr``. Idle east output and low ready during the
       reset. The register read ends with ``apb_pslverr`` while ``ID`` still
       reads. Registers return to their reset values, dropped frames are
       counted, the MPCP time restarts at 0 and the credits balance. The two
       frames behind each directed cut must leave whole, byte for byte with a
       good FCS.
     - R-3, R-4, R-5, R-17
   * - ``reset_tod_apb``
     - ``rst_tod_n`` alone with event frames flowing, released 3.5 tod_clk
       cycles before a second boundary, so that the first sample after it is
       the last edge of the second. ``rst_apb_n`` alone in the middle of an
       ``ASYMMETRY`` write and of an ``MPCP_TIME`` write, then an APB write in
       the first cycle after it.
     - Event frames leave uncorrected, logged and counted while the ToD copy
       is invalid, and are corrected again after, from a copy that starts in
       the next second. ``tod_pps`` at that boundary counts in
       ``PPS_COUNT``. Each interrupted write takes effect once or not at all,
       and every other register keeps its value.
     - R-5
   * - ``grants``
     - A burst of one descriptor per cycle that fills one ring while the
       others take descriptors. Descriptors to a disabled port, a port
       disabled in mid-frame, new MPCPDU fields and an ``MPCP_TIME`` load.
       APB reads the log all along.
     - No grant is lost or reordered and a full ring holds back only its own
       port. GATE and DISCOVERY GATE are checked field by field, and
       ``GRANT_DISCARD_COUNT`` exactly.
     - R-6, R-12, R-15
   * - ``errors``
     - A started frame whose source starves. Codeword flags that disagree in
       back-to-back slots of one port and in adjacent cycles of two ports. A
       beat sent without credit into a disabled port's full queue, inside a
       frame and as a frame's first beat. A slot strobe that moves on an
       idle line, and one that moves by five cycles while every port is in
       the middle of a 1514-byte frame, with two frames queued behind each.
       Then on every port at once a 1514-byte frame whose source pauses
       before its 32nd beat, and one that starves after 40 beats.
     - /E/ and ``UNDERRUN_COUNT``, ``CW_REALIGN_COUNT`` exactly and
       ``STROBE_REALIGN_COUNT``. Each beat without credit returns its
       credits at once and its frame is dropped, and the frame cut inside
       counts in ``DROP_COUNT``. After the strobe moves in mid-frame every
       frame in progress ends with /E/ and nothing else, ``DROP_COUNT`` and
       ``UNDERRUN_COUNT`` stay as they were while ``STROBE_REALIGN_COUNT``
       counts the strobe, and the two frames behind each leave whole in the
       port's new slots. Traffic is right after each realignment. The paused
       frames wait for their beats and leave whole, and the starved ones end
       with /E/.
     - R-2, R-13
   * - ``contexts``
     - Back-to-back event frames on every port while APB reads the log, then,
       with the entries still unread, more than 256 stamped departures with
       no reads.
     - No data slot is lost. ``LOG_COUNT`` reads 256, ``LOG_OVERFLOW_COUNT``
       is exact, and every logged entry is read back.
     - R-14
   * - ``registers`` with ``+scan``
     - The test-mode phase described below, then every register and a set of
       unmapped addresses, accesses back to back, and ``MPCP_TIME`` loads
       with byte strobes, most of them while codeword flags in every slot
       wrap ``CW_REALIGN_COUNT``.
     - Reset values, byte strobes, read-only registers, ``apb_pslverr`` with
       data 0, address bits 1:0 ignored, ``PPS_COUNT``, an empty log read,
       and ``CW_REALIGN_COUNT`` wrapping after 65,536 realignments.
     - R-13

With ``+scan`` a run first takes every side through a joint reset in test
mode, with ``scan_clk`` at 10 ns on every tree and ``scan_en`` low, and makes
a few register accesses timed to ``scan_clk``. It checks 64 credits per port,
high ready and idle east output, the register values, and that every output
changes only just after a rising edge of ``scan_clk``. Then every side goes
back into reset, the clocks stop, and the run goes on in function. This
phase is the only one that selects the scan input of the clock muxes, so
the ``registers`` run takes ``+scan`` in the design description, which gives
``scan_clk`` its 10 ns period. A mux that passed the inverted ``scan_clk``
makes this run fail (see Checks seen to fail).

A second top, ``contexts_tb``, builds the block with ``STAMP_CONTEXTS`` set to
1 and runs ``+test=contexts`` on it. There each event frame that follows an
event frame must not be decided before the earlier one has left, and the
corrections and log entries of both must still be right. It runs from the
make include only.

Readings of the interface note
------------------------------

Where the note leaves a choice, the bench takes these readings:

- After a strobe that moves the TDM count, each port's codeword position is
  unknown until its next flag, so ``CW_REALIGN_COUNT`` is read again then.
  The bench starts no frame on a port in that time.
- ``tod_pps`` marks the second boundary, so it is high at the tod_clk edge
  whose ``tod_time`` is a whole second. The bench's source therefore places
  the boundary on an edge.
- The bench moves ``rst_tod_n`` 0.5 ns after a falling edge of tod_clk. The
  first flop of the synchronizer takes the pin at the next rising edge, so
  the time side leaves reset at the second edge and runs from the third. Its
  first sample after the reset is taken at that third edge, and a
  ``tod_pps`` pulse sampled 3 cycles or more after the pin counts in
  ``PPS_COUNT``.
- The note does not ask fab_clk to run while nothing moves on the fabric
  side. The bench stops it, low after a whole cycle, while it drains the log
  at the end of a run and in the ``registers`` run, each time with every
  credit back and no beat offered, and starts it again on its own grid of
  edges.
- The note does not ask tod_clk to run without a break either. Release 3.1's
  bench stops it, low after a whole cycle, before a core reset at the end of
  the ``reset_tod_apb`` run, and keeps it stopped to the end. No sample can
  follow that reset, so the copy must be invalid from its release on, with
  none of the 150 ns of doubt below.
- The grant memory's reads can hold ``dba_grant_ready`` low for a port whose
  ring has room. The bench cannot see the reads, so it bounds them by the
  descriptors accepted for enabled ports since the core reset, less those
  surely unread. A port can hold one descriptor that the MPCPDU builder has
  read (Ribwort-MPCP interface, Grant interface), so of the descriptors a
  port still owes, all but the one on its line and the one read are unread. A
  port whose ring surely has room for two or more (at most 30 descriptors not
  yet sent) may see its ready low in no more cycles than that bound plus two.
- A frame aborted on the fabric side before its 32nd data beat was sent has
  neither its 32 data entries nor all of its entries queued, so it cannot
  have started, and the note then wants it dropped without /E/.
- Test mode with ``scan_en`` low runs every side on ``scan_clk`` as in
  function, since ``test_mode`` selects ``scan_clk`` on every tree and the
  clock gates then follow their enables. The bench takes ``scan_clk`` as the
  named clock of every port there, so transfers happen at its rising edges
  and the outputs, each driven from a register, change only just after them.
  It sets ``test_mode`` only while every clock is stopped and every side is
  in reset.
- The MPCP time starts counting from 0 within 20 cycles before and 60 after
  ``rst_core_n`` rises.
- The ToD copy may be valid or not from ``rst_tod_n`` or ``rst_core_n``
  falling until 60 ns later, and from the release until 150 ns later.
- An access "in the first cycle after a reset ends" is placed in the third
  cycle of that clock after the pin rises, since the reset acts 2 to 3 cycles
  after the pin. After ``rst_fab_n`` the traffic manager sends as soon as the
  block returns its first credit. A read of a core-side register at once
  after a core reset may end with or without ``apb_pslverr``, but must end.
- With one stamp context, the second of two back-to-back event frames is only
  required not to be decided before the first has left. The gap rule already
  keeps it that far back, so the one-context top also compares how soon such
  frames follow each other with the two-context runs.
- Near a second boundary (2 ns either side) an event frame may be corrected
  or left uncorrected if the seconds rule flips across it.

Sign-off runs
-------------

The sign-off bench takes at most twelve runs, so the directed cases of the
review rows R-17 and R-18, the strobe moved in mid-frame, the test-mode
phase and the ToD sample that carries into the next second join the runs of
their kind rather than adding runs. Sign-off wants all runs under 40 s
together, summed over the simulator's own wall times while it starts four
runs at a time.

Release 2.1's bench (``eco/r21-bench.patch``) adds the access-phase tests of
the interface note's APB access section as ``+apb_phase`` on the
``reset_core`` run, which sign-off then names ``test=reset_core,apb_phase``.
They drive the APB pins directly between the harness's own accesses and check
each case's wait states, ``apb_pslverr``, read data and register effect. The
same patched bench fails on release 2.0's RTL at exactly the cases in which
the releases differ, and each of the two faults planted in release 2.1's
configuration, the access start without ``apb_penable`` and without
``apb_psel``, fails its bench. The check ``SYNC_TIME write inside a core
reset unseen by the control side`` holds the core reset for the shortest time
allowed, from just after the core side has answered to just before the control
side would sample it, and fails when the access hangs instead of completing
with ``apb_pslverr``.

Release 3.1's bench (``eco/r31-bench.patch``) adds four repair tests, each
of which follows a standard run on the same block with ``+then=NAME``, after
that run's end checks. The twelve runs of release 3.1's design description
are the standard ones, with ``small`` followed by ``repair_queues``,
``reset_fab`` by ``repair_resets``, ``reset_core`` with ``+apb_phase`` by
``repair_apb``, and ``errors`` by ``repair_slots``.

The same patch ends the ``reset_tod_apb`` run with a core reset while
tod_clk is stopped, once every source has finished. After it
``STATUS.TOD_VALID`` must read 0, both at once and 3 us later, and the event
frames sent on every port in those 3 us must all leave uncorrected, logged
and counted. The run fails if no event frame leaves in that time.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Test
     - Drives
     - First check that fails on release 2.1
   * - ``repair_queues``
     - A 63-beat frame whose source holds beat 41 for 3 us, and on every
       port a 40-beat frame whose source pauses before its last beat and
       sends it at points swept from 440 to 720 ns. Core resets at random
       points of a 198-byte frame with three short frames queued behind it on
       every port, for 48 rounds. Seventeen frames of a
       disabled port aborted by a fabric reset after their first beat, then
       eighteen aborted after one to three beats on two ports, each followed
       by a frame sent with credit.
     - /E/ after 640 bytes where beat 40 had arrived 600 ns before it
   * - ``repair_slots``
     - The strobe moved onto the count of each port in turn while frames
       arrive, three rounds, and onto port 1's count at 24 times from 0 to
       46 ns into the arrival of its first frame, with and without other
       traffic. The strobe moved onto port 7's count with
       port 0 in a frame, each port then flagged so that port 0's flag falls
       at its position 27, and onto each port's count among short frames and
       MPCPDUs with and without flags.
     - port 0 ends its frame with /E/ in parity slot 27
   * - ``repair_resets``
     - A fabric reset alone and a joint reset of 60 ns at beat 20 of a
       63-beat frame, the source then starting a new frame. Twelve resets
       among traffic, every fourth of them joint. Overlaps of ``rst_core_n``
       and ``rst_fab_n`` in 19 steps from 0.05 to 41 ns, each side first,
       with two frames queued on a disabled port.
     - ``fab_tready`` high in the cycle after a first beat, and frames lost
   * - ``repair_apb``
     - ``rst_core_n`` low for 20 ns from 0.013 to 50 ns after a
       ``SYNC_TIME`` read's first access-phase edge, in 251 steps of 0.2 ns,
       each read after a write of a new value.
     - data 0 without ``apb_pslverr``, in 99 of the 251 steps

The credit checks of these tests allow the read-ahead of a disabled port's
head frame, up to five entries, so they accept a range of counts rather than
one. The bench's source abandons every frame that a fabric reset
interrupts and sends a first beat next, which the standard ``reset_fab`` run
then also checks, so that run fails on release 2.1 too.

In run r31's sign-off of release 3.1 every run passed on the RTL and on both
netlists. The runs took 44.1 s together by sign-off's count
(``rtl_simulation_s``), over the 40 s that sign-off asks for, since the four
repair tests add about 17 s. They reached 99.5% of lines and 99.6% of
branches, and caught 27 of 30 mutants over all modules and 20 of 20 in
control logic. The three survivors are described under Mutants that no input
reaches. Run r32 signed release 3.1 off again with the core reset while
tod_clk is stopped, with the same coverage and mutants. Its runs took 46.8 s
together by sign-off's count when the bench group ran alone on an idle
machine, and 62.5 s within the whole sign-off.

Most of a run's wall time goes to the block's clock edges, so the bench
saves time by simulating less and by stopping the fabric clock while it has
nothing to do. None of these steps drops a check:

- fab_clk stops while the log is drained at the end of a run and through
  the ``registers`` run (see Readings of the interface note).
- No process waits on the outputs themselves, which had cost an extra
  evaluation pass in every core cycle. The test-mode check samples them.
- ``registers`` makes its checks that need no traffic while the codeword
  flags wrap ``CW_REALIGN_COUNT``, and ``contexts`` drains its log once.
- ``small`` measures two repeats of its 11-codeword pattern instead of
  eight.
- Filler frames not yet begun are withdrawn when a run stops its sources,
  some stretches of background traffic are shorter, and ``grants`` and
  ``reset_fab`` read the log while they run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Simulated, release 1.0 (us)
     - Simulated (us)
     - New here
   * - ``test=workload``
     - 29
     - 27
     -
   * - ``test=small``
     - 21
     - 7
     -
   * - ``test=lengths``
     - 142
     - 142
     -
   * - ``test=ptp``
     - 52
     - 52
     - ``tod_pps``
   * - ``test=tod_sweep``
     - 38
     - 38
     -
   * - ``test=reset_fab``
     - 33
     - 24
     - R-17
   * - ``test=reset_core``
     - 35
     - 32
     - R-17
   * - ``test=reset_tod_apb``
     - 43
     - 41
     - ToD wrap
   * - ``test=grants``
     - 40
     - 35
     -
   * - ``test=errors``
     - 36
     - 30
     - strobe
   * - ``test=contexts``
     - 54
     - 38
     -
   * - ``test=registers,scan``
     - 70
     - 59
     - ``+scan``
   * - All
     - 593
     - 525
     -

The wall times below are medians of three rounds in which the sign-off
command's bench binaries of release 1.0 and of this bench ran one after the
other, as sign-off starts them. Other jobs kept the machine's load average
at 9 to 10 throughout, so no figure is for an idle machine. The second row
adds a second bench of four runs at a time beside the measured one.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Machine
     - Release 1.0 (s)
     - This bench (s)
   * - Other jobs running
     - 22.8
     - 17.9
   * - Other jobs and a second bench running
     - 27.1
     - 19.2

Run r18 measured the same on an idle machine (load average under 1.2) and
as sign-off counts it. Sign-off's own total of the twelve runs
(``rtl_simulation_s``) was 26.0 s idle for this bench against 34.6 s for
release 1.0's, and 25.0 s in run r18's whole sign-off, with a load average of
14 to 19, against 40 s in run r15. Run one after another, the twelve runs
took 24.2 s idle, 33.6 s with release 1.0's bench and 24.9 s with release
1.1's patched bench. The ``lengths`` run takes 7 to 8 s of each total.

The sign-off run of the bench, coverage and mutants groups on this bench
reached 99.5% of lines (1412 of 1419) and 99.6% of branches (445 of 447).
The wrap into the next second when the offset is added to a sample taken
less than 10 ns before a second boundary (``time_base``) is now reached by
``reset_tod_apb``, whose time-side reset ends so that the first sample after
it is the last tod_clk edge of a second. Two branches are not reached:

- ``apb_regs``, the end of an access with ``apb_pslverr`` when the core side
  enters reset while the control side still waits for the previous
  handshake to finish.
- ``time_base``, the carry into the top bits of the ToD copy's nanoseconds,
  which happens once in 2^19 ns (524 us) of ToD. No run's ToD crosses such a
  point.

The same run's mutants group caught 28 of 30 mutants over all modules (one
more proved equivalent and one set aside, both redrawn) and 20 of 20 in
control logic. The two survivors are the two described under Mutants that no
input reaches.

Checks seen to fail
-------------------

Each new check was run once against a fault planted in a scratch copy of the
bench or of one RTL file, built apart from the project. None of these copies
is kept.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Planted fault
     - Run
     - Result
   * - The clock muxes pass ``scan_clk`` inverted
     - ``registers`` with ``+scan``
     - 14 failures, each an output that changes 5 ns after a rising edge of
       ``scan_clk``. The outputs are now sampled every 100 ps, and the
       failures are the same 14, found at 5.1 ns
   * - The ingress pushes no frame-end record for a frame cut by a fabric
       reset
     - ``reset_fab``
     - 3,555 failures from the first fabric reset on: frames that run past
       1530 bytes and frames that are not the next one sent
   * - After a core reset the reader does not skip the rest of the frame it
       was fetching
     - ``reset_core``
     - The run hangs and its watchdog ends it
   * - The scheduler never cuts the frame in progress when the strobe moves
     - ``errors``
     - 1,304 failures, the first on each port a data word sent after the
       strobe moved where the frame must end with /E/
   * - The bench expects the ToD counted from ``tod_pps`` one tod_clk period
       late
     - ``ptp``
     - All 105 corrections checked against ``tod_pps`` fail, each 7,827 ps
       off (8 ns less the run's constant 173 ps)
   * - The bench's source and model both give edge *e* the time of edge
       *e* - 1, with ``tod_pps`` left on the second boundary
     - ``ptp``
     - ``tod_time`` at the ``tod_pps`` edge reads 999,999,992 ns, and all 105
       corrections checked against ``tod_pps`` fail by 7,827 ps, while the
       check against the model passes at 173 ps
   * - A ToD sample taken less than 10 ns before a second boundary keeps its
       seconds when the offset carries it into the next second
     - ``reset_tod_apb``
     - 10 failures: five frames that leave 3 to 42 ns after the boundary are
       corrected 1 s short, against the model and against ``tod_pps``
   * - ``time_base`` sets the copy's valid flag in every cycle without a
       capture instead of at a capture
     - ``reset_tod_apb``, release 3.1's bench
     - 250 failures after the core reset with tod_clk stopped:
       ``STATUS.TOD_VALID`` reads 1 both times, 247 event frames are
       corrected where they must leave uncorrected, and none is counted
       uncorrected. Seeds 1 to 8 all fail, and the RTL passes seeds 1 to 12
   * - A ``tod_pps`` edge that falls between two samples of the time side is
       not kept for the next sample
     - ``reset_tod_apb``
     - ``PPS_COUNT`` reads 0 where the pulse at the boundary, 3.4 tod_clk
       cycles after the time-side reset, must count

The last row is the case that only the ``tod_pps`` check can see, since the
source and the expected values share the misreading.

Mutants that no input reaches
-----------------------------

Two mutants of the sign-off draw survive every run, and we found no legal
input that could kill them. Release 3.1's draw leaves a third, described
last.

``queue_reader``, ``doomed[2]`` stuck at 0. At a core reset each port loads
the number of frames whose header the reader had taken into a 3-bit count of
frames still to drop and count in ``DROP_COUNT``. Bit 2 matters only with four
or more such frames on one port. A port has at most two. It sends one frame
at a time, and the next starts only after the previous one has ended and 12
idle characters have passed (Ribwort-MPCP interface, Framing), so at most one
taken frame has started and not ended. A frame waits for its decision with
its header at the head of the four-entry prefetch buffer (Ribwort-MPCP plan,
Queues), and the smallest frame takes five entries (a 60-byte frame is a
header and four beats), so no second header can be taken until that frame
starts. In a scratch build that printed every count loaded at a reset, the
four core resets with traffic in ``reset_core`` loaded 1 on each port, and no
port ever held more than two taken frames in any run.

``tdm_scheduler``, ``tail_now[2]`` stuck at 0 where a decision keeps the
value. The scheduler keeps, per port, the byte count of the last data word
when the FCS runs into one more word, and builds the word with /T/ from it.
The count is written by the decision of the last data word and read only by
the next decision of the same port, which is the tail word, since a port's
words follow one another in its own slots and a moved strobe ends the frame
with /E/ instead (Ribwort-MPCP interface, Slots). A decision that keeps the
value never comes between the write and the read, so no input can show the
change. A scratch build that cleared bit 2 on every decision that keeps the
value passed all twelve runs, ``lengths`` with every last-word byte count
among them.

For release 3.0, ``tests/r3_register_checks.sv`` binds two checkers into
release 2.1's RTL, run by ``make r3-register-checks`` through all twelve
bench runs: the tail byte count must hold through every decision that does
not write it, and each port's taken and doomed counts must follow a count
kept from the reader's own reads and pops. The first fails every run when
``tail_now[2]`` is cleared on a keeping decision. Sign-off's mutant runs
build the bench around a flattened copy of the design, where the checkers
have nothing to bind to, so both mutants still survive there. ``doomed[2]``
stuck at 0 changes no signal in any run.

Release 3.1's draw also inverts the clock of one of the 32 record registers
of a port (``record_entry[19]`` of ``g_pair[1]``'s second port) at its clock
gate, and the mutant survives all twelve runs. The register is written from
registers of the same fab_clk edge and read on the core side only once the
synchronized write pointer shows the record, at least two core cycles after
the write. An inverted clock writes the same value half a fab_clk cycle
earlier, which no output can show in a simulation without delays. Timing
would catch it, since the write would then be timed over half a cycle, but
the bench cannot.

Local runs
----------

``make bench`` builds the bench into ``build/bench/`` with the RTL listed in
the design description and runs the runs that the design description lists,
four at a time, each named as sign-off names it. It prints each run's
verdict, time and figure, the sum of the run times and a closing
``N passed, M failed``. ``make bench-contexts`` builds and runs the
one-context top.
