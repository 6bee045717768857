# Ribwort-MPCP

Ribwort-MPCP is the downstream MPCP transmitter and time relay for eight
10G-EPON ports. It takes Ethernet frames from the traffic manager on a 128-bit
AXI4-Stream, holds them in per-port queues in eight two-clock SRAMs, merges
them with GATE and DISCOVERY MPCPDUs built from the DBA engine's grants, frames
and stamps them, and hands one 72-bit TDM word per cycle to the PCS. It is one
flat ASAP7 block, `ribwort_mpcp`, with about 50,000 placed instances and 10
SRAM macros, closed at 1.25 GHz at SS 0.63 V 100 C.

![Routed layout](doc/layout.png)

**Status: release 3.1, signed off.** Release 3.1 is release 2.1's function
with seven repairs, laid out anew on release 2.1's die, core and pins. Run
r31 (`runs/r31-release3.1-signoff.rst`) built it from a new clone with an
empty build folder, and `make signoff SIGNOFF_FLAGS=--release` ended SIGNOFF
PASS on `signoff/ribwort_mpcp_r31.toml`. One project check could not read
release 2.1's synthesis there, which the build no longer made. With that
rule mended (commit 3edc5a7), `make r31-checks` in the same clone passed
every check. Run r32 (`runs/r32-release3.1-tod-valid.rst`) added a bench
check of the ToD copy's valid flag after a core reset while tod_clk is
stopped, rebuilt both layouts from an empty build folder to the same DEFs,
and signed release 3.1 off again with `make signoff SIGNOFF_FLAGS=--release`,
every project check passing.

The repairs (`eco/r31-rtl.patch`, on a copy of the RTL after release 2.1's
patches) are:

- Each queue entry is visible to the reader as soon as it is written, but a
  frame's last entry, which follows the frame's end record. A frame that is
  ended as aborted ends on an end entry of its own.
- Each port's frame-end FIFO holds 32 records, one for every frame that its
  queue can hold, and has no full flag.
- No port is served again within 8 cycles after a core reset or a moved
  strobe, and in a strobe cycle port 0's codeword position steps.
- Every fabric reset ends the frames being received, and the next beat of
  each port starts a new frame, whether or not `rst_core_n` was low too.
- Both sides take the same joint-reset decision, made on the core side by a
  four-phase handshake.
- A core reset no longer clears an APB read's answer once it is given.

Each repair has a test of its own in the bench (`eco/r31-bench.patch`) that
fails on release 2.1 and passes on release 3.1 (run record
`runs/r30-release3.1-repairs.rst`, and the verification notes). The layout
keeps release 3.0's flow: clock gates inferred from the RTL's load
conditions, 19 registers loaded only when their next value differs
(`eco/r3-data-enables.txt`, proven equal to the release's RTL by
`make r31-rtl-proof`), spare flops kept off the trees while they are built,
chains stitched again after the trees, and a hold ECO in the final stage.
The interface note, plan and integration notes describe release 3.1.

## Releases

A release is named by its commit. It is rebuilt by running its command in a
clean checkout of that commit with an empty build folder.

| Release | Commit | Sign-off run | Configuration | Rebuilt by |
|---|---|---|---|---|
| 1.0 | `fae35346061e7aa24b0ecf0a650e53e8d5e78840` | r15, and r18, r21, r25 and r29 rebuilt its layout byte for byte from later commits | `signoff/ribwort_mpcp.toml` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `d3998b1ce1a7c12b1d559746b94ec128778e768f` | r18, and r21, r25 and r29 from later commits | `signoff/ribwort_mpcp_eco1.toml` | `make signoff SIGNOFF_FLAGS=--release` |
| 2.0 | `1a319858b676017b0403902d727ee644ab9e14c9` | r21 (its layout first made by r20), and r25 and r29 rebuilt its layout byte for byte from later commits | `signoff/ribwort_mpcp_r2.toml` | `make signoff SIGNOFF_FLAGS=--release` |
| 2.1 | `2adc00b021c0f197712883c939b06b3e2bf832e4` | r25 (its layout first made by r24), and r29 from a later commit | `signoff/ribwort_mpcp_r21.toml` | `make signoff SIGNOFF_FLAGS=--release` |
| 3.0 | not released: its power goal was missed | r29 ran it, failing only on that goal and the record row | `signoff/ribwort_mpcp_r3.toml` | `make signoff` at commit 12f8e8a |
| 3.1 | the commit that adds `runs/r31-release3.1-signoff.rst` | r31 (its layout first made by r30), and r32 with a new bench check | `signoff/ribwort_mpcp_r31.toml` | `make signoff SIGNOFF_FLAGS=--release` |

