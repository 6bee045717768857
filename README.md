# Ribwort-MPCP

Ribwort-MPCP is the downstream MPCP transmitter and time relay for eight
10G-EPON ports. It takes Ethernet frames from the traffic manager on a 128-bit
AXI4-Stream, holds them in per-port queues in eight two-clock SRAMs, merges
them with GATE and DISCOVERY MPCPDUs built from the DBA engine's grants, frames
and stamps them, and hands one 72-bit TDM word per cycle to the PCS. It is one
flat ASAP7 block, `ribwort_mpcp`, with about 50,000 placed instances and 10
SRAM macros, closed at 1.25 GHz at SS 0.63 V 100 C.

![Routed layout](doc/layout.png)

**Status: release 2.0, a new base layout with spare cells.** Release 2.0
has release 1.1's function and netlist, laid out anew on release 1.1's die
and pins, with 43 clusters of spare gates and scan flops placed so that the
next fix can be made in metal alone (the plan's Release 2.0 section, and the
spare map in `doc/spare_map.rst`). Its ports, pin shapes, east pin order and
outline are release 1.1's, which sign-off's frozen group proves against
release 1.1's routed DEF. Run r21 signed off all three releases from a
new checkout with an empty build folder, with `--release`: SIGNOFF PASS on
`signoff/ribwort_mpcp.toml` (release 1.0, rebuilt by `make` byte for byte),
`signoff/ribwort_mpcp_eco1.toml` (release 1.1, the ECO on it) and
`signoff/ribwort_mpcp_r2.toml` (release 2.0), with every project check
passing on each.

## Releases

A release is named by its commit. It is rebuilt by running its command in a
clean checkout of that commit with an empty build folder.

| Release | Commit | Sign-off run | Configuration | Rebuilt by |
|---|---|---|---|---|
| 1.0 | `fae35346061e7aa24b0ecf0a650e53e8d5e78840` | r15, and r18 and r21 rebuilt its layout byte for byte from later commits | `signoff/ribwort_mpcp.toml` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `d3998b1ce1a7c12b1d559746b94ec128778e768f` | r18, and r21 from a later commit | `signoff/ribwort_mpcp_eco1.toml` | `make signoff SIGNOFF_FLAGS=--release` |
| 2.0 | `1a319858b676017b0403902d727ee644ab9e14c9` | r21 (its layout first made by r20) | `signoff/ribwort_mpcp_r2.toml` | `make signoff SIGNOFF_FLAGS=--release` |

Release 1.0's RTL and constraints are unchanged in this tree. Its layout
scripts are shared with release 2.0, whose own settings reach only release
2.0's make, and `make signoff` fails unless release 1.0's rebuilt `final.def`
has run r15's SHA-256. The commits after 1a31985 change only the README, its
picture and the run records, none of which a layout stage, a check or a
sign-off run reads.

## Targets and results

Release 2.0's figures come from run r20 on its routed layout (record
`runs/r20-release2.rst`), which run r21 rebuilt byte for byte from an empty
build folder and signed off with the same figures. Release 1.1's come from run r18 on commit d3998b1
(record `runs/r18-signoff.rst`), and release 1.0's from run r15
(`runs/r15-release.rst`). The recorded figures of all three are in
`runs/signoff.csv`.

