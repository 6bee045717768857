Run r26: where release 2.1's standard-cell power goes
=====================================================

Release 3.0 must keep release 2.1's function cycle for cycle at no more than
85% of its standard-cell power on the sustained workload. This run splits
that power, as the sign-off power group of run r25 computed it, by class,
unit, clock gate, register group, tree level and threshold voltage, and sets
each register group's clock activity beside its data activity. Of the
11.28 mW of sequential power, 10.56 mW sits in the 6,191 registers that no
gate clocks, and most of those change in a small part of their cycles.

Figures
-------

The power is run r25's per-instance table of release 2.1's routed layout
(``final.def`` ``7388c8a3...``), taken at the TT corner over the run
``test=workload`` of the locked testbench, 27,609 ns at a core_clk period of
0.8 ns. The memories are left out.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Clock
     - 1,333
     - 1.677
     - 3.328
     - 0.051
     - 5.056
   * - Sequential
     - 15,621
     - 10.411
     - 0.858
     - 0.007
     - 11.275
   * - Combinational
     - 39,085
     - 1.525
     - 3.271
     - 0.008
     - 4.804
   * - Standard cells
     - 56,039
     - 13.613
     - 7.457
     - 0.066
     - 21.135
   * - Release 3.0 goal, 85% rounded down
     -
     -
     -
     -
     - 17.96

Release 3.0 has to find 3.175 mW. Each of the three sums meets the figure of
run r25's report to within 0.0001 mW.

What ran
--------

- ``scripts/power_groups.py`` reads the routed netlist, synthesis' register
  record and the per-instance table. It follows each functional clock from
  its port through the buffers, the clock mux and the gates to the register
  and memory clock pins. Every cell on that path is a clock cell, every
  other flop is sequential, and the rest is combinational.
- A logic cell with a flat name goes to the units (or register groups) of
  the registers, memories and gates that it feeds, in equal shares. A cell
  that feeds none of them takes the owners of the registers that feed it.
  A clock cell's power is spread evenly over the clock pins below it.
- A gated group is every register below one gate. A free register is
  grouped by its RTL name without the bit index, and the spare flops form a
  group per domain.
- ``scripts/power_monitor.py`` writes a counting module that is bound into
  the bench's top. At each falling edge of a group's domain clock it notes
  whether any register of the group has changed, and it counts the rising
  edges of each gated clock. It also counts the cycles in which the load
  conditions of ``scripts/power_conditions.tsv`` hold, which were written
  from the RTL.
- ``make power-analysis`` (``scripts/power.mk``) runs the lot on release
  2.1's RTL and the locked bench of ``build/r21/src`` and writes the tables
  to ``build/power``. The simulator ran the workload in 3 to 10 s with four
  threads, from a two-state start state drawn with seed 1, and the bench
  ended with ``BENCH PASS``. The whole target takes about 20 s.

The simulator draws its random numbers apart from the one that sign-off
used, so the workload is the same test but not the same draw. It ran
34,547 core_clk cycles against sign-off's 34,511. We therefore set each
group beside sign-off's own activity of run r25:

- Each of the 263 gates' clock activity is within 0.14 points of sign-off's,
  and the mean weighted by register power is 25.27% against 25.29%.
- The mean toggle rate of the free registers, weighted the same way, is
  22.4% against 20.5%, and 91% of their power sits in groups within
  2 points or 10% of sign-off's. Of the other 0.90 mW, 0.79 mW is the PTP
  correction pipeline of ``u_stamper``, whose toggles depend on the start
  state of the context stores (``u_stamper.sum_original`` toggles at 43.9%
  here and never in sign-off's run).
- Four one-bit control groups change in under 20% of cycles here and more
  often in sign-off's draw (``u_tdm_scheduler.slot_pop``,
  ``u_mpcpdu_builder.build_discovery``, ``u_east_port.codeword_flag``,
  ``u_ingress.beat_valid``). Together they hold 0.007 mW.

