# Ribwort-MPCP

Ribwort-MPCP is the downstream MPCP transmitter and time relay for eight
10G-EPON ports. It takes Ethernet frames from the traffic manager on a 128-bit
AXI4-Stream, holds them in per-port queues in eight two-clock SRAMs, merges
them with GATE and DISCOVERY MPCPDUs built from the DBA engine's grants, frames
and stamps them, and hands one 72-bit TDM word per cycle to the PCS. It is one
flat ASAP7 block, `ribwort_mpcp`, with about 50,000 placed instances and 10
SRAM macros, closed at 1.25 GHz at SS 0.63 V 100 C.

![Routed layout](doc/layout.png)

**Status: release 1.0, commit fae3534.** Run r15 closed the review's open
cases on the fixed outline and the frozen RTL: a third timing mode for scan
capture, the memory strap ends that the sampled DRC had missed, and margin
on the core_clk tree. It ran `make signoff` with `--release` from a clean
checkout of the release commit and ended **SIGNOFF PASS** with the release
bars: 30 groups passed, none is open, and every project check passed.

## Targets and results

All figures come from run r15 on the layout of commit 9385505, which the
release commit fae3534 rebuilds unchanged (it adds only the recorded
figures and notes). The run record is `runs/r15-release.rst`, and the
recorded figures are in `runs/signoff.csv`.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup and hold, func, shift and capture, SS, TT and FF with 5% OCV | no negative slack | met: worst setup +25.5 ps (func, SS), worst hold +6.9 ps (FF) | `signoff` slack |
| Hold buffers, all corners and modes | under 8% of standard-cell area | 2.99% (274.7 um2, 4,279 cells); by mode and corner in `doc/integration.rst` | `make hold_buffers` |
| core_clk skew, SS / TT / FF | 80 ps | 30.5 / 21.2 / 18.2 ps | `make clock_tree` |
| fab_clk skew, SS / TT / FF | 80 ps | 17.6 / 15.1 / 16.9 ps | `make clock_tree` |
| core_clk insertion delay, SS | 350 ps | 261.4 ps | `make clock_tree` |
| East port registers about their mean arrival | 20 ps | 8.7 ps | `make east_spread` |
| SLVT share of cells | 25% | 3.28% | `make slvt_share` |
| Outline and starting utilization | 3:2, long edges east and west, 54% | 126.856 x 190.284 um (24,138.667104 um2), 54.06% | `make utilization`, `signoff` goals |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routed, mesh on M8 and M9 | `signoff` routing |
| Static IR drop per rail | 3% | 1.49% on VDD, 1.25% on VSS (fed over the 46 M9 pin shapes of each rail; estimate, as the memory powers are) | `signoff` ir |
| Power on the sustained workload | none | 115.8 mW (estimate, with the memories' stated powers) | `signoff` power |
| Frame throughput, sustained workload | at least 68.6 Gb/s | 68.825 Gb/s | bench `test=workload` |
| MPCP stamps | exact | exact in every run | bench |
| PTP correction | within 800 ps | 173 ps at a fixed phase, 405.4 ps worst over the phase sweep | bench `test=ptp`, `test=tod_sweep` |
| Fixed latency, decision to east output register | 6 cycles, every port | held by an RTL assertion in every bench run | bench |
| Placed instances | about 50,000 | 52,350 after detailed placement | flow |
| Scan | 16 chains, each in one domain | 16 chains flush 1,348 bits each | `make scan_shift` |

## Layout of the repository

| Folder | What it holds |
|---|---|
| `rtl/` | Verilog, one module per file; `ribwort_mpcp.v` is the top |
| `macros/` | the generator and views of the two-clock queue RAM |
| `tb/`, `tests/` | the self-checking testbench, its reference model and test tops |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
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
| `make handoff` | release 1.1's hand-off views in `build/eco1/flow/handoff`, from the ECO's layout, which is built first where it is missing or out of date (GDS, LEF, netlist with and without supplies, SPEF, Liberty and SDC for each mode and corner, east pin order, hold tally), read back and checked, and every model compared with flat timing at SS, TT and FF |
| `make handoff HANDOFF_LAYOUT_DIR=build/flow` | release 1.0's views, from the flow's own layout, in `build/handoff`; any other folder with a final layout is taken as it stands, its views in its own `handoff` folder |
| `make handoff-doc HANDOFF_RUN=rNN` | the generated tables of `doc/integration.rst` (east pins, clock arrivals, hold buffers, scan chains, corrections at the ports bounded without clock latency) rewritten from the layout handed off |
| `make handoff-faults` | each hand-off check run once on a view with a planted defect, which it must catch |
| `make checks` | the project's own checks (scan shift, four-state reset, hold buffers, SLVT share, clock trees, utilization, east register spread) |
| `make signoff` | the whole flow from a clean checkout and a full `signoff` run |

## What is closed and what is open

Run r15's `signoff run --release` passed all 30 groups that apply: lock,
rebuilt, size, placement, structure, design, lvs, equiv, grid, macros,
crossings, bench, coverage, parasitics, electrical, slack, corners, routing,
rtl, power, ir, drc, gatesim, mutants, exceptions, constrained, clocks, sdc,
goals and record. Frozen, antenna, levels and faults do not apply.
`signoff/pending` is empty. Coverage is 99.30% of lines and 99.33% of
branches, and mutants 28 of 30 in the full draw and 20 of 20 in control
logic.

Closed in this release:

- Scan capture is a timing mode of its own (`constraints/capture.sdc`):
  `scan_clk` on all four trees, `scan_en` timed as an input, no exception
  between the trees. Before repair only 41 scan enable pins missed hold in
  capture alone, since the trees are level under `scan_clk`. The layout
  repairs hold in all three modes (run record r14).
- The queue memories' supply straps start 96 nm in from the edge, and the
  memory columns stand where no mesh strap covers a strap's end in part. A
  run of the deck's M4 to M9 rules over the whole die found 32 M4.S.2
  markers and M4.W.3 on 56 via arrays on r11's layout, and neither on r15's. Sign-off's drc passed on
  r15's layout with two more window draws (`--seed 1`, `--seed 2`).
- core_clk insertion at SS fell from 347.2 to 261.4 ps: each clock mux
  stands at the centre of its sinks and the trees use SLVT buffers (run
  record r12).
- The flow's hold tally and the layout check count the same cells (4,279,
  274.7 um2), by name as each stage leaves them.
