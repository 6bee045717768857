Run r13: hand-off views of run r11's layout, with stand-alone constraints and the capture mode
==============================================================================================

What ran
--------

``make handoff HANDOFF_AS_BUILT=1`` at commit 8428504 on the synthesis, flow
and check folders of run r11 (commit 141d830), copied in as they stood, with
``build/handoff`` empty at the start. It took 847 s with four threads a
session, one session at a time, on a machine that other jobs kept at a load
of about 10. ``make handoff-faults`` then ran every hand-off check once on a
view with a planted defect.

The hold buffer check does not write its table yet, so the hold tally was
made from a table written by hand in a scratch folder in the check's format
(``HANDOFF_HOLD_TABLE=build/scratch/holds/hold_buffers.table``). Its figures
are no result of this run, and neither the hand-off tally nor the notes'
hold table carries them.

Constraints
-----------

The committed constraints place each port delay at the registers' mean clock
arrival through the sign-off installation's ``at_mean_arrival``, which gives
a reference register for each clock. Each mode and corner is now timed in the
layout tool on the final layout with its parasitics, and the reference is
replaced by that register's early and late arrival there::

    SS core_clk at u_grant_store.buffer_slot[0].data[38]$_DFF_P_/CLK: early 275.893 ps, late 332.967 ps, mean of its registers 304.430 ps
    SS scan_clk at u_queue_reader.g_port[5].g_entry[3].data_reg[93]$_DFF_P_/CLK: early 362.726 ps, late 435.404 ps, mean of its registers 399.064 ps

    set_input_delay -clock core_clk -min 275.893 $pcs_inputs
    set_input_delay -clock core_clk -max 852.967 $pcs_inputs
    set_output_delay -clock core_clk -min -332.967 [get_ports pcs_tx_word*]
    set_output_delay -clock core_clk -max 244.107 [get_ports pcs_tx_word*]

The layout tool read each result again with ``/opt/signoff`` hidden, and
OpenSTA read it on the netlist and parasitics, hidden again. Every input kept
its committed slack within 0.012 ps (0.125 ps at FF in the scan modes, at
``scan_in[7]``), and no port gained more. The outputs lost the credit for the
clock path that they share with the reference register, at most the figure
below and always less than that register's early-to-late spread.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Port slacks
     - Largest loss (ps)
     - Spread (ps)
     - OpenSTA against the layout tool (ps)
   * - func
     - SS
     - 1044
     - 30.6 (``dba_grant_ready[2]``)
     - 57.1
     - 10.7
   * - func
     - TT
     - 1044
     - 30.6 (``fab_clk``)
     - 41.7
     - 7.0
   * - func
     - FF
     - 1044
     - 18.1 (``apb_prdata[4]``)
     - 31.9
     - 5.4
   * - shift
     - SS
     - 1070
     - 35.6 (``pcs_tx_word[40]``)
     - 72.7
     - not judged, 620 untimed
   * - shift
     - TT
     - 1070
     - 30.2 (``pcs_tx_word[1]``)
     - 50.3
     - not judged, 620 untimed
   * - shift
     - FF
     - 1070
     - 21.5 (``scan_out[15]``)
     - 42.2
     - not judged, 620 untimed
   * - capture
     - SS
     - 1072
     - 35.6 (``pcs_tx_word[40]``)
     - 72.7
     - 10.8
   * - capture
     - TT
     - 1072
     - 30.2 (``pcs_tx_word[1]``)
     - 50.3
     - 7.1
   * - capture
     - FF
     - 1072
     - 21.5 (``scan_out[15]``)
     - 42.2
     - 5.4

In shift, OpenSTA passes no clock edge through a clock gate whose ``SE`` pin
the constraints hold at 1, and leaves the registers behind the gates
unclocked (``fab_tdata[0]`` ends at ``u_ingress.beat_data[0]``, which it finds
unclocked). It left 620 port slacks untimed there and gave ``scan_clk`` a slack
9.6 ns from the layout tool's. OpenSTA's slacks in shift are therefore listed
and not judged. The read of the shift files is judged as for the other modes.

Timing models
-------------

The models of r11 were written by the layout tool as before. Timed at their
ports inside an empty top, the functional model at SS matched the layout
tool's flat timing of the same layout exactly in setup and hold, but not in
clock-to-output or clock insertion:

.. list-table::
   :header-rows: 1

   * - func, SS
     - Flat, layout tool (ps)
     - Model as written (ps)
     - Model derated (ps)
   * - ``dba_grant_ready[5]``, earliest clock to output
     - 485.8
     - 511.3
     - 485.7
   * - ``dba_grant_ready[5]``, latest clock to output
     - 573.0
     - 546.5
     - 573.9
   * - ``fab_credit[2]``, earliest clock to output
     - 508.9
     - 535.7
     - 508.9
   * - ``fab_credit[2]``, latest clock to output
     - 618.0
     - 589.4
     - 618.8
   * - ``core_clk``, earliest insertion
     - 256.6
     - 270.1
     - 256.6
   * - ``core_clk``, latest insertion
     - 353.6
     - 336.7
     - 353.6

