# Ribwort-MPCP

Ribwort-MPCP is the downstream MPCP transmitter and time relay for eight
10G-EPON ports. It takes Ethernet frames from the traffic manager on a 128-bit
AXI4-Stream, holds them in per-port queues in eight two-clock SRAMs, merges
them with GATE and DISCOVERY MPCPDUs built from the DBA engine's grants, frames
and stamps them, and hands one 72-bit TDM word per cycle to the PCS. It is one
flat ASAP7 block, `ribwort_mpcp`, with about 50,000 placed instances and 10
SRAM macros, closed at 1.25 GHz at SS 0.63 V 100 C.

![Routed layout](doc/layout.png)

**Status: release 1.1, an ECO on release 1.0.** Release 1.1 adds the
messageType of a PTP entry and the kind of GATE of an MPCPDU entry to the
stamp log (bits `[8:5]`, see the interface note's Stamp log). It is made as an
ECO on release 1.0's routed database (`doc/eco.rst`): 60 new flops and 448
other cells in the whitespace, no start cell moved. Run r18 ran the sign-off
command with `--release` on both configurations, `signoff/ribwort_mpcp.toml`
(release 1.0's layout, rebuilt by `make` exactly) and
`signoff/ribwort_mpcp_eco1.toml` (release 1.1): both ended SIGNOFF PASS,
with every project check passing on each.

## Releases

A release is named by its commit. It is rebuilt by running its command in a
clean checkout of that commit with an empty build folder.

| Release | Commit | Sign-off run | Configuration | Rebuilt by |
|---|---|---|---|---|
| 1.0 | `fae35346061e7aa24b0ecf0a650e53e8d5e78840` | r15, and r18 rebuilt its layout byte for byte from commit d3998b1 | `signoff/ribwort_mpcp.toml` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `d3998b1ce1a7c12b1d559746b94ec128778e768f` | r18 | `signoff/ribwort_mpcp_eco1.toml` | `make signoff SIGNOFF_FLAGS=--release` |

The commits after release 1.1, up to f9c358a, change only the README, the
notes and the run records. Release 1.0's RTL, constraints and layout scripts
are unchanged in this tree, and `make` rebuilds its routed database byte for
byte, as run r18 showed. The bench has since gained the checks listed below,
and it runs on both releases.

## Targets and results

Release 1.1's figures come from run r18 on commit d3998b1 (record
`runs/r18-signoff.rst`; the ECO stage is run record r17). Release 1.0's are
run r15's (`runs/r15-release.rst`). The recorded figures of both are in
`runs/signoff.csv`.

| Target | Limit | Release 1.1 (r18) | Release 1.0 (r15) | Measured by |
|---|---|---|---|---|
| Setup and hold, func, shift and capture, SS, TT and FF with 5% OCV | no negative slack | worst setup +27.3 ps (func, SS), worst hold +6.9 ps (FF) | +25.5 ps, +6.9 ps | `signoff` slack |
| Hold buffers for all corners and modes, each release's own layout | under 8% of the other standard cells' area | 2.97% (275.7 um2, 4,297 cells), run r18 | 2.99% (274.7 um2, 4,279 cells), run r15 and again run r18 | `make hold_buffers` |
| core_clk skew, SS / TT / FF | 80 ps | 31.4 / 22.1 / 18.8 ps | 30.5 / 21.2 / 18.2 ps | `make clock_tree` |
| fab_clk skew, SS / TT / FF | 80 ps | 17.6 / 15.1 / 16.9 ps | 17.6 / 15.1 / 16.9 ps | `make clock_tree` |
| core_clk insertion delay, SS | 350 ps | 262.6 ps | 261.4 ps | `make clock_tree` |
| East port registers about their mean arrival | 20 ps | 9.0 ps | 8.7 ps | `make east_spread` |
| SLVT share of cells | 25% | 3.35% | 3.28% | `make slvt_share` |
| Outline and starting utilization | 3:2, long edges east and west, 54% | 126.856 x 190.284 um (24,138.667104 um2), 54.27% | the same outline, 54.06% | `make utilization`, `signoff` goals |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routed, mesh on M8 and M9 | the same | `signoff` routing |
| Static IR drop per rail | 3% | 1.48% on VDD, 1.24% on VSS (estimate, pessimistic: see Power in the integration notes) | 1.49% on VDD, 1.25% on VSS | `signoff` ir |
| Power on the sustained workload | none | 115.2 mW, of which the memories' stated powers 42.0 mW and their Liberty power 52.0 mW are both counted; a chip budget takes 63.2 mW (estimate) | 115.8 mW, with 52.7 mW of Liberty memory power | `signoff` power |
| Frame throughput, sustained workload | at least 68.6 Gb/s | 68.825 Gb/s | 68.825 Gb/s | bench `test=workload` |
| MPCP stamps and stamp log entries | exact | exact in every run, bits `[15:5]` of every entry checked | exact | bench |
| PTP correction | within 800 ps | 173 ps at a fixed phase | 173 ps, 405.4 ps worst over the phase sweep | bench `test=ptp`, `test=tod_sweep` |
| Fixed latency, decision to east output register | 6 cycles, every port | held by an RTL assertion in every bench run | the same | bench |
| Placed instances | about 50,000 | 52,350 at detailed placement (release 1.0's), 54,116 standard cells at sign-off | 52,350 and 53,612 | flow, `signoff` placed_cells |
| Scan | 16 chains, each in one domain | 16 chains flush 1,348 bits each; core_clk chains of 1,058 or 1,059 flops | the same, core_clk chains of 1,053 or 1,054 | `make scan_shift` |
| ECO: cells added, nets rerouted, start cells moved | at most 800, 2,500 and 0 (the ECO plan's) | 508, 1,271 and 0 | - | `signoff` frozen, goals |

The two instance counts take different cells. The flow's 52,350 counts every
instance of the detailed placement, before the clock tree and hold repair:
47,815 standard cells, 4,525 tap cells and the 10 memories. Sign-off's
`placed_cells` counts the routed layout's standard cells without taps,
fillers and memories, clock tree and hold cells included: 53,612 in release
1.0 and 54,116 in release 1.1.

## Layout of the repository

| Folder | What it holds |
|---|---|
| `rtl/` | Verilog, one module per file; `ribwort_mpcp.v` is the top |
| `macros/` | the generator and views of the two-clock queue RAM |
| `tb/`, `tests/` | the self-checking testbench, its reference model and test tops |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
| `flow/` | one Tcl script per layout stage, from floorplan to GDS |
| `scripts/` | the project's own checks and the floorplan check |
| `signoff/` | one sign-off configuration per release, the entries they share (`ribwort_mpcp.common.toml`), locked limits and pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | the plan, the interface, integration notes, verification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
tools listed in `tools/README.rst`, and the `signoff` command, which judges the
design. `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the lock, design and bench of release 1.1's patched copy, the flow through detailed placement, the floorplan check, equivalence of the placed netlist with the RTL, and an early sign-off run |
| `make bench` | the twelve bench runs in Verilator |
| `make place` | synthesis and layout to detailed placement |
| `make layout` | the whole flow to the routed database, GDS and picture |
| `make handoff` | release 2.0's hand-off views in `build/r2/flow/handoff`, from release 2.0's layout, which `make r2-layout` builds first where it is missing or its sources changed (GDS, LEF, netlist with and without supplies, SPEF, Liberty and SDC for each mode and corner, east pin order, hold tally without the unused spares), read back and checked, and every model compared with flat timing at SS, TT and FF |
| `make handoff HANDOFF_LAYOUT_DIR=build/eco1/flow` | release 1.1's views, from the ECO's layout, in `build/eco1/flow/handoff`; `HANDOFF_LAYOUT_DIR=build/flow` gives release 1.0's in `build/handoff`, and any other folder with a final layout is taken as it stands, its views in its own `handoff` folder |
| `make handoff-doc HANDOFF_RUN=rNN` | the generated tables of `doc/integration.rst` (east pins, clock arrivals, hold buffers, scan chains, corrections at the ports bounded without clock latency) rewritten from the layout handed off |
| `make handoff-faults` | each hand-off check run once on a view with a planted defect, which it must catch |
| `make checks` | the project's own checks (scan shift, four-state reset, hold buffers, SLVT share, clock trees, utilization, east register spread) |
| `make eco1-layout` | release 1.1: the patched copy in `build/eco1/src`, its synthesis, and the ECO stage on release 1.0's routed database, with GDS, picture and timing |
| `make eco1-checks` | the project's own checks on release 1.1's layout and netlists |
| `make r2-checks` | the checks of `R2_CHECKS`, the project's own and the spare check, on release 2.0's layout in `build/r2/flow` |
| `make spares CHECK_OUT_DIR=build/r2/flow` | the spare check alone: every gate kind within 30 um of every cell, a spare flop of each domain within 30 um of every flop, spares within 2% of the cell area, and every spare wired as set (`SPARES_USED=<file>` names the spares a fix has used) |
| `make r2-checks-faults` | each check run once on a planted defect in release 2.0's inputs, the spare check on a cluster removed, a spare input floating and a spare flop off its chain, and once more with that floating input on the used list, where it must keep the layout's own verdict |
| `make spare-map SPARE_MAP_RUN=rNN` | `doc/spare_map.rst` from release 2.0's routed layout, for the run that wrote it |
| `make signoff` | the whole flow from a clean checkout, the ECO, and for each release the project's checks beside a full `signoff` run (`make -j2 signoff` runs the two releases side by side) |

## What is closed and what is open

Both releases are signed off. Run r18 (`runs/r18-signoff.rst`) built
release 1.0 and the ECO from a clean checkout, and `signoff run --release`
ended SIGNOFF PASS on each configuration: 29 groups passed on release 1.0 and
30 on release 1.1. In that checkout, which lay outside the project's tree,
the lock group found no locked limits to compare with; it passed on both
configurations in a run of its own from the project's tree at the same
commit. Every project check passed on both releases, and the pending list
is empty.

Closed in release 1.1:

- The stamp log fields, as an ECO on release 1.0's database (`doc/eco.rst`,
  run record r17). Synthesis of the patched copy keeps every register's
  name. The ECO copies the cones of the 60 new and 4 changed registers, hangs
  each new flop on a leaf of its own clock (48 below their contexts' clock
  gates, 12 on the free core_clk tree), stitches five into each core_clk
  chain, and repairs and routes only what it touched. Sign-off's frozen
  check keeps ports, pins, pin order, outline, placement and clock tree, and
  equiv proves the layout's netlist equal to the patched copy's synthesis.
  The design review's rows R-20 to R-28 give the plan's review and its
  fixes.
- `make signoff` runs the project's checks beside each sign-off run and fails
  at its end if a check failed. A planted failing check (half the die in the
  utilization check) showed it: the sign-off command still ran and make
  exited non-zero.
- Every layout stage's content stamp now holds every file that the stage
  sources (the setup and the layout tool's hooks among them), without the
  files' paths.
- The bench reaches the ToD sample within 10 ns before a second boundary
  (`time_base`), in `reset_tod_apb`, with every stamp of that second checked.
  Sign-off's total of its runs is 25.0 s on the loaded machine of run r18
  and 26.0 s on an idle one, against 40 s (run r15) and 34.6 s for release
  1.0's bench; the limit is 40 s.
- The hand-off: release 2.0's views come from its layout of run r19, with a
  supply netlist for LVS, every mode's model compared with flat timing at
  SS, TT and FF (within 0.1 ps on hold and 1.0 ps on setup), the ports
  bounded without clock latency measured and corrected in the integration
  notes, and `make handoff-faults` catching all 15 planted defects on its
  views. Release 1.1's and 1.0's views caught the 13 defects of that time
  (runs r18 and r16).
- The integration notes split the power into standard cells, the memories'
  Liberty power and their stated powers, and name the figure for a chip
  budget.

These are weaker than the verdict suggests:

- The queue RAM is our own abstract with typical timing only, so every
  figure that touches it (timing, power and IR drop) is an estimate, and its
  inside is not checked by DRC or LVS. ASAP7 has no LVS deck: sign-off traces
  the metal to the cells' pins.
- The DRC deck runs on 52 of the die's 260 windows in each draw. On release
  1.1's layout three draws passed in run r18 (the default, `--seed 1` and
  `--seed 2`), and on release 1.0's the same three in run r15. The deck's M4
  to M9 rules ran over the whole die only on release 1.0's layout.
- Two mutants survive in release 1.0's draw: `queue_reader` `doomed[2]` and
  `tdm_scheduler` `tail_now[2]`. `doc/verification.rst` argues that no legal
  input reaches either. Release 1.1's copy keeps the same two and no
  other (28 of 30 caught, 20 of 20 in control logic). Its draw held no
  mutant in the new fields' logic; five planted there by hand were each
  caught by the bench's check of the log entries (run record r18).
- Two branches are not reached: an APB access ended with an error while the
  core side enters reset during the previous handshake, and the carry into
  the top bits of the ToD copy's nanoseconds.
- The rtl group's comparison rests on random cycles for 32 of 47,144 compare
  points in the framer (32 of 47,324 in release 1.1).
- `apb_penable` is not read: an access starts on `apb_psel`, which a slave
  that keeps to the protocol strictly would not do. The entries that the
  sign-off configurations share list it as an unread input with that
  reason; the interface note does not say it.
- In the test modes the inputs must hold well after the scan_clk edge at the
  pin, since the tree takes about 400 ps at SS. The models give that hold,
  and the integration notes say how a top meets it.
- The hand-off writes one SPEF for all corners, from the kit's one set of
  extraction rules. Its supply netlist is checked against the layout's DEF
  and the netlist without supplies, not by LVS.
- At the ports that the block bounds without clock latency (the raw resets,
  and `scan_in` and `scan_out` in the functional mode) the models hold the
  block's clock insertion: a top reads the resets and `scan_in` up to 275 ps
  optimistic and `scan_out` up to 254 ps too tight. The integration notes
  give each port's correction (run record r16).
- The ECO has no spare cells to use, so it changes every layer. Its new
  cells sit up to 10 um from where their logic would place them, and one
  scan link runs 91 um.

## Tools

`signoff` is the sign-off command that this project needs and does not ship.
Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also says which tool runs each step.
