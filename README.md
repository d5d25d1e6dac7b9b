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

![Routed layout](doc/images/ror_top_routed.png)

The picture shows the routed block that make builds from commit e0ee5ec,
coloured by unit: four ring SRAMs along the north edge and three along the
south, the channel logic in the band between them, and the hub with the
staging and model SRAMs at the east end.

**Release 1.0 is commit 6dcb89e (tag v1.0), and it is signed off**
(runs/signoff-release.rst). Since then, clk_cfg and clk_core read each
other's flops through registers of their own (a7bd6ea), the repair after
routing times slew on every net with the kit's cut resistance (6b6bb47,
a809ca6), the scan enable tree's long nets
are split after routing (f25b59a), the clock-tree stage takes buffer chains
out of the roots of local trees (f167d99), and the repair after routing aims
for 0.3 ns of setup and 1.25 ns of slew (e0ee5ec). The layout that make
builds from e0ee5ec ran the whole sign-off in runs/signoff-e0ee5ec.rst:
SIGNOFF PASS with 29 checks passed, none open and the pending list empty,
and every own check passed. CI from a clean clone of e0ee5ec passed. The
commits after e0ee5ec change documents, records and comments only: make
builds a byte-identical finished DEF from d9067d6.

## Targets and results

Figures come from the whole sign-off run of the layout of e0ee5ec
(runs/signoff-e0ee5ec.rst) unless the row names another run. Flow slack is
the flow's own extraction with the kit's maximum and minimum wire rules, in
func mode; sign-off slack is the sign-off command's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS: 29 passed, none open, pending list empty | e0ee5ec |
| Channels N | 7 to 13, nearest 85,000 cells | 7 | runs/synth-n12.rst, decided in 3b40524 |
| Synthesized cells | about 85,000 | 103,728 by the sign-off's count (24,766 registers); planned size in the specification | e0ee5ec |
| Die area | at most 4,418,000 um2, frozen at RTL freeze | 4,417,658 um2 (3932.54 x 1123.36 um) | e0ee5ec |
| Sign-off setup / hold WNS, func, ss / tt / ff | >= 0 | setup +0.326 / +0.914 / +0.721 ns; hold +0.348 / +0.180 / +0.083 ns | e0ee5ec |
| Sign-off setup / hold WNS, shift, ss / tt / ff | >= 0 | setup +14.627 / +16.483 / +17.275 ns; hold +0.348 / +0.152 / +0.072 ns | e0ee5ec |
| Sign-off setup / hold WNS, capture, ss / tt / ff | >= 0 | setup +0.278 / +1.151 / +0.871 ns; hold +0.348 / +0.180 / +0.082 ns | e0ee5ec |
| scan_en in capture, ss | >= 0 | +7.841 ns (release 1.0: +6.921 ns) | e0ee5ec, doc/integration.rst |
| Flow setup / hold WNS per clock, routed | >= 0 | setup +0.598 / +0.306 / +3.630 ns at ss; hold +0.094 / +0.089 / +0.148 ns at ff | e0ee5ec |
| Sign-off clocks | built trees, clock-pin slew at most 150 ps at tt, port registers near the mean | 27 of 27 items pass; 102 ps; port skew 0.220 ns worst in func | e0ee5ec |
| Sign-off electrical | no slew, capacitance or fanout miss; a buffer at each port | 28 of 28 items pass, every port buffered | e0ee5ec |
| DRC (KLayout deck), LVS | 0, clean | 0 markers, clean | e0ee5ec |
| IR drop VPWR / VGND | at most 3% per rail | 1.29% / 1.28% (23.2 mV) | e0ee5ec |
| Power, workload at tt | reported | 246.6 mW (clock 73.0 mW, SRAMs 71.2 mW) | e0ee5ec |
| Router violations, antennas, overflow | 0 | 0, 0, 0 | e0ee5ec |
| Insertion clk_smp / clk_core at ss | at most 4.0 ns | 3.681 / 3.604 ns (42ab664: 4.444 / 3.635 ns) | clock report, e0ee5ec |
| Skew clk_smp / clk_core at ss, func and shift | at most 0.6 ns | 0.359 / 0.474 ns in both modes | clock report, e0ee5ec |
| Utilization | 54%; each column and the hub at most 72% | 52.2% placed; columns 52.5, 42.0, 50.2, 69.4%; hub 51.9% | e0ee5ec |
| Outline and aspect ratio | 3.5:1, fixed at RTL freeze | 3932.29 x 1123.51 um, 3.50:1 | derived at 8fce63d |
| sample_rate_permille | 1000 | 1000 | e0ee5ec |
| records_dropped | 0 | 0 | e0ee5ec |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | e0ee5ec |
| Coverage, bench alone | 90% of lines and branches | 96.9%, 94.9% | e0ee5ec |
| Scan shift, four-state reset, reset phase | every chain shifts clean; no unknown control output; no change off its edge, no unknown read of a spoilt flop | 9 chains, 0 mismatches; 2,458 samples, none unknown; 0 changes off their edge, 23,861 reads, none unknown | e0ee5ec |
| Clock-controller simulation | two full pulses per capture, no runt | 2,000 of 2,000 captures, both controllers | e0ee5ec |
| Hand-off views | delivered constraints read back with the block's slack | equal in all three modes at ss and ff; Liberty ports within 6.9 ps on data ports | runs/handoff-views.rst, layout of e0ee5ec |
| Equivalence, synthesized netlist to RTL | equivalent | equivalent | CI from a clean clone, e0ee5ec |