Seed 2 gave the same list of groups below 20% data activity.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Total (mW)
   * - ``u_stamper``
     - 1.396
     - 4.358
     - 1.307
     - 7.062
   * - ``u_queue_reader``
     - 0.780
     - 1.766
     - 0.792
     - 3.338
   * - ``u_framer``
     - 0.375
     - 1.383
     - 1.431
     - 3.188
   * - ``g_pair[0]`` to ``g_pair[3]``
     - 1.158
     - 1.103
     - 0.454
     - 2.715
   * - ``u_ingress``
     - 0.284
     - 0.644
     - 0.281
     - 1.209
   * - ``u_grant_store``
     - 0.234
     - 0.590
     - 0.138
     - 0.962
   * - ``u_tdm_scheduler``
     - 0.135
     - 0.303
     - 0.123
     - 0.560
   * - ``u_apb_regs``
     - 0.234
     - 0.280
     - 0.002
     - 0.516
   * - Spare flops and cells
     - 0.133
     - 0.174
     - 0.000
     - 0.307
   * - ``u_time_base``
     - 0.117
     - 0.262
     - 0.020
     - 0.399
   * - ``u_mpcpdu_builder``
     - 0.099
     - 0.163
     - 0.074
     - 0.336
   * - ``u_east_port``
     - 0.045
     - 0.176
     - 0.092
     - 0.313
   * - ``u_stamp_log``, the six reset synchronizers and the top
     - 0.067
     - 0.074
     - 0.091
     - 0.231

Gated and free registers
------------------------

The 263 gates clock 9,430 registers, which take 0.713 mW. The other 6,191
registers, 156 spare flops among them, take 10.562 mW. A free register whose
data toggles in under 1% of cycles still costs 1.41 uW on average (2,657
such registers), while a register below a gate enabled in under 1% of
cycles costs 0.01 uW (4,592 registers).

The top 15 gates, by the power of the gate, the tree below it and its
registers. Activity is in percent of the domain's cycles (34,547 of core_clk
and 21,103 of fab_clk in this run).

.. list-table::
   :header-rows: 1

   * - Gate
     - Domain
     - Registers
     - Power (mW)
     - Clock activity (%)
     - Data activity (%)
   * - ``u_ingress.u_beat_gate``
     - fab_clk
     - 217
     - 0.3332
     - 61.22
     - 61.22
   * - ``u_grant_store.buffer_slot[0].u_gate``
     - core_clk
     - 64
     - 0.0209
     - 0.01
     - 0.01
   * - ``u_grant_store.buffer_slot[1].u_gate``
     - core_clk
     - 64
     - 0.0209
     - 0.01
     - 0.01
   * - ``u_framer.g_crc[6].u_gate``
     - core_clk
     - 32
     - 0.0196
     - 9.37
     - 9.37
   * - ``u_framer.g_crc[2].u_gate``
     - core_clk
     - 32
     - 0.0196
     - 9.37
     - 9.37
   * - ``u_framer.g_crc[1].u_gate``
     - core_clk
     - 32
     - 0.0196
     - 9.37
     - 9.37
   * - ``u_framer.g_crc[4].u_gate``
     - core_clk
     - 32
     - 0.0195
     - 9.37
     - 9.37
   * - ``u_framer.g_crc[0].u_gate``
     - core_clk
     - 32
     - 0.0195
     - 9.37
     - 9.37
   * - ``u_framer.g_crc[5].u_gate``
     - core_clk
     - 32
     - 0.0195
     - 9.37
     - 9.37
   * - ``u_framer.g_crc[3].u_gate``
     - core_clk
     - 32
     - 0.0194
     - 9.37
     - 9.37
   * - ``u_framer.g_crc[7].u_gate``
     - core_clk
     - 32
     - 0.0194
     - 9.37
     - 9.37
   * - ``u_queue_reader.g_port[1].g_entry[3].u_gate``
     - core_clk
     - 128
     - 0.0106
     - 1.18
     - 1.18
   * - ``u_queue_reader.g_port[5].g_entry[1].u_gate``
     - core_clk
     - 128
     - 0.0105
     - 1.18
     - 1.18
   * - ``u_queue_reader.g_port[2].g_entry[1].u_gate``
     - core_clk
     - 128
     - 0.0102
     - 1.18
     - 1.18
   * - ``u_queue_reader.g_port[1].g_entry[1].u_gate``
     - core_clk
     - 128
     - 0.0102
     - 1.18
     - 1.18