From release 3.1 on, `make signoff` and CI run release 3.1 alone. Release
3.1 still builds release 2.0's layout, whose routed DEF holds the frozen pins
and outline, and `make signoff` fails unless that DEF has run r20's SHA-256.
The ECOs of releases 1.1 and 2.1 on their routed databases, release 2.1's
DRC draws and window check, release 1.0's and 3.0's layouts and the sign-off
of releases 1.0 to 3.0 stay in the tree (`flow/eco.mk`, `flow/release21.mk`,
`flow/release3.mk` and the configurations in `signoff/`) but outside
`make signoff` and CI. They last ran together at commit 12f8e8a, where
`make signoff` builds and signs off all of them.

## Targets and results

Release 3.1's figures come from run r31 on its routed layout, whose
`final.def` (SHA-256 09b714a9...) is the one that run r30 first made.
Release 2.1's come from run r24, rebuilt and signed off in runs r25 and
r29. The recorded figures of every signed-off release are in
`runs/signoff.csv`, and the other releases' figures in the README at commit
12f8e8a.

| Target | Limit | Release 3.1 (r31) | Release 2.1 (r24, r25) | Measured by |
|---|---|---|---|---|
| Setup and hold, func, shift and capture, SS, TT and FF with 5% OCV | no negative slack | +31.1 ps (func, SS), +1.1 ps (FF) | +30.8 ps (func, SS), +7.2 ps (FF) | `signoff` slack |
| Hold buffers for all corners and modes | under 8% of the other standard cells' area (release 3.0's plan: 2.5%) | 1.18% (115.0 um2, 1,390 cells; 830 unused spares out of the base) | 4.13% (381.9 um2, 5,974 cells) | `make hold_buffers`, hand-off hold tally |
| core_clk skew, SS / TT / FF | 80 ps | 55.2 / 42.1 / 39.3 ps | 32.1 / 26.3 / 28.9 ps | `make clock_tree` |
| fab_clk skew, SS / TT / FF | 80 ps | 38.9 / 32.7 / 33.0 ps | 16.2 / 14.0 / 15.0 ps | `make clock_tree` |
| core_clk insertion delay, SS | 350 ps | 303.2 ps | 265.7 ps | `make clock_tree` |
| East port registers about their mean arrival | 20 ps | 5.5 ps | 5.2 ps | `make east_spread` |
| SLVT share of cells | 25% | 3.83% | 2.48% | `make slvt_share` |
| Outline and starting utilization | 3:2, long edges east and west, 54% | release 2.0's die and core, 54.26% for release 2.1's synthesis on release 3.1's floorplan; ports, pins, pin order and outline unchanged | release 2.0's die and core, 54.26% | `make utilization`, `signoff` goals, frozen |
| Spare gates and flops: every cell within reach of each kind | 30 um, Manhattan | 24.9 um (gates), 24.1 um (flops), 44 clusters, none used | 25.5 um, 23.4 um | `make spares` |
| Spare area | at most 2% of the standard cells | 1.17% | 1.13% | `make spares` |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routed, mesh on M8 and M9 | the same | `signoff` routing |
| Static IR drop per rail | 3% | 1.47% on VDD, 1.24% on VSS (estimate) | 1.48%, 1.24% (estimate) | `signoff` ir |
| Power on the sustained workload | none | 112.1 mW, standard cells 18.257 mW (clock 4.853, sequential 8.481, combinational 4.923) (estimate) | 115.0 mW, standard cells 21.135 mW (estimate) | `signoff` power |
| Frame throughput, sustained workload | at least 68.6 Gb/s | 68.825 Gb/s | 68.825 Gb/s | bench `test=workload` |
| MPCP stamps and stamp log entries | exact | exact in every run | the same | bench |
| PTP correction | within 800 ps | 173 ps at a fixed phase, 411 ps worst over the phase sweep | 173 ps, 405.4 ps | bench `test=ptp`, `test=tod_sweep` |
| Fixed latency, decision to east output register | 6 cycles, every port | held by an RTL assertion in every bench run | the same | bench |
| Placed instances | about 50,000 | 50,162 standard cells at sign-off | 56,039 | `signoff` placed_cells |
| of which spare cells | none | 440 gates and 172 scan flops in 44 clusters, none used | 793, of which 3 used | spare stage, `make spares` |
| Scan | 16 chains, each in one domain | 16 chains flush 1,412 bits each; eleven core_clk chains of 1,166 or 1,167 flops, three fab_clk chains of 1,347 or 1,348, 118 on tod_clk and 108 on apb_clk | 1,370 bits; twelve core_clk chains of 1,065 or 1,066 flops | `make scan_shift` |

