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

![Routed layout of release 1.3](doc/images/ror_top_1.3.png)

The picture (scripts/layout_picture.py on the finished DEF of commit
382efb0) shows the routed block of release 1.3, coloured by unit: four
ring SRAMs along the north edge and three along the south, the channel logic
in the band between them, and the hub with the staging and model SRAMs at
the east end. Release 1.2's picture is doc/images/ror_top_gated.png and
release 1.1's doc/images/ror_top_routed.png.

## Release 1.3

Release 1.3 mends four faults at the ports that top-level simulation of
release 1.2 found. A restart of a running channel now keeps a switch command
that waits for its load and a handover flag that a load has set, and dumps
an integration that ended before the start sample, also at S = E and E + 1,
or before a stop in the cycle of an epoch. A loss of lock decided by the
first dump after a start clears the loop integrator, and the AXI slave takes
turns between channel-space reads and writes (specification, sections Start,
Handover and Loop engine; interface description, AXI4-Lite). Three new
testbench runs (restart, loss_at_start, turns) fail on release 1.2's RTL and
pass on release 1.3's. The clock trees are matched and reported on
OpenROAD's extraction, which gives the sign-off's arrivals: release 1.2
reads 4.101 ns of clk_core insertion and 0.670 ns of skew there, over the
limits (runs/clock-extraction-1.2.rst); release 1.3 reads 3.837 ns (clk_smp) and 3.899 ns (clk_core) of insertion and 0.508 and 0.489 ns of skew on its sign-off's SPEF.
Outline, pins, pin order, port budgets, exceptions and power grid are
release 1.2's.

The whole sign-off of commit 382efb0, run by `make signoff` in the project's checkout, gives SIGNOFF PASS in func, shift and capture at ss, tt and ff, 29 checks with the lock check among them, and every own check passes (runs/signoff-1.3.rst, run 3). Power on the sign-off's workload at tt is 147.8 mW, against 152.0 mW for release 1.2 and the goal of 215 mW. The hand-off's pin order equals release 1.2's.

| Power at tt on the workload (mW) | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Total (sign-off) | 246.6 | 152.0 | 147.8 |
| Sign-off's own split: clock, sequential, combinational, macro, leakage | 73.0, 98.8, 3.5, 71.2, 0.10 (runs/power-split-1.1.rst) | 39.6, 37.9, 3.3, 71.2, 0.10 | 35.3, 37.9, 3.4, 71.2, 0.10 |

## Releases

| Release | Commit | Rebuild from a checkout of that commit | Sign-off |
|---|---|---|---|
| 1.0 | 6dcb89e | `make signoff` (every stage of the flow to the GDS, then the whole sign-off) | SIGNOFF PASS (runs/signoff-release.rst) |
| none | e0ee5ec | `make signoff`; every commit up to 5036913 builds the same DEF (sha256 19f43b6c...2b2156) | SIGNOFF PASS (runs/signoff-e0ee5ec.rst) |
| 1.1 | 5036913 | `make signoff` (the e0ee5ec layout, then ECO 1 on it and the sign-off of the ECO layout); `make handoff` for its views | SIGNOFF PASS (runs/signoff-eco1.rst) |
| 1.2 | 9f52009 | `make signoff` (every stage of the flow to the GDS, the whole sign-off and the own checks, the proof against release 1.1 among them); `make handoff` for its views | SIGNOFF PASS (runs/signoff-1.2-pins.rst) |
| 1.3 | 382efb0 | `make signoff` (every stage of the flow to the GDS, the whole sign-off and the own checks); `make handoff` for its views | SIGNOFF PASS (runs/signoff-1.3.rst) |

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
draws every pin at release 1.1's position. The commits after 9f52009 up to
027748d add the model evaluator's unit testbench and records, and change no
file that the flow reads. Release 1.3 changes the function at the ports, so
the proof of the last netlist against release 1.1 (`make equivalence-1.1`)
is part of neither `make signoff` nor CI from ce98db0 on; it stays in the
Makefile and runs at 027748d, the last commit of release 1.2. ECO 1's stage
and patches, which no later layout needs, run at 5036913.

