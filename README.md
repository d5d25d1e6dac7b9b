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

The picture shows the routed block of release 1.0 (commit 6dcb89e), coloured
by unit: four ring SRAMs along the north edge and three along the south, the
channel logic in the band between them, and the hub with the staging and
model SRAMs at the east end.

**Release 1.0 is commit 6dcb89e (tag v1.0), and it is signed off.** The
release run, runs/signoff-release.rst, built every stage from synthesis to
GDS in a clean clone of that commit, then ran `make signoff` there: the
whole sign-off in every mode (func, shift, capture) at ss, tt and ff ended
SIGNOFF PASS with 29 checks passed, none open and the pending list empty,
and every own check passed.

## Targets and results

Figures come from the release run unless the row names another run. Flow
slack is the flow's own extraction with the kit's maximum and minimum wire
rules, in func mode; sign-off slack is the sign-off command's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS: 29 passed, none open, pending list empty | release, 6dcb89e |
| Channels N | 7 to 13, nearest 85,000 cells | 7 | runs/synth-n12.rst, decided in 3b40524 |
| Synthesized cells | about 85,000 | 103,305 (24,424 registers); planned size in the specification | release, 6dcb89e |
| Die area | at most 4,418,000 um2, frozen at RTL freeze | 4,417,658 um2 (3932.54 x 1123.36 um) | release, 6dcb89e |
| Sign-off setup / hold WNS, func, ss / tt / ff | >= 0 | setup +0.660 / +0.842 / +0.683 ns; hold +0.385 / +0.190 / +0.096 ns | release, 6dcb89e |
| Sign-off setup / hold WNS, shift, ss / tt / ff | >= 0 | setup +15.308 / +16.789 / +17.432 ns; hold +0.385 / +0.190 / +0.058 ns | release, 6dcb89e |
| Sign-off setup / hold WNS, capture, ss / tt / ff | >= 0 | setup +0.388 / +1.062 / +0.822 ns; hold +0.385 / +0.178 / +0.071 ns | release, 6dcb89e |
| Capture bound on scan_en, ss | >= 0 | +6.921 ns (b6fe1c3: +1.374 ns) | release, 6dcb89e |
| Flow setup / hold WNS per clock, routed | >= 0 | setup +0.999 / +0.536 / +2.559 ns at ss; hold +0.102 / +0.107 / +0.166 ns at ff | release, 6dcb89e |
| Sign-off clocks | built trees, clock-pin slew at most 150 ps at tt, port registers near the mean | 27 of 27 items pass; 94 ps; port skew 0.232 ns worst | release, 6dcb89e |
| Sign-off electrical | no slew, capacitance or fanout miss; a buffer at each port | 28 of 28 items pass, every port buffered | release, 6dcb89e |
| DRC (KLayout deck), LVS | 0, clean | 0 markers, clean | release, 6dcb89e |
| IR drop VPWR / VGND | at most 3% per rail | 1.277% / 1.272% (23.0 mV) | release, 6dcb89e |
| Power, workload at tt | reported | 243.7 mW (clock 71.3 mW, SRAMs 71.2 mW) | release, 6dcb89e |
| Router violations, antennas, overflow | 0 | 0, 0, 0 | release, 6dcb89e |
| Insertion clk_smp / clk_core at ss | at most 4.0 ns | 3.834 / 3.465 ns | clock report, release |
| Skew clk_smp / clk_core at ss, func and shift | at most 0.6 ns | 0.398 / 0.413 ns in both modes | clock report, release |
| Utilization | 54%; each column and the hub at most 72% | 51.8% placed; columns 50.8, 41.8, 51.3, 70.9%; hub 49.4% | release, 6dcb89e |
| Outline and aspect ratio | 3.5:1, fixed at RTL freeze | 3932.29 x 1123.51 um, 3.50:1 | derived at 8fce63d |
| sample_rate_permille | 1000 | 1000 | release, 6dcb89e |
| records_dropped | 0 | 0 | release, 6dcb89e |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | release, 6dcb89e |
| Coverage, bench alone | 90% of lines and branches | 96.9%, 94.9% | release, 6dcb89e |
| Scan shift, four-state reset, reset phase | every chain shifts clean; no unknown control output; no change off its edge | 9 chains, 0 mismatches; 2,458 samples, none unknown; 0 changes off their edge | release, 6dcb89e |
| Clock-controller simulation | two full pulses per capture, no runt | 2,000 of 2,000 captures, both controllers | release, 6dcb89e |
| Hand-off views | delivered constraints read back with the block's slack | equal in all three modes at ss and ff; Liberty ports within 6 ps on data ports | runs/handoff-views.rst, release layout |
| Equivalence, synthesized netlist to RTL | equivalent | equivalent | CI from a clean clone, 0453927 |

## RTL freeze

RTL freeze is declared at commit 8fce63d, whose only RTL change over the
routed design of 1f035f3 splits the lock detector's rounding over two edges.
From that commit the routed standard-cell area (116,479 cells, 1.298 mm2,
`make outline`) gives the frozen die of 3932.29 x 1123.51 um at 54% and
3.5:1, as the specification's outline section derives. An RTL change after
the freeze needs a reason from a report, a review or a failing test, written
in its commit message. One has been made since: 7c0b0a3 holds the loop
integrators and the model segment copies in packed arrays, because the
sign-off's rtl check of signoff-full2 found their next states differing from
the RTL.

## What is closed and what is open

Closed, in the release run: the specification, interface description,
reference model and testbench; the RTL of every unit at N = 7, frozen;
constraints of the three modes; placement with the designed scan-enable tree,
the designed clock trunks with matched taps, routing with repair in every
mode and a hold pass at the fast corner alone in every mode, the GDS merge;
every check of the sign-off command, in every mode at ss, tt and ff; and the
own checks: insertion and skew per domain, utilization and aspect ratio, the
floorplan and scan targets, scan shift, four-state reset, reset phase and
the clock-controller simulation. The hand-off views are built by
`make handoff` and checked against the block's own timing.

Open: nothing in the pending list. Two items of the verification plan stay
open, listed in doc/verification.rst: clk_cfg and clk_core read a few
unsynchronized flops of the other domain in the edges before their own reset
state asserts, which the RTL does not yet prevent, and the rounding's high
saturation flag is a surviving mutant that no stimulus can reach. The flow's
view of slew after routing still differs from the sign-off's on nets that a
mode holds constant (runs/slew-gap.rst); the release meets the sign-off's
limits, and the change that would close that gap in the flow is recorded
there but not yet made.

The locked limits give a planned size of 170,000 cells, twice the
requirement's estimate of about 85,000; the size check passes either way,
and the specification states the measured 103,305 cells as the planned size.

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
line `N passed, M failed`. From a clean clone of 0453927 with an empty HOME
it took 31 minutes on this machine and ended `13 passed, 0 failed`.

`make signoff` builds every stage to GDS and runs the whole sign-off, with
its figures recorded in runs/signoff.csv, and the project's own checks;
`make handoff` writes the hand-off views and checks them against the block.
