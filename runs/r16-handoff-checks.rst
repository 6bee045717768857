Run r16: hand-off checks on release 1.0's views
================================================

What ran
--------

All runs took run r15's build, release 1.0, as it stands (``HANDOFF_AS_BUILT=1``),
with four threads a session and one session at a time. No layout stage ran.

- ``make handoff-faults`` at commit 45ffb9f, before any change. Make found
  the hand-off scripts newer than the views and wrote every view again from
  r15's final layout before the read-back, the comparison and the faults. It
  took 18 minutes. All 33 views came out byte for byte equal to those
  delivered with r15 (SHA-256, the GDS, SPEF and netlist among them).
- ``make handoff handoff-faults`` with the scripts of commits 3bb2e8f to
  c63c8d1, which added the supply netlist, compared every model at SS, TT
  and FF and measured the ports that the block bounds without clock latency.
  It took 24 minutes.
- ``make handoff-faults`` once more with the scripts of commit c63c8d1, after
  the fix to the bounded-port case given below. It redid the read-back, the
  comparison and the faults in 22 minutes, and every figure below is from
  this run.

Bad inputs
----------

At commit 45ffb9f each of the nine checks then in place ran once on a copy
of r15's views in ``build/handoff/faults`` with one defect planted, and all
nine failed as they should. In the offset case the inputs came out 30.002 ps
from the committed slack (``dba_grant_data[18]``, setup), against the 0.5 ps
allowed. The figures match those of r11's views in run record r13, where the
underated model also left 254 figures out of bounds.

Four cases were added since, for the checks below, and the last run caught
all thirteen::

    caught  sdc_unmatched: ... reads with 2 warnings, such as Warning 366: ... port 'pcs_tx_wrd*' not found.
    caught  sdc_clock: ... reads with 12 warnings, such as Warning 351: ... clock 'tod_clk' not found.
    caught  sdc_sourced: ... does not read: ... couldn't read file "/opt/signoff/sdc.tcl": no such file or directory
    caught  sdc_offset: FAIL handoff_sdc: ... does not give the ports the committed slacks
    caught  lef_obstruction: FAIL handoff: ribwort_mpcp.lef has no obstruction on M5, which the layout uses
    caught  lef_layer: FAIL handoff: 1 signal pins differ from the floorplan, such as fab_tlast has shapes {{M6 ...}}, the layout {{M4 ...}}
    caught  lef_supply: FAIL handoff: VSS in ribwort_mpcp.lef leaves 1 of the layout's 46 supply pin shapes uncovered
    caught  model_underated: FAIL handoff_tables: 254 model figures lie more than 5 ps and 2% from flat timing, ...
    caught  model_corner: FAIL handoff_tables: 791 model figures lie more than 5 ps and 2% from flat timing, such as func FF apb_psel setup: model 705.9 ps, layout tool 326.7 ps
    caught  model_bound: FAIL handoff_tables: the func model at SS leaves 1 bounded ports untimed, such as scan_out[5]
    caught  pg_supply: FAIL handoff_pg: 1 supply pins not on their rail, such as _45265_ (INVx2_ASAP7_75t_R) VDD to 'nothing'
    caught  pg_logic: FAIL handoff_pg: 1 cells differ from the netlist in master or connections, such as ...rd_follow[0]$_DFFE_PP_ ...
    caught  hold_table: FAIL handoff_tables: ... hold_buffers.table lacks TT capture
    13 passed, 0 failed

In the second run the bounded-port case was reported missed. The table script
had failed, but printed its verdict to the output that the case throws away.
It now prints failures to the error stream, and the third run caught it.

Models against flat timing
--------------------------

Each of the nine models was timed at its ports inside an empty top, beside
flat timing of the netlist and parasitics in OpenSTA and of the final layout
in the layout tool, each view and scene in a session of its own with only its
corner loaded. The first table holds the figures that decide hold: each
input's hold, each output's earliest clock-to-output and each clock's
earliest insertion. The second holds setup, the latest clock-to-output and
the latest insertion. Each cell gives the largest difference at any one port.