## Targets and results

Figures come from the whole sign-off run of release 1.3 at commit
382efb0 (runs/signoff-1.3.rst, run 3) and the own checks of the same make
call, unless the row names another run. The last column gives release 1.2
(runs/signoff-1.2-pins.rst). Flow slack is the router's own extraction with
the kit's maximum and minimum wire rules, in func mode; sign-off slack is the
sign-off command's.

| Target | Specification | Release 1.3 (382efb0) | Release 1.2 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS: 29 passed, the lock check among them; none open, pending list empty | SIGNOFF PASS, 28 passed in a clean clone |
| Restart, integrator and AXI turn rules at the ports | specification, Start, Handover and Loop engine; interface, AXI4-Lite | restart, loss_at_start and turns runs fail on the RTL of 027748d and pass (design and bench checks; runs/signoff-1.3.rst) | the three runs fail |
| Power, workload at tt | at most 215 mW (goal of release 1.2) | 147.8 mW | 152.0 mW |
| Channels N | 7 to 13, nearest 85,000 cells | 7 | 7 |
| Synthesized cells | about 85,000 | 101,852 by the sign-off's count; planned size in the specification | 101,815 |
| Clock gates | banks of at least eight flops whose enable is off most of the time | 75 gates, as release 1.2 | 75 gates |
| Die area | at most 4,418,000 um2, the outline of release 1.1 | 4,417,658 um2 (3932.54 x 1123.36 um) | the same |
| Sign-off setup / hold WNS, func, ss / tt / ff | >= 0 | setup +0.543 / +1.495 / +1.087 ns; hold +0.379 / +0.180 / +0.078 ns | setup +0.538 / +1.002 / +0.775; hold +0.299 / +0.158 / +0.073 |
| Sign-off setup / hold WNS, shift, ss / tt / ff | >= 0 | setup +15.400 / +16.805 / +17.457 ns; hold +0.251 / +0.082 / +0.038 ns | setup +14.882 / +16.583 / +17.353; hold +0.299 / +0.150 / +0.070 |
| Sign-off setup / hold WNS, capture, ss / tt / ff | >= 0 | setup +0.543 / +1.728 / +1.234 ns; hold +0.379 / +0.180 / +0.078 ns | setup +0.490 / +1.227 / +0.917; hold +0.299 / +0.158 / +0.073 |
| Flow setup / hold WNS per clock, routed | >= 0 | setup +1.370 / +0.362 / +3.633 ns at ss; hold +0.101 / +0.087 / +0.155 ns at ff (clk_smp / clk_core / clk_cfg) | setup +1.008 / +0.404 / +3.478; hold +0.099 / +0.087 / +0.157 |
| Sign-off clocks | built trees, clock-pin slew at most 150 ps at tt, port registers near the mean | 27 of 27 items pass; 112 ps; port skew 0.241 ns worst in func (at most 0.5) | 109 ps; 0.377 ns |
| Sign-off electrical | no slew, capacitance or fanout miss; a buffer at each port | 28 of 28 items pass (run 1 of the record failed on a scan enable leaf, mended in the flow) | 28 of 28 |
| DRC (KLayout deck), LVS | 0, clean | 0 markers, clean (313,191 instances) | 0, clean (311,913) |
| IR drop VPWR / VGND | at most 3% per rail | 0.772% / 0.772% (13.9 mV) | 0.802% / 0.799% |
| Router violations, antennas, overflow | 0 | 0, 0, 0 | the same |
| Insertion clk_smp / clk_core at ss | at most 4.0 ns, controller and gate included | 3.837 / 3.899 ns on the sign-off's SPEF (`make clock_report_signoff`) | 3.814 / 4.101 ns on the sign-off's SPEF (runs/clock-extraction-1.2.rst); 3.727 / 3.948 on the router's |
| Skew clk_smp / clk_core at ss, func and shift | at most 0.6 ns | 0.508 / 0.489 ns in both modes, the sign-off's SPEF | 0.443 / 0.670 ns on the sign-off's SPEF; 0.388 / 0.545 on the router's |
| Crossing hold at ff, clk_core to clk_cfg / clk_cfg to clk_core | at least 0.158 / 0.197 ns (release 1.1) | 0.237 / 0.205 ns (OpenROAD's extraction, crossing paths) | 0.211 / 0.223 ns (router's extraction) |
| Mean clock arrival at the port registers, ss, clk_core / clk_smp / clk_cfg | within 0.1 ns of the last release or stated for the SoC | 3.603 / 3.580 / 3.622 ns: clk_core 0.08 and clk_cfg 0.38 ns earlier than release 1.2, stated in the integration notes | 3.685 / 3.615 / 3.998 ns |
| Utilization | 54%; each column and the hub at most 72% | 51.0% placed; columns 48.7, 42.5, 49.7, 68.1%; hub 51.5% | 51.1%; 48.0, 42.3, 51.0, 68.9%; hub 50.7% |
| Outline, pins, pin order, port budgets, power grid | those of release 1.2 | unchanged (constraints/, flow/pin_positions.txt, pins.tcl, floorplan.tcl, pdn.tcl, macros.tcl, regions.tcl and settings.tcl have no change since 9f52009); the delivered pin_order.txt equals release 1.2's | |
| sample_rate_permille, records_dropped | 1000, 0 | 1000, 0 | the same |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 / 17 of 20 (survivors in doc/verification.rst) | 28 of 30, 15 of 20 |
| Coverage, bench alone | 90% of lines and branches | 97.2% / 94.9% | 97.2%, 94.8% |
| Scan shift, four-state reset, reset phase | every chain shifts clean; no unknown control output; no change off its edge, no unknown read of a spoilt flop | 9 chains, 24,716 scan flops, 0 mismatches; XPROP PASS; PHASE PASS | the same, 24,709 flops |
| Clock-controller simulation | two full pulses per capture, no runt | 2,000 of 2,000 captures, both controllers | the same |
| Model evaluator alone | each channel's model evaluated from its own segment copy | MODEL EVAL PASS (`make model-eval`) | the same |
| Hand-off views | delivered constraints read back with the block's slack | equal in all three modes at ss and ff (`make handoff`); Liberty views within 5.7 ps of the flat design on samples, stream and AXI, 13.3 ps on the scan ports | equal; AXI input setup 36.7 ps larger at ss |
| Equivalence of the last netlist to its RTL | equivalent, scan_en and test_mode at 0 | sign-off's equiv check: 6 of 6 items | the same |
| Equivalence of the last netlist to release 1.1 | equivalent, clock gates as enables, scan_en and test_mode at 0 | not applicable: the function changed at the ports (`make equivalence-1.1` runs at 027748d) | 6 of 6 items |