Release 3.1's clock trees aim at 75 ps of slew at SS with small roots, as
release 3.0's did for power, which leaves more skew than release 2.1's trees
but within the 80 ps limit. Sign-off's `placed_cells` counts the routed
layout's standard cells without taps, fillers and memories, with the clock
tree, the hold cells and the spares.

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
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff` on release 3.1's configuration, and release 3.1's flow through detailed placement, its floorplan check, equivalence of its placed netlist with its RTL through the gated netlist, and an early sign-off run |
| `make signoff` | release 3.1 from a clean checkout: release 2.0's layout, checked against run r20's DEF (`release2.0-identity`), release 3.1's synthesis and layout, and the project's checks (`make r31-checks`) beside a whole `signoff` run |
| `make bench` | the twelve standard bench runs of release 1.0's bench in Verilator; release 3.1's bench runs under `signoff` and `make r31-register-checks` |
| `make r31-release-source`, `make r31-synth`, `make r31-layout` | release 3.1: the patched copy in `build/r31/src`, its gated synthesis with the power patch written into the build, and its layout with release 3.0's settings in `build/r31/flow` |
| `make r31-checks` | the project's checks on release 3.1's layout (scan shift, four-state reset, hold buffers within 2.5%, SLVT share, clock trees, utilization, east register spread, spares), its gates against resets, its equivalence with its RTL, the register checks and the asynchronous reset check |
| `make r31-gate-resets`, `make r31-equivalence`, `make r31-rtl-proof` | each inferred gate's enable under each domain's reset and the joint-reset handshake's states on random patterns; the netlist against the release's RTL through the gated netlist; the power patch's RTL copy against the release's RTL, registers matched |
| `make r31-register-checks` | all twelve bench runs with `tests/r3_register_checks.sv` bound into release 3.1's RTL: the tail byte count and the reader's taken and doomed counts |
| `make r2-place`, `make r2-layout` | release 2.0: release 1.1's synthesis laid out on the frozen die with the spare stage, in `build/r2/flow`, whose routed DEF release 3.1 keeps the pins of |
| `make handoff` | release 3.1's hand-off views in `build/r31/flow/handoff` (GDS, LEF, netlist with and without supplies, SPEF, Liberty and SDC for each mode and corner, east pin order and hold tally without the unused spares), read back and checked, and every model compared with flat timing at SS, TT and FF; `HANDOFF_LAYOUT_DIR` names another release's layout folder |
| `make handoff-doc HANDOFF_RUN=rNN` | the generated tables of `doc/integration.rst` (east pins, clock arrivals, hold buffers, scan chains, corrections at the ports bounded without clock latency) rewritten from the layout handed off |
| `make handoff-faults` | each hand-off check run once on a view with a planted defect, which it must catch |
| `make power-analysis` | release 2.1's standard-cell power by register group beside each group's activity on the workload (run record r26) |
| `make hold-trace` | release 1.0's and 2.0's clock trees built again from their placed databases, clock arrivals by branch and a trial with the spare flops off the tree (run record r22) |

The targets of releases 1.0 to 3.0 (`place`, `layout`, `eco1-*`, `r2-checks`,
`r21-*`, `r3-*`) are still defined, and the README at commit 12f8e8a gives
each of them.

## What is closed and what is open

Closed in release 3.1:

- The seven faults of release 2.1 that the plan and interface note rule out,
  each with its repair and a bench test that fails on release 2.1 (run
  records r30 and r31): a frame's newest entry hidden until its next beat,
  a port served twice within a few cycles after the slot count jumps, a
  moved strobe that steps the wrong port's codeword position, frame-end
  records used up by frames aborted after one beat, a joint reset taken on
  one side only, a source rule after `rst_fab_n` that depended on
  `rst_core_n`, and an APB answer cleared by a core reset.
- The joint-reset handshake's four levels are listed as synchronised
  crossings in release 3.1's configuration, and the record read pointer,
  which release 3.1 no longer returns, is listed only for the earlier
  releases. The response crossing's reason holds again.
- Equivalence of the routed netlist with the release's RTL, the power
  patch's proof, the gates against every reset and handshake state, the
  four-state reset check and the register checks all pass.
- Sign-off's 32 groups that apply pass under `--release`, the record among
  them, and antenna and levels are not applicable.

Open, and weaker than the verdict suggests:

- Release 3.0's power goal (standard-cell power at 85% of release 2.1's,
  17.96 mW) is not met. Release 3.1 takes 18.257 mW, 86.4%, and its
  configuration records that figure without a bound. The pending rows of
  release 3.0's configuration stay in `signoff/pending`.
- The bench's twelve runs take 46.8 s together by sign-off's count on an
  idle machine (run r32), over the 40 s that sign-off asks for, since the
  repair tests add about 17 s. Run r31 counted 44.1 s on another machine.
- The repair tests' credit checks accept the read-ahead of a disabled port's
  head frame, up to five entries, so they check a range rather than one
  count.
- Three mutants survive sign-off's draw: `queue_reader` `doomed[2]`,
  `tdm_scheduler` `tail_now[2]` and a record register's clock inverted at its
  gate. The verification notes argue that no input reaches the first two,
  and that the third writes the same value half a cycle earlier, which only
  timing can see.
- A frame whose last word leaves in the first cycle of a core reset is
  counted in `DROP_COUNT`, although it left whole. Release 2.1 does the same.
- When tod_clk starts again after a stop, the ToD copy can be realigned once
  from a sample taken just before the stop, so event frames are corrected
  with a time that is behind by the length of the stop until the next
  sample. A bench probe that restarted the clock saw this in one of twelve
  seeds, so the bench keeps tod_clk stopped to the end of the run in which
  it stops it.
- After a moved strobe, the words of the seven cycles that still follow the
  old count can fall in slots that the new count makes parity slots
  (interface note, Slots).
- The queue RAM is our own abstract with typical timing only, so every
  figure that touches it (timing, power and IR drop) is an estimate, and its
  inside is not checked by DRC or LVS. ASAP7 has no LVS deck: sign-off traces
  the metal to the cells' pins.
- The DRC deck runs on 52 of the die's 260 windows in each draw.
- Two branches are not reached: an APB access ended with an error while the
  core side enters reset during the previous handshake, and the carry into
  the top bits of the ToD copy's nanoseconds.
- The hand-off's Liberty models time a gate's tied inputs as switching
  together, and at the ports that the block bounds without clock latency
  (the raw resets, and `scan_in` and `scan_out` in the functional mode) they
  hold the block's clock insertion. The integration notes give each port's
  correction.
- In the test modes the inputs must hold well after the scan_clk edge at the
  pin, since the tree takes about 300 ps at SS. The models give that hold,
  and the integration notes say how a top meets it.
- The hand-off writes one SPEF for all corners, from the kit's one set of
  extraction rules. Its supply netlist is checked against the layout's DEF
  and the netlist without supplies, not by LVS.

## Tools

`signoff` is the sign-off command that this project needs and does not ship.
Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also says which tool runs each step.
