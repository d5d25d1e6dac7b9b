# Levice-ROR

Levice-ROR is the occultation tracking and raw-sample recorder block of a GNSS
radio-occultation receiver SoC. It correlates the 4-bit I/Q samples of the RF
front end in seven tracking channels, closes each channel's carrier and code
loops in a time-shared loop engine, hands a channel over to open-loop tracking
when its phase lock is lost, and records the open-loop prompt correlations in
per-channel rings that drain to the downlink formatter over a 32-bit
valid/ready stream. It is one flat sky130 block, `ror_top`, with
sky130_fd_sc_hd cells and nine sky130_sram_macros, clocked at 106 MHz
(clk_core) and 81.84 MHz (clk_smp).

![Routed layout of release 1.2](doc/images/ror_top_gated.png)

The picture (scripts/layout_picture.py on the finished DEF of commit
6a59d37) shows the routed block of release 1.2, coloured by unit: four ring
SRAMs along the north edge and three along the south, the channel logic in
the band between them, and the hub with the staging and model SRAMs at the
east end. Release 1.1's picture is doc/images/ror_top_routed.png.

## Release 1.2

Release 1.2 is a drop-in release of lower power: release 1.1's function,
outline, pins, pin order, port budgets, exceptions and power grid, with 75
clock gates on the register banks that load on an enable (specification,
Clock gating). The whole sign-off of commit 6a59d37 gives SIGNOFF PASS in
func, shift and capture at ss, tt and ff, and every own check passes
(runs/signoff-1.2.rst). Power on the sign-off's workload at tt is 152.1 mW,
against 246.6 mW for release 1.1 and the goal of 215 mW. A clone of 6a59d37
rebuilt every stage from an empty build folder to the same DEF (sha256
af01e487...), and its sign-off passed 26 checks before it was stopped in drc.
Release 1.2 is not a full drop-in: its pin order differs from release 1.1's
on the south edge (137 of 183 pins moved; see What is open).