## RTL freeze

RTL freeze is declared at commit 8fce63d, whose only RTL change over the
routed design of 1f035f3 splits the lock detector's rounding over two edges.
From that commit the routed standard-cell area (116,479 cells, 1.298 mm2,
`make outline`) gives the frozen die of 3932.29 x 1123.51 um at 54% and
3.5:1, as the specification's outline section derives. An RTL change after
the freeze needs a reason from a report, a review or a failing test, written
in its commit message. ECO 1 changes no file of rtl/: its RTL change is a
patch in eco/. Three changes have been made to rtl/ since the freeze: 7c0b0a3 holds the loop
integrators and the model segment copies in packed arrays, because the
sign-off's rtl check of signoff-full2 found their next states differing from
the RTL, and a7bd6ea reads each of clk_cfg's and clk_core's flops in the
other domain through registers of the reader, because of the verification
plan's listed weakness on reads before a reset state asserts, which the
reset-phase check's new four-state part showed failing on the earlier RTL
(2,252 unknown reads), and ce98db0 mends the restart, handover, integrator
and AXI turn faults that top-level simulation of release 1.2 showed at the
ports, each now a bench run that fails on the earlier RTL.

## What is closed and what is open

Closed, in the whole sign-off of release 1.3 at commit 382efb0 in the
project's checkout (runs/signoff-1.3.rst, run 3): every check of the
sign-off command in every mode at ss, tt and ff, the lock check among them,
with the power goal of 215 mW; scan shift, four-state reset, reset phase,
the model evaluator alone, the clock-controller simulation, the floorplan
and scan targets, the clock report (insertion and skew in func and shift)
on OpenROAD's extraction and on the sign-off's own SPEF, and the routed
slack. The restart, integrator and AXI turn rules stand in the
specification and the interface description, in the Python reference model
(`python3 -m pytest model`) and in three bench runs that fail on release
1.2's RTL. Insertion and skew are within 4.0 and 0.6 ns on the sign-off's
parasitics. The pins, pin order, outline, power grid and port budgets are
release 1.2's, the crossing hold slacks at ff are at least release 1.1's,
and `make handoff` built the views of release 1.3 and read the delivered
constraints back with the block's own slack in every mode at ss and ff.
A clean clone built the same layout in CI (section Test).