.. list-table::
   :header-rows: 1

   * - Scene
     - Hold figures
     - Model less layout tool (ps)
     - Model less OpenSTA (ps)
   * - func SS
     - 504
     - -0.1 (``apb_prdata[31]``)
     - +5.1 (``fab_tuser[17]``)
   * - func TT
     - 504
     - 0.0
     - +4.6 (``fab_tuser[43]``)
   * - func FF
     - 504
     - 0.0
     - +4.5 (``fab_tdata[14]``)
   * - shift SS
     - 533
     - -0.3 (``scan_out[13]``)
     - +111.8 (``apb_paddr[6]``), not judged
   * - shift TT
     - 533
     - -0.2 (``scan_out[13]``)
     - +69.4 (``apb_paddr[7]``), not judged
   * - shift FF
     - 533
     - -0.2 (``scan_out[2]``)
     - +49.4 (``apb_paddr[7]``), not judged
   * - capture SS
     - 534
     - -0.3 (``scan_out[13]``)
     - +2.9 (``apb_pwrite``)
   * - capture TT
     - 534
     - -0.2 (``scan_out[13]``)
     - +2.3 (``tod_time[16]``)
   * - capture FF
     - 534
     - -0.2 (``scan_out[2]``)
     - +2.0 (``tod_time[46]``)

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup figures
     - Model less layout tool (ps)
     - Model less OpenSTA (ps)
   * - func SS
     - 504
     - +0.4 (``fab_credit[3]``)
     - +10.4 (``fab_tlast``)
   * - func TT
     - 504
     - +0.4 (``fab_credit[2]``)
     - +6.8 (``fab_tlast``)
   * - func FF
     - 504
     - +0.4 (``fab_credit[2]``)
     - +5.2 (``fab_tlast``)
   * - shift SS
     - 533
     - +1.0 (``scan_out[12]``)
     - +10.8 (``scan_clk``), not judged
   * - shift TT
     - 533
     - +0.5 (``dba_grant_ready[1]``)
     - +7.0 (``fab_tlast``), not judged
   * - shift FF
     - 533
     - +0.4 (``scan_out[6]``)
     - +5.3 (``fab_tlast``), not judged
   * - capture SS
     - 534
     - +1.0 (``scan_out[12]``)
     - +10.5 (``fab_tlast``)
   * - capture TT
     - 534
     - +0.5 (``dba_grant_ready[1]``)
     - +7.0 (``fab_tlast``)
   * - capture FF
     - 534
     - +0.4 (``scan_out[6]``)
     - +5.3 (``fab_tlast``)

Every model lies within 0.3 ps of the layout tool's flat timing in hold and
1.0 ps in setup, at every port and corner, against the 5 ps or 2% allowed.
The FF and TT models do not take the slow delays: each scene's figures fall
from SS to TT to FF, as the read-back also requires. At FF the hold figures
by interface read, for example::

    func FF   fab_*   fab_clk    hold                       212 ports  layout 90.9   OpenSTA 86.5   model 90.9
    func FF   pcs_*   core_clk   earliest clock to output    72 ports  layout 182.0  OpenSTA 181.8  model 181.9
    shift FF  scan_*  scan_clk   hold                        16 ports  layout 152.0  OpenSTA 144.9  model 152.0
    capture FF scan_en scan_clk  hold                         1 port   layout 137.6  OpenSTA 135.9  model 137.6

OpenSTA's flat timing of shift clocks no register behind a clock gate whose
``SE`` pin the constraints hold at 1 (run record r13), so its shift figures
are listed and not judged. Elsewhere it differs from the layout tool by up to
10.8 ps, as on r11's layout. The whole table, by interface and scene, is
``build/handoff/compare/models.rst``, written by ``make handoff-compare``.

Ports bounded without clock latency
-----------------------------------

The block bounds the raw resets by 800 ps and, in the functional mode,
``scan_in`` and ``scan_out`` by 10 ns, all with ``-ignore_clock_latency``.
The layout tool warns when it writes each functional model, and not for the
test modes, whose only bound names the resets with ``-from``::

    [WARNING LPN-0006] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.

