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

The picture shows the routed block of commit 68c7119, coloured by unit: four
ring SRAMs along the north edge and three along the south, the channel logic
in the band between them, and the hub with the staging and model SRAMs at the
east end.

**The block is not signed off: the last whole sign-off run ended SIGNOFF
OPEN**, with 28 checks passed and one listed item open (no buffer between
axi_wready and its register). That run, runs/signoff-full4.rst, judged the
layout that make builds from commit b6fe1c3 in every mode (func, shift,
capture) at ss, tt and ff. The routed design and its GDS are rebuilt by make
from a clean checkout.

## Targets and results

Figures come from the layout that make builds from commit b6fe1c3 (RTL of
7c0b0a3, frozen outline; the same layout as that of 68c7119) and from the
whole sign-off run on it (runs/signoff-full4.rst), unless the row names
another run. Rows marked 68c7119 come from that build's own reports. Flow slack is the
flow's own extraction with the kit's maximum and minimum wire rules, in func
mode; sign-off slack is the sign-off command's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in func, shift and capture | SIGNOFF OPEN: 28 passed, electrical open (axi_wready port buffer, listed) | signoff-full4, b6fe1c3 |
| Channels N | 7 to 13, nearest 85,000 cells | 7 | runs/synth-n12.rst, decided in 3b40524 |
| Synthesized cells | about 85,000 | 103,305 (24,424 registers) | signoff-full4, b6fe1c3 |
| Placed WNS clk_smp / clk_core / clk_cfg at ss | no worse than -0.61 / -0.47 / -0.94 ns | -0.238 / +0.325 / +2.940 ns | 68c7119 |
| Flow setup WNS at ss, routed | >= 0 | +1.246 / +0.992 / +2.314 ns | 68c7119 |
| Flow hold WNS at ff, routed | >= 0 | +0.109 / +0.119 / +0.165 ns; +0.031 in shift at ff alone | 68c7119 |
| Sign-off setup / hold WNS, func, ss / tt / ff | >= 0 | setup +1.080 / +1.219 / +0.918 ns; hold +0.202 / +0.129 / +0.087 ns | signoff-full4, b6fe1c3 |
| Sign-off setup / hold WNS, shift, ss / tt / ff | >= 0 | setup +15.451 / +16.846 / +17.470 ns; hold +0.202 / +0.129 / +0.042 ns | signoff-full4, b6fe1c3 |
| Sign-off setup / hold WNS, capture, ss / tt / ff | >= 0 | setup +1.033 / +1.437 / +1.054 ns; hold +0.202 / +0.129 / +0.087 ns | signoff-full4, b6fe1c3 |
| Sign-off clocks | built trees, clock-pin slew at most 150 ps at tt, port registers near the mean | 27 of 27 items pass; 103 ps; port skew 0.234 ns worst | signoff-full4, b6fe1c3 |
| Sign-off electrical | no slew, capacitance or fanout miss; a buffer at each port | 27 of 28 items pass; axi_wready has no port buffer (listed) | signoff-full4, b6fe1c3 |
| DRC (KLayout deck), LVS | 0, clean | 0, clean | signoff-full4, b6fe1c3 |
| IR drop VPWR / VGND | at most 3% per rail | 1.25% / 1.25% (22.6 mV) | signoff-full4, b6fe1c3 |
| Power, workload at tt | reported | 239.0 mW (clock 66.6 mW, SRAMs 71.2 mW) | signoff-full4, b6fe1c3 |
| Router violations, antennas, overflow | 0 | 0, 0, 0 | 68c7119 |
| Insertion clk_smp / clk_core at ss | at most 4.0 ns | 3.937 / 4.004 ns (clk_core listed) | clock report, 68c7119 |
| Skew clk_smp / clk_core at ss | at most 0.6 ns | 0.469 / 0.545 ns | clock report, 68c7119 |
| Utilization | 54% | 51.6% placed; columns 50.5, 41.6, 51.1, 70.5% (1 and 3 listed); hub 49.0% | 68c7119 |
| Outline and aspect ratio | 3.5:1, fixed at RTL freeze | 3932.29 x 1123.51 um, 4.418 mm2, 3.50:1 | derived at 8fce63d |
| sample_rate_permille | 1000 | 1000 | signoff-full4, b6fe1c3 |
| records_dropped | 0 | 0 | signoff-full4, b6fe1c3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff-full4, b6fe1c3 |
| Coverage, bench alone | 90% of lines and branches | 96.9%, 94.8% | signoff-full4, b6fe1c3 |
| Clock-controller simulation | two full pulses per capture, no runt | 2,000 of 2,000 captures, both controllers | CI from a clean clone, 0ccdc16 |
| Equivalence, synthesized netlist to RTL | equivalent | equivalent | CI from a clean clone, 0ccdc16 |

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

Closed: the specification, interface description, reference model and
testbench; the RTL of every unit at N = 7, frozen; the constraints of the
three modes; placement, the designed clock trunks with matched taps, routing
with repair in every mode and a hold pass at the fast corner alone, the GDS
merge and the hand-off views (`make handoff`), all at full size from a clean
checkout; nine scan chains that shift clean; the clock-controller
simulation; mutants and coverage; and every check of the sign-off command
but one: slack in all three modes at ss, tt and ff, clocks, parasitics,
DRC, LVS, routing, antennas, IR drop, power, the netlist checks, crossings
and gate-level simulation.

Open, each listed in signoff/pending with its figure:

* no buffer between the output axi_wready and its register (sign-off
  electrical, port_buffers): buffering every output in repair moved the
  capture-mode bound on scan_en from +0.15 to -2.38 ns, because the scan_en
  tree is built for slew and not to a timing target;
* clk_core insertion at ss, 4.004 ns against 4.0 (clk_smp 3.937 ns, skews
  0.545 and 0.469 ns within 0.6): the local trees below the taps take 1.3 to
  1.7 ns against the 0.8 ns planned (runs/clock-ad57dad.rst);
* columns 1 and 3 at 41.6% and 70.5%, outside 54% +/- 10 points, after
  timing-driven placement; keeping the column guides balanced them but
  missed clk_core at placement by 0.90 ns.

The locked limits give a planned size of 170,000 cells, twice the
requirement's estimate; the size check passes either way.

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

`make ci` is the test command that CI runs. It runs the model's tests, the
sign-off's lock, design, bench, coverage and mutant checks, the
clock-controller and four-state reset simulations, synthesis and placement
at full size, the floorplan and scan check, the scan shift simulation, the
flow through routing, repair after routing and finishing, the routed-slack
check, the clock report (listed while clock_tree stands in the pending list),
the early sign-off on the placed design and the equivalence check, and ends
with a line `N passed, M failed`. From a clean clone with an empty HOME it
took 24 minutes on this machine (commit 0ccdc16, 13 passed, 0 failed, with
the clock report open as listed: 3.937 and 4.004 ns, as in the local build).

`make signoff` builds every stage to GDS and runs the whole sign-off and the
project's own checks; `make handoff` writes the hand-off views.
