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

The picture shows the routed block of commit 1f035f3, coloured by unit: four
ring SRAMs along the north edge and three along the south, the channel logic
in the band between them, and the hub with the staging and model SRAMs at the
east end.

**The block is not signed off.** It is routed at full size with scan chains
and merged to GDS by make. The one whole sign-off run so far (runs/signoff-full1.rst,
on the routed design of 9142516) ended SIGNOFF FAIL with 17 checks passed;
the fixes it called for are in, and no whole run has been made on them.

## Targets and results

Figures come from the CI run of commit 1f035f3 (`bash .ci/run` in a clean
clone, 23 minutes, 13 passed, 0 failed) unless the row names another run.
Routed slack is the flow's own extraction with the kit's maximum and minimum
wire rules, in func mode.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in func, shift and capture | FAIL, 17 checks passed | signoff-full1, 9142516 |
| Channels N | 7 to 13, nearest 85,000 cells | 7 | runs/synth-n12.rst, decided in 3b40524 |
| Synthesized cells | about 85,000 | 102,845 (23,885 registers) | CI, 1f035f3 |
| Placed WNS clk_smp / clk_core / clk_cfg at ss | no worse than -0.61 / -0.47 / -0.94 ns | -0.238 / -0.212 / +3.348 ns | CI, 05c4f54 (runs/place-n7.rst) |
| The same, after the AXI request register | as above | -0.238 / -2.051 / +3.109 ns (missed: lock detector rounding) | CI, 1f035f3 |
| Routed setup WNS at ss | >= 0 | +0.867 / +0.253 / +2.444 ns | CI, 1f035f3 |
| Routed setup WNS at ff | >= 0 | +0.930 / +2.924 / +7.019 ns | CI, 1f035f3 |
| Routed hold WNS at ss / ff | >= 0 | +0.478 / +0.094 ns worst | CI, 1f035f3 |
| Sign-off slack, func, shift, capture at ss, tt, ff | setup, hold, recovery, removal >= 0 | all 72 items pass; worst setup +0.055 ns, hold +0.045 ns | signoff --only slack, electrical, clocks, parasitics on the CI layout of 1f035f3 |
| Sign-off clocks | built trees, clock-pin slew at most 150 ps at tt | five registers per clock without a tree; 221.5 ps on the sample capture registers | same run |
| Sign-off electrical | no slew, capacitance or fanout miss; a buffer at each port | 27 of 28 items pass; clk_core and clk_smp have no port buffer | same run |
| Router violations, antennas, overflow | 0 | 0, 0, 0 | CI, 1f035f3 |
| DRC (KLayout deck) | 0 | 15 npc.2 markers | signoff-full1, 9142516 |
| LVS | clean | clean | signoff-full1, 9142516 |
| Insertion clk_smp / clk_core at ss | at most 4.0 ns | 4.096 / 3.812 ns | CI, 1f035f3 |
| Skew clk_smp / clk_core at ss | at most 0.6 ns | 0.707 / 0.463 ns | CI, 1f035f3 |
| Utilization | 54% | 52.3% core; columns 51.3, 43.2, 51.4, 69.0%; hub 50.7% | CI, 1f035f3 |
| Aspect ratio | 3.5:1 | 3893.4 x 1112.5 um die, 3.50:1 | CI, 1f035f3 |
| IR drop, power | 3% per rail | not measured (the whole run could not read the netlist) | signoff-full1, 9142516 |
| sample_rate_permille | 1000 | 1000 | CI, 1f035f3 |
| records_dropped | 0 | 0 | CI, 1f035f3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | CI, 1f035f3 |
| Coverage, bench alone | 90% of lines and branches | 96.6%, 94.2% | signoff-full1, 9142516 |
| Clock-controller simulation | two full pulses per capture, no runt | 2,000 of 2,000 captures, both controllers | CI, 1f035f3 |
| Equivalence, synthesized netlist to RTL | equivalent | equivalent | CI, 1f035f3 |

## RTL freeze

RTL freeze is declared at commit 8fce63d, whose only RTL change over the
routed design of 1f035f3 splits the lock detector's rounding over two edges.
From that commit the routed standard-cell area (116,479 cells, 1.298 mm2,
`make outline`) gives the frozen die of 3932.29 x 1123.51 um at 54% and
3.5:1, as the specification's outline section derives. An RTL change after
the freeze needs a reason from a report, a review or a failing test, written
in its commit message.

## What is closed and what is open

Closed: the specification, interface description, reference model and
testbench; the RTL of every unit at N = 7; the constraints of the three
modes, which pass the early sign-off on the synthesized netlist and on the
placed design; placement, clock tree, routing with repair in every mode, and
the GDS merge at full size; nine scan chains that shift clean; the
clock-controller simulation; mutants and coverage.

Open, each listed in signoff/pending with its figure:

* a whole sign-off run on the current layout; the first one failed on a
  name clash of the clock-tree stage (since fixed), slew after routing, hold
  in shift, the capture bound on scan_en and 15 npc.2 markers, each fixed in
  the flow or the constraints; a partial run on the current layout passes
  slack in every mode and corner, parasitics and 27 of 28 electrical items,
  and DRC, LVS, power, IR drop and the netlist checks have not been rerun;
* no buffer on the clk_smp and clk_core ports, and five registers per clock
  (the sample capture registers among them) on a controller's net with no
  tree;
* clk_smp insertion (4.096 ns against 4.0) and skew (0.707 ns against 0.6);
* columns 1 and 3 outside 54% +/- 10 points after timing-driven placement;
* placed clk_core slack at 1f035f3 (-2.05 ns before repair, on the lock
  detector's rounding; -0.21 ns at 05c4f54), which repair closes by routing.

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
sign-off's lock, design, bench and mutant checks, the clock-controller and
four-state reset simulations, synthesis and placement at full size, the
floorplan and scan check, the scan shift simulation, the early sign-off on
the placed design and the equivalence check, and ends with a line
`N passed, M failed`. It took 23 minutes on this machine.
