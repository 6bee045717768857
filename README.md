# Ribwort-MPCP

Ribwort-MPCP is the downstream MPCP transmitter and time relay for eight
10G-EPON ports. It takes Ethernet frames from the traffic manager on a 128-bit
AXI4-Stream, holds them in per-port queues in eight two-clock SRAMs, merges
them with GATE and DISCOVERY MPCPDUs built from the DBA engine's grants, frames
and stamps them, and hands one 72-bit TDM word per cycle to the PCS. It is one
flat ASAP7 block, `ribwort_mpcp`, with about 50,000 placed instances and 10
SRAM macros, closed at 1.25 GHz at SS 0.63 V 100 C.

![Routed layout](doc/layout.png)

**Status: release 2.1, a metal-only ECO on release 2.0.** Release 2.1
starts an APB access in the access phase, when `apb_psel` and `apb_penable`
are both high, where release 2.0 started it in the setup phase on `apb_psel`
alone. The change is made in metal alone on release 2.0's routed layout, from
three of its spare cells: a buffer that becomes `apb_penable`'s port buffer
and a NAND2 and inverter ahead of the gate that starts an access (the plan's
Release 2.1 section and the ECO notes in `doc/eco.rst`). No cell is added,
removed, resized or moved, seven nets are routed again, and only the metal
and via layers M2 to M5 and V1 to V4 differ from release 2.0's GDS. Run r25
signed off all four releases from a new checkout with an empty build folder,
with `--release`: SIGNOFF PASS on `signoff/ribwort_mpcp.toml` (release 1.0,
rebuilt by `make` byte for byte), `signoff/ribwort_mpcp_eco1.toml` (release
1.1), `signoff/ribwort_mpcp_r2.toml` (release 2.0, rebuilt byte for byte) and
`signoff/ribwort_mpcp_r21.toml` (release 2.1), with every project check
passing on each.

**Release 3.0, laid out, not signed off: its power goal is missed.**
Release 3.0 is release 2.1's function, register for register, laid out anew
on release 2.1's die and pins (the plan's section "Release 3.0: power
recovery on a new base"). Synthesis infers clock gates from the load
conditions that the RTL writes, a patch loads 19 low-activity registers only
when their next value differs (`eco/r3-rtl.patch`, proven equal to release
2.1's RTL by `make r3-rtl-proof`), the spare flops stay off the tree while it
is built and the chains are stitched again leaf by leaf, and the final stage
mends the last hold ends by ECO. Run r28 (`runs/r28-release3.0-power.rst`)
measured each change on a layout of its own:

| Figure | Release 2.1 (run r25) | Release 3.0 (run r28) |
|---|---|---|
| Standard-cell power on the workload | 21.135 mW | 18.232 mW, 86.3% (goal 17.96 mW, 85%) |
| Clock, sequential, combinational | 5.056, 11.275, 4.804 mW | 4.799, 8.499, 4.935 mW |
| Worst setup, worst hold | +30.8 ps, +7.2 ps | +33.4 ps, +1.2 ps |
| Hold cells | 5,974, 4.13% | 1,324, 1.20% (target 2.5%) |
| core_clk skew and insertion, SS | see run r25 | 41.0 ps, 299.5 ps |
| Clock slew at TT | see run r25 | 48.3 ps (limit 60 ps) |

The power goal stands in `signoff/pending` with its best figure: what is left
sits mostly in pipelines whose registers change in nearly every cycle, which
only a change of register values in idle cycles could gate. Release 3.0 is
the hand-off's default layout (`make handoff`). `make signoff` runs all
five configurations. In run r29 (`runs/r29-signoff.rst`) release 3.0's passed
29 groups and every project check, and failed on the pending goal and
record row. Its routed layout is in `doc/layout_r3.png`.

**Release 3.1, in work: seven repairs of release 2.1's RTL.** Release 3.1
is release 2.1's RTL with repairs of its queues, resets, slot count and APB
response (`eco/r31-rtl.patch`), built on release 3.0's flow
(`flow/release31.mk`, `signoff/ribwort_mpcp_r31.toml`). Four bench runs
added by `eco/r31-bench.patch` each fail on release 2.1's RTL and pass on
the repaired RTL, with the bench's other runs (run record
`runs/r30-release3.1-repairs.rst`). A first layout of the repaired RTL
routed with +24.7 ps of setup and +2.1 ps of hold by the layout flow's
figures, and sign-off's slack and power groups passed on it, with +31.1 ps
of setup, +1.1 ps of hold and 18.257 mW of standard-cell power
(`doc/layout_r31.png`). Its equivalence, the project's checks and a whole
sign-off have not run, and neither `make signoff` nor CI runs release 3.1
yet.

