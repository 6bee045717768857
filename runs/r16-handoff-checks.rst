Run r16: hand-off checks on release 1.0's views
================================================

What ran
--------

``make handoff-faults HANDOFF_AS_BUILT=1`` at commit 45ffb9f on the build of
run r15, release 1.0, with four threads a session. Make found the hand-off
scripts newer than the views and wrote every view again from r15's final
layout before the read-back, the comparison and the faults. It took 18
minutes, and no layout stage ran. Every view came out byte for byte equal to
the one delivered with r15 (SHA-256 of all 33 files, the GDS, SPEF and
netlist among them).

Bad inputs
----------

Each check ran once on a copy of r15's views in ``build/handoff/faults`` with
one defect planted, and all nine failed as they should::

    caught  sdc_unmatched: ... reads with 2 warnings, such as Warning 366: ... port 'pcs_tx_wrd*' not found.
    caught  sdc_clock: ... reads with 12 warnings, such as Warning 351: ... clock 'tod_clk' not found.
    caught  sdc_sourced: ... does not read: ... couldn't read file "/opt/signoff/sdc.tcl": no such file or directory
    caught  sdc_offset: FAIL handoff_sdc: ... does not give the ports the committed slacks
    caught  lef_obstruction: FAIL handoff: ribwort_mpcp.lef has no obstruction on M5, which the layout uses
    caught  lef_layer: FAIL handoff: 1 signal pins differ from the floorplan, such as fab_tlast has shapes {{M6 ...}}, the layout {{M4 ...}}
    caught  lef_supply: FAIL handoff: VSS in ribwort_mpcp.lef leaves 1 of the layout's 46 supply pin shapes uncovered
    caught  model_underated: FAIL handoff_tables: 254 model figures lie more than 5 ps and 2% from flat timing, ...
    caught  hold_table: FAIL handoff_tables: ... hold_buffers.table lacks TT capture
    9 passed, 0 failed

In the offset case the inputs came out 30.002 ps from the committed slack
(``dba_grant_data[18]``, setup), against the 0.5 ps allowed. The figures
match those of r11's views in run record r13, where the underated model also
left 254 figures out of bounds.
