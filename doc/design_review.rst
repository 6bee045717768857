Design review
=============

The plan was reviewed against the requirements by reading it through three
times: normal operation, then limits, errors and mode changes, then the
budgets. A second reading later added the rows from R-15 on, and rows from
R-20 on come from an independent reading of the plan in Release 1.1 ECO
against the requirements, with concrete cases. Rows from R-29 on come from two
independent readings of the plan's Release 2.0 section, each with only the
requirements and the plan: four cases before the section was final, and
seven from a second reading that worked the spares against the outline, the
hold tally, equivalence, scan, the clock trees and release 1.0's rebuild. Rows
from R-40 on come from two independent readings of the plan's Release 2.1
section and the ECO notes: four cases worked against release 2.0 as built
before the section was final, and six from a second reading against the
ECO's result. Rows from R-55 on are the seven faults that a verification of
release 2.1 at its ports found, repaired in release 3.1. Each row gives the
case that failed, what the plan now does, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R-1
     - high
     - A 1518-byte frame arrives as 95 beats with 10 bytes in the last. With
       only 128 data bits per entry the core side cannot find the frame's
       end, so it cannot place the FCS and /T/ or find the next merge point.
     - Each port has a 16-entry two-clock FIFO of frame-end records (last
       entry, valid bytes). The last entry is published only after its
       record.
     - Bench run ``test=lengths``: every length from 60 to 1518 bytes, bytes
       and FCS checked.
   * - R-2
     - high
     - A 96-entry frame never fits a 64-entry allowance. A source that sends
       one port's beats back to back stalls the stream for about 470 ns per
       frame; one that bursts to another port underruns a frame started
       after two entries.
     - The traffic manager interleaves ports beat by beat among those with
       credit and has a started frame's rest ready. A frame starts with its
       header and 32 data entries, or all of it, queued. An underrun ends the
       frame with /E/ and is counted.
     - ``test=workload`` with an interleaving source; ``test=errors``
       starves a started frame and checks /E/ and ``UNDERRUN_COUNT``.
   * - R-3
     - high
     - ``rst_core_n`` alone with 40 entries uncredited: a flush plus a fresh
       allowance of 64 gives the traffic manager 88 credits for 64 entries.
       A pointer reset from 37 to 0 changes five Gray bits at once.
     - Queue pointers, in-frame state and credit counts reset only with both
       resets. After every fabric-side reset the block returns one credit
       per free entry.
     - ``test=reset_fab`` and ``test=reset_core``: the bench's credit count
       equals the free entries at the end.
   * - R-4
     - high
     - ``rst_fab_n`` alone at beat 40 of 95: beat 41 is taken as a first beat
       and 878 bytes leave with a good FCS. ``rst_core_n`` alone makes the
       reader take a data entry as a header.
     - The ingress ends each frame in progress as aborted and drops its rest
       up to ``fab_tlast``; the reader drops every frame whose header it had
       taken. Dropped entries return their credits.
     - ``test=reset_fab`` and ``test=reset_core``: the frame in progress
       never leaves with a /T/, and its credits return.
   * - R-5
     - high
     - A toggle handshake whose sender is reset alone flips its toggle: a
       ToD of 0 s is loaded, or an APB write is repeated or invented.
     - Four-phase request and acknowledge, both reset to 0. A request found
       high after the receiver's reset is acknowledged and dropped. The ToD
       copy has a valid bit. An APB access whose core side is in reset ends
       with ``apb_pslverr``.
     - ``test=reset_tod_apb``; ``test=reset_core`` reads during the reset;
       each reset run accesses the block in the first cycle after it.
   * - R-6
     - medium
     - A ready that follows ``dba_grant_port`` in the same cycle costs 136 ps
       pin to pin; registered, it lets a 33rd descriptor overwrite an unsent
       grant. A burst of one descriptor a cycle starves the grant macro of
       reads.
     - Two-entry input buffer, ready from a register, builder reads first at
       the macro.
     - ``test=grants``; north ports register to pin in placed timing.
   * - R-7
     - medium
     - With a VLAN tag the correctionField spans the second and third data
       entries. A frame started after two entries can stamp its high bytes
       before the low bytes arrive.
     - The start rule of R-2 always holds the whole correctionField.
     - ``test=ptp``: tagged and untagged event frames whose source pauses
       after the first beats, across codeword boundaries.
   * - R-8
     - medium
     - A goal of 68 Gb/s passes a scheduler that wastes a slot per frame and
       fails a perfect one that sends two MPCPDUs per frame.
     - The workload is fixed (1518-byte frames, one GATE per port every 16
       frames, ideal 68.8 Gb/s), the goal is 68.6 Gb/s, and the bench
       asserts that no data slot is left idle beyond the gap rule.
     - ``test=workload`` (``FIGURE frame_gbps``) and ``test=small``.
   * - R-9
     - medium
     - The outline was to come from the first synthesis, before
       ``STAMP_CONTEXTS`` is chosen; one step moves utilization by 1.5 points.
     - ``STAMP_CONTEXTS`` is set first; the outline comes from the frozen
       RTL's synthesis.
     - The sizing run in runs/.
   * - R-10
     - medium
     - A fixed compensation leaves up to 800 ps of synchronizer error before
       the tree offset.
     - Compensation at the middle of the window, plus or minus 400 ps; the
       rest of the 800 ps is divided in the plan.
     - ``test=ptp`` at a constant phase and ``test=tod_sweep`` over a full
       core period.
   * - R-11
     - medium
     - 280 ps inside the block ignores uncertainty, OCV, clock-to-output and
       setup: about 165 ps remain for the output and 210 ps for the input at
       SS.
     - East port registers in a narrow band at the east edge, each facing its
       pin, within 20 ps of their mean arrival.
     - Placed and routed SS timing of the ``pcs_`` paths; the east register
       spread script.
   * - R-12
     - medium
     - A 64-bit descriptor cannot carry a DISCOVERY GATE's sync time and
       discovery information, and nothing held the GATE flags.
     - The descriptor carries LLID, start and length; the broadcast LLID
       selects a DISCOVERY GATE whose other fields, and the force-report
       flag, come from registers.
     - ``test=grants``: GATE and DISCOVERY GATE checked field by field.
   * - R-13
     - medium
     - Counters in the APB domain miss core events 6.4 ns apart.
     - Counters count in their own domain and are read by handshake.
     - ``test=errors``: back-to-back codeword-flag disagreements counted
       exactly.
   * - R-14
     - medium, not taken as stated
     - Claim: one stamp context never delays a frame, so 2 and 3 add only
       area.
     - A context lives from header parse to the log write, which can wait
       behind APB reads and other ports. Back-to-back event frames need a
       second one. The sizing rule stays.
     - ``test=contexts`` at the planned value loses no data slot. The
       one-context top (``make bench-contexts``) checks that the second frame
       is not decided before the first has left. On this design the gap rule
       already keeps it that far back, so the hold does not show on the line
       as a lost slot.
   * - R-15
     - high
     - Port 3 is disabled with grants still coming. Its ring fills, the 33rd
       descriptor waits at the head of the shared buffer, and no port gets
       another grant.
     - ``dba_grant_ready`` has one bit per port and counts descriptors in
       the buffer, so a full ring holds back only its own port. Descriptors
       for a disabled port are accepted, discarded and counted, and its ring
       is emptied.
     - ``test=grants``: a full ring on one port while the others take one
       descriptor a cycle; a disabled port's descriptors counted.
   * - R-16
     - high
     - A reset asserted asynchronously inside a setup window tears a queue
       pointer from 7 to 15, since registers use synchronous resets and the
       pointer must survive a core-only reset. Neither simulation nor timing
       shows it.
     - Reset synchronizers of plain flops synchronize assertion as well as
       release, so every register sees a timed synchronous reset. The
       minimum reset width is stated in the interface note.
     - ``make async_resets`` finds no register with an asynchronous clear or
       preset in the synthesized netlist (and fails on a netlist given one);
       the synchronized resets are timed as ordinary paths.
   * - R-17
     - high
     - ``rst_fab_n`` or ``rst_core_n`` alone at beat 40 of a 95-beat frame.
       A cut frame left without a frame-end record makes the reader run on
       into the next frame, which is then lost or leaves joined to the cut
       one.
     - After a fabric-only reset the ingress ends each frame in progress
       with a frame-end record marked aborted, and the rest of its beats are
       dropped. After a core-only reset the reader drops each frame whose
       header it had taken, up to its record. A cut frame that has started
       ends with /E/ and counts in ``DROP_COUNT``.
     - ``test=reset_fab`` (fabric) and ``test=reset_core`` (core): a 95-beat
       frame cut at exactly beat 40, once on the line and once queued behind
       a 1518-byte frame. The two frames behind it must leave whole, byte for
       byte with a good FCS. A scratch build whose ingress pushes no record
       for the cut frame fails ``test=reset_fab``.
   * - R-18
     - high
     - Which tod_clk edge a ``tod_time`` value names was left open. A block
       that takes the value sampled at edge *e* for the time of edge *e* - 1
       is 8 ns off, ten times the 800 ps budget, and a bench written with the
       same reading agrees with it.
     - The interface note defines the value sampled at edge *e* as the time
       of edge *e*, and ``tod_pps`` marks the second boundary. The copy's
       fixed offset is counted from the sampling edge.
     - ``test=ptp`` crosses a second boundary. ``tod_time`` must be a whole
       second at the edge where ``tod_pps`` rises, and every correction after
       it is checked against the time counted from that edge. A scratch
       build whose bench reads every edge one period late, or expects the
       ToD one period late, fails ``test=ptp``.
   * - R-19
     - high
     - In scan capture (``test_mode`` = 1, ``scan_en`` = 0) ``scan_clk``
       clocks all four trees, so every crossing, every memory port and the
       scan enable itself become paths of one clock between trees of
       different depth. Neither the func mode (asynchronous clocks, hold
       false) nor the shift mode (``scan_en`` = 1) times them, and a flop on
       the fabric tree feeding one on the deeper core tree could miss hold.
     - A third timing mode, capture, in ``constraints/capture.sdc`` and the
       sign-off configuration, with ``scan_en`` timed as an input on
       ``scan_clk`` and no exception between the trees. The layout repairs
       hold in it at SS and FF, and its hold cells count in the 8% with the
       other modes'. The trees are already level in test mode, so no
       capture enable per domain is needed.
     - Capture setup and hold at SS, TT and FF in every whole sign-off run
       from r15 on; the measurement before repair is in run record r14.
   * - R-20
     - high
     - Release 1.1's ECO plan compared the netlists cone by cone. A new
       synthesis rearranges logic that the change shares, such as the
       ``next_slot`` select behind ``log_entry[4]`` and ``[63:32]`` and the
       descriptor select behind ``build_word``, so a structural compare
       flags registers that did not change, and stops or copies them.
     - A register is new when the routed database lacks it, and changed when
       its data reaches a new register through logic alone. Every other
       register keeps the database's cone. The equivalence check of the ECO's
       netlist against the patched copy's synthesis proves that nothing else
       changed. Synthesis keeps every register's name, flop type suffix
       included.
     - The ECO stage finds 60 new and 4 changed registers (run r17). Sign-off
       ``equiv`` on the ECO's layout.
   * - R-21
     - high
     - The nearest core_clk leaf to ``log_entry[5]`` lies below the stamp
       log's write gate, 2 um away, and the nearest to
       ``read_correction[0]`` below a queue entry's gate. A new flop hung
       there is clocked only when that gate opens.
     - Leaves are found from the root through buffers and inverters only. A
       ``message_reg`` flop joins a leaf below its own context's gate, and the
       other new flops join leaves of the free core_clk tree.
     - The ECO stage lists each new flop's root: 48 below the 16 context
       gates, 12 below the core_clk root (run r17). Sign-off ``equiv`` and
       ``clocks``, and the ``clock_tree`` check, on the ECO's layout.
   * - R-22
     - high
     - The plan legalized the new cells while every filler was still placed,
       and started the incremental global route after the edits, so there was
       no free site and no new net was marked for routing.
     - The fillers come out and the incremental global route starts before the
       first edit. Start fillers that no new cell covers go back under their
       own names, and the gaps take fillers of their own.
     - Run r17: no start cell moved, 278,159 of 280,790 start fillers back in
       place, and the router ends with no violation. Sign-off ``frozen``.
   * - R-23
     - medium
     - A new flop on a late leaf behind a chain flop on an early one can miss
       hold in shift at FF, where the core_clk arrivals spread over about
       18 ps and release 1.0 kept 6.9 ps.
     - The chain link is cut at the next flop's scan input, so hold cells
       already on it stay in front of the new flop. Hold is repaired in every
       mode at SS and FF, on global routes and again after extraction.
     - Run r17: hold +7.8 ps at FF after routing. Sign-off ``slack`` in
       shift and capture at FF, and the ``hold_buffers`` check.
   * - R-24
     - medium
     - Joining each new flop to the nearest chain alone loads chains 3, 9, 11
       and 12, where most stamp contexts sit, and leaves chains 4 and 5
       alone.
     - At most five new flops to a chain, never behind a chain's last flop,
       and the stage writes the new chain list.
     - Run r17: the twelve core_clk chains hold 1,058 or 1,059 flops. The
       ``scan_shift`` check on the ECO's netlist.
   * - R-25
     - medium
     - The repair may size or swap start cells, and the new loads on the
       entry registers' outputs slow paths that the plan did not count as
       touched (``frame_ptp`` missed setup by 67 ps on global routes).
     - Every start cell, and every net that no new cell uses, is marked not
       to be touched during the repair, so buffers go only on nets that the
       new cells use. The test controls are freed for the slew repair, as in
       the route stage.
     - Run r17: no start cell resized or moved, setup +21.9 ps after routing.
       Sign-off ``slack`` and ``electrical`` on the ECO's layout.
   * - R-26
     - low
     - The plan estimated about 160 cone cells, and a copied cone repeats
       logic that the design already has.
     - The estimate comes from the cone search on the patched synthesis: 382
       cells and 60 flops. The ceiling on ``cells_added`` is 800.
     - Sign-off ``goals`` on the ECO's layout.
   * - R-27
     - medium
     - The project's checks read ``design.json``, ``build/synth`` and
       ``build/flow`` unless told otherwise, so run as they stand they judge
       release 1.0 again.
     - ``make eco1-checks`` gives every check the ECO's layout, chain list,
       netlists and RTL, in a folder of its own.
     - ``make eco1-checks`` in every whole sign-off run from r18 on.
   * - R-28
     - medium
     - The interface note still gave ``[15:5]`` as 0, and the plan changed only
       RTL and bench.
     - The stamp log and register tables give both releases' formats, ahead
       of the patches.
     - The bench patch checks ``[15:5]`` of every entry and fails on
       release 1.0's RTL.
   * - R-29
     - high
     - The floorplan stage divides cells and macros by 0.54 each run. Release
       1.1's cells start at 54.27% of the frozen core, so the derived die is
       about 127.096 x 190.644 um (24,230 um2), outside the die-area goal, and
       every pin moves.
     - The outline was fixed at RTL freeze. Release 2.0's floorplan takes the
       die as given (126.856 x 190.284 um) and the core snaps as before.
     - Sign-off ``frozen`` (``outline``, ``pins``, ``pin_order``, ``ports``
       against release 1.1's DEF) and ``goals`` (``die_area_um2``) on release
       2.0's layout.
   * - R-30
     - high
     - A spare flop set not to be touched stops the tree builder. Hung on a
       leaf after the tree, its clock pin is open at stitching, and inserted
       after stitching it is in no chain.
     - Spare flops go in before stitching, clock pin on the domain's net at
       the mux output, fixed but free to the tree builder. Only gates and ties
       are not to be touched.
     - The tree stage of release 2.0's flow, and the spare check's clock and
       chain rules.
   * - R-31
     - medium
     - One tie-and-load rule for flops and gates either fails a correct
       chained spare flop or misses a floating scan input, and fails the first
       metal fix that uses a spare.
     - Own pin rules for spare flops, a list of used spares held to no tie or
       load rule, unused spares out of the tally's base.
     - ``make spares-faults``: a floating gate input and a flop out of its
       chain are caught, and a used spare with a floating input passes.
   * - R-32
     - medium
     - Spare flops by region leave tod_clk and apb_clk without any. A fix that
       adds a state bit in the APB logic finds only core_clk spares.
     - Each cluster holds two flops of every domain with a flop within 30 um,
       and the check measures flop coverage per domain.
     - ``make spares`` on release 2.0's layout, coverage by domain.
   * - R-33
     - medium
     - Coverage was built at global placement with no margin and judged on
       the routed layout. A tod_clk flop 29.8 um from its spare, moved 0.5 um
       by legalization, fails the check. The grid's "20 um from any point"
       does not hold at the core's edges (24 to 26 um).
     - The stage builds coverage to 25 um, of the cells where they stand and
       of points along the rows, adding clusters where needed, and the check
       judges 30 um on the routed layout. Run r19, which covered the cells
       alone, left buffers that the tree put in the channel 33 um from a
       spare. The plan states the grid's bound between its points only.
     - ``make spares`` on release 2.0's routed layout (run r20: 25.5 um for
       the gates, 23.4 um for the flops).
   * - R-34
     - medium
     - Target-specific make variables reach every prerequisite. A release 2.0
       target that depends on release 1.1's DEF would rebuild release 1.0 and
       1.1 with spares.
     - Release 2.0's flow runs in a make of its own, with its folder, netlist,
       die and spare stage on that make's command line. Nothing of release
       1.0 or 1.1 is built inside it.
     - ``make release1.0-identity`` in every whole sign-off run.
   * - R-35
     - medium
     - The shared layout scripts change for release 2.0, and only a whole run
       would notice a drift in release 1.0's database.
     - No copy of the scripts is kept, so that a fix to the flow reaches every
       release. Release 1.0's stages read none of release 2.0's settings, and
       ``make signoff`` fails when release 1.0's ``final.def`` differs from run
       r15's by its SHA-256.
     - ``make release1.0-identity``, run after the scripts changed (run r19)
       and in every whole sign-off run.
   * - R-36
     - medium
     - CI kept only lock, design and bench for the patched RTL, so a mutant
       surviving in release 1.1's new logic would show only at sign-off.
     - CI runs coverage and mutants on release 2.0's configuration, whose RTL
       and bench are release 1.1's, and lock, design and bench on every
       configuration.
     - ``make ci``.
   * - R-37
     - low
     - The plan said the spare flops sit almost all on core_clk, and did not
       budget the shift hold on a hop from an ungated spare into a gated
       flop, whose clock arrives 30 to 100 ps later.
     - The plan gives the spare flops by domain. Their scan hops get hold
       cells from the same repair, counted in the tally, and skew and
       insertion are judged on the routed layout.
     - The project's ``hold_buffers`` and ``clock_tree`` checks and sign-off
       ``clocks`` on release 2.0's layout.
   * - R-38
     - low
     - The used-spare list had no role, so a spare used as a hold delay could
       not be told from one used as logic. Unused spare buffers could be taken
       for hold cells, and a used spare still counted as coverage.
     - The list takes ``delay`` after a spare used as a delay, and every such
       spare counts as a hold cell. Hold cells are found by name. Coverage is
       that of the free spares.
     - ``make spares-faults`` and the ``hold_buffers`` check.
   * - R-39
     - low
     - The plan's figures were off: about 30 clusters (the grid needs at least
       35), 2% of a post-repair area, INVx1 as the ECO's most used cell, and
       no rule for a grid point in the channel blockage or the east band.
     - The plan gives run r20's counts and area against the cell area at the
       spare stage, the ECO's counts as they are, and places every piece of a
       cluster in the nearest free stretch, whatever made the point busy.
     - The spare stage's report in run r20.
   * - R-40
     - high
     - ``apb_penable`` has no port buffer in release 2.0, since the flow
       buffers only ports with loads. Wired straight to a spare NAND2 it
       breaks the rule that every switching input drives one buffer and
       nothing else, and a new buffer breaks the goal of no cell added.
       Taking ``apb_psel`` from its port net meets the same fault.
     - The spare buffer nearest the ``apb_penable`` pin becomes its port
       buffer, set not to be touched with the port net, and the AND takes
       ``apb_psel`` from its port buffer's output net.
     - The flow's port-buffer check in the ECO stage (543 ports held) and
       sign-off's electrical and frozen groups on release 2.1 (run r25).
   * - R-41
     - medium
     - Release 2.1's patch applied to release 1.1's patched copy changes the
       source of release 2.0's netlist and the RTL that releases 1.1 and 2.0
       name, so either release 2.0's DEF changes or their rtl checks read
       release 2.1's RTL.
     - Release 2.1's patches go on after release 1.1's in a copy of their own,
       with their own design description and synthesis, which equivalence
       takes as the reference.
     - Release 2.0's DEF rebuilt byte for byte and the rtl and equiv groups of
       all four configurations in one run (run r25).
   * - R-42
     - medium
     - "Every core-side access completes one cycle later" is false with
       ``apb_psel`` held across back-to-back transfers, and when a core reset
       ends or begins between the setup and access phases.
     - The plan says the access starts one cycle later, and the interface
       notes give both releases' cycles for these cases in a table.
     - The bench's ``+apb_phase`` tests in the run
       ``test=reset_core,apb_phase``, which fail on release 2.0's RTL where
       the releases differ.
   * - R-43
     - low
     - The spare gates themselves are set not to be touched, so lifting the
       setting on the ties alone stops the ECO at the first disconnect.
     - The setting is lifted on the used spares and their tie nets alone, and
       set again on the tie nets and on the spare that becomes a port buffer.
     - The ECO stage (run r24) and the spare check with the used list.
   * - R-44
     - high
     - The hand-off still took release 2.0's layout by default, so a top would
       time release 2.1's GDS against a Liberty model in which
       ``apb_penable`` has 0.015 fF and no arc, where the pin now drives
       12 um of wire into a buffer (2.2 fF) and has setup and hold checks.
       The mask-layer comparison ran in no make step, and the hold tally
       would have counted the used spares as unused.
     - ``make handoff`` takes release 2.1 by default, writes the mask-layer
       list against release 2.0's GDS as one of its views, and passes the
       ECO's used-spare list to the hold tally.
     - ``make handoff`` and ``make handoff-faults`` on release 2.1 (run r25).
   * - R-45
     - medium
     - The plan said coverage after a fix is that of the free spares, while
       the check judges every spare as placed. Taking the buffer nearest the
       ``apb_penable`` pin leaves the nearest free buffer 36.1 um from
       ``u_apb_regs.log_head_hi[26]``.
     - Reach is judged against the base's 30 um with every spare as placed,
       which a metal fix cannot change, and the free spares' reach is
       reported beside it. The plan gives the 36.1 um and why the nearest
       buffer is still taken.
     - ``make spares`` on release 2.1 with the used list (run r25).
   * - R-46
     - medium
     - The check that every changed wire lies in a drawn DRC window ran outside
       ``make signoff`` and passed on release 2.0's draws, none of which holds
       the new wires.
     - ``make signoff`` runs the further draws and the window check after
       release 2.1's whole run, and the check requires each draw to be of
       ``ribwort_mpcp-r21`` and to have read release 2.1's GDS as it stands.
     - ``make r21-drc-windows``, seen to fail on release 2.0's draws and on a
       single draw (run r24).
   * - R-47
     - low
     - The mask-layer comparison took V0, the contact layer inside the cells,
       as a via layer, so a change there would pass as metal-only.
     - Only M1 to M9 and V1 to V9 count as metal and via layers.
     - ``make handoff-faults`` (a planted poly shape fails, a planted M3
       shape passes).
   * - R-48
     - low
     - The ECO notes claimed the new path's timing at every mode and corner,
       but the ECO stage loads only SS and FF.
     - The notes say SS and FF, the corners that sign-off judges. Hold at TT
       is in the project's hold tally.
     - The ECO stage's ``eco.paths`` and sign-off's slack group (run r25).
   * - R-49
     - low
     - The plan said release 2.0's scripts are not touched, while the spare
       check, hold tally and spare map changed for the used list.
     - The plan says release 2.0's sources and layout scripts are not
       touched. The checks' new rules apply only with a used list, and
       release 2.0's checks still pass as before.
     - ``make r2-checks`` and ``make release2.0-identity`` in every whole
       sign-off run.
   * - R-50
     - high
     - Release 3.0: nothing showed that the gated netlist keeps release
       2.1's function cycle for cycle; equivalence against release 3.0's own
       synthesis would prove a wrong enable equal to itself.
     - Gates come from synthesis' inference on release 2.1's RTL, and
       release 3.0's netlist is proven equal to release 2.1's RTL with each
       gate taken as its registers' load enable. The one RTL change for
       power, ``eco/r3-rtl.patch``, keeps every register's next value and is
       proven equal to release 2.1's RTL with registers matched.
     - ``make r3-equivalence`` (both jobs ``EQUIVALENT``) with
       ``make r3-rtl-proof``, which fails on a planted patch, and sign-off's
       equiv and rtl groups on release 3.0's layout (runs r27 and r29).
   * - R-51
     - high
     - Release 3.0: a spare flop hung on the nearest leaf could sit behind a
       clock gate or on the east band.
     - Each spare flop leaves the tree while it is built and is hung on the
       nearest leaf of its domain that no gate drives and that clocks no port
       register; the spare check fails a spare flop below a gate.
     - ``make r3-checks`` spare and east spread checks passed (run r27), and
       ``make spares-faults`` on release 3.0's layout caught a free spare
       flop hung below ``u_stamper.g_context[15]``'s gate, with its seven
       other planted cases (8 of 8).
   * - R-52
     - medium
     - Release 3.0: the power goal had two bases and missed its own 15%.
     - Base and result are both ``clock_power_mw + sequential_power_mw +
       combinational_power_mw`` from a sign-off run with the power group on
       the same bench; the goal is 85% of run r25's 21.135 mW, rounded down
       to 17.96 mW.
     - The goal in ``signoff/ribwort_mpcp_r3.toml``; run r26 (base), run
       r27 (19.616 mW) and run r28 (18.232 mW after two more changes, goal
       missed, in ``signoff/pending``).
   * - R-53
     - high
     - Release 3.0: a synchronous reset in a shared gate's enable could clock
       state that a one-side reset must keep.
     - A gate holds only registers of one load condition, resets included,
       as synthesis infers it from release 2.1's RTL. No gate holds a
       register that a reset keeps beside one that the reset sets or loads.
     - The equivalence of R-50; ``make r3-gate-resets`` (each gate's enable
       under each domain's reset alone, random patterns, not a proof); the
       locked bench's resets of each domain alone in mid-traffic, in
       sign-off's bench group on the RTL; sign-off's gatesim group on
       release 3.0's netlist passed in run r27, and which of the bench's
       tests it runs on the netlist was not read.
   * - R-54
     - low
     - Release 3.0: "one chain per domain, 16 in all" contradicted itself.
     - The chains stay 16, each within one clock domain, and are stitched
       again leaf by leaf after the tree.
     - The scan shift simulation through all 16 chains and the chain count
       of the floorplan check (run r27); the chain lengths are in that run's
       record.
   * - R-55
     - high
     - Release 2.1: a frame's newest entry stayed hidden until its next beat,
       so a frame whose source paused ended with /E/ before bytes that had
       arrived in time.
     - Each entry is published once written, a frame's last entry two
       fab_clk cycles after its record.
     - ``repair_queues`` (newest entry held, last beat sweep), runs r30 and
       r31.
   * - R-56
     - high
     - Release 2.1: after a core reset or a moved strobe the slot count
       served a port again within fewer than 8 cycles, and the reader read
       past the write pointer or skipped a frame's record.
     - Queues and grant rings are served only in decision slots, so no port
       is served twice within 8 cycles.
     - ``repair_queues`` (48 core reset rounds) and ``repair_slots``, runs
       r30 and r31.
   * - R-57
     - high
     - Release 2.1: on a disagreeing strobe the old count's port stepped its
       codeword position, so a word could fall in a parity slot.
     - Port 0's position steps and takes the flag in every strobe cycle.
     - ``repair_slots`` (strobe onto port 7's count, port 0's flag at
       position 27), runs r30 and r31.
   * - R-58
     - high
     - Release 2.1: 16 records a port, full at 15, ran out with frames
       aborted after one beat while the queue had room.
     - 32 records a port, one for every frame the queue can hold, and no
       full flag.
     - ``repair_queues`` (17 and 18 aborted frames), runs r30 and r31.
   * - R-59
     - high
     - Release 2.1: a short overlap of the two resets was a joint reset on
       one side only.
     - The core side decides by a four-phase handshake, and both sides clear
       or neither does.
     - ``repair_resets`` (overlaps from 0.05 to 41 ns, each side first);
       sign-off's crossings group with the handshake's entry and
       ``make r31-gate-resets`` in its states, run r31.
   * - R-60
     - high
     - Release 2.1: the source's rule after ``rst_fab_n`` depended on
       ``rst_core_n``, which the traffic manager does not see.
     - Every fabric reset ends the frames being received, and each port's
       next beat starts a new frame.
     - ``reset_fab`` with the source of release 3.1's bench and
       ``repair_resets`` (fabric reset alone and joint at beat 20), runs r30
       and r31.
   * - R-61
     - high
     - Release 2.1: a core reset cleared a read's answer while the control
       side took it, so a read returned 0 without ``apb_pslverr``.
     - The answer is written a core cycle before the acknowledge, and a core
       reset clears neither.
     - ``repair_apb`` (251 reset times across 50 ns), runs r30 and r31, and
       the response crossing's reason in sign-off's crossings group.