The model as written gave each output's data too late at the earliest and too
early at the latest, which hides hold and setup misses at the top. The writer
keeps the 5% derates in the check arcs and leaves them off the delay arcs
(336.7 x 1.05 = 353.6). ``flow/handoff_derate.py`` now scales the
clock-to-output and clock tree arcs by the constraints' early and late
derates. Every output comes straight from a register, so the 5% holds for the
whole arc.

After that, ``handoff-compare`` gave the table below for the functional and
capture models at SS. Each figure is the worst over the group's ports, and the
last two columns give the largest difference at any one port. Every port lies
within 1.0 ps of the layout tool's flat timing, the timer that wrote the
models. OpenSTA's flat timing lies up to 10.8 ps from it, at ``fab_tlast`` and
``apb_psel``. Those are differences between the two timers, not in the
models. On the path from ``fab_tlast`` one ``AO32x1`` stage
(``_72496_``) takes 65.0 ps in the layout tool and 54.0 ps in OpenSTA, and
every other stage of the data path agrees within 0.05 ps. ``apb_psel`` was not traced.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Figure
     - Flat, layout tool (ps)
     - Flat, OpenSTA (ps)
     - Model (ps)
     - Model less layout tool (ps)
     - Model less OpenSTA (ps)
   * - func
     - ``pcs_*``
     - core_clk
     - setup / hold
     - -88.3 / 188.7
     - -88.3 / 186.8
     - -88.3 / 188.7
     - +0.0 / +0.0
     - +0.0 / +1.8
   * - func
     - ``pcs_*``
     - core_clk
     - clock to output
     - 365.5 .. 458.7
     - 365.5 .. 456.8
     - 365.4 .. 459.1
     - -0.1 / +0.4
     - -0.1 / +2.3
   * - func
     - ``dba_*``
     - core_clk
     - setup / hold
     - -37.3 / 165.2
     - -37.3 / 163.4
     - -37.3 / 165.2
     - +0.0 / +0.0
     - +0.0 / +1.8
   * - func
     - ``dba_*``
     - core_clk
     - clock to output
     - 448.9 .. 573.0
     - 448.9 .. 571.1
     - 448.8 .. 573.9
     - -0.1 / +1.0
     - -0.1 / +2.9
   * - func
     - ``fab_*``
     - fab_clk
     - setup / hold
     - 260.3 / 139.5
     - 260.2 / 138.2
     - 260.3 / 139.5
     - +0.0 / +0.0
     - +10.7 / +1.3
   * - func
     - ``fab_*``
     - fab_clk
     - clock to output
     - 422.5 .. 618.0
     - 422.3 .. 616.8
     - 422.4 .. 618.8
     - -0.1 / +0.8
     - +0.3 / +2.2
   * - func
     - ``tod_*``
     - tod_clk
     - setup / hold
     - 118.9 / 32.8
     - 119.0 / 30.6
     - 118.9 / 32.8
     - +0.0 / +0.0
     - -0.2 / +2.2
   * - func
     - ``apb_*``
     - apb_clk
     - setup / hold
     - 649.0 / -4.8
     - 643.2 / -6.3
     - 649.1 / -4.8
     - +0.2 / +0.0
     - +9.0 / +6.9
   * - func
     - ``apb_*``
     - apb_clk
     - clock to output
     - 272.9 .. 435.8
     - 272.6 .. 434.9
     - 272.8 .. 436.2
     - -0.1 / +0.4
     - +0.2 / +1.3
   * - func
     - clock pins
     - core_clk
     - insertion
     - 256.6 .. 353.6
     - 256.6 .. 351.8
     - 256.6 .. 353.6
     - +0.0 / +0.0
     - +0.0 / +1.8
   * - func
     - clock pins
     - fab_clk
     - insertion
     - 252.3 .. 319.2
     - 252.1 .. 318.0
     - 252.3 .. 319.2
     - +0.0 / +0.0
     - +0.3 / +1.2
   * - func
     - clock pins
     - tod_clk
     - insertion
     - 144.2 .. 181.4
     - 144.1 .. 179.2
     - 144.2 .. 181.4
     - +0.0 / +0.0
     - +0.1 / +2.2
   * - func
     - clock pins
     - apb_clk
     - insertion
     - 129.1 .. 167.3
     - 128.9 .. 166.4
     - 129.1 .. 167.3
     - +0.0 / +0.0
     - +0.3 / +0.9
   * - capture
     - ``scan_in*``
     - scan_clk
     - setup / hold
     - -62.6 / 297.1
     - -62.5 / 295.2
     - -62.6 / 297.1
     - +0.0 / +0.0
     - -0.2 / +2.0
   * - capture
     - ``scan_en``
     - scan_clk
     - setup / hold
     - 861.9 / 398.2
     - 862.1 / 396.3
     - 861.9 / 398.2
     - +0.0 / +0.0
     - -0.3 / +1.9
   * - capture
     - data inputs
     - scan_clk
     - setup / hold
     - 406.7 / 288.5
     - 401.0 / 286.6
     - 406.9 / 288.5
     - +0.2 / +0.0
     - +10.8 / +6.8
   * - capture
     - ``scan_out*``
     - scan_clk
     - clock to output
     - 530.0 .. 856.4
     - 530.0 .. 855.0
     - 530.0 .. 857.2
     - -0.4 / +1.0
     - -0.2 / +3.2
   * - capture
     - data outputs
     - scan_clk
     - clock to output
     - 451.9 .. 740.3
     - 452.0 .. 739.1
     - 451.8 .. 741.0
     - -0.2 / +0.9
     - +0.2 / +2.8
   * - capture
     - clock pin
     - scan_clk
     - insertion
     - 342.9 .. 453.4
     - 343.0 .. 451.6
     - 342.9 .. 453.4
     - +0.0 / +0.0
     - -0.1 / +1.8

