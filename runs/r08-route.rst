Run r08: first routed layout and timing sign-off
================================================

What ran
--------

The placed design and clock trees of run r07 went through the new route,
final and timing stages, the GDS merge and the picture, and then through
sign-off's slack, electrical and clock checks on the routed DEF. Routing took
under two minutes on four threads, and the sign-off checks 27 minutes, most
of it in the clock check, with other work on the machine.

Figures
-------

Global routing ended without overflow. Its tightest spot, at 95% of what
detailed routing can fill, lies at the west strip. On the global routes setup
was -1.5 ps at SS and hold -0.6 ps in shift at FF before repair, and +20.2 ps
and +8.3 ps after it. That repair added 1,512 hold cells of 88.2 um2, for a
tally of 6,242 cells and 410.6 um2 over both stages, 4.5% of the standard-cell
area against the 8% allowed.

Detailed routing used M2 to M7, with 434,792 um of wire. It found no antenna
violation and no wiring fault, and left 2,336 markers, all of them described
below.

On extracted wires, setup was +30.1 ps at SS and hold +6.6 ps at FF. The
core_clk registers spread over 28.1 ps at SS and 18.2 ps at FF, the latest at
283.7 ps, fab_clk over 21.1 and 19.0 ps, the east port registers lay within
2.5 ps of their mean, and no port register lay more than 11.2 ps from its
clock's mean.

Sign-off passed slack (36 items, setup +34.0 ps at SS, hold +6.6 ps at FF) and
clocks (19 items: skew 30.3 ps, port registers within 17.3 ps, clock slew
35.5 ps at TT). It failed two electrical items:

- 16 pins over the 320 ps slew limit at SS in both modes, by up to 14 ps, on
  the scan enable's buffer tree. The estimate had them under the limit.
- 14 ports meet logic without a buffer: the four functional clocks, which
  the clock stage had brought straight to their muxes, the four raw resets,
  ``dba_grant_valid``, ``pcs_slot_strobe`` and four scan outputs.

What it showed
--------------

Every marker is a spacing fault on M4 at a pin of the queue memories, two per
pin over all 146 pins of all eight. The abstract's M4 obstruction leaves 24 nm
above and below each pin, and its fingers between pins are 48 nm wide, where
the technology asks 72 nm beside metal wider than 25 nm. The router reaches
every pin but its closing check finds the wire in the pin too near the
obstruction, and sign-off's routing check reads the same rules. The kit's own
memory abstract, whose obstruction covers its pins, gave no marker. The cure
lies in the queue memory's abstract, which this flow does not own.

The GDS took all 215 kinds of standard cell from the kit's drawn layouts,
shape for shape, and kept both memories as their LEF abstracts.

What was not checked
--------------------

The DRC and LVS decks, routing, antenna and the other sign-off groups were not
run. The routed layout has not been compared with the netlist by the
equivalence check.
