# Ribwort-MPCP

Ribwort-MPCP is the downstream MPCP transmitter and time relay for eight
10G-EPON ports. It takes Ethernet frames from the traffic manager on a 128-bit
AXI4-Stream, holds them in per-port queues in eight two-clock SRAMs, merges
them with GATE and DISCOVERY MPCPDUs built from the DBA engine's grants, frames
and stamps them, and hands one 72-bit TDM word per cycle to the PCS. It is one
flat ASAP7 block, `ribwort_mpcp`, with about 50,000 placed instances and 10
SRAM macros, closed at 1.25 GHz at SS 0.63 V 100 C.

![Routed layout](doc/layout.png)

**Status: signed off.** Run r11, a whole `make signoff` from a clean
checkout of commit 141d830, ended SIGNOFF PASS in both modes at SS, TT and FF,
and every project check passed. The RTL is frozen at commit 846ef1b.

## Targets and results

All figures come from run r11 (commit 141d830): synthesis, the layout flow to
GDS, the project's own checks and a whole `signoff run --record` on that
layout. The run record is `runs/r11-signoff.rst`, and the recorded figures
are in `runs/signoff.csv`.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup and hold, func and shift, SS and FF with 5% OCV; hold at TT | no negative slack | met: worst setup +12.4 ps (func, SS), worst hold +7.1 ps (FF, both modes), hold at TT +16.9 ps | `signoff` slack |
| Hold buffers, all corners and modes | under 8% of standard-cell area | 4.90% (450.5 um2) | `make hold_buffers` |
| core_clk skew, SS / TT / FF | 80 ps | 49.4 / 35.0 / 30.4 ps | `make clock_tree` |
| fab_clk skew, SS / TT / FF | 80 ps | 17.0 / 12.1 / 11.3 ps | `make clock_tree` |
| core_clk insertion delay, SS | 350 ps | 347.2 ps | `make clock_tree` |
| East port registers about their mean arrival | 20 ps | 7.0 ps | `make east_spread` |
| SLVT share of cells | 25% | 2.08% | `make slvt_share` |
| Outline and starting utilization | 3:2, long edges east and west, 54% | 126.856 x 190.284 um (24,138.667104 um2), 54.06% | `make utilization` |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routed, mesh on M8 and M9 | `signoff` routing |
| Static IR drop per rail | 3% | 1.40% on VDD, 1.31% on VSS (fed over the M9 pins; estimate, as the memory powers are) | `signoff` ir |
| Frame throughput, sustained workload | at least 68.6 Gb/s | 68.825 Gb/s | bench `test=workload` |
| MPCP stamps | exact | exact in every run | bench |
| PTP correction | within 800 ps | 173 ps at a fixed phase, 405.4 ps worst over the phase sweep | bench `test=ptp`, `test=tod_sweep` |
| Fixed latency, decision to east output register | 6 cycles, every port | held by an RTL assertion in every bench run | bench |
| Placed instances | about 50,000 | 51,739 after detailed placement | flow |
| Scan | 16 chains, each in one domain | 16 chains flush 1,348 bits each | `make scan_shift` |

## Layout of the repository

| Folder | What it holds |
|---|---|
| `rtl/` | Verilog, one module per file; `ribwort_mpcp.v` is the top |
| `macros/` | the generator and views of the two-clock queue RAM |
| `tb/`, `tests/` | the self-checking testbench, its reference model and test tops |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | one Tcl script per layout stage, from floorplan to GDS |
| `scripts/` | the project's own checks and the floorplan check |
| `signoff/` | the sign-off configuration, locked limits and pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | the plan, the interface, integration notes, verification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
tools listed in `tools/README.rst`, and the `signoff` command, which judges the
design. `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through detailed placement, the floorplan check, equivalence of the placed netlist with the RTL, and an early sign-off run |
| `make bench` | the twelve bench runs in Verilator |
| `make place` | synthesis and layout to detailed placement |
| `make layout` | the whole flow to the routed database, GDS and picture |
| `make handoff` | the hand-off views of the final layout in `build/handoff` (GDS, LEF, netlist, SPEF, Liberty and SDC for each mode and corner, east pin order, hold tally), read back and checked, and the models compared with flat timing |
| `make handoff-doc HANDOFF_RUN=rNN` | the generated tables of `doc/integration.rst` (east pins, clock arrivals, hold buffers, scan chains) rewritten from the build |
| `make handoff-faults` | each hand-off check run once on a view with a planted defect, which it must catch |
| `make checks` | the project's own checks (scan shift, four-state reset, hold buffers, SLVT share, clock trees, utilization, east register spread) |
| `make signoff` | the whole flow from a clean checkout and a full `signoff` run |

## What is closed and what is open

Run r11 passed all 29 groups of `signoff run` that apply: lock, rebuilt,
size, placement, structure, design, equivalence, crossings, lvs, grid,
parasitics, electrical, slack, corners, rtl, macros, bench, routing,
exceptions, constrained, clocks, sdc, coverage, power, drc, ir, gatesim,
mutants and goals. Antenna, levels, faults and frozen do not apply, and
record wrote `runs/signoff.csv`. `signoff/pending` is empty.

The RTL is frozen at commit 846ef1b. A later RTL change needs a reason from a
report, a review or a failing test. The outline above is derived by the
floorplan stage from the synthesis of that RTL, and its die area is the
figure to hold as a goal.

These are weaker than the verdict suggests:

- The queue RAM is our own abstract with typical timing only, so every
  figure that touches it (timing, power and IR drop) is an estimate, and its
  inside is not checked by DRC or LVS. ASAP7 has no LVS deck: sign-off traces
  the metal to the cells' pins.
- The DRC deck ran on 52 of the die's 260 windows, as sign-off samples them.
  A run of the deck's M4 to M9 rules over the whole die of the same layout
  found 32 markers of M4.S.2, where signal M4 wire ends stop 24 nm from the
  ends of the queue memories' supply pins (x about 11.1 and 27.8 um). The
  sample missed them, and another draw of windows may not. They are not
  fixed.
- core_clk insertion at SS is 347.2 ps, within 3 ps of its limit.
- Three mutants survive: `queue_reader` `doomed[2]` (unreachable by legal
  input), `tdm_scheduler` `tail_now[2]` (rewritten before any read), and the
  scan-mode input of the clock muxes, which only a bench run with scan_clk
  toggling would catch. The bench has such a phase (`+scan`), but sign-off
  runs leave it out because the design description gives scan_clk no period.
- The rtl group's comparison rests on random cycles for 32 of 47,144 compare
  points in the framer.
- In shift mode the inputs must hold well after the scan_clk edge at the
  pin, since the tree takes 340 to 420 ps at SS. The shift models give that
  hold, and the integration notes say how a top meets it.

## Tools

`signoff` is the sign-off command that this project needs and does not ship.
Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also says which tool runs each step.