The existing gates are enabled close to the cycles in which their registers
change. Only 52 gates, 0.035 mW in all, are enabled in more than twice as
many cycles. 46 of them are in ``u_apb_regs``, whose gates open for the core
reset.

The top 15 free groups, by the power of their registers. A free group is
clocked in every cycle. The load column gives whether synthesis found a
load condition (an enable) for the group.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Load
     - Power (mW)
     - Clock activity (%)
     - Data activity (%)
   * - ``u_stamper.depart_ns``
     - 128
     - every cycle
     - 0.322
     - 100
     - 99.07
   * - ``u_stamper.queue_entry``
     - 192
     - condition
     - 0.287
     - 100
     - 0.02
   * - ``u_queue_reader.read_correction``
     - 64
     - every cycle
     - 0.194
     - 100
     - 98.64
   * - ``u_stamper.sequence_number``
     - 128
     - condition
     - 0.193
     - 100
     - 0.03
   * - ``u_queue_reader.read_word``
     - 64
     - every cycle
     - 0.184
     - 100
     - 97.59
   * - ``u_stamper.word_data``
     - 64
     - every cycle
     - 0.177
     - 100
     - 97.78
   * - ``u_east_port.pcs_tx_word``
     - 72
     - every cycle
     - 0.172
     - 100
     - 86.77
   * - ``u_framer.third_data``
     - 64
     - every cycle
     - 0.170
     - 100
     - 97.78
   * - ``u_grant_store.cap_data``
     - 64
     - every cycle
     - 0.165
     - 100
     - 100.00
   * - ``u_stamper.result_total``
     - 64
     - every cycle
     - 0.164
     - 100
     - 99.47
   * - ``u_framer.second_data``
     - 64
     - every cycle
     - 0.163
     - 100
     - 97.78
   * - ``u_stamper.depart_sec``
     - 64
     - every cycle
     - 0.158
     - 100
     - 98.64
   * - ``u_stamper.step9_total_sum``
     - 64
     - every cycle
     - 0.151
     - 100
     - 99.47
   * - Spare flops of core_clk
     - 86
     - -
     - 0.130
     - 100
     - 0
   * - ``u_stamper.step12_total``
     - 48
     - every cycle
     - 0.120
     - 100
     - 99.47

The high data activity of the ``u_stamper`` groups in this list is not
useful work. The departure and correction pipeline (``depart_*``,
``taken_*``, ``sum_*``, ``step9_*`` to ``step12_*``, ``result_*``) loads in
every cycle, and its stages take the read word and the time in every cycle,
but its stage valids (``depart_valid[3]``, ``add_valid[9]``,
``result_valid``) are high in 8 or 9 of the 34,547 cycles. The grant
capture ``u_grant_store.cap_data`` likewise takes the bench's grant bus in
every cycle, while ``dba_grant_valid`` is high in 0.02% of them.

Clock tree
----------

All four domains together, with the buffers counted from the clock mux at
level 0. Level -1 is the port buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Gates
     - Power (mW)
   * - -1 (port buffers)
     - 4
     - 0
     - 0.034
   * - 0 (clock muxes)
     - 4
     - 0
     - 0.009
   * - 1
     - 5
     - 2
     - 0.057
   * - 2
     - 15
     - 1
     - 0.220
   * - 3
     - 50
     - 49
     - 0.437
   * - 4
     - 88
     - 168
     - 0.460
   * - 5
     - 620
     - 42
     - 2.283
   * - 6
     - 226
     - 1
     - 0.564
   * - 7
     - 58
     - 0
     - 0.993

The tree holds 1,066 SLVT buffers above the smallest size, which take
4.947 mW of the 5.056 mW. Buffers whose every clock pin below is a free
register take 3.929 mW, buffers at or below a gate 0.536 mW, and the
buffers above both 0.591 mW. core_clk has 4.108 mW of the tree and fab_clk
0.919 mW. Level 7 holds core_clk's longest branches, among them the memory
clock buffers.

Threshold voltage and size
--------------------------

.. list-table::
   :header-rows: 1

   * - Vt
     - Cells
     - Leakage (uW)
     - Internal (mW)
     - Total (mW)
   * - RVT
     - 53,218
     - 7.98
     - 11.46
     - 15.04
   * - LVT
     - 1,432
     - 1.85
     - 0.43
     - 0.90
   * - SLVT
     - 1,389
     - 56.24
     - 1.72
     - 5.19