| Power at tt on the workload (mW) | Release 1.1 | Release 1.2 |
|---|---|---|
| Total (sign-off) | 246.6 | 152.1 |
| Registers, clk_core / clk_smp / clk_cfg | 68.8 / 29.1 / 0.9 | 18.9 / 18.2 / 0.9 |
| Clock tree, clk_core / clk_smp / clk_cfg | 50.7 / 21.5 / 0.9 | 23.7 / 14.9 / 0.9 |
| SRAMs (Liberty and the limits' fixed 3.6 mW each) | 71.2 | 71.2 |
| Other logic, hold cells, scan path | 3.5 | 3.4 |
| Sign-off's own split: clock, sequential, combinational, macro, leakage | not on record | 39.5, 37.9, 3.4, 71.2, 0.10 |

The rows by group come from scripts/power_breakdown.py on each release's
sign-off files (runs/power-breakdown-1.1.rst, runs/signoff-1.2.rst).

## Releases

| Release | Commit | Rebuild from a checkout of that commit | Sign-off |
|---|---|---|---|
| 1.0 | 6dcb89e | `make signoff` (every stage of the flow to the GDS, then the whole sign-off) | SIGNOFF PASS (runs/signoff-release.rst) |
| none | e0ee5ec | `make signoff`; every commit up to 5036913 builds the same DEF (sha256 19f43b6c...2b2156) | SIGNOFF PASS (runs/signoff-e0ee5ec.rst) |
| 1.1 | 5036913 | `make signoff` (the e0ee5ec layout, then ECO 1 on it and the sign-off of the ECO layout); `make handoff` for its views | SIGNOFF PASS (runs/signoff-eco1.rst) |
| 1.2 | 6a59d37 | `make signoff` (every stage of the flow to the GDS, the whole sign-off and the own checks, the proof against release 1.1 among them); `make handoff` for its views | SIGNOFF PASS (runs/signoff-1.2.rst); pin order differs from 1.1 |

Release 1.1 is ECO 1 on the signed-off e0ee5ec layout: an AXI read of
RING_POP returns 0 and removes nothing in every ring mode, as a read of an
unused channel word does. From 9874003 on, rtl/ and tb/ hold release 1.1's
function directly (the AXI slave loads the unused word 0x38 as the channel
bus address of such a read), and the ECO's patches, stage and sign-off
configuration stay at 5036913. Release 1.2 is built from rtl/ by the whole
flow. A sign-off of an older commit compares its copies with the locked
files of today, so its lock check differs from the recorded run where those
files have changed since. The landed repository holds no tag; the table
names each release by its commit. After 6a59d37, d69132a drew the pins at
release 1.1's positions and f7fcaf0 reverted that; the flow files of
655a7bf differ from 6a59d37 only in a fix of the clock branch matching for a
delay on a kept net, a path that the 6a59d37 layout does not take, and make
built the same finished DEF (af01e487...) at 655a7bf and again after the
branch matching's delay cells joined their nets through its own reconnect
step.

## Targets and results

Figures come from the whole sign-off run of release 1.2 at commit 6a59d37
(runs/signoff-1.2.rst) and the own checks of the same make call, unless the
row names another run. The last column gives release 1.1
(runs/signoff-eco1.rst). Flow slack is the flow's own extraction with the
kit's maximum and minimum wire rules, in func mode; sign-off slack is the
sign-off command's.

| Target | Specification | Release 1.2 (6a59d37) | Release 1.1 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS: 29 passed, none open, pending list empty | the same |
| Power, workload at tt | at most 215 mW (goal of release 1.2) | 152.1 mW | 246.6 mW |
| Channels N | 7 to 13, nearest 85,000 cells | 7 | 7 |
| Synthesized cells | about 85,000 | 101,815 by the sign-off's count (24,773 registers); planned size in the specification | 103,635 |
| Clock gates, sinks behind a gate | banks of at least eight flops whose enable is off most of the time | 75 gates; clk_core 11,452 of 15,666, clk_smp 7,910 of 8,693, clk_cfg none of 424 | none but the channels' clk_smp gates |
| Die area | at most 4,418,000 um2, the outline of release 1.1 | 4,417,658 um2 (3932.54 x 1123.36 um) | 4,417,660 um2 |
| Sign-off setup / hold WNS, func, ss / tt / ff | >= 0 | setup +0.288 / +1.274 / +0.958 ns; hold +0.258 / +0.159 / +0.076 ns | setup +0.326 / +0.913 / +0.721; hold +0.348 / +0.180 / +0.083 |
| Sign-off setup / hold WNS, shift, ss / tt / ff | >= 0 | setup +15.402 / +16.831 / +17.461 ns; hold +0.258 / +0.159 / +0.047 ns | setup +14.627 / +16.483 / +17.275; hold +0.348 / +0.152 / +0.072 |
| Sign-off setup / hold WNS, capture, ss / tt / ff | >= 0 | setup +0.288 / +1.526 / +1.115 ns; hold +0.258 / +0.159 / +0.076 ns | setup +0.278 / +1.151 / +0.871; hold +0.348 / +0.180 / +0.082 |
| Flow setup / hold WNS per clock, routed | >= 0 | setup +1.019 / +0.357 / +3.411 ns at ss; hold +0.114 / +0.091 / +0.156 ns at ff (clk_smp / clk_core / clk_cfg) | setup +0.598 / +0.306 / +3.629; hold +0.094 / +0.089 / +0.148 |
| Sign-off clocks | built trees, clock-pin slew at most 150 ps at tt, port registers near the mean | 27 of 27 items pass; 97 ps; port skew 0.280 ns worst in func | 102 ps; 0.219 ns |
| Sign-off electrical | no slew, capacitance or fanout miss; a buffer at each port | 28 of 28 items pass | the same |
| DRC (KLayout deck), LVS | 0, clean | 0 markers, clean (313,031 instances) | 0, clean (313,902) |
| IR drop VPWR / VGND | at most 3% per rail | 0.787% / 0.784% (14.2 mV) | 1.29% / 1.28% |
| Router violations, antennas, overflow | 0 | 0, 0, 0 | the same |
| Insertion clk_smp / clk_core at ss | at most 4.0 ns, controller and gate included | 3.890 / 3.943 ns (clock report) | 3.681 / 3.605 ns |
| Skew clk_smp / clk_core at ss, func and shift | at most 0.6 ns | 0.533 / 0.399 ns in both modes | 0.359 / 0.474 ns |
| Crossing hold at ff, clk_core to clk_cfg / clk_cfg to clk_core | at least 0.158 / 0.197 ns (release 1.1) | 0.213 / 0.221 ns (flow extraction, crossing paths) | 0.158 / 0.197 ns |
| Mean clock arrival at the port registers, ss, clk_core / clk_smp / clk_cfg | within 0.1 ns of release 1.1 or stated for the SoC | 3.851 / 3.692 / 4.210 ns: clk_core and clk_cfg later by 0.46 and 0.41 ns, stated in the integration notes | 3.390 / 3.604 / 3.805 ns |
| Utilization | 54%; each column and the hub at most 72% | 51.2% placed; columns 50.5, 39.8, 51.3, 68.1%; hub 51.3% | 52.2%; 52.5, 42.0, 50.2, 69.4%; hub 51.9% |
| Outline, pins, pin order, port budgets, power grid | those of release 1.1 | outline, pin sides, port budgets and power grid unchanged (constraints/ and flow/floorplan.tcl, pins.tcl, pdn.tcl, macros.tcl, regions.tcl and settings.tcl have no change since 5036913); pin order differs on the south edge, 137 of 183 pins moved (open) | |
| sample_rate_permille, records_dropped | 1000, 0 | 1000, 0 | the same |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 (survivors listed in doc/verification.rst) | 29 of 30, 18 of 20 |
| Coverage, bench alone | 90% of lines and branches | 97.2%, 94.8% | 96.8%, 95.0% |
| Scan shift, four-state reset, reset phase | every chain shifts clean; no unknown control output; no change off its edge, no unknown read of a spoilt flop | 9 chains, 24,709 scan flops, 0 mismatches; XPROP PASS; PHASE PASS | the same |
| Clock-controller simulation | two full pulses per capture, no runt | 2,000 of 2,000 captures, both controllers | the same |
| Hand-off views | delivered constraints read back with the block's slack | equal in all three modes at ss and ff (`make handoff` on the 6a59d37 layout, runs/signoff-1.2.rst) | the same |
| Equivalence of the last netlist to its RTL | equivalent, scan_en and test_mode at 0 | sign-off's equiv check: 6 of 6 items | the same |
| Equivalence of the last netlist to release 1.1 | equivalent, clock gates as enables, scan_en and test_mode at 0 | 6 of 6 items (`make equivalence-1.1`, netlist of 9874003 rebuilt by make) | |

## RTL freeze

RTL freeze is declared at commit 8fce63d, whose only RTL change over the
routed design of 1f035f3 splits the lock detector's rounding over two edges.
From that commit the routed standard-cell area (116,479 cells, 1.298 mm2,
`make outline`) gives the frozen die of 3932.29 x 1123.51 um at 54% and
3.5:1, as the specification's outline section derives. An RTL change after
the freeze needs a reason from a report, a review or a failing test, written
in its commit message. ECO 1 changes no file of rtl/: its RTL change is a
patch in eco/. Two changes have been made to rtl/ since the freeze: 7c0b0a3 holds the loop
integrators and the model segment copies in packed arrays, because the
sign-off's rtl check of signoff-full2 found their next states differing from
the RTL, and a7bd6ea reads each of clk_cfg's and clk_core's flops in the
other domain through registers of the reader, because of the verification
plan's listed weakness on reads before a reset state asserts, which the
reset-phase check's new four-state part showed failing on the earlier RTL
(2,252 unknown reads).

## What is closed and what is open

Closed, in the whole run of release 1.2 (runs/signoff-1.2.rst): every check
of the sign-off command in every mode at ss, tt and ff with the power goal
of 215 mW; the proof of the last netlist against release 1.1's synthesized
netlist, rebuilt by make from 9874003; scan shift, four-state reset, reset
phase, the clock-controller simulation, the floorplan and scan targets, the
clock report (insertion and skew in func and shift) and the routed slack.
The crossing hold slacks at ff are at least release 1.1's. `make handoff`
built the views of release 1.2 and read the delivered constraints back with
the block's own slack in every mode at ss and ff.

Open:

* Pin order: the pin placer's positions depend on the netlist, and on
  release 1.2's they moved 137 of the 183 signal pins along the south edge,
  so the SoC cannot take release 1.2 with release 1.1's abstract placement
  of those pins. Drawing the pins at release 1.1's positions (d69132a) failed
  the sign-off's antenna check on one clock net and missed capture setup in
  the flow by 1.345 ns, and was reverted (runs/signoff-1.2.rst, Pin
  positions).
* Reproduction: a clone of 6a59d37 rebuilt the same DEF from an empty build
  folder and passed 26 sign-off checks, but was stopped in drc, so `make
  signoff` from a clean checkout has not run to its end for release 1.2.

* The mean clock arrival at the port registers is later than release 1.1's
  by 0.46 ns (clk_core) and 0.41 ns (clk_cfg) at ss; the integration notes
  state the new figures as a change for the SoC, which the delivered
  constraints already carry (their port delays reference the registers near
  the mean).
* Surviving mutants that the locked bench does not catch, among them the
  inverted enable of channel 2's model segment gate; doc/verification.rst
  lists them, and why they survive was not worked out.
* The tree stage still matches on the placement estimate, which reads the
  hub's and the east half's clock nets 0.15 to 0.5 ns early; the branch
  matching on the routed layout corrects what it leaves
  (runs/clock-gates-tree.rst).
* Regions and column densities were not derived again for the smaller cell
  count: the floorplan of release 1.1 is used as it is, and its placement
  meets the utilization targets (51.2%, columns at most 68.1%).
* Release 1.1's clock, sequential, combinational, macro and leakage split of
  the sign-off's power is not on record; its total and the breakdown by group
  are.
* As in release 1.1: the rounding's high saturation flag is unreachable;
  the flow reads less slew than sign-off on detoured nets and less delay on
  the trunks, which the repair margins after routing cover; the tree builder
  can start a local tree with a chain of buffers, which the tree stage takes
  out.

The locked limits give a planned size of 170,000 cells, twice the
requirement's estimate of about 85,000; the size check passes either way,
and the specification states the measured cell count as the planned size.

Known weaknesses that no test yet shows are listed in doc/verification.rst.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, physical plan, integration notes, design review, verification |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench (locked: release 1.1's bench with the ring_pop run) and the clock-controller testbench |
| model/ | the reference model in Python, and the generator of the test cases |
| tests/ | cases generated by the model, and the reset and scan shift benches |
| constraints/ | SDC by mode, clock and interface |
| flow/ | floorplan, power grid, placement, scan, clock tree, routing and repair scripts |
| tools/ | the flow's tool-specific make includes and scripts; see tools/README.rst |
| signoff/ | sign-off configuration with its goals, shared settings, locked limits, pending list |
| runs/ | run table and run records |

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools named
in tools/README.rst, OpenROAD and KLayout for pictures, Verilator for the
sign-off's testbench runs, Python 3 with numpy and pytest, git, the sky130A kit
with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off.

## Test

`make ci` is the test command that CI runs; `.ci/run` installs the Debian
and Python packages that it uses and stops with a list of any tool or kit
that is missing. After the model's tests and synthesis, three lanes run side
by side: the lock, design, bench, coverage and mutant checks with the
clock-controller, four-state reset and reset-phase simulations; the flow at
full size through placement, the floorplan and scan check, scan shift,
routing, repair and finishing, its routed slack, the equivalence proof of
the routed netlist, the clock report and the early sign-off on the placed
design; and the equivalence proof of the synthesized netlist. It ends with a
line `N passed, M failed, S s`. A clean clone of 655a7bf ran `.ci/run` with
an empty HOME: 16 passed, 0 failed, 657 s; one of 674a5fb: 16 passed, 0
failed, 750 s.

`make signoff` builds every stage of the flow to the GDS, runs the whole
sign-off, with its figures recorded in runs/signoff.csv, and the project's
own checks on the layout. `make handoff` writes the hand-off views of the
layout and checks them against the block.