Open:

* The mean clock arrival at the port registers moves for the SoC: clk_core
  3.603 ns and clk_cfg 3.622 ns at ss, 0.08 and 0.38 ns earlier than release
  1.2 (0.21 ns later and 0.18 ns earlier than release 1.1); clk_smp is
  within 0.04 ns. The integration notes state the figures, which the
  delivered constraints carry (their port delays reference the registers
  near the mean).
* The router's extraction reads some clock trunks up to 0.17 ns faster and
  some scan enable nets 20% lighter than the sign-off's. The clock matching,
  the clock report and the scan enable stage now read OpenROAD's extraction,
  as the sign-off does, but the repair after routing still times on the
  router's, with its margins; why the two extractors differ was not looked
  into.
* The tree stage still matches on the placement estimate, which reads the
  long root wires to the far half as fast; the routed matching corrects what
  it leaves (two hub drive cells taken out on this layout), and repeaters on
  those wires were dropped for that reason (runs/clock-tree-1.3.rst).
* The scan-output repeaters carry chain 4's end 3 mm to its pin, because the
  stitcher ends each chain at its group's east end; left, as in release 1.2.
* flow/eco.tcl writes the SDC's 0.05 ns hold uncertainty again when it
  holds the clk_core to clk_cfg crossing to its bound, and holds it through
  the repair's margin rather than the clock phase.
* The flow's antenna check passed a clock net into an SRAM clock pin that
  the sign-off's antenna check failed on one layout of release 1.2
  (d69132a); why the two differ was not found (physical plan, Antennas).
  The release layouts pass the sign-off's check.
* The proof against release 1.1 no longer applies, so four clock gate
  faults that only it caught are caught by no check that runs (verification
  plan, Clock gates). The sign-off's mutant survivors, the restart run's
  calibrated stop sweep and the cases that no run reaches are listed in the
  verification plan.
* As in earlier releases: the rounding's high saturation flag is
  unreachable; the flow reads less slew than sign-off on detoured nets,
  which the repair margins after routing cover; the tree builder can start
  a local tree with a chain of buffers, which the tree stage takes out.

The locked limits give a planned size of 170,000 cells, twice the
requirement's estimate of about 85,000; the size check passes either way,
and the specification states the measured cell count as the planned size.

Known weaknesses that no test yet shows are listed in doc/verification.rst.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, physical plan, integration notes, design review, verification |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench with its twelve runs, and the clock-controller testbench (locked) |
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
the routed netlist, the clock report on OpenROAD's extraction and the early
sign-off on the placed
design; and the equivalence proof of the synthesized netlist. It ends with a
line `N passed, M failed, S s`. A clean clone of ec06938 (release 1.3) ran `.ci/run` with an empty HOME:
16 passed, 0 failed, 1023 s, and its flow built the signed-off layout
(finished DEF sha256 a09da1d3480e83a0..., the same as the project's
checkout). The proof against release 1.1 has left CI, so the count is one
below release 1.2's 17.

`make signoff` builds every stage of the flow to the GDS, runs the whole
sign-off, with its figures recorded in runs/signoff.csv, and the project's
own checks on the layout, the clock report on the sign-off's own SPEF among
them. `make handoff` writes the hand-off views of the
layout and checks them against the block.