## Releases

A release is named by its commit. It is rebuilt by running its command in a
clean checkout of that commit with an empty build folder.

| Release | Commit | Sign-off run | Configuration | Rebuilt by |
|---|---|---|---|---|
| 1.0 | `fae35346061e7aa24b0ecf0a650e53e8d5e78840` | r15, and r18, r21 and r25 rebuilt its layout byte for byte from later commits | `signoff/ribwort_mpcp.toml` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `d3998b1ce1a7c12b1d559746b94ec128778e768f` | r18, and r21 and r25 from later commits | `signoff/ribwort_mpcp_eco1.toml` | `make signoff SIGNOFF_FLAGS=--release` |
| 2.0 | `1a319858b676017b0403902d727ee644ab9e14c9` | r21 (its layout first made by r20), and r25 rebuilt its layout byte for byte from a later commit | `signoff/ribwort_mpcp_r2.toml` | `make signoff SIGNOFF_FLAGS=--release` |
| 2.1 | `2adc00b021c0f197712883c939b06b3e2bf832e4` | r25 (its layout first made by r24) | `signoff/ribwort_mpcp_r21.toml` | `make signoff SIGNOFF_FLAGS=--release` |

Release 1.0's RTL and constraints are unchanged in this tree, and so are
release 2.0's sources. The layout scripts are shared, release 2.0's own
settings reach only its own make, and `make signoff` fails unless release
1.0's rebuilt `final.def` has run r15's SHA-256 and release 2.0's has run
r20's. Release 2.1's ECO stage starts from that DEF. Later commits add
release 3.0, and run r29 rebuilt and signed off releases 1.0 to 2.1 again
from commit b13870d, with the same DEFs.

## Targets and results

Release 2.1's figures come from run r24 on its routed layout (record
`runs/r24-release2.1-eco.rst`), which run r25 rebuilt byte for byte from an
empty build folder and signed off with the same figures. Release 2.0's come
from run r20 (record `runs/r20-release2.rst`), rebuilt and signed off again
in runs r21 and r25. Release 1.1's come from run r18 on commit d3998b1
(record `runs/r18-signoff.rst`), and release 1.0's from run r15
(`runs/r15-release.rst`). The recorded figures of all four are in
`runs/signoff.csv`.

