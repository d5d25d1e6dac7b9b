signoff-1.2-pins: whole sign-off of release 1.2 with release 1.1's pins
=======================================================================

A fresh clone of commit 9f52009 ran `make signoff THREADS=12` from an empty
build folder, alone on the machine: every stage of the flow from synthesis
to the GDS, the whole sign-off of signoff/ror_top.toml with --record in
func, shift and capture at ss, tt and ff, then the project's own checks.
make exited with 0 after 38 min 53 s. The finished DEF has sha256
27b3941f8c8a9744..., the same as a build of the working tree before the
commit, whose only later change to flow/repair.tcl merged two procedures
into one.

::

   PASS  antenna      1 of 1 items passed, 231 s
   PASS  slack        72 of 72 items passed, 541 s
   PASS  power        6 of 6 items passed, 659 s
   PASS  clocks       27 of 27 items passed, 847 s
   PASS  lvs          11 of 11 items passed, 1128 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 1726 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ror_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked copies beside it, so the lock check had nothing to
compare. `signoff run signoff/ror_top.toml --only lock` in the project's
checkout, at the same files, passed 3 of 3 items. The own checks of the same
make call passed: equivalence to release 1.1 (6 of 6 items), scan shift
through the nine chains (24,709 flops, 0 mismatches), XPROP PASS, PHASE
PASS, both clock controllers (2,000 of 2,000 captures), the floorplan and
scan targets, the clock report and the routed slack. ``make model-eval``
came in a later commit and was run on its own in the project's checkout
(MODEL EVAL PASS, 49 rate writes).

Pins
----

Every signal pin stands at release 1.1's position with release 1.1's shape
(flow/pin_positions.txt), and the floorplan stage checks each one, so the
hand-off's pin order equals release 1.1's. The first layout with those pins
(d69132a) had failed in two places, mended as follows:

=====================================  ============================  ============================
Build (flow, func unless named)        d69132a                       9f52009
=====================================  ============================  ============================
capture setup at ss (flow)             -1.345 ns (scan_out[4])       +0.371 ns
scan_out[4] at ss in capture           -1.352 ns                     +0.566 ns
clk_core latest / skew at ss           3.998 / 0.530 ns              3.948 / 0.545 ns
sign-off antenna check                 FAIL, ratio 4316.8 of 400     PASS
=====================================  ============================  ============================

Chain 4 ended at a flop of channel 1 at y = 903 um, between two ring SRAMs
of the north row. Its repeater line ran along the flop's height across the
SRAM row, the repeaters were legalized into the gaps between the SRAMs, and
repair added two buf_2 cells for wire length (0.69 and 0.61 ns). The line
now runs along the band's middle where an SRAM lies across the flop's height
(a build with buf_8 along the band read -0.068 ns), with buf_16 repeaters.

With the new placement, clk_core's registers came from the tree stage at
3.050 to 4.016 ns, and the latest branch (channel 1's ring-control gate,
behind a clkbuf_8 tap drive shared with four other branches) had no cell
that it could lose: the clock report read 4.020 ns. The branch matching now
sizes up such a branch's drive one step. On this layout its second round
took the hub's rest_1 drive to clkbuf_16 (0.224 ns earlier on the present
wires), after its first round had overshot to 4.004 ns.

The antenna failure of d69132a was on a clock leaf net into channel 1's
ring SRAM clk1 pin. The flow's check had passed it, and why the two checks
differ was not found (physical plan, Antennas). The sign-off's antenna group
was run alone on each later layout before this run, and passed.

Figures
-------

==========================  =====================  =====================  =====================
Sign-off slack (ns)         ss                     tt                     ff
==========================  =====================  =====================  =====================
func setup / hold           +0.538 / +0.299        +1.002 / +0.158        +0.775 / +0.073
shift setup / hold          +14.882 / +0.299       +16.583 / +0.150       +17.353 / +0.070
capture setup / hold        +0.490 / +0.299        +1.227 / +0.158        +0.917 / +0.073
==========================  =====================  =====================  =====================

