Run r06: M9 straps every 2.7 um per net
=======================================

What ran
--------

The netlist and flow of run r05, with the M9 straps narrowed to 0.8 um and
set every 2.7 um for each net instead of every 5.4 um.

Figures
-------

The placement came out as in run r05: -5.7 ps worst setup after global
placement and +3.2 ps after detailed placement, no negative slack left, 60.5%
utilization and 8,596 um2 of cells. The trial global route ended without
overflow at 19% use of the tracks, 0.1% of the die above what detailed routing
can fill. The drop estimate fell to 8.7% at worst on VDD and 8.2% on VSS, with
a mean of 0.04%.

What it decided
---------------

Each stack from M9 to a rail crosses eight via layers on two cuts, and at the
platform's via resistances that is some 50 ohms, as much as 1.5 um of the two
rails. Denser straps shorten both the rail runs and the current through each
stack, so the worst drop halved, for about 14% of the vertical tracks of M3,
M5 and M7 under the stacks. The pitch was kept.

The drop is still above the 3% limit under the framer's CRC logic at the
estimate's activity, and stays open until sign-off judges it with the
workload. Wider stacks there would cost more vertical tracks, where routing
has room to spare today.

An early sign-off run on this placed design passed every check it runs: the
taps, by the rows and by all 44,842 cells on them, and the constraints, their
exceptions and the endpoints they leave timed. Its verdict is partial, as an
early run's always is.