Leakage is 0.3% of the standard-cell power. Of the SLVT leakage, 51.2 uW is
in the clock tree. An SLVT cell leaks about 100 times as much as the same
RVT cell in this table. Outside the tree, the LVT and SLVT cells take
0.57 mW of internal power (1,751 cells), and the upsized RVT logic cells
0.61 mW (13,967 cells).

Which fix takes which part
--------------------------

The savings below are estimates from this run's tables. For a register
that gets a gate, the saving is its power times the share of cycles in
which the gate would be disabled, taken from the measured load condition
where we have one and from the data activity otherwise. The data activity is a lower bound on the enable, so these are
upper bounds. Each new gate costs about 0.4 uW, the mean of the existing
ones.

.. list-table::
   :header-rows: 1

   * - Fix
     - Registers or cells
     - Power now (mW)
     - Expected saving (mW)
   * - Clock gating by inference: 260 free groups with a load condition and
       data activity under 20%
     - 1,840
     - 2.613
     - 2.5, and part of their 0.92 mW of leaf buffers
   * - RTL change: the PTP departure and correction pipeline of
       ``u_stamper``, loaded on its stage valids
     - 1,458
     - 3.184, and 0.542 of logic feeding it
     - 3.1, and part of the logic and of 0.73 mW of leaf buffers
   * - RTL change: 307 further free groups that load in every cycle and
       change in under 20% of cycles
     - 1,388
     - 1.836
     - up to 1.7, as far as a written condition is as narrow as the changes
   * - RTL change: the grant capture loaded with ``dba_grant_valid``
     - 67
     - 0.176
     - 0.17
   * - Vt and size: LVT and SLVT cells outside the tree, upsized RVT logic
     - 15,718
     - 0.008 leakage, 1.18 internal
     - the 0.008 of leakage and a part of the internal power
   * - Clock tree: SLVT tree buffers to RVT
     - 1,066
     - 0.051 leakage
     - 0.05 of leakage
   * - Clock tree: spare flops off the tree
     - 156
     - 0.174, and 0.100 of leaf share
     - 0.17 to 0.27
   * - Clock tree: fewer hold cells
     - 5,941
     - 0.192
     - about 0.05

Groups of four bits and more hold 2.44 mW of the 2.61 mW that gating by
inference can reach. The gating and the pipeline change together come to
about 5.6 mW against the 3.175 mW to find. On the register power alone
either one comes short of it, and both together leave room for the layout.
The hold figure assumes that the routed layout loses the 1,663 hold cells
that run r22's trial saved at the tree stage, 28% of release 2.0's 5,974.

