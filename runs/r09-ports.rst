Run r09: port buffers, the scan enable's slews and the PCS input window
=======================================================================

What ran
--------

The whole flow ran again from the floorplan on the netlist of runs r07 and
r08, after two changes outside this flow and four in it. Outside it, the
queue memory's abstract now obstructs M4 whole, pins included, and sign-off's
second run judged the layout of the first three changes below.

- Every port that switches meets a buffer at its pin, a clock buffer for the
  clock pins ahead of their muxes: 520 ports got one.
- Repair at global route sees the scan enable and test mode free and keeps a
  tenth of each slew limit in hand, and the timing stage reports their trees'
  slews so too.
- The routed stage and the timing stage extract with the platform's via
  resistances and measure the port budgets again on the extracted tree, and
  the routed stage repairs any end that then misses hold.
- An end that hold repair leaves tries every hold cell and small buffer in
  front of its pin and keeps the one that meets hold with setup met.

Figures
-------

The placement came out with 51,573 instances and 8,847 um2 of cells, and
+40.1 ps of setup with ideal clocks. After the clock tree the core_clk
registers spread over 32.8 ps at SS and 30.7 ps at FF, the latest at 318.7 ps,
and the east port registers lay within 7.2 ps of their mean.

Global routing ended without overflow, its tightest spot at 93% of what
detailed routing can fill. Hold repair there left the PCS flag input 8.9 ps
short in shift at FF, and the new step put a buffer in front of each of the
two PCS input registers, which met hold by 1.8 and 5.5 ps with setup still
met. Detailed routing left no marker, with 435,737 um of wire.

On extracted wires setup was +3.7 ps at SS, on the path from
``pcs_codeword_flag``, and hold +5.3 ps at FF. No pin broke a slew,
capacitance or fanout limit, also with the test controls free. Over both
stages the hold cells came to 5,802 and 383.7 um2, 4.2% of the standard-cell
area.

.. list-table::
   :header-rows: 1

   * - Clock, routed
     - Spread SS
     - Spread FF
     - Latest SS
     - Port registers off the mean
   * - core_clk
     - 37.4 ps
     - 19.0 ps
     - 305.2 ps
     - 12.6 ps
   * - fab_clk
     - 21.2 ps
     - 18.2 ps
     - 290.1 ps
     - 10.9 ps
   * - tod_clk, apb_clk
     - 7.7, 3.5 ps
     - 6.7, 6.4 ps
     - 223.5, 187.7 ps
     - 4.6, 3.3 ps

The east port registers lay within 8.4 ps of their mean at SS and 2.6 ps at FF.

Sign-off's slack, electrical and clock checks all passed on this layout, in
30 minutes: setup +7.9 ps at SS and hold +5.6 ps at FF in both modes, every
electrical item, clock skew 35.6 ps, port registers within 15.0 ps of their
mean, and clock slew 35.5 ps at TT against 60. Its verdict is partial, as a
run of some groups always is.

What it decided
---------------

Sign-off's second run, on the layout with the port buffers, found every port
buffered, and 20 scan enable pins up to 48 ps over the slew limit. The flow's
own report had them within it: both modes hold the scan enable constant, and
the timer then skips the slews of its tree. With the port free, the same
report read the same 20 pins as sign-off, to the picosecond.

The PCS inputs carry 520 ps of outside delay at SS and none at the hold side,
and the budgets take both from a register near the mean with the derates on
both clock paths. Their window between setup at SS and hold in shift at FF is
a few picoseconds wide, finer than the delay of the cells that hold repair
picks. The east budget in the plan is met, but with little to spare.

At the clock tree stage of this run, the memory clock pins lay within -37 to
+34 ps of the registers that talk to them at SS, the read ports early and the
east column's write ports late. A trial in which each pin tried both of its
two ways of hanging and kept the nearer brought the read ports within 16 ps
and left the write ports as they were; its routed layout met setup by 1.6 ps
and hold by 6.5 ps. It was not kept, for want of a further sign-off run.

What was not checked
--------------------

The DRC and LVS decks and the routing, antenna and grid checks were not run.