## RTL freeze

RTL freeze is declared at commit 8fce63d, whose only RTL change over the
routed design of 1f035f3 splits the lock detector's rounding over two edges.
From that commit the routed standard-cell area (116,479 cells, 1.298 mm2,
`make outline`) gives the frozen die of 3932.29 x 1123.51 um at 54% and
3.5:1, as the specification's outline section derives. An RTL change after
the freeze needs a reason from a report, a review or a failing test, written
in its commit message. Two have been made since: 7c0b0a3 holds the loop
integrators and the model segment copies in packed arrays, because the
sign-off's rtl check of signoff-full2 found their next states differing from
the RTL, and a7bd6ea reads each of clk_cfg's and clk_core's flops in the
other domain through registers of the reader, because of the verification
plan's listed weakness on reads before a reset state asserts, which the
reset-phase check's new four-state part showed failing on the earlier RTL
(2,252 unknown reads).

## What is closed and what is open

Closed, in the whole run of e0ee5ec: the specification, interface
description, reference model and testbench; the RTL of every unit at N = 7,
frozen but for the two changes above; constraints of the three modes;
placement with the designed scan-enable tree, the designed clock trunks with
matched taps, routing with repair in every mode and a hold pass at the fast
corner alone in every mode, and the GDS merge; every check of the sign-off
command, in every mode at ss, tt and ff; and the own checks: insertion and
skew per domain, utilization and aspect ratio, the floorplan and scan
targets, scan shift, four-state reset, reset phase and the clock-controller
simulation. The hand-off views are built by `make handoff` and checked
against the block's own timing (runs/handoff-views.rst). Since the release,
the repair after routing times slew on every net with case analysis lifted
and the kit's cut resistance (runs/slew-gap.rst), and
clk_cfg and clk_core read each other's flops only through registers of
their own (runs/reset-stages.rst), which closes the reset weakness that the
release listed.

Open: nothing in the pending list. The rounding's high saturation flag is a
surviving mutant that no stimulus can reach, and two control mutants that
the verification plan argues change no output were left undecided by the
prover (doc/verification.rst). The flow still reads less slew than sign-off
at the far end of nets that routing takes round a detour, and less delay on
the clock trunks. The repair after routing covers both with margins (1.25 ns
of slew, 0.3 ns of setup), which treat the symptom: why the router detours
such nets and where the trunk extraction differs were not found
(runs/signoff-e0ee5ec.rst). Nor was why the tree builder starts a local tree
with a chain of buffers; the clock-tree stage takes such chains out after it
(runs/clock-root-chains.rst). Release 1.0
stays commit 6dcb89e; the layout of e0ee5ec is signed off but not tagged.

The locked limits give a planned size of 170,000 cells, twice the
requirement's estimate of about 85,000; the size check passes either way,
and the specification states the measured cell count as the planned size.

Known weaknesses that no test yet shows are listed in doc/verification.rst.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, physical plan, integration notes, design review, verification |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the clock-controller testbench |
| model/ | the reference model in Python, and the generator of the test cases |
| tests/ | cases generated by the model, and the reset and scan shift benches |
| constraints/ | SDC by mode, clock and interface |
| flow/ | floorplan, power grid, placement and scan scripts |
| tools/ | the flow's tool-specific make includes and scripts; see tools/README.rst |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and run records |

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools named
in tools/README.rst, OpenROAD and KLayout for pictures, Verilator for the
sign-off's testbench runs, Python 3 with numpy and pytest, the sky130A kit
with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off.

## Test

`make ci` is the test command that CI runs; `.ci/run` installs the Debian
and Python packages that it uses and stops with a list of any tool or kit
that is missing. It runs the model's tests, the sign-off's lock, design,
bench, coverage and mutant checks, the clock-controller and four-state reset
simulations, synthesis and placement at full size, the floorplan and scan
check, the scan shift simulation, the flow through routing, repair after
routing and finishing, the routed-slack check, the clock report, the early
sign-off on the placed design and the equivalence check, and ends with a
line `N passed, M failed`. From a clean clone of e0ee5ec with an empty HOME
it took 42 minutes on this machine, beside a whole sign-off run, and ended
`13 passed, 0 failed`; from a clean clone of 7acddf7, which changes only
documents, records and comments after e0ee5ec, it took 31 minutes alone and
ended the same.

`make signoff` builds every stage to GDS and runs the whole sign-off, with
its figures recorded in runs/signoff.csv, and the project's own checks;
`make handoff` writes the hand-off views and checks them against the block.
