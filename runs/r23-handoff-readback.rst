Run r23: hand-off read-back gap and mask layers
===============================================

What ran
--------

The trace took release 2.0's layout (run r20) as built, with the hand-off's
own SPEF and resolved constraints of the functional scene at SS. Each timer
read them as the read-back does: OpenSTA with the kit's Liberty at SS, the
netlist, the parasitics and the SDC, and the layout tool with the final
layout loaded as ``flow/handoff_sdc.tcl`` loads it. Both printed
``report_checks -format full_clock_expanded -fields {slew cap input_pins
nets} -digits 3`` from ``apb_psel`` and ``fab_tlast``, ``report_dcalc`` for
each stage, ``report_net`` for each net and every port's slack. The scratch
scripts stand in ``build/handoff21/trace``. No layout stage ran.

Read-back gap
-------------

The layout tool's worst hold path from ``apb_psel`` is not the one that
OpenSTA reports. It runs through two ``AO32x1`` cells whose ``A2`` and
``A3`` share one net, ``_046377_`` and ``_047341_``, to
``u_apb_regs.state[1]``. OpenSTA's worst runs through ``_046940_`` (AND2) to
``state[0]`` at 134.8 ps, and times the layout tool's path at 153.1 ps.
Stage by stage along that path (early delays, derate 0.95 in both):

.. list-table::
   :header-rows: 1

   * - Stage
     - Input slew (ps)
     - Output slew (ps)
     - Delay, OpenSTA (ps)
     - Delay, layout tool (ps)
   * - ``apb_psel`` port, 0.539 fF
     - 
     - 14.76
     - 1.04
     - 0.99 + 0.05 wire
   * - ``port_buffer_44`` (BUFx4)
     - 14.76
     - 15.41 / 15.39
     - 36.96
     - 36.96
   * - ``_046375_`` (AND4x1), 2.272 fF
     - 15.41
     - 28.25 / 28.23
     - 30.77
     - 30.77
   * - ``_046377_`` (AO32x1), A2 and A3 tied
     - 28.25
     - 14.29 / 12.17
     - 38.33
     - 23.66
   * - ``_046379_`` (AND4x1), 4.720 fF
     - 14.29 / 12.17
     - 54.11
     - 41.66
     - 40.94
   * - ``_047341_`` (AO32x1), A2 and A3 tied
     - 54.13
     - 12.77 / 11.40
     - 43.87
     - 27.67
   * - Capture clock at ``state[1]/CLK``
     - 
     - 
     - 164.42
     - 167.45
   * - Hold slack
     - 
     - 
     - 153.13
     - 118.11

The parasitics, pin and wire capacitances and Pi models of every net agree to
the last digit, as do the derates, port load and driving cell, since both read
the same SPEF and SDC. The Liberty table values agree too. The layout tool's
``report_dcalc`` adds one line that OpenSTA has not::

    A2 v -> Y v   Table value = 40.341   Delay = 40.341
    Inputs that switch together: delay -15.437, slew -3.378

The layout tool times inputs that are tied to one net as switching together,
its default, and OpenSTA has no such model. On each of the two AO32 stages
this takes about 15 ps off the early delay. The clock side adds 3.1 ps more
at the clock mux ``_046371_`` (OA222), whose ``B2`` and ``C2`` share
``port_net_0``, where the layout tool adds 2.9 ps to the late delay. The clock buffer with 60 ps of slew that run r20 suspected changes
nothing: both timers give it 45.12 ps.

``fab_tlast`` goes the same way. The layout tool's worst hold path runs
through ``_072972_``, another AO32x1 entered on ``A2``, while with tied
inputs taken one by one its worst is the path through three hold cells that
run r20 named. Whether ``_072972_`` has ``A2`` and ``A3`` tied was not
looked up.

With the layout tool told to take tied inputs one by one, in the scratch
session only, every port agreed with OpenSTA::

    port slacks, func SS      layout tool as used    inputs one by one
    largest gap               16.70 ps (apb_psel)    0.83 ps (dba_grant_port[0])
    fab_tlast hold            14.14 ps               under 0.83 ps

Fix
---

The session that writes the hand-off's constraints and the port slacks
(``flow/handoff_sdc.tcl``) now takes the inputs of a gate tied to one net one
by one, through a hook of the hand-off's own (``tools/handoff_hooks.tcl``,
kept apart from the layout hooks, whose content every layout stage's stamp
sums). That is how OpenSTA and a top's timer take them, so the constraints'
resolved reference arrivals and the slacks that the read-back compares come
from one delay model, and the tolerance is back at 15 ps. The Liberty models
are still written with the layout tool's default, and their comparison with
flat timing keeps its own bounds.

``make handoff`` on release 2.1 (the default layout now) then read every
scene back within 0.97 ps of the layout tool:

.. list-table::
   :header-rows: 1

   * - Scene
     - Ports timed
     - Largest gap (ps)
   * - func SS
     - 1,046
     - 0.83 (``dba_grant_port[0]``)
   * - func TT
     - 1,046
     - 0.62
   * - func FF
     - 1,046
     - 0.45
   * - capture SS, TT, FF
     - 1,074
     - 0.97, 0.45, 0.33
   * - shift
     - 478 timed, 594 untimed here
     - listed, not judged, as before

Release 2.1 times two more ports than release 2.0 (1,046 against 1,044),
since ``apb_penable`` now has a path. The models against flat timing in the
layout tool stayed within 0.4 ps, and against OpenSTA the largest difference
is +16.9 ps at the hold of ``apb_psel`` (func SS), the same tied-input effect,
now in the models alone.

Mask layers
-----------

The new mask step compares two GDS files by XOR of every layer and datatype
of the flattened top cell, computed on both hierarchies in one store, four
layers at a time. Labels are compared by text and place. Names come from the
kit's KLayout layer properties and technology map. Tests on release 2.0's
GDS:

.. list-table::
   :header-rows: 1

   * - Against release 2.0
     - Result
     - Time
   * - Release 2.0 itself
     - no layer differs, pass
     - 74 s
   * - One box added on M3 at the die's centre
     - 30/0 M3, 2 areas, pass
     - 86 s
   * - One box added on poly (7/0) at the die's centre
     - 7/0 Gate, 2 areas, fail
     - 85 s
   * - Release 2.1 (``build/r21/flow/final.gds``)
     - M2 to M5 and V1 to V4, 2 to 33 areas a layer, pass
     - 167 s, beside two hand-off runs

The planted box crosses existing wires, which split its XOR into two areas.
A flat XOR of the M3 case gave the same two polygons. A flat XOR of every
layer took 212 s on one thread, against 74 s here.

Not checked
-----------

- The gap was traced in the functional scene at SS alone. The other scenes'
  gaps were not traced, and the read-back's new figures show only that they
  closed too.
- The hand-off's Liberty models keep the layout tool's tied-input timing, so
  a top timing flat in OpenSTA reads hold at ``apb_psel`` up to about 17 ps
  looser than the model gives.
- The mask step's labels case, a layer missing from one file and an unnamed
  layer were not planted.