=============================================  ======================  ======================  ======================
Figure                                         release 1.1             6a59d37                 9f52009
=============================================  ======================  ======================  ======================
power on the workload at tt                    246.6 mW                152.1 mW                152.0 mW
of it: clock, sequential, combinational        73.0, 98.8, 3.5 mW      39.5, 37.9, 3.4 mW      39.6, 37.9, 3.3 mW
of it: macro, leakage                          71.2, 0.10 mW           71.2, 0.10 mW           71.2, 0.10 mW
synthesized cells (sign-off's count)           103,635                 101,815                 101,815
cell area                                      1.33 mm2                1.337 mm2               1.340 mm2
wire length                                    6.51 m                  6.61 m                  6.65 m
IR drop VPWR / VGND                            1.29% / 1.28%           0.787% / 0.784%         0.802% / 0.799%
port skew worst, func (ns)                     0.219                   0.280                   0.377 (clk_core, ss)
clock-pin slew at tt                           102 ps                  97 ps                   109 ps
mutants all / control caught                   29 of 30 / 18 of 20     28 of 30 / 15 of 20     28 of 30 / 15 of 20
coverage, lines / branches                     96.8% / 95.0%           97.2% / 94.8%           97.2% / 94.8%
LVS instances compared                         313,902                 313,031                 311,913
=============================================  ======================  ======================  ======================

Power by group, from scripts/power_breakdown.py on this run's files (the
command of runs/power-breakdown-1.1.rst with this run's folder and
--expect-mw 152.0): registers clk_core 18.88 mW, clock tree clk_core 23.50,
registers clk_smp 18.12, clock tree clk_smp 15.07, clk_cfg 1.91, SRAMs 71.21
with their fixed part, other logic 3.21, scan clock 0.07.

Clocks at ss, by the flow's clock report on the finished database:

========  ====================  ====================
Domain    latest (func)         skew (func, shift)
========  ====================  ====================
clk_smp   3.727 ns              0.388 ns
clk_core  3.948 ns              0.545 ns
clk_cfg   4.031 ns (no limit)   0.106 ns
========  ====================  ====================

Mean clock arrival at the port registers, by the sign-off's clocks check
(func at ss / tt / ff): clk_smp 3.615 / 2.031 / 1.356 ns, clk_core 3.685 /
2.059 / 1.370 ns, clk_cfg 3.998 / 2.198 / 1.464 ns; release 1.1 gives 3.604,
3.390 and 3.805 ns at ss. clk_smp is within 0.011 ns of release 1.1;
clk_core and clk_cfg are later by 0.295 and 0.193 ns.

Hold at ff on the crossings between clk_cfg and clk_core, by the flow's
extraction of the finished database (min wires): clk_core to clk_cfg
0.211 ns, clk_cfg to clk_core 0.223 ns, against release 1.1's 0.158 and
0.197 ns.

The mutant check's survivors are those of the 6a59d37 run (9, 21, 92, 104,
106, 109, 110). ``make model-eval`` catches 21, 92 and 104 on scratch copies
of the RTL, and 110 changes no output (verification plan, Mutants).

Hand-off
--------

`make handoff PNR_THREADS=4` ran in the same clone on this layout (1 min
22 s) and wrote every view. The delivered pin_order.txt equals
flow/pin_positions.txt line for line. The delivered constraints read back
with the block's own slack (ns):

=======  ======  ===================  ===================
Mode     Corner  Setup block / view   Hold block / view
=======  ======  ===================  ===================
func     ss      0.4042 / 0.4042      0.3180 / 0.3180
func     ff      0.7619 / 0.7619      0.0870 / 0.0870
shift    ss      14.7972 / 14.7972    0.3180 / 0.3180
shift    ff      17.3477 / 17.3477    0.0519 / 0.0519
capture  ss      0.4042 / 0.4042      0.3180 / 0.3180
capture  ff      0.9052 / 0.9052      0.0870 / 0.0870
=======  ======  ===================  ===================

The Liberty views' port timing against the flat design (handoff-ports):
the record stream, samples and AXI outputs agree within 7.0 ps and the scan
ports within 5.6 ps, but the AXI inputs' setup time is 36.7 ps larger in
the ss view than in the flat design (19.0 ps at tt, 3.6 ps at ff), so the
view is pessimistic there, against at most 7.8 ps on the 6a59d37 layout.
The cause was not looked into; the integration notes give the figure. The resets' arcs leave out their
max_delay bound, as before.
