Run r17: the release 1.1 ECO stage
==================================

What ran
--------

The patched copy (``eco/eco1-rtl.patch`` on release 1.0's RTL) was
synthesized with release 1.0's script in 14 s. ``flow/eco_cones.py`` compared
it with the netlist of run r15's routed layout, and ``flow/eco.tcl`` ran five
times on run r15's ``final.odb``, each time from the start, with four threads.
The fourth and fifth runs were complete. The fifth, with every fix below, took
4 min 42 s and 7.9 GB. On its layout, sign-off ran the frozen, equiv, size,
structure, slack, electrical, clocks and goals groups with ``--only``.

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
     - The chain list was read as a Tcl list, which takes the escapes out of
       ``beat_data\[2\]``, so no flop matched the database's names.
     - The list is split on white space, and new flops are created with the
       database's escaped names.
   * - 2
     - stopped at the supply check, after routing (setup +21.7 ps, hold
       +7.9 ps)
     - The repair marked every net not to be touched, VDD and VSS too, and
       ``global_connect`` then skipped 557,566 supply pins of new cells and
       fillers.
     - The stage marks only start cells and nets that are not marked yet, and
       takes exactly those marks off before the fill.
   * - 3
     - not finished
     - Review findings R-22 and R-25 taken in: fillers out and incremental
       global route started before the first edit, start fillers put back by
       name, test controls freed for the slew repair.
     - Run again with the fix of run 2.
   * - 4
     - stopped at the port buffer check
     - Taking every mark off took the port buffers' own marks too (542 ports
       reported without a buffer of their own).
     - As in run 2's fix, only the stage's own marks come off.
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

Not run here: the bench, coverage and mutants of the patched copy, whose
bench patch came later, and DRC, IR, power and the project's checks, which
the whole sign-off run r18 covers.
