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

The picture shows the routed block of release 1.1, coloured by unit: four
ring SRAMs along the north edge and three along the south, the channel logic
in the band between them, and the hub with the staging and model SRAMs at the
east end. The two cells that ECO 1 adds sit in the hub and are too small to
see.

## Releases

| Release | Commit | Rebuild from a checkout of that commit | Sign-off |
|---|---|---|---|
| 1.0 | 6dcb89e | `make signoff` (every stage of the flow to the GDS, then the whole sign-off) | SIGNOFF PASS (runs/signoff-release.rst) |
| none | e0ee5ec | `make signoff`; every commit up to 5036913 builds the same DEF (sha256 19f43b6c...2b2156) | SIGNOFF PASS (runs/signoff-e0ee5ec.rst) |
| 1.1 | 5036913 | `make signoff` (the e0ee5ec layout, then ECO 1 on it and the sign-off of the ECO layout); `make handoff` for its views | SIGNOFF PASS (runs/signoff-eco1.rst) |

Release 1.1 is ECO 1 on the signed-off e0ee5ec layout: an AXI read of
RING_POP returns 0 and removes nothing in every ring mode, as a read of an
unused channel word does. From 9874003 on, rtl/ and tb/ hold release 1.1's
function directly (the AXI slave loads the unused word 0x38 as the channel
bus address of such a read), and the ECO's patches, stage and sign-off
configuration stay at 5036913. A sign-off of an older commit compares its
copies with the locked files of today, so its lock check differs from the
recorded run where those files have changed since. The landed repository
holds no tag; the table names each release by its commit.

## Targets and results

Figures come from the whole sign-off run of release 1.1, the ECO layout that
make builds from commit 5036913 (runs/signoff-eco1.rst), unless the row names
another run. The last column gives the e0ee5ec run (runs/signoff-e0ee5ec.rst).
Flow slack is the flow's own extraction with the kit's maximum and minimum
wire rules, in func mode; sign-off slack is the sign-off command's.

| Target | Specification | Release 1.1 (ECO 1) | e0ee5ec layout |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS: 29 passed, none open, pending list empty | the same |
| Channels N | 7 to 13, nearest 85,000 cells | 7 (runs/synth-n12.rst, decided in 3b40524) | 7 |
| Synthesized cells | about 85,000 | 103,635 by the sign-off's count (24,766 registers); planned size in the specification | 103,728 |
| Die area | at most 4,418,000 um2, frozen at RTL freeze | 4,417,660 um2 (3932.54 x 1123.36 um) | 4,417,658 um2 |
| Sign-off setup / hold WNS, func, ss / tt / ff | >= 0 | setup +0.326 / +0.913 / +0.721 ns; hold +0.348 / +0.180 / +0.083 ns | setup tt +0.914, the rest the same |
| Sign-off setup / hold WNS, shift, ss / tt / ff | >= 0 | setup +14.627 / +16.483 / +17.275 ns; hold +0.348 / +0.152 / +0.072 ns | the same |
| Sign-off setup / hold WNS, capture, ss / tt / ff | >= 0 | setup +0.278 / +1.151 / +0.871 ns; hold +0.348 / +0.180 / +0.082 ns | the same |
| Flow setup / hold WNS per clock, routed | >= 0 | setup +0.598 / +0.306 / +3.629 ns at ss; hold +0.094 / +0.089 / +0.148 ns at ff | clk_cfg setup +3.630 |
| Sign-off clocks | built trees, clock-pin slew at most 150 ps at tt, port registers near the mean | 27 of 27 items pass; 102 ps; port skew 0.219 ns worst in func | 0.220 ns |
| Sign-off electrical | no slew, capacitance or fanout miss; a buffer at each port | 28 of 28 items pass, every port buffered | the same |
| DRC (KLayout deck), LVS | 0, clean | 0 markers, clean (313,902 instances) | 0, clean (313,891) |
| IR drop VPWR / VGND | at most 3% per rail | 1.29% / 1.28% (23.2 mV) | the same |
| Power, workload at tt | reported | 246.6 mW | 246.6 mW |
| Router violations, antennas, overflow | 0 | 0, 0, 0 | the same |
| Insertion clk_smp / clk_core at ss | at most 4.0 ns | 3.681 / 3.605 ns (clock report) | 3.681 / 3.604 ns |
| Skew clk_smp / clk_core at ss, func and shift | at most 0.6 ns | 0.359 / 0.474 ns in both modes | the same |
| Utilization | 54%; each column and the hub at most 72% | 52.2% placed; columns 52.5, 42.0, 50.2, 69.4%; hub 51.9% (placement kept) | the same |
| Outline and aspect ratio | 3.5:1, fixed at RTL freeze | 3932.29 x 1123.51 um, 3.50:1 (derived at 8fce63d) | the same |
| sample_rate_permille, records_dropped | 1000, 0 | 1000, 0 | the same |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | the same |
| Coverage, bench alone | 90% of lines and branches | 96.8%, 95.0% | 96.9%, 94.9% |
| Scan shift, four-state reset, reset phase | every chain shifts clean; no unknown control output; no change off its edge, no unknown read of a spoilt flop | 9 chains, 0 mismatches (ECO netlist); 2,458 samples, none unknown; 0 changes off their edge, 23,861 reads, none unknown (patched RTL) | the same |
| Clock-controller simulation | two full pulses per capture, no runt | 2,000 of 2,000 captures, both controllers | the same |
| Hand-off views | delivered constraints read back with the block's slack | equal in all three modes at ss and ff; Liberty ports within 6.9 ps on data ports (runs/handoff-views.rst) | the same |
| Equivalence of the last netlist to its RTL | equivalent, scan_en and test_mode at 0 | ECO netlist and patched synthesis to the patched RTL: equivalent (CI) | routed and synthesized netlist to rtl/: equivalent (CI) |