Each view was timed with the block's own bound. The flat views read it with
the constraints, and the model's top applied the same lines at its ports.
``report_checks`` on the same views in OpenSTA, run outside make at SS in the
functional mode, shows why::

    flat   scan_out[1]   u_stamper.step10_total[0]$_DFF_P_/CLK 0.00, QN 119.07, port_buffer_475 188.37, arrival 188.83, slack 9811.17
    model  scan_out[1]   u_block/core_clk 0.00, u_block/scan_out[1] 429.36, slack 9570.64
    flat   scan_in[1]    arrival 201.52 at u_stamper.step9_total_sum[5]$_DFF_P_/SI, setup 11.28, slack 9787.20
    model  scan_in[1]    arrival 0.00, setup -12.01, slack 9987.99
    flat   rst_core_n    arrival 40.94 at u_core_n_in_fab.first_stage$_DFF_P_/D, setup 36.52, slack 722.54
    model  rst_core_n    arrival 0.00, setup -107.76, slack 907.76

The model's arcs hold the insertion of the register behind each port, which
the bound leaves out. At ``scan_out`` that makes the model too tight, as the
warning says. At the inputs the setup arc is the data path less that
insertion, so the model is optimistic, which the warning does not cover. The
differences, flat slack less the model's, were:

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - func
     - ``rst_*``
     - -194.0 to -128.6
     - -151.5 to -96.4
     - -129.0 to -78.8
   * - func
     - ``scan_in*``
     - -213.8 to -126.8
     - -164.0 to -94.2
     - -138.5 to -76.2
   * - func
     - ``scan_out*``
     - +156.3 to +253.0
     - +116.2 to +193.5
     - +95.0 to +161.9
   * - shift, capture
     - ``rst_*``
     - -274.1 to -261.6
     - -211.3 to -204.8
     - -180.2 to -174.8

OpenSTA's flat slacks lie within 0.2 ps of the layout tool's at these ports.
Shifting the arcs would be exact only at one clock transition and would spoil
the arcs for any other use, so the models stay as written and the integration
notes give a top each port's correction, generated by ``make handoff-doc``
from ``build/handoff/compare/bounds.txt``. Before this run the notes told a
top to bound its reset nets into the block by 800 ps as the block does, which
with the models reads up to 274 ps of slack that flat timing does not have.

Supply netlist
--------------

``make handoff`` now writes ``ribwort_mpcp.pg.v`` from the final layout with
the supply pins included, and the read-back holds it against the final DEF and
the netlist without supplies::

    pg netlist: 338937 cells, 53622 of them with logic, 42 ports
    layout: 338937 components
    cells without logic: FILLER_ASAP7_75t_L 5480, FILLER_ASAP7_75t_R 250248, FILLER_ASAP7_75t_SL 6608, FILLERxp5_ASAP7_75t_L 497, FILLERxp5_ASAP7_75t_R 17454, FILLERxp5_ASAP7_75t_SL 503, TAPCELL_ASAP7_75t_R 4525
    supply pins: 677874 of 677874 on VDD and VSS
    PASS handoff_pg: every cell on VDD and VSS, logic equal to the netlist, every layout component present

The port count is of declarations, buses counted once, with ``VDD`` and
``VSS`` among them. Yosys, run outside make, read the file and counted the
same 338,937 cells. The two planted faults above failed the read-back.

Another layout folder
---------------------

To stand in for an ECO's folder, a folder holding links to r15's
``final.odb``, ``final.def``, ``final.v``, ``final.gds``, ``final.spef`` and
``scan_chains.txt`` was handed off with
``make handoff handoff-faults HANDOFF_LAYOUT_DIR=FOLDER`` and then
``make handoff-doc HANDOFF_LAYOUT_DIR=FOLDER HANDOFF_RUN=r15``. It took 49 and
7 minutes, since the hold buffer check and the clock arrivals ran again in the
folder's own ``handoff/checks``. No layout stage ran. The hold table, every
view and every comparison came out equal to those of the flow's folder, apart
from the source paths that the east pins, hold tally and models name in their
first lines. All thirteen planted defects were caught, and the integration
notes' five generated tables were rewritten unchanged.

Release 1.1's views in run r18
------------------------------

