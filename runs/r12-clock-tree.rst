Run r12: core_clk insertion delay
=================================

What ran
--------

The tree stage, routing and the final views ran again on the placed layout
of run r11 (commit 141d830, same RTL and netlist), with the tree stage of
commit fac8024: ``make final THREADS=4``, then ``make clock_tree east_spread
slvt_share`` and ``make signoff-timing`` (sign-off's slack, electrical and
clocks groups). The tree stage took 3 minutes 26 seconds on four threads and
routing 3 minutes 13 seconds. Trials of each change ran the tree stage alone
on the same placement.

Cause
-----

In r11 the latest core_clk sink at SS, routed and extracted, was
``u_apb_regs.access_wdata[3]``, at 347.2 ps. Its clock path, timed as the
clock check times it, on the check's extraction and without derates::

     1    2.5   19.4    5.3    5.3 ^ core_clk (in)
     2    1.2    8.3   21.1   26.4 ^ port_buffer_83/Y (BUFx16f_ASAP7_75t_L)
     1    9.6   67.1   50.4   76.8 ^ _45389_/Y (OA222x2_ASAP7_75t_SL)
                68.5    5.2   82.1 ^ clkbuf_0__16310_/A (BUFx16f_ASAP7_75t_L)
     4   30.3   36.6   38.4  120.5 ^ clkbuf_0__16310_/Y (BUFx16f_ASAP7_75t_L)
                47.3   10.3  130.8 ^ clkbuf_2_0__f__16310_/A (BUFx12f_ASAP7_75t_L)
     ...
                43.2    9.2  229.8 ^ u_apb_regs.u_access_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
     1    2.3   39.7   38.7  268.5 ^ u_apb_regs.u_access_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     5   17.8   24.1   31.1  299.8 ^ clkbuf_0__16093_/Y (BUFx16f_ASAP7_75t_L)
     4   10.3   40.4   42.1  344.1 ^ clkbuf_leaf_1__16093_/Y (BUFx4_ASAP7_75t_L)
                41.2    3.1  347.2 ^ u_apb_regs.access_wdata[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The root of the tree stood near the sinks' centre, at (71, 96) um, and the
mux beside the pin at (125, 96) um drove the 54 um of wire to it: 50 ps in
the mux and 5 ps in the wire, with a 68 ps edge that slowed the root buffer
as well. 82 ps were spent before the root. The root and the five buffers
below it took 25 to 42 ps each, the gate 39 ps, and the wires after the mux
38 ps in all.

Against r10 the tree is one level deeper. Counting the port buffer as level
0 and the root as level 2, r10 reached its first clock gates at level 4
(169 ps at SS, tree stage) and most leaves at level 7, and r11 reached them
at level 5 (186 ps) and level 8, with a level of ten buffers added below the
first four. The mean core_clk arrival rose from 299 to 321 ps. The 102 new
sinks are the framer's second stage (112 registers in, 10 out). The latest
registers sit behind ``u_apb_regs.u_access_gate`` on the die's south edge,
reached over (35, 63), (35, 52) and (56, 20) um, and two buffer levels below
the gate where r10 had one.

Fix
---

- Each clock mux now stands at the centre of the registers and memories
  that it clocks, and the port's clock buffer drives the plain wire from the
  pin. On core_clk this alone took the latest arrival at the tree stage from
  344.6 to 320.8 ps, and the hold cells of that stage from 5,202 to 3,907.
- The tree is built of SLVT buffers, which took a further 44 ps off the
  mean core_clk arrival at the tree stage.
- Each memory clock buffer is sized to bring its pin nearest the mean of
  the registers that talk to it. With SLVT the builder picks smaller leaves,
  and a copy of a BUFx4 leaf had put ``g_pair[1].u_high/rd_clk`` 46 ps after
  its talkers. At the tree stage the east column's write ports, 57 ps after
  theirs in r11, now come 19 ps after.

The routed path to the root is now 5.5 ps at the pin, 19.8 ps in the port
buffer, 4.6 ps of wire, 36.8 ps through the mux and 0.7 ps to the root,
67.4 ps in all, and the root takes 27.2 ps.

Figures
-------

Insertion is the latest arrival at a register or memory clock pin, and skew
the spread of arrivals, as ``make clock_tree`` measures them on the final
layout without derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion r11
     - Insertion r12
     - Skew r11
     - Skew r12
   * - core_clk
     - SS
     - 347.2 ps
     - 275.4 ps
     - 49.4 ps
     - 35.5 ps
   * - core_clk
     - TT
     - 254.5 ps
     - 207.7 ps
     - 35.0 ps
     - 28.6 ps
   * - core_clk
     - FF
     - 203.7 ps
     - 172.1 ps
     - 30.4 ps
     - 25.1 ps
   * - fab_clk
     - SS
     - 317.8 ps
     - 260.4 ps
     - 17.0 ps
     - 19.6 ps
   * - fab_clk
     - TT
     - 235.7 ps
     - 200.1 ps
     - 12.1 ps
     - 15.9 ps
   * - fab_clk
     - FF
     - 190.8 ps
     - 168.4 ps
     - 11.3 ps
     - 15.3 ps
   * - tod_clk
     - SS
     - 180.3 ps
     - 164.5 ps
     - 3.4 ps
     - 4.3 ps
   * - tod_clk
     - TT
     - 128.9 ps
     - 120.3 ps
     - 2.6 ps
     - 2.6 ps
   * - tod_clk
     - FF
     - 102.5 ps
     - 98.3 ps
     - 4.4 ps
     - 5.0 ps
   * - apb_clk
     - SS
     - 168.3 ps
     - 155.8 ps
     - 9.4 ps
     - 10.1 ps
   * - apb_clk
     - TT
     - 122.9 ps
     - 116.9 ps
     - 7.6 ps
     - 8.1 ps
   * - apb_clk
     - FF
     - 98.6 ps
     - 96.7 ps
     - 6.7 ps
     - 8.7 ps

The latest core_clk sink is now the read clock of ``g_pair[1].u_high``
(275.4 ps), and the latest register 273.8 ps. The tree stage's report, with
the scan clock over all 15,405 registers in shift::

    clock    scene       pins  mean_ps early_ps  late_ps skew_ps  port_off  east_off
    core_clk SS         12644    258.7    242.5    279.2    36.8       4.7       0.9
    fab_clk  SS          2567    255.5    251.2    267.5    16.3      12.0         -
    core_clk FF         12644    164.8    151.0    178.4    27.3       6.9       2.3
    fab_clk  FF          2567    167.2    163.1    177.1    14.0       9.9         -
    scan_clk shift_SS   15405    337.2    321.6    358.4    36.8       8.7       0.9
    scan_clk shift_FF   15405    220.2    206.7    234.0    27.3      10.5       2.3

In r11 the same rows read 35.2 and 32.5 ps of scan_clk skew, so the four
trees stay level in shift. On the routed layout at SS the 6,023 ungated
registers spread over 29.8 ps of scan_clk arrival, against 39.7 ps in r11.

On the extracted routes the flow read +24.0 ps of setup at SS and +4.7 ps of
hold at FF, against +13.0 and +7.7 ps in r11. Hold cells came to 5,555 and
349.8 um2, 3.81% of the cell area, against 6,738 and 440.0 um2 (4.78%).
Routing left no DRC marker. The checks::

    PASS clock_tree: core_clk and fab_clk skew within 80 ps and core_clk insertion within 350 ps at SS, TT and FF
    PASS east_spread: east port registers within 3.0 ps of their mean clock arrival, limit 20 ps
    PASS slvt_share: 5.14% of standard cells are SLVT, limit 25%

Sign-off's clocks group, which holds clock-pin slew at TT to 60 ps and the
port registers to their mean, passed all 24 items, and electrical all 19.
Its slack group passed in the functional and shift modes.

What was not checked
--------------------

Sign-off's slack group fails hold in the capture mode, from ``scan_en`` to
the scan enables of 10, 20 and 41 registers at SS, TT and FF, by up to
24.6 ps. The flow does not time that mode yet. Timed alone with the capture
constraints at FF, the r11 layout missed at the same 41 ends by up to
31.9 ps and this one by 21.2 ps, so the misses are older than this change.

The scan clock's spread on the routed layout was measured at SS only, and
without the gated registers, since the stock timer passes no edge through a
gate whose test enable is held. Leakage was summed from the Liberty views
(31.4 uW at TT for the tree's 1,268 buffers, 3.1 uW had they been LVT), and
no power analysis ran. The equivalence, gate-level and whole sign-off runs
were not made on this layout. The read clock of ``g_pair[1].u_high`` still
hangs behind a BUFx4 copy of its leaf's parent, which was not sized.