ECO 1 has targets of its own, which its sign-off and run record measure
against the e0ee5ec layout (runs/eco1-ring-pop.rst):

| ECO target | Goal | Measured |
|---|---|---|
| Frozen: ports, pins, pin order, outline, clock tree, placement | unchanged | 6 of 6 items pass |
| Cells added / removed / moved | a few; no start cell moved | 7 (nor4, a31o and five hold buffers) / 0 / 0; 3 fillers removed, 4 made narrower |
| Nets routed again | recorded | 33 after the edit, 45 after repair, no clock net |
| New bench run | fails on the frozen RTL, passes on the patched | fails at the first read (0x80000007, 33 failures in all); passes (runs/ring-pop-bench.rst) |
| Equivalence of the last netlist | proved against its RTL, scan_en and test_mode at 0 | frozen routed netlist and ECO netlist both equivalent (CI) |
| Clock report at ss | that of e0ee5ec | clk_smp 3.681 / 0.359 ns, clk_core 3.605 / 0.474 ns (e0ee5ec 3.681 / 0.359, 3.604 / 0.474) |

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

Closed, in the whole run of release 1.1 (runs/signoff-eco1.rst): ECO 1 in the
interface description, the specification and the reference model; its RTL
and bench patches, with the ring_pop run seen to fail on the frozen RTL; the
ECO stage on the finished e0ee5ec database and the repair after routing in
every mode; every check of the sign-off command in every mode at ss, tt and
ff, the frozen and equivalence checks among them; and the own checks on the
ECO layout and the patched RTL: scan shift, four-state reset, reset phase,
the clock-controller simulation, the floorplan and scan targets, the clock
report and the routed slack. The equivalence checker proves the synthesized
and the routed netlist of the frozen flow equal to rtl/, and the patched
synthesis and the ECO netlist equal to the patched RTL, with scan_en and
test_mode held at 0 (tools/README.rst). `make handoff` builds the views of
release 1.1 and reads the delivered constraints back with the block's own
slack (runs/handoff-views.rst). A fresh clone of e28212b ran `make signoff`
from an empty build folder to the same DEFs, SIGNOFF PASS and passing own
checks (runs/signoff-eco1.rst). The e0ee5ec layout stays signed off
(runs/signoff-e0ee5ec.rst), and make builds it byte for byte.

Open: nothing in the pending list. In the clone where it ran, the sign-off could not compare the lock and reported it as not applicable; the lock check passed in the project's own checkout (runs/signoff-eco1.rst). The rounding's high saturation
flag is a surviving mutant that no stimulus can reach, and two control
mutants that the verification plan argues change no output were left
undecided by the prover (doc/verification.rst). The ring_pop run drives
every channel to fill the staging FIFO, and it shows an rst_core_n pulse
only as SLVERR with 0 and an empty ring after it, as the frozen RTL does
(runs/ring-pop-bench.rst). The five hold buffers of the ECO come from the
repair passes' margins on paths that the edit did not touch; a run of the
eco stage alone on the frozen database was not made to show that it adds
the same. The ECO's hand-off copies the frozen pin order into the ECO's build
folder for the flow's view target, rather than naming the file to it. The
flow still reads less slew than sign-off at the far end of
nets that routing takes round a detour, and less delay on the clock trunks;
the repair after routing covers both with margins (1.25 ns of slew, 0.3 ns of
setup), which treat the symptom (runs/signoff-e0ee5ec.rst). Nor was it found
why the tree builder starts a local tree with a chain of buffers; the
clock-tree stage takes such chains out after it (runs/clock-root-chains.rst).

The locked limits give a planned size of 170,000 cells, twice the
requirement's estimate of about 85,000; the size check passes either way,
and the specification states the measured cell count as the planned size.

Known weaknesses that no test yet shows are listed in doc/verification.rst.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, physical plan, integration notes, design review, verification |
| rtl/ | SystemVerilog, one module per file, frozen |
| eco/ | the RTL and bench patches of ECO 1, and the design file of its patched copy |
| tb/ | the top-level testbench and the clock-controller testbench, frozen |
| model/ | the reference model in Python, and the generator of the test cases |
| tests/ | cases generated by the model, and the reset and scan shift benches |
| constraints/ | SDC by mode, clock and interface |
| flow/ | floorplan, power grid, placement, scan, routing, repair and ECO scripts |
| tools/ | the flow's tool-specific make includes and scripts; see tools/README.rst |
| signoff/ | sign-off configurations of release 1.1 and of the frozen design, locked limits, pending list |
| runs/ | run table and run records |

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools named
in tools/README.rst, OpenROAD and KLayout for pictures, Verilator for the
sign-off's testbench runs, Python 3 with numpy and pytest, patch, the sky130A kit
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
line `N passed, M failed, S s`. This form of CI has not yet run from a clean
clone; the runs recorded for 4a67942 and 3c76088 judged release 1.1's ECO.

`make signoff` builds every stage of the flow to the GDS, runs the whole
sign-off, with its figures recorded in runs/signoff.csv, and the project's
own checks on the layout. `make handoff` writes the hand-off views of the
layout and checks them against the block.