For the planning list, the 20 largest free groups under 20% data activity
(spares left out), with the measured activity of the written load condition.
The files are those of release 2.1's RTL in ``build/r21/src/rtl``.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Power (mW)
     - Load condition (%)
     - Data activity (%)
     - Always block
     - Loads when
   * - ``u_stamper.queue_entry``
     - 192
     - 0.287
     - 0.02
     - 0.02
     - ``stamper.v`` 577
     - ``queue_push`` outside reset
   * - ``u_stamper.sequence_number``
     - 128
     - 0.193
     - 0.57
     - 0.03
     - ``stamper.v`` 609
     - ``core_reset``, or ``next_move`` for the selected port
   * - ``u_mpcpdu_builder.build_word``
     - 64
     - 0.097
     - 100
     - 4.78
     - ``mpcpdu_builder.v`` 129
     - every cycle
   * - ``u_stamper.word_aligned``
     - 64
     - 0.097
     - 100
     - 0.58
     - ``stamper.v`` 199
     - every cycle
   * - ``u_stamper.log_entry``
     - 64
     - 0.096
     - 0.03
     - 0.03
     - ``stamper.v`` 609
     - ``next_move``
   * - ``u_grant_store.ring_count``
     - 48
     - 0.073
     - 3.14
     - 0.05
     - ``grant_store.v`` 119
     - ``core_reset``, a disabled port, or ``written`` apart from
       ``read_select``
   * - ``u_grant_store.held``
     - 48
     - 0.073
     - 3.13
     - 0.05
     - ``grant_store.v`` 188
     - ``core_reset``, a disabled port, or ``enter_select`` apart from
       ``read_select``
   * - ``u_grant_store.ring_head``
     - 40
     - 0.060
     - 3.12
     - 0.03
     - ``grant_store.v`` 119
     - ``core_reset``, a disabled port, or ``read_select``
   * - ``u_grant_store.ring_tail``
     - 40
     - 0.060
     - 0.56
     - 0.03
     - ``grant_store.v`` 119
     - ``core_reset`` or ``write_select``
   * - ``u_framer.third_select_fcs``
     - 32
     - 0.048
     - 100
     - 0.41
     - ``framer.v`` 276
     - every cycle
   * - ``u_framer.second_select_fcs``
     - 32
     - 0.048
     - 100
     - 0.40
     - ``framer.v`` 216
     - every cycle
   * - ``u_stamper.sum_asymmetry``
     - 32
     - 0.048
     - 100
     - 0.01
     - ``stamper.v`` 337
     - every cycle
   * - ``u_queue_reader.head_bytes``
     - 32
     - 0.048
     - 100
     - 0.05
     - ``queue_reader.v`` 294
     - every cycle
   * - ``u_time_base.mpcp_count``
     - 32
     - 0.047
     - 5.51
     - 4.98
     - ``time_base.v`` 39
     - ``core_reset``, ``mpcp_load`` or ``prescale == 19``
   * - ``u_apb_regs.source_q``
     - 26
     - 0.039
     - 0.10
     - 0.10
     - ``apb_regs.v`` 464
     - ``accessing``
   * - ``u_stamper.in_claim_load``
     - 16
     - 0.029
     - 100
     - 0.00
     - ``stamper.v`` 116
     - every cycle
   * - ``u_stamper.in_context``
     - 16
     - 0.025
     - 100
     - 0.01
     - ``stamper.v`` 116
     - every cycle
   * - ``u_time_base.mpcp_low_plus``
     - 17
     - 0.024
     - 100
     - 4.98
     - ``time_base.v`` 34
     - every cycle
   * - ``u_stamper.current``
     - 16
     - 0.024
     - 0.54
     - 0.00
     - ``stamper.v`` 648
     - ``core_reset``, or ``claim`` for the selected port
   * - ``u_time_base.mpcp_high_plus``
     - 16
     - 0.024
     - 100
     - 0.01
     - ``time_base.v`` 34
     - every cycle

The core reset is asserted in 187 cycles (0.54%) of this run, which is most
of the condition of ``sequence_number``, ``ring_tail`` and ``current``.

Checks seen to fail
-------------------

- A copy of run r25's report with ``clock_power_mw`` raised by 0.01 mW made
  ``power_groups.py`` end with ``FAIL`` and exit 1.
- A power table without one netlist cell (the core_clk mux) stopped it with
  ``1 netlist cells have no power``, a count file without one group with
  ``no count for group``, and a group that changed in more cycles than it
  was clocked with an error naming the group.
- A register name that the RTL does not have stopped the simulator at the
  counting module.
- A spare flop whose data input was moved off its tie cell, in a copy of the
  netlist, stopped the grouping, which counts every spare flop as still.
- ``make power-analysis`` with a missing power table failed on the input
  check. Its first run failed on the simulator's exit status, because a
  drawn start state broke the design's assertions before the first reset.
  The run now drops the assertions, as sign-off's activity run on the
  netlist has none.

Not checked
-----------

- The activity is a different random draw of the same workload than the one
  behind the power figures, as set out above.
- The savings are estimates from this run's tables. No gate was inferred, no
  RTL was changed and no layout was built. In particular, the pipeline
  change must be shown to keep the outputs cycle for cycle, since the held
  stage values differ from today's in the cycles without a valid.
- The load conditions were measured only for the ten listed groups that
  have one and for the pipeline valids. For the other 250 groups with a
  condition, the estimate takes the data activity, which overstates the
  saving.
- The internal power of a cell at another Vt or size was not taken from the
  library, so the Vt and size row gives the power at stake, not a saving.
- Only the TT corner and ``test=workload`` were looked at. The power run
  itself was not repeated.