| Target | Limit | Release 2.0 (r20) | Release 1.1 (r18) | Release 1.0 (r15) | Measured by |
|---|---|---|---|---|---|
| Setup and hold, func, shift and capture, SS, TT and FF with 5% OCV | no negative slack | worst setup +30.8 ps (func, SS), worst hold +7.2 ps (FF) | +27.3 ps, +6.9 ps | +25.5 ps, +6.9 ps | `signoff` slack |
| Hold buffers for all corners and modes, each release's own layout | under 8% of the other standard cells' area | 4.13% (381.8 um2, 5,974 cells; unused spares out of the base) | 2.97% (275.7 um2, 4,297 cells), run r18 | 2.99% (274.7 um2, 4,279 cells), runs r15 and r18 | `make hold_buffers` |
| core_clk skew, SS / TT / FF | 80 ps | 32.1 / 26.3 / 28.9 ps | 31.4 / 22.1 / 18.8 ps | 30.5 / 21.2 / 18.2 ps | `make clock_tree` |
| fab_clk skew, SS / TT / FF | 80 ps | 16.2 / 14.0 / 15.0 ps | 17.6 / 15.1 / 16.9 ps | 17.6 / 15.1 / 16.9 ps | `make clock_tree` |
| core_clk insertion delay, SS | 350 ps | 265.7 ps | 262.6 ps | 261.4 ps | `make clock_tree` |
| East port registers about their mean arrival | 20 ps | 5.2 ps | 9.0 ps | 8.7 ps | `make east_spread` |
| SLVT share of cells | 25% | 2.48% | 3.35% | 3.28% | `make slvt_share` |
| Outline and starting utilization | 3:2, long edges east and west, 54% | release 1.1's die and core, 54.27%; pins, pin order and outline unchanged from release 1.1 | 126.856 x 190.284 um (24,138.667104 um2), 54.27% | the same outline, 54.06% | `make utilization`, `signoff` goals, frozen |
| Spare gates: every cell within reach of each kind | 30 um, Manhattan | 25.5 um worst (OA332) | - | - | `make spares` |
| Spare flops: every flop within reach of one of its domain | 30 um | 23.4 um worst (core_clk); fab_clk 22.5, tod_clk 16.6, apb_clk 16.3 um | - | - | `make spares` |
| Spare area | at most 2% of the standard cells | 1.13% (109.8 um2) | - | - | `make spares` |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routed, mesh on M8 and M9 | the same | the same | `signoff` routing |
| Static IR drop per rail | 3% | 1.48% on VDD, 1.24% on VSS (estimate) | 1.48%, 1.24% (estimate, pessimistic: see Power in the integration notes) | 1.49%, 1.25% | `signoff` ir |
| Power on the sustained workload | none | 115.2 mW, with 52.0 mW of Liberty memory power and the memories' stated 42.0 mW; a chip budget takes 63.2 mW (estimate) | 115.2 mW, the same split | 115.8 mW, with 52.7 mW of Liberty memory power | `signoff` power |
| Frame throughput, sustained workload | at least 68.6 Gb/s | 68.825 Gb/s | 68.825 Gb/s | 68.825 Gb/s | bench `test=workload` |
| MPCP stamps and stamp log entries | exact | exact in every run, bits `[15:5]` of every entry checked | the same | exact | bench |
| PTP correction | within 800 ps | 173 ps at a fixed phase, 405.4 ps worst over the phase sweep | 173 ps | 173 ps, 405.4 ps | bench `test=ptp`, `test=tod_sweep` |
| Fixed latency, decision to east output register | 6 cycles, every port | held by an RTL assertion in every bench run | the same | the same | bench |
| Placed instances | about 50,000 | 52,879 at detailed placement, 56,039 standard cells at sign-off | 52,350 (release 1.0's placement), 54,116 | 52,350 and 53,612 | flow, `signoff` placed_cells |
| of which spare cells | none | 793: 430 gates, 156 scan flops, 207 ties, in 43 clusters | none | none | spare stage, `make spares` |
| Scan | 16 chains, each in one domain | 16 chains flush 1,370 bits each; core_clk chains of 1,065 or 1,066 flops, spares included | 1,348 bits; core_clk chains of 1,058 or 1,059 | 1,348 bits; 1,053 or 1,054 | `make scan_shift` |
| ECO: cells added, nets rerouted, start cells moved | at most 800, 2,500 and 0 (the ECO plan's) | - | 508, 1,271 and 0 | - | `signoff` frozen, goals |

The two instance counts take different cells. The flow's count is every
instance of the detailed placement, before the clock tree and hold repair:
in release 2.0, 47,551 standard cells, the 793 spare cells, 4,525 tap cells
and the 10 memories. Sign-off's `placed_cells` counts the routed layout's
standard cells without taps, fillers and memories, with the clock tree, the
hold cells and the spares.

Release 2.0 has more hold cells than release 1.1 (5,974 against 4,297). Its
tree came out with 39.6 ps of core_clk skew at FF before hold repair, against
23.6 ps in release 1.0, and 875 ends missed hold at FF before repair against
583. Run r19, the first layout with spares, had 2.91%. The cause was not
traced further (run record r20).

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
| `runs/` | the table of runs (`runs.csv`) and a record of each run that decided something. In the table the setup WNS and TNS are clipped at 0, as their column names say, so a met setup reads 0.0 whatever its margin, and the hold column is the signed worst hold slack |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
tools listed in `tools/README.rst`, and the `signoff` command, which judges the
design. `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff` on release 2.0's configuration, lock, design and bench on release 1.0's and 1.1's, and release 2.0's flow through detailed placement, its floorplan check, equivalence of its placed netlist with the RTL, and an early sign-off run |
| `make bench` | the twelve bench runs in Verilator |
| `make place`, `make layout` | release 1.0: synthesis and layout to detailed placement, or to the routed database, GDS and picture |
| `make r2-place`, `make r2-layout` | release 2.0: release 1.1's synthesis, laid out on the frozen die with the spare stage, in `build/r2/flow` |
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
| `make signoff` | the whole flow from a clean checkout, the ECO and release 2.0's layout, release 1.0's rebuilt DEF against run r15's (`release1.0-identity`), and for each release the project's checks beside a full `signoff` run (`make -j3 signoff` runs the three releases side by side) |

## What is closed and what is open

All three releases are signed off. Run r21 (`runs/r21-signoff.rst`) built
release 1.0, the ECO and release 2.0 from a new checkout with an empty build
folder, and `signoff run --release` ended SIGNOFF PASS on each configuration,
its lock group among the groups passed. Every project check passed on each
release, the spare check on release 2.0 among them, and the pending list is
empty.

Closed in release 2.0:

- The base layout with spares (the plan's Release 2.0 section, run records
  r19 and r20). A spare stage after global placement puts 43 clusters on a
  staggered grid, each with two INVx1, BUFx2, HB1xp67, NAND2x1, NOR2x1,
  AOI22x1, OAI22x1, XOR2x1 and OA332x1 on ties of their own, and two scan
  flops of every domain that has flops within 30 um. The spare flops are
  clocked above the clock gates and stitched into their domain's chains.
  Gates and ties are set not to be touched; flops are fixed but left to the
  tree builder.
- The drop-in: the floorplan takes the die fixed at RTL freeze, and sign-off's
  frozen group holds ports, pins, pin order and outline to release 1.1's DEF
  with no change. Equivalence and the rtl group pass with the 156 spare flops
  in the netlist.
- `make spares` measures the reach of every gate kind and of each domain's
  spare flops, the area share and each spare's wiring, and takes a list of
  spares that a fix has used. `make r2-checks-faults` plants a removed
  cluster, a floating spare input and a spare flop off its chain, each
  caught, and shows a used spare with a floating input passing. The hold
  tally leaves unused spares out of its base, and the spare map
  (`doc/spare_map.rst`) is generated from the routed layout.
- `make signoff` signs off all three releases and fails when release 1.0's
  rebuilt `final.def` differs from run r15's. The sign-off configurations
  share their modes, ports, macros, scan, crossings and unread inputs in
  `signoff/ribwort_mpcp.common.toml`.
- CI runs coverage and mutants on release 2.0's configuration, lock, design
  and bench on all three, and release 2.0's flow through placement, its
  floorplan check, equivalence and the early sign-off run.
- The hand-off gives release 2.0's views, read back, every mode's model
  compared with flat timing at SS, TT and FF, and `make handoff-faults`
  catching every planted defect (run record r20). The integration notes say
  what a top sees change from release 1.1.
- The design review's rows R-29 to R-39 give the two readings of the plan's
  Release 2.0 section and what covers each case.

These are weaker than the verdict suggests:

- The queue RAM is our own abstract with typical timing only, so every
  figure that touches it (timing, power and IR drop) is an estimate, and its
  inside is not checked by DRC or LVS. ASAP7 has no LVS deck: sign-off traces
  the metal to the cells' pins.
- The DRC deck runs on 52 of the die's 260 windows in each draw. On release
  2.0's layout the default draw and `--seed 1` and `--seed 2` passed (run
  records r20 and r21), as on release 1.1's in run r18 and release 1.0's in
  run r15.
  The deck's M4 to M9 rules ran over the whole die only on release 1.0's
  layout.
- Two mutants survive in every release's draw: `queue_reader` `doomed[2]`
  and `tdm_scheduler` `tail_now[2]` (28 of 30 caught, 20 of 20 in control
  logic). `doc/verification.rst` argues that no legal input reaches either.
- Two branches are not reached: an APB access ended with an error while the
  core side enters reset during the previous handshake, and the carry into
  the top bits of the ToD copy's nanoseconds.
- The rtl group's comparison rests on random cycles for 33 of 47,432 compare
  points in the framer in release 2.0 (32 of 47,324 in release 1.1).
- Release 2.0 carries 5,974 hold cells (4.13%), against 4,297 in release
  1.1, because its core_clk tree left more small hold misses at FF before
  repair. The cause was not traced.
- The hand-off's read-back of the SDC allows the two timers 20 ps apart at a
  port, up from 15 ps. On release 2.0's layout they differed by 16.7 ps (func)
  and 17.0 ps (capture) at SS at the hold of `apb_psel` (118.1 against
  134.8 ps of slack in func), through an AO32 stage beside a clock buffer
  with a 60 ps slew, and by up to 14.1 ps at `fab_tlast`. The cause inside
  the timers was not traced.
- `apb_penable` is not read: an access starts on `apb_psel`, which a slave
  that keeps to the protocol strictly would not do. The entries that the
  sign-off configurations share list it as an unread input with that
  reason; the interface note does not say it.
- In the test modes the inputs must hold well after the scan_clk edge at the
  pin, since the tree takes about 300 ps at SS. The models give that hold,
  and the integration notes say how a top meets it.
- The hand-off writes one SPEF for all corners, from the kit's one set of
  extraction rules. Its supply netlist is checked against the layout's DEF
  and the netlist without supplies, not by LVS.
- At the ports that the block bounds without clock latency (the raw resets,
  and `scan_in` and `scan_out` in the functional mode) the models hold the
  block's clock insertion. The integration notes give each port's
  correction.
- A spare gate has no net on its output, and a metal fix must make one. The
  spare check holds a used spare to no tie or load rule, and has not yet
  been run on a layout with a fix in it.
- Release 1.1's ECO, made before the spares, changes every layer, with new
  cells up to 10 um from their logic and one scan link of 91 um.

## Tools

`signoff` is the sign-off command that this project needs and does not ship.
Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also says which tool runs each step.