| Target | Limit | Release 2.1 (r24, r25) | Release 2.0 (r20) | Release 1.1 (r18) | Release 1.0 (r15) | Measured by |
|---|---|---|---|---|---|---|
| Setup and hold, func, shift and capture, SS, TT and FF with 5% OCV | no negative slack | +30.8 ps (func, SS), +7.2 ps (FF); the new path's worst, +53.0 ps of hold | worst setup +30.8 ps (func, SS), worst hold +7.2 ps (FF) | +27.3 ps, +6.9 ps | +25.5 ps, +6.9 ps | `signoff` slack |
| Hold buffers for all corners and modes, each release's own layout | under 8% of the other standard cells' area | 4.13% (381.9 um2, 5,974 cells; 790 unused spares out of the base, no spare used as a delay) | 4.13% (381.8 um2, 5,974 cells; unused spares out of the base) | 2.97% (275.7 um2, 4,297 cells), run r18 | 2.99% (274.7 um2, 4,279 cells), runs r15 and r18 | `make hold_buffers` |
| core_clk skew, SS / TT / FF | 80 ps | 32.1 / 26.3 / 28.9 ps | 32.1 / 26.3 / 28.9 ps | 31.4 / 22.1 / 18.8 ps | 30.5 / 21.2 / 18.2 ps | `make clock_tree` |
| fab_clk skew, SS / TT / FF | 80 ps | 16.2 / 14.0 / 15.0 ps | 16.2 / 14.0 / 15.0 ps | 17.6 / 15.1 / 16.9 ps | 17.6 / 15.1 / 16.9 ps | `make clock_tree` |
| core_clk insertion delay, SS | 350 ps | 265.7 ps | 265.7 ps | 262.6 ps | 261.4 ps | `make clock_tree` |
| East port registers about their mean arrival | 20 ps | 5.2 ps | 5.2 ps | 9.0 ps | 8.7 ps | `make east_spread` |
| SLVT share of cells | 25% | 2.48% | 2.48% | 3.35% | 3.28% | `make slvt_share` |
| Outline and starting utilization | 3:2, long edges east and west, 54% | release 2.0's die and core, 54.26% for release 2.1's netlist; ports, pins, pin order, outline, placement, base layers and clock tree unchanged | release 1.1's die and core, 54.27%; pins, pin order and outline unchanged from release 1.1 | 126.856 x 190.284 um (24,138.667104 um2), 54.27% | the same outline, 54.06% | `make utilization`, `signoff` goals, frozen |
| Spare gates: every cell within reach of each kind | 30 um, Manhattan | 25.5 um with every spare as placed; of the free spares, BUFx2 36.1 um and NAND2 29.7 um | 25.5 um worst (OA332) | - | - | `make spares` |
| Spare flops: every flop within reach of one of its domain | 30 um | 23.4 um, no flop used | 23.4 um worst (core_clk); fab_clk 22.5, tod_clk 16.6, apb_clk 16.3 um | - | - | `make spares` |
| Spare area | at most 2% of the standard cells | 1.13%, 3 spares used | 1.13% (109.8 um2) | - | - | `make spares` |
| Signal and supply layers | M1 to M7, M8 and M9 | the same; M2 to M5 and V1 to V4 changed | M2 to M7 routed, mesh on M8 and M9 | the same | the same | `signoff` routing |
| Static IR drop per rail | 3% | 1.48% on VDD, 1.24% on VSS (estimate) | 1.48% on VDD, 1.24% on VSS (estimate) | 1.48%, 1.24% (estimate, pessimistic: see Power in the integration notes) | 1.49%, 1.25% | `signoff` ir |
| Power on the sustained workload | none | 115.0 mW (estimate) | 115.2 mW, with 52.0 mW of Liberty memory power and the memories' stated 42.0 mW; a chip budget takes 63.2 mW (estimate) | 115.2 mW, the same split | 115.8 mW, with 52.7 mW of Liberty memory power | `signoff` power |
| Frame throughput, sustained workload | at least 68.6 Gb/s | 68.825 Gb/s | 68.825 Gb/s | 68.825 Gb/s | 68.825 Gb/s | bench `test=workload` |
| MPCP stamps and stamp log entries | exact | the same | exact in every run, bits `[15:5]` of every entry checked | the same | exact | bench |
| PTP correction | within 800 ps | 173 ps | 173 ps at a fixed phase, 405.4 ps worst over the phase sweep | 173 ps | 173 ps, 405.4 ps | bench `test=ptp`, `test=tod_sweep` |
| Fixed latency, decision to east output register | 6 cycles, every port | the same | held by an RTL assertion in every bench run | the same | the same | bench |
| Placed instances | about 50,000 | release 2.0's, 56,039 standard cells at sign-off | 52,879 at detailed placement, 56,039 standard cells at sign-off | 52,350 (release 1.0's placement), 54,116 | 52,350 and 53,612 | flow, `signoff` placed_cells |
| of which spare cells | none | 793, of which 3 used | 793: 430 gates, 156 scan flops, 207 ties, in 43 clusters | none | none | spare stage, `make spares` |
| Scan | 16 chains, each in one domain | release 2.0's chains, 1,370 bits each | 16 chains flush 1,370 bits each; core_clk chains of 1,065 or 1,066 flops, spares included | 1,348 bits; core_clk chains of 1,058 or 1,059 | 1,348 bits; 1,053 or 1,054 | `make scan_shift` |
| ECO: cells added, nets rerouted, start cells moved | at most 800, 2,500 and 0 (the ECO plan's) | 0, 7 and 0 (at most 0, 10 and 0), none removed or resized | - | 508, 1,271 and 0 | - | `signoff` frozen, goals |

The two instance counts take different cells. The flow's count is every
instance of the detailed placement, before the clock tree and hold repair:
in release 2.0, 47,551 standard cells, the 793 spare cells, 4,525 tap cells
and the 10 memories. Sign-off's `placed_cells` counts the routed layout's
standard cells without taps, fillers and memories, with the clock tree, the
hold cells and the spares.

Release 2.0 has more hold cells than release 1.1 (5,974 against 4,297), and
release 2.1 keeps them. Run r22 traced the rise to the 156 spare flops, which
hang on each domain's clock net while the tree is built: core_clk's tree
came out with 39.2 ps of skew at FF before hold repair, against 23.6 ps in
release 1.0, and almost all the extra cells sit on scan chain hops. A trial
with the spare flops taken off the nets for the tree and hung on it
afterwards gave 23.3 ps and 2,765 hold cells after the tree stage, against
4,428. That change is for the next base layout, since release 2.0's cells
stay as they are.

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
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff` on release 3.0's configuration, lock, design and bench on release 1.0's, 1.1's, 2.0's and 2.1's, and release 3.0's flow through detailed placement, its floorplan check, equivalence of its placed netlist with release 2.1's RTL through the gated netlist, and an early sign-off run |
| `make bench` | the twelve bench runs in Verilator |
| `make place`, `make layout` | release 1.0: synthesis and layout to detailed placement, or to the routed database, GDS and picture |
| `make r2-place`, `make r2-layout` | release 2.0: release 1.1's synthesis, laid out on the frozen die with the spare stage, in `build/r2/flow` |
| `make handoff` | release 3.0's hand-off views in `build/r3/flow/handoff`, from release 3.0's layout, which `make r3-layout` builds first where it is missing or its sources changed (GDS, LEF, netlist with and without supplies, SPEF, Liberty and SDC for each mode and corner, east pin order and hold tally without the unused spares), read back and checked, and every model compared with flat timing at SS, TT and FF |
| `make handoff HANDOFF_LAYOUT_DIR=build/r21/flow` | release 2.1's views in `build/r21/flow/handoff`, with the mask layers that differ from release 2.0's GDS |
| `make handoff HANDOFF_LAYOUT_DIR=build/r2/flow` | release 2.0's views in `build/r2/flow/handoff` |
| `make handoff HANDOFF_LAYOUT_DIR=build/eco1/flow` | release 1.1's views, from the ECO's layout, in `build/eco1/flow/handoff`; `HANDOFF_LAYOUT_DIR=build/flow` gives release 1.0's in `build/handoff`, and any other folder with a final layout is taken as it stands, its views in its own `handoff` folder |
| `make handoff-doc HANDOFF_RUN=rNN` | the generated tables of `doc/integration.rst` (east pins, clock arrivals, hold buffers, scan chains, corrections at the ports bounded without clock latency) rewritten from the layout handed off |
| `make handoff-faults` | each hand-off check run once on a view with a planted defect, which it must catch |
| `make checks` | the project's own checks (scan shift, four-state reset, hold buffers, SLVT share, clock trees, utilization, east register spread) |
| `make eco1-layout` | release 1.1: the patched copy in `build/eco1/src`, its synthesis, and the ECO stage on release 1.0's routed database, with GDS, picture and timing |
| `make eco1-checks` | the project's own checks on release 1.1's layout and netlists |
| `make r2-checks` | the checks of `R2_CHECKS`, the project's own and the spare check, on release 2.0's layout in `build/r2/flow` |
| `make spares CHECK_OUT_DIR=build/r2/flow` | the spare check alone: every gate kind within 30 um of every cell, a spare flop of each domain within 30 um of every flop, spares within 2% of the cell area, and every spare wired as set (`SPARES_USED=<file>` names the spares a fix has used) |
| `make r2-checks-faults` | each check run once on a planted defect in release 2.0's inputs, the spare check on a cluster removed, a spare input floating, a spare flop off its chain, and, with a used list, a used spare with a floating input, one left on its tie, one without a load and a used buffer sharing a port net |
| `make spare-map SPARE_MAP_RUN=rNN` | `doc/spare_map.rst` from release 2.0's routed layout, for the run that wrote it; with `SPARE_MAP_RELEASE=2.1`, `SPARE_MAP_LAYOUT` and `SPARE_MAP_USED`, release 2.1's map with its used spares marked (`doc/spare_map_r21.rst`) |
| `make r21`, `make r21-layout` | release 2.1: the patched copy in `build/r21/src`, its synthesis, and the ECO stage on release 2.0's routed database, with GDS, picture and timing in `build/r21/flow` |
| `make r21-checks`, `make r21-checks-faults` | the project's checks on release 2.1's layout, with the spare check holding the ECO's used spares to their new wiring, and each run once on a planted defect |
| `make r21-drc-draws`, `make r21-drc-windows` | further DRC draws of release 2.1 with `--seed 1` and `--seed 2`, and the check that every changed wire lies in a window that a passing draw ran |
| `make r3-synth`, `make r3-layout` | release 3.0: release 2.1's RTL synthesized with inferred clock gates and its clock muxes restored, in `build/r3/synth`, and laid out on release 2.1's die and pins with spares placed afresh, in `build/r3/flow` |
| `make r3-equivalence`, `make r3-gate-resets` | release 3.0's netlist against release 2.1's RTL in three steps (the RTL copy's clock mux and power patch, the gated netlist with its gates as load enables, the restored netlist against the gated one), and each inferred gate's enable under each domain's reset on random patterns |
| `make r31-release-source`, `make r31-synth`, `make r31-layout` | release 3.1: the patched copy in `build/r31/src`, its gated synthesis with the power patch written into the build, and its layout with release 3.0's settings in `build/r31/flow` |
| `make r3-checks`, `make r3-checks-faults` | the project's checks on release 3.0's layout, with its hold cells held to 2.5%, and each run once on a planted defect, the spare check also on a free spare flop hung below a clock gate |
| `make r3-rtl-proof` | the power patch's RTL copy against release 2.1's RTL, flattened, with every register matched to its twin (part of `make r3-copy-check`) |
| `make r3-register-checks` | all twelve bench runs with `tests/r3_register_checks.sv` bound into release 2.1's RTL: the tail byte count and the reader's taken and doomed counts (part of `make r3-checks`) |
| `make hold-trace` | release 1.0's and 2.0's clock trees built again from their placed databases, clock arrivals by branch, the pins that hold cells end on, and a trial with the spare flops off the tree (run record r22) |
| `make signoff` | the whole flow from a clean checkout, the ECO, release 2.0's layout and release 2.1's ECO on it, release 1.0's and 2.0's rebuilt DEFs against runs r15 and r20 (`release1.0-identity`, `release2.0-identity`), for each release the project's checks beside a full `signoff` run, and release 2.1's further DRC draws and window check (`make -j3 signoff` runs the releases side by side) |

## What is closed and what is open

Release 3.0 is not signed off. Open for it:

- The power goal. Three changes, each measured by sign-off's power group on
  a layout of its own (runs r27 and r28), took standard-cell power from
  21.135 to 18.232 mW, 86.3% against the goal of 85% (17.96 mW). The rest
  sits mostly in the stamper's, framer's and queue reader's pipelines, whose
  registers change in nearly every cycle. Gating them on their stage valids
  would leave other register values in idle cycles than release 2.1's, so
  that change was not made. The goal stands in `signoff/pending`, and so
  release 3.0's configuration fails under `--release`.
- The record row: no run has recorded release 3.0's figures with `--record`,
  which waits for its sign-off.
- The two mutant survivors below also survive in release 3.0's draw. The
  register checks of `make r3-register-checks` kill `tail_now[2]` in a bench
  build of their own, but sign-off's mutant runs cannot see them.

Closed for release 3.0: the hold target (1.20% of the cell area against
2.5%), the hold ECO of the final stage, setup +33.4 ps against release 2.1's
+30.8 ps, the starting utilization judged on the die that release 2.1's
synthesis fixed (54.3%, with release 3.0's own 52.7% as a note), the proofs
of the gated netlist and of the power patch against release 2.1's RTL, and
the hand-off on release 3.0's layout.

Releases 1.0 to 2.1 are signed off. Run r29 (`runs/r29-signoff.rst`)
signed them off again from a new clone and an empty build folder, with the
same DEFs, and ran release 3.0's configuration, which fails under
`--release` on its pending goal and record row alone. Run r25 (`runs/r25-signoff.rst`) built
release 1.0, the ECO, release 2.0 and release 2.1 from a new checkout with an
empty build folder, and `signoff run --release` ended SIGNOFF PASS on each
configuration, its lock group among the groups passed. Every project check
passed on each release, and the pending list is empty.

Closed in release 2.1:

- The access start (the plan's Release 2.1 section, the ECO notes, run record
  r24). `eco/r21-rtl.patch` goes on after release 1.1's patches in a copy of
  its own (`build/r21/src`) with its own design description and synthesis,
  which equivalence takes as the reference. Release 2.0's sources are not
  touched, and its DEF is rebuilt byte for byte.
- The ECO stage (`flow/eco21.tcl`) finds the access-start load from
  `apb_psel`'s port buffer, takes the spare buffer nearest the `apb_penable`
  pin as that input's port buffer and the NAND2 and inverter nearest the load
  as the AND, lifts the do-not-touch setting on those spares and their tie
  nets alone, and routes only the seven nets whose pins change. Sign-off's
  frozen group finds ports, pins, pin order, outline, placement, base layers
  and clock tree unchanged from release 2.0's DEF, and its goals 0 cells
  added, removed, resized and moved and 7 nets rerouted against at most 10.
- The bench (`eco/r21-bench.patch`) tests the access phase on the
  `reset_core` run: a setup phase held and dropped, `apb_penable` without
  `apb_psel`, back-to-back transfers with `apb_psel` held, the identifier's
  wait state, a core-side write and read, core resets that end and begin
  between the phases or while the control side waits for the answer, and
  accesses just after each reset. It fails on release 2.0's RTL where the
  releases differ, and two planted faults, the access start without
  `apb_penable` and without `apb_psel`, each fail it. The interface note
  gives both releases' wait states in a table.
- `make spares` holds the used spares to their new wiring, and reports the
  free spares' reach beside the judged reach of every spare. The hold tally
  counts a spare used as a delay (none is). The spare map of release 2.1
  (`doc/spare_map_r21.rst`) marks the used spares.
- The hand-off gives release 2.1's views by default, with the list of mask
  layers that differ from release 2.0's GDS (M2 to M5 and V1 to V4 alone),
  which fails on any other layer and was seen to fail on a planted poly
  shape. Every scene's port slacks read back within 1 ps, and the
  tolerance is back at 15 ps (run record r23).
- DRC over the change: the four windows that the new wires cross were each
  in a passing draw (the default draw and `--seed 1` and `--seed 2`), which
  `make r21-drc-windows` reads from the runs' folders.
- The design review's rows R-40 to R-49 give the two readings of the plan's
  Release 2.1 section and what covers each case.

These are weaker than the verdict suggests:

- The queue RAM is our own abstract with typical timing only, so every
  figure that touches it (timing, power and IR drop) is an estimate, and its
  inside is not checked by DRC or LVS. ASAP7 has no LVS deck: sign-off traces
  the metal to the cells' pins.
- The DRC deck runs on 52 of the die's 260 windows in each draw. On release
  2.1's layout three draws covered the windows over the new wires. The
  deck's M4 to M9 rules ran over the whole die only on release 1.0's layout.
- Two mutants survive in every release's draw: `queue_reader` `doomed[2]`
  and `tdm_scheduler` `tail_now[2]`. `doc/verification.rst` argues that no
  legal input reaches either.
- Two branches are not reached: an APB access ended with an error while the
  core side enters reset during the previous handshake, and the carry into
  the top bits of the ToD copy's nanoseconds.
- The rtl group's comparison rests on random cycles for 32 of 47,432 compare
  points in the framer in release 2.1.
- Releases 2.0 and 2.1 carry 5,974 hold cells (4.13%), against 4,297 in
  release 1.1. Run r22 traced the cause to the spare flops on the tree and
  gives the fix for the next base layout.
- Taking the spare buffer nearest the `apb_penable` pin leaves the nearest
  free BUFx2 36.1 um from one register, beyond the 30 um that the base
  meets with every spare. The next fix in that corner may take the delay
  cell or a buffer farther away.
- The hand-off's Liberty models time a gate's tied inputs as switching
  together, so a top that times flat in OpenSTA reads hold at `apb_psel` up
  to about 17 ps looser than the model gives.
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
- Release 1.1's ECO, made before the spares, changes every layer, with new
  cells up to 10 um from their logic and one scan link of 91 um.

## Tools

`signoff` is the sign-off command that this project needs and does not ship.
Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also says which tool runs each step.