The table is condensed from ``build/handoff/compare/models.rst``, which gives
each interface apart. Setup and hold are the largest over the group's ports,
clock to output the earliest and latest, and the differences the largest at
any one port, for the first figure and then the second.

Abstract
--------

The abstract was read beside the final DEF::

    layers used by the layout: M1 M2 M3 M4 M5 M6 M7 M8 M9
    ribwort_mpcp.lef: 584 pins, netlist: 584 ports
    sides: south 125 east 76 north 159 west 224, layers east M4 west M4 north M5 south M5
    supplies: VDD POWER on M9, 46 shapes, 46 in the layout; VSS GROUND on M9, 46 shapes, 46 in the layout
    obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    size 126.856 x 190.284 um, die 126.856 x 190.284 um
    east pins: 76 in the delivered order

Bad inputs
----------

``make handoff-faults`` ran each check on a copy of the views in
``build/handoff/faults`` with one defect planted:

.. list-table::
   :header-rows: 1

   * - Defect
     - Verdict
   * - ``pcs_tx_word*`` misspelt in ``ribwort_mpcp.func.SS.sdc``
     - ``reads with 2 warnings, such as Warning 366: ... port 'pcs_tx_wrd*' not found``
   * - ``create_clock`` of ``tod_clk`` removed
     - ``reads with 12 warnings, such as Warning 351: ... clock 'tod_clk' not found``
   * - ``source /opt/signoff/sdc.tcl`` put back at the top
     - ``does not read: ... couldn't read file "/opt/signoff/sdc.tcl"``
   * - ``core_clk`` inputs' ``-max`` delays 30 ps smaller, in the layout tool's read-back
     - ``does not give the ports the committed slacks`` (inputs 30.0 ps off)
   * - M5 obstruction taken out of the abstract
     - ``ribwort_mpcp.lef has no obstruction on M5, which the layout uses``
   * - ``fab_tlast`` moved from M4 to M6
     - ``1 signal pins differ from the floorplan, such as fab_tlast has shapes {{M6 ...}}``
   * - One VSS strap taken out of the abstract
     - ``VSS in ribwort_mpcp.lef leaves 1 of the layout's 46 supply pin shapes uncovered``
   * - The functional SS model as the layout tool wrote it, not derated
     - ``254 model figures lie more than 5 ps and 2% from flat timing``
   * - The hold table without TT capture
     - ``build/handoff/faults/hold_table/hold_buffers.table lacks TT capture``

All nine were caught. A first version of the supply case took out the VSS
pin's ``DIRECTION`` line instead of a strap, since its pattern ``RECT`` also
matched that word, and was reported as missed. The pattern now asks for a line
that starts with ``RECT``.

What failed or went unchecked
-----------------------------

- Capture was not a mode of r11's flow, and its layout misses hold there:
  ``scan_en`` by 40.7 ps at SS and 34.8 ps at FF under the committed
  constraints, and the model sessions, without driving cells, read a worst
  hold of -45.5 ps at SS. The closure layout has to repair it.
- Without driving cells the shift sessions read a worst hold of -0.3 ps at TT
  and -7.4 ps at FF, where the committed constraints meet it.
- The layout tool warns that its model writer leaves out exceptions with
  ``-through`` or ``-to``, so a model may be too tight there. In the
  functional constraints that is the bound on ``scan_out``.
- The hold tally and the notes' hold table wait for the hold buffer check's
  table. Until then ``make handoff`` stops at the tally.
- The reference register of each resolved SDC is picked by the layout tool's
  copy of the sign-off procedure at one corner. Whether sign-off, with all
  corners loaded, picks the same register was not compared.
- Only the SS models of func and capture were compared with flat timing.
