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
9f52009) shows the routed block of release 1.2, coloured by unit: four ring
SRAMs along the north edge and three along the south, the channel logic in
the band between them, and the hub with the staging and model SRAMs at the
east end. Release 1.1's picture is doc/images/ror_top_routed.png.

## Release 1.2

Release 1.2 is a drop-in release of lower power: release 1.1's function,
outline, pins, pin order, port budgets, exceptions and power grid, with 75
clock gates on the register banks that load on an enable (specification,
Clock gating). The whole sign-off of commit 9f52009, run by `make signoff`
in a clean clone from an empty build folder, gives SIGNOFF PASS in func,
shift and capture at ss, tt and ff, and every own check passes
(runs/signoff-1.2-pins.rst). Power on the sign-off's workload at tt is
152.0 mW, against 246.6 mW for release 1.1 and the goal of 215 mW. Every
signal pin stands at release 1.1's position with its shape, and the
hand-off's pin order equals release 1.1's.

| Power at tt on the workload (mW) | Release 1.1 | Release 1.2 |
|---|---|---|
| Total (sign-off) | 246.6 | 152.0 |
| Registers, clk_core / clk_smp / clk_cfg | 68.8 / 29.1 / 0.9 | 18.9 / 18.1 / 0.9 |
| Clock tree, clk_core / clk_smp / clk_cfg | 50.7 / 21.5 / 0.9 | 23.5 / 15.1 / 1.0 |
| SRAMs (Liberty and the limits' fixed 3.6 mW each) | 71.2 | 71.2 |
| Other logic, hold cells, scan path | 3.5 | 3.3 |
| Sign-off's own split: clock, sequential, combinational, macro, leakage | 73.0, 98.8, 3.5, 71.2, 0.10 (runs/power-split-1.1.rst) | 39.6, 37.9, 3.3, 71.2, 0.10 |

The rows by group come from scripts/power_breakdown.py on each release's
sign-off files (runs/power-breakdown-1.1.rst, runs/signoff-1.2-pins.rst).

## Releases

| Release | Commit | Rebuild from a checkout of that commit | Sign-off |
|---|---|---|---|
| 1.0 | 6dcb89e | `make signoff` (every stage of the flow to the GDS, then the whole sign-off) | SIGNOFF PASS (runs/signoff-release.rst) |
| none | e0ee5ec | `make signoff`; every commit up to 5036913 builds the same DEF (sha256 19f43b6c...2b2156) | SIGNOFF PASS (runs/signoff-e0ee5ec.rst) |
| 1.1 | 5036913 | `make signoff` (the e0ee5ec layout, then ECO 1 on it and the sign-off of the ECO layout); `make handoff` for its views | SIGNOFF PASS (runs/signoff-eco1.rst) |
| 1.2 | 9f52009 | `make signoff` (every stage of the flow to the GDS, the whole sign-off and the own checks, the proof against release 1.1 among them); `make handoff` for its views | SIGNOFF PASS (runs/signoff-1.2-pins.rst) |

Release 1.1 is ECO 1 on the signed-off e0ee5ec layout: an AXI read of
RING_POP returns 0 and removes nothing in every ring mode, as a read of an
unused channel word does. From 9874003 on, rtl/ and tb/ hold release 1.1's
function directly (the AXI slave loads the unused word 0x38 as the channel
bus address of such a read), and the ECO's patches, stage and sign-off
configuration stay at 5036913. Release 1.2 is built from rtl/ by the whole
flow. A sign-off of an older commit compares its copies with the locked
files of today, so its lock check differs from the recorded run where those
files have changed since. The landed repository holds no tag; the table
names each release by its commit. The first layout of release 1.2, from
6a59d37, also passed the whole sign-off (runs/signoff-1.2.rst), but its pin
placer had moved 137 of the 183 signal pins along the south edge; 9f52009
draws every pin at release 1.1's position. The commits after 9f52009 add the
model evaluator's unit testbench and records, and change no file that the
flow reads.

## Targets and results

Figures come from the whole sign-off run of release 1.2 at commit 9f52009
(runs/signoff-1.2-pins.rst) and the own checks of the same make call, unless the
row names another run. The last column gives release 1.1
(runs/signoff-eco1.rst). Flow slack is the flow's own extraction with the
kit's maximum and minimum wire rules, in func mode; sign-off slack is the
sign-off command's.

| Target | Specification | Release 1.2 (9f52009) | Release 1.1 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS: 28 passed in a clean clone, lock N/A there and passed in the project's checkout; none open, pending list empty | the same |
| Power, workload at tt | at most 215 mW (goal of release 1.2) | 152.0 mW | 246.6 mW |
| Channels N | 7 to 13, nearest 85,000 cells | 7 | 7 |
| Synthesized cells | about 85,000 | 101,815 by the sign-off's count (24,773 registers); planned size in the specification | 103,635 |
| Clock gates, sinks behind a gate | banks of at least eight flops whose enable is off most of the time | 75 gates; clk_core 11,452 of 15,666, clk_smp 7,910 of 8,693, clk_cfg none of 424 (counted on the 6a59d37 layout, same netlist) | none but the channels' clk_smp gates |
| Die area | at most 4,418,000 um2, the outline of release 1.1 | 4,417,658 um2 (3932.54 x 1123.36 um) | 4,417,660 um2 |
| Sign-off setup / hold WNS, func, ss / tt / ff | >= 0 | setup +0.538 / +1.002 / +0.775 ns; hold +0.299 / +0.158 / +0.073 ns | setup +0.326 / +0.913 / +0.721; hold +0.348 / +0.180 / +0.083 |
| Sign-off setup / hold WNS, shift, ss / tt / ff | >= 0 | setup +14.882 / +16.583 / +17.353 ns; hold +0.299 / +0.150 / +0.070 ns | setup +14.627 / +16.483 / +17.275; hold +0.348 / +0.152 / +0.072 |
| Sign-off setup / hold WNS, capture, ss / tt / ff | >= 0 | setup +0.490 / +1.227 / +0.917 ns; hold +0.299 / +0.158 / +0.073 ns | setup +0.278 / +1.151 / +0.871; hold +0.348 / +0.180 / +0.082 |
| Flow setup / hold WNS per clock, routed | >= 0 | setup +1.008 / +0.404 / +3.478 ns at ss; hold +0.099 / +0.087 / +0.157 ns at ff (clk_smp / clk_core / clk_cfg) | setup +0.598 / +0.306 / +3.629; hold +0.094 / +0.089 / +0.148 |
| Sign-off clocks | built trees, clock-pin slew at most 150 ps at tt, port registers near the mean | 27 of 27 items pass; 109 ps; port skew 0.377 ns worst in func (at most 0.5) | 102 ps; 0.219 ns |
| Sign-off electrical | no slew, capacitance or fanout miss; a buffer at each port | 28 of 28 items pass | the same |
| DRC (KLayout deck), LVS | 0, clean | 0 markers, clean (311,913 instances) | 0, clean (313,902) |
| IR drop VPWR / VGND | at most 3% per rail | 0.802% / 0.799% (14.4 mV) | 1.29% / 1.28% |
| Router violations, antennas, overflow | 0 | 0, 0, 0 | the same |
| Insertion clk_smp / clk_core at ss | at most 4.0 ns, controller and gate included | 3.727 / 3.948 ns (clock report) | 3.681 / 3.605 ns |
| Skew clk_smp / clk_core at ss, func and shift | at most 0.6 ns | 0.388 / 0.545 ns in both modes | 0.359 / 0.474 ns |
| Crossing hold at ff, clk_core to clk_cfg / clk_cfg to clk_core | at least 0.158 / 0.197 ns (release 1.1) | 0.211 / 0.223 ns (flow extraction, crossing paths) | 0.158 / 0.197 ns |
| Mean clock arrival at the port registers, ss, clk_core / clk_smp / clk_cfg | within 0.1 ns of release 1.1 or stated for the SoC | 3.685 / 3.615 / 3.998 ns: clk_core and clk_cfg later by 0.30 and 0.19 ns, stated in the integration notes | 3.390 / 3.604 / 3.805 ns |
| Utilization | 54%; each column and the hub at most 72% | 51.1% placed; columns 48.0, 42.3, 51.0, 68.9%; hub 50.7% | 52.2%; 52.5, 42.0, 50.2, 69.4%; hub 51.9% |
| Outline, pins, pin order, port budgets, power grid | those of release 1.1 | outline, port budgets and power grid unchanged (constraints/ and flow/floorplan.tcl, pdn.tcl, macros.tcl, regions.tcl and settings.tcl have no change since 5036913); every pin at release 1.1's position and shape, the delivered pin_order.txt equal to release 1.1's | |
| sample_rate_permille, records_dropped | 1000, 0 | 1000, 0 | the same |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 (survivors in doc/verification.rst: `make model-eval` catches three of the model evaluator's four, the fourth changes no output) | 29 of 30, 18 of 20 |
| Coverage, bench alone | 90% of lines and branches | 97.2%, 94.8% | 96.8%, 95.0% |
| Scan shift, four-state reset, reset phase | every chain shifts clean; no unknown control output; no change off its edge, no unknown read of a spoilt flop | 9 chains, 24,709 scan flops, 0 mismatches; XPROP PASS; PHASE PASS | the same |
| Clock-controller simulation | two full pulses per capture, no runt | 2,000 of 2,000 captures, both controllers | the same |
| Model evaluator alone | each channel's model evaluated from its own segment copy | MODEL EVAL PASS, 49 rate writes (`make model-eval`, run on its own after the sign-off) | not run |
| Hand-off views | delivered constraints read back with the block's slack | equal in all three modes at ss and ff (`make handoff` on the 9f52009 layout); Liberty views within 7 ps of the flat design but the AXI inputs' setup time, 36.7 ps larger (on the safe side) at ss | the same |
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

Closed, in the whole run of release 1.2 from a clean clone of 9f52009 with
an empty build folder (runs/signoff-1.2-pins.rst): every check of the
sign-off command in every mode at ss, tt and ff with the power goal of
215 mW, the lock check in the project's checkout; the proof of the last
netlist against release 1.1's synthesized netlist, rebuilt by make from
9874003; scan shift, four-state reset, reset phase, the clock-controller
simulation, the floorplan and scan targets, the clock report (insertion and
skew in func and shift) and the routed slack. Every pin stands at release
1.1's position, and the delivered pin order equals release 1.1's. The
crossing hold slacks at ff are at least release 1.1's. `make handoff` built
the views of release 1.2 and read the delivered constraints back with the
block's own slack in every mode at ss and ff. The floorplan stage sizes the
regions from release 1.2's netlist as from every netlist, and the physical
plan (Region density) gives the planned and placed densities (51.1% placed,
columns at most 68.9%). The model evaluator's unit
testbench (`make model-eval`) passes and catches three of the four
surviving mutants of its segment copies.

Open:

* The mean clock arrival at the port registers is later than release 1.1's
  by 0.30 ns (clk_core) and 0.19 ns (clk_cfg) at ss; clk_smp is within
  0.011 ns. The integration notes state the new figures as a change for the
  SoC, which the delivered constraints already carry (their port delays
  reference the registers near the mean).
* The Liberty views give the AXI inputs a setup time 36.7 ps larger at ss
  than the flat design does (19.0 ps at tt), which is on the safe side for
  the SoC; the cause was not looked into, and the integration notes state
  the figure.
* The flow's antenna check passed a clock net into an SRAM clock pin that
  the sign-off's antenna check failed, on the first layout with release
  1.1's pins (d69132a); why the two differ was not found (physical plan,
  Antennas). The release layout passes the sign-off's check.
* `make model-eval` came after the sign-off's commit and was run on its own;
  the sign-off's mutant check draws from the locked bench only, so its
  survivors stay in its count (doc/verification.rst).
* The tree stage still matches on the placement estimate, which reads the
  hub's and the east half's clock nets 0.15 to 0.5 ns early; the branch
  matching on the routed layout corrects what it leaves
  (runs/clock-gates-tree.rst).
* Two repairs of release 1.2 act later than their cause. The clock branch
  matching after routing sizes up a tap drive that the tree stage sized for
  a sharper trunk edge than the trunk gives (0.51 ns), and the scan-output
  repeaters carry chain 4's end 3 mm to its pin because the stitcher ends
  each chain at its group's east end. Both were left, because a change to
  the tree or the stitching builds a new layout that needs a new sign-off.
* flow/eco.tcl writes the SDC's 0.05 ns hold uncertainty again when it
  holds the clk_core to clk_cfg crossing to its bound, and holds it through
  the repair's margin rather than the clock phase; it was left, because a
  change reruns the layout.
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
clock-controller, four-state reset, reset-phase and model evaluator
simulations; the flow at
full size through placement, the floorplan and scan check, scan shift,
routing, repair and finishing, its routed slack, the equivalence proof of
the routed netlist, the clock report and the early sign-off on the placed
design; and the equivalence proof of the synthesized netlist. It ends with a
line `N passed, M failed, S s`. A clean clone of 1592d79 ran `.ci/run` with
an empty HOME: 17 passed, 0 failed, 861 s (the model evaluator's unit
testbench is the 17th); one of 22595a2 gave 17 passed, 0 failed, 636 s.

`make signoff` builds every stage of the flow to the GDS, runs the whole
sign-off, with its figures recorded in runs/signoff.csv, and the project's
own checks on the layout. `make handoff` writes the hand-off views of the
layout and checks them against the block.