- The bench covers the review's cases 3 and 4 (a frame cut at beat 40 by a
  one-side reset, the tod_clk edge that a `tod_time` value names) and a
  strobe moved in mid-frame, and sign-off runs its test-mode phase with
  `scan_clk` at 10 ns. Review rows R-17 to R-19.
- The hand-off views read alone: an SDC per mode and corner with the port
  delays resolved, read back without the sign-off installation, a model per
  mode and corner compared with flat timing, and the abstract checked
  against the layout (run record r13).

These are weaker than the verdict suggests:

- The queue RAM is our own abstract with typical timing only, so every
  figure that touches it (timing, power and IR drop) is an estimate, and its
  inside is not checked by DRC or LVS. ASAP7 has no LVS deck: sign-off traces
  the metal to the cells' pins.
- The DRC deck runs on 52 of the die's 260 windows in each draw. Three draws
  passed; the whole-die runs covered only the M4 to M9 rules.
- Two mutants survive: `queue_reader` `doomed[2]` and `tdm_scheduler`
  `tail_now[2]`. `doc/verification.rst` argues that no legal input reaches
  either.
- One branch is no longer covered: a ToD sample taken within 10 ns before a
  second boundary (`time_base.v` line 124).
- The rtl group's comparison rests on random cycles for 32 of 47,144 compare
  points in the framer.
- The bench runs took 40 s in all in the record run, on a loaded machine;
  sign-off notes that more makes gatesim and mutants slow.
- In the test modes the inputs must hold well after the scan_clk edge at the
  pin, since the tree takes about 400 ps at SS. The models give that hold,
  and the integration notes say how a top meets it.
- The hand-off writes one SPEF for all corners, from the kit's one set of
  extraction rules. Its supply netlist is checked against the layout's DEF
  and the netlist without supplies, not by LVS.
- At the ports that the block bounds without clock latency (the raw resets,
  and `scan_in` and `scan_out` in the functional mode) the models hold the
  block's clock insertion: on r15's layout a top reads the resets and
  `scan_in` up to 274 ps optimistic and `scan_out` up to 253 ps too tight.
  The integration notes give each port's correction (run record r16).

## Tools

`signoff` is the sign-off command that this project needs and does not ship.
Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also says which tool runs each step.