Release 1.1's layout, the ECO's final folder of the sign-off build, was
handed off as it stands, with its views, checks and logs in a build folder
of their own and nothing written into the layout's folder (its listing with
times was the same before and after)::

    make handoff HANDOFF_LAYOUT_DIR=ECO_FOLDER HANDOFF_OUT=build/handoff-eco1
    make handoff-faults HANDOFF_LAYOUT_DIR=ECO_FOLDER HANDOFF_OUT=build/handoff-eco1
    make handoff-doc HANDOFF_LAYOUT_DIR=ECO_FOLDER HANDOFF_OUT=build/handoff-eco1 HANDOFF_RUN=r18

Each ran with ``make -j 4`` under ``taskset`` on four cores, so that up to
four sessions of four threads shared those cores. The three took 19.6, 2.1 and
2.5 minutes beside other runs on the machine. The hand-off scripts were those
of commit 0d04cdb. The default layout added since does not change the rules
for a folder named on the command line. No layout stage ran.

Every check passed. Lines from the read-back::

    pg netlist: 337058 cells, 54126 of them with logic, 42 ports
    supply pins: 674116 of 674116 on VDD and VSS
    netlist: 584 ports, 54126 cells
    parasitics: 430 drivers without a wire, 0 of them with loads, 0 in part
    func SS: 1044 port slacks against the committed file; inputs within 0.008 ps (fab_tdata[125] slack_min); ... 23.735 ps lost (fab_credit[4] slack_min), spread 49.8 ps
    ribwort_mpcp.lef: 584 pins, netlist: 584 ports
    all    4297 buffers, 275.74 um2, 2.97% of the standard-cell area, within the limit of 8%

All thirteen planted defects were caught on release 1.1's views, the two
model cases again with 254 and 791 figures out of bounds, and ``make handoff-doc`` rewrote the five generated
tables of the integration notes from this layout.

Against release 1.0's abstract, every pin shape, the supply straps and the
size are unchanged, and only the obstructions differ. The east pin lists
are equal. The figures that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (above)
     - Release 1.1 (run r18)
   * - Logic cells, and all cells of the supply netlist
     - 53,622 and 338,937
     - 54,126 and 337,058
   * - core_clk sinks, and mean arrival at SS
     - 12,654, 244.1 ps
     - 12,714, 244.7 ps
   * - Hold buffers needed, all scenes
     - 4,279 (2.99%)
     - 4,297 (2.97%)
   * - Worst hold slack of the hold check at SS, func
     - 30.8 ps
     - 43.0 ps
   * - Model less layout tool, largest, hold and setup
     - -0.3 and +1.0 ps
     - -0.3 and +1.0 ps
   * - Model less OpenSTA, largest outside shift
     - +10.5 ps
     - +10.5 ps
   * - Port-bound corrections, range over all ports
     - -274.1 to +253.0 ps
     - -275.3 to +253.8 ps
   * - Largest change of one port's correction
     -
     - 1.7 ps (``scan_in[7]``, func, SS)
   * - core_clk scan chains
     - 1,053 or 1,054 flops
     - 1,058 or 1,059 flops
   * - Shift hold at ``scan_in``, data inputs, and capture hold at ``scan_en``, SS
     - 206, 192, 166 ps
     - 207, 193, 167 ps
   * - Minimum period of core_clk in the func model, SS
     - 768 ps
     - 776 ps

The integration notes had given the shift models' input holds as 232, 218
and 192 ps, figures that no run in this record gives. They now give release
1.1's 207, 193 and 167 ps, measured with the pins driven at 0 ps of
transition.

What failed or went unchecked
-----------------------------

- No LVS ran on the supply netlist. ASAP7 has no LVS deck here, so the
  netlist is checked against the DEF and the netlist without supplies only.
- The port-bound corrections were measured with the clock pins driven at
  0 ps of transition. Other transitions were not measured.
- OpenSTA's flat figures in shift are not judged, as before.
- The comparison drives every input and clock pin at 0 ps of transition and
  loads every output with 4 fF. The models' other table entries were not
  compared.
- Release 1.1's layout was taken as it stands. The default ``make handoff``,
  which builds the ECO's layout first where it is missing or out of date, was
  tried with ``make -n`` only, on a build without the ECO's folder and on a
  folder of empty files with the layout's times. The stage's content stamps were held old
  there with ``-o``, since ``make -n`` counts every stamp as remade.
- Release 1.0's views were not written again after the make change.
- Power, IR drop and DRC of release 1.1 are not part of the hand-off run.
