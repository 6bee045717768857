Run r01: first pass on a stand-in netlist
=========================================

What ran
--------

The whole flow, from floorplan to detailed placement, ran on a stand-in
netlist of 23,000 cells that has the block's ports, clock roots, memories and
synchronizers but not its logic. Its timing means nothing; the run was for the
structure of the flow.

What it decided
---------------

The supply mesh could not follow the first plan, with M8 and M9 straps both
crossing the rows and via stacks from M9 down to the rails. The grid generator
will not pass a stack through an M8 strap, so every rail under or beside an M8
strap was left without a via, and it stopped on those rails. Narrow M8 straps
laid on rails of their own net failed the same way. M8 laid over every rail,
with stacks from the rails split into single vias, left whole rows unconnected
in the east half. The grid now has M9 straps with stacks to the rails at every
crossing, and M8 straps only over the memories, where no rails lie. Signals
keep M3 to M7, with two cuts per stack so that little of the vertical layers is
lost.

The first placement also showed the east port registers up to 10 um away from
their pins. They are now fixed level with their pins at the east row ends
during global placement, and freed for legalization.

Figures
-------

Setup at the slow corner with ideal clocks was -88.6 ps on a stand-in path of
the made-up CRC, which the real netlist does not have. The trial global route
had no overflow.
