Run r17: the release 1.1 ECO stage
==================================

What ran
--------

The patched copy (``eco/eco1-rtl.patch`` on release 1.0's RTL) was
synthesized with release 1.0's script in 14 s. ``flow/eco_cones.py`` compared
it with the netlist of run r15's routed layout, and ``flow/eco.tcl`` ran five
times on run r15's ``final.odb``, each time from the start, with four threads.
Runs 3 and 4 routed the whole change before a later check stopped them. The
fifth, with every fix below, took 4 min 42 s and 7.9 GB. ``make eco1-layout``
later ran the same stage on the layout that ``make`` had rebuilt for release
1.0 and wrote the same DEF, byte for byte. On run 5's layout, sign-off ran the
frozen, equiv, size, structure, slack, electrical, clocks and goals groups
with ``--only``, and ``make eco1-checks`` ran the project's checks.

Cone search
-----------

::

    registers: 60 new, 4 changed
      changed u_stamper.log_entry[5]$_DFFE_PP_ ... log_entry[8]$_DFFE_PP_
    cone cells: 382
    cone inputs: 404

Every one of release 1.0's 15,405 registers is in the new netlist under its
own name. The 382 cone cells are mostly the selection of the messageType bits
among four prefetched entries of eight ports (89 OA332, 56 OAI22).

Stage runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Ended
     - Cause
     - Fix
   * - 1
     - stopped at the chain walk
     - The database keeps escaped names (``beat_data\[2\]``), and the walk
       compared them with plain ones.
     - New flops are created under escaped names, and names are compared as
       the database writes them.
   * - 2
     - stopped at the chain walk
     - The chain list was read as a Tcl list, which takes the escapes out
       again.
     - The list is split on white space.
   * - 3
     - stopped at the supply check, after routing (setup +21.7 ps, hold
       +7.9 ps)
     - The repair marked every net not to be touched, VDD and VSS too, and
       ``global_connect`` then skipped 557,566 supply pins of new cells and
       fillers.
     - The marks are taken off before the fill.
   * - 4
     - stopped at the port buffer check (setup +21.9 ps, hold +7.8 ps)
     - Review findings R-22 and R-25 were taken in here: fillers out and
       incremental global route started before the first edit, start fillers
       put back by name, test controls freed for the slew repair. Taking
       every mark off, as run 3's fix did, took the port buffers' own marks
       too (542 ports reported without a buffer of their own).
     - The stage marks only start cells and nets that are not marked yet, and
       takes exactly those marks off.
   * - 5
     - complete
     -
     -

Figures of run 5 (``eco.figures``)::

    cells_added 508
    cells_removed 4
    cells_resized 0
    cells_moved 0
    fillers_removed 2631
    nets_touched 982
    drc_markers 0
    round placed: setup -67.3 ps, hold 1.5 ps
    round repaired on global routes: setup 11.2 ps, hold 9.1 ps, 504 cells
    round routed: setup 21.9 ps, hold 7.8 ps

The 508 added cells are the 442 copied cells, 18 slew buffers, 34 setup
buffers less 4 copied buffers that the setup repair took out, and 18 hold
cells. The setup repair also resized 85 of the new cells. The four
removed cells are the AND gates that loaded ``log_entry[8:5]`` with 0. Before
repair the worst path ran into ``u_queue_reader.frame_ptp[1]``, an existing
register whose entry bits gained the new cones' loads. Buffers on those nets
mended it. No second round after extraction was needed.

The new flops' clocks: 48 on leaves below the 16 context gates (three each),
12 on leaves of the free core_clk tree. The twelve core_clk chains hold 1,058
or 1,059 flops, and the longest scan detour is 91 um.

Sign-off on run 5's layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - frozen
     - pass, 7 of 7. The first try failed: the four removed cells were not
       listed, and ``FILLER*`` matched no change, since the placement item
       counts no filler.
   * - equiv
     - pass, 6 of 6, against the patched copy's synthesis
   * - size, structure
     - pass
   * - slack
     - pass, 54 of 54: worst setup +27.3 ps (func, SS), worst hold +6.9 ps
       (FF); run r15 had +25.5 and +6.9 ps
   * - electrical
     - pass, 19 of 19

   * - clocks
     - pass, 24 of 24: worst skew 30.7 ps and latency 300 ps as sign-off
       measures them
   * - goals
     - cells_added 508 (at most 800), nets_rerouted 1,271 (at most 2,500),
       cells_moved 0; the bench and die area goals failed only because the
       bench and placement groups were not in this run

The project's checks on run 5's layout (``make eco1-checks``, 34 minutes)
all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
   * - scan_shift
     - 16 chains, 1,348 bits through each
   * - four_state
     - no control output unknown, both runs
   * - hold_buffers
     - 275.74 um2, 2.97% of the other standard cells
   * - slvt_share
     - 3.35%
   * - clock_tree
     - core_clk skew 31.4 / 22.1 / 18.8 ps, insertion 262.6 ps at SS
   * - utilization
     - 54.27% at the start
   * - east_spread
     - 9.0 ps
   * - async_resets
     - none of 15,465 registers

Not run here: the bench, coverage and mutants of the patched copy, whose
bench patch came later, and DRC, IR and power, which the whole sign-off run
r18 covers.
