signoff-1.2: whole sign-off of release 1.2, the gated layout
=============================================================

`make signoff THREADS=12` ran in the project's checkout at commit 6a59d37,
alone on the machine, from the stages that the commits since the build 10
run had changed (the eco stage with the clock branch matching, the finish
and the GDS). It ran the whole sign-off of signoff/ror_top.toml with
--record, in func, shift and capture at ss, tt and ff, then the project's
own checks; make exited with 0. The finished DEF has sha256 af01e487... A
fresh clone of 6a59d37 then ran the same target from an empty build folder
(Reproduction, below).

::

   PASS  equiv        6 of 6 items passed, 214 s
   PASS  crossings    12 of 12 items passed, 428 s
   PASS  slack        72 of 72 items passed, 556 s
   PASS  gatesim      18 of 18 items passed, 651 s
   PASS  power        6 of 6 items passed, 700 s
   PASS  clocks       27 of 27 items passed, 764 s
   PASS  mutants      2 of 2 items passed, 1190 s
   PASS  lvs          11 of 11 items passed, 1247 s
   PASS  drc          3 of 3 items passed, 1839 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ror_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 29 checks that passed: lock, design, size, structure, grid, bench,
placement, equiv, antenna, coverage, crossings, parasitics, electrical,
corners, slack, macros, gatesim, rtl, power, exceptions, clocks,
constrained, sdc, ir, routing, mutants, lvs, drc and goals. The pending list
was empty. runs/signoff.csv holds the 16 figures that --record wrote.

The own checks after it, in the same make call::

   PASS  equiv        6 of 6 items passed, 117 s     (make equivalence-1.1)
   scan flops: 24709, on chains: 24709                (make scan-shift, 9 chains)
   XPROP PASS
   PHASE PASS
   clock_ctrl sweep: 2000 captures, ... 0 failures    (both controllers)
   floorplan and scan targets met
   clock report: func at ss, shift at ss, func at tt, func at ff   (every domain within its limits)
   routed slack: no miss

Figures
-------

==========================  =====================  =====================  =====================
Sign-off slack (ns)         ss                     tt                     ff
==========================  =====================  =====================  =====================
func setup / hold           +0.288 / +0.258        +1.274 / +0.159        +0.958 / +0.076
shift setup / hold          +15.402 / +0.258       +16.831 / +0.159       +17.461 / +0.047
capture setup / hold        +0.288 / +0.258        +1.526 / +0.159        +1.115 / +0.076
==========================  =====================  =====================  =====================

=============================================  ======================  ======================
Figure                                         release 1.1             release 1.2 (6a59d37)
=============================================  ======================  ======================
power on the workload at tt                    246.6 mW                152.1 mW
of it: clock, sequential, combinational        not on record           39.5, 37.9, 3.4 mW
of it: macro, leakage                          not on record           71.2, 0.10 mW
synthesized cells (sign-off's count)           103,635                 101,815
cell area                                      1.33 mm2                1.337 mm2
die area                                       4,417,660 um2           4,417,658 um2
wire length                                    6.51 m                  6.61 m
IR drop VPWR / VGND                            1.29% / 1.28%           0.787% / 0.784%
port skew worst, func (ns)                     0.219                   0.280 (clk_core, ss)
clock-pin slew at tt                           102 ps                  97 ps
mutants all / control caught                   29 of 30 / 18 of 20     28 of 30 / 15 of 20
coverage, lines / branches                     96.8% / 95.0%           97.2% / 94.8%
=============================================  ======================  ======================

The sign-off check reports clock, sequential, combinational, macro and
leakage power as figures of its own; release 1.1's run (runs/signoff-eco1.rst)
kept only the total, and its report was on a machine that no longer exists,
so those five were not on record for release 1.1; runs/power-split-1.1.rst
measured them again later. The breakdown by group below
is the same script on each release's sign-off files.

Power by group, from scripts/power_breakdown.py on this run's per-instance
power, activity, final netlist and Liberty (the command of
runs/power-breakdown-1.1.rst with this run's files and --expect-mw 152.1;
6.6 s):

=========================================  =========  =========
Group (mW)                                 1.1        1.2
=========================================  =========  =========
registers clk_core                         68.82      18.88
clock tree clk_core                        50.67      23.69
registers clk_smp                          29.09      18.16
clock tree clk_smp                         21.48      14.88
registers and clock tree clk_cfg           1.80       1.84
ring SRAMs, Liberty and fixed              53.73      53.73
staging and model SRAMs, Liberty and fixed 17.48      17.48
other logic, hold cells, scan path         3.52       3.41
total                                      246.58     152.08
=========================================  =========  =========

The registers' and clock trees' share fell from 172 to 77 mW. The
specification's expected saving was about 70 mW; the measured one is
94.5 mW.

Clocks, from the flow's clock report on the same layout, at ss:

========  ====================  ====================  ====================
Domain    latest (func)         skew (func, shift)    sinks behind a gate
========  ====================  ====================  ====================
clk_smp   3.890 ns              0.533 ns              7,910 of 8,693
clk_core  3.943 ns              0.399 ns              11,452 of 15,666
clk_cfg   4.269 ns (no limit)   0.136 ns              none of 424
========  ====================  ====================  ====================

The sink counts include the SRAM clock pins; the gated counts come from the
clock path of each register clock pin on the finished database (75 gates).

Mean clock arrival at the port registers, by the sign-off's clocks check
(func at ss / tt / ff): clk_smp 3.692 / 2.067 / 1.373 ns, clk_core
3.851 / 2.147 / 1.426 ns, clk_cfg 4.210 / 2.293 / 1.508 ns; release 1.1's
integration notes give 3.604, 3.390 and 3.805 ns at ss.

Hold at ff on the crossings between clk_cfg and clk_core, by the flow's
extraction of the finished database (min wires), over the paths launched by
the other clock: clk_core to clk_cfg (u_core_to_cfg) 0.213 ns, clk_cfg to
clk_core (first stage of u_cfg_to_core) 0.221 ns, against release 1.1's
0.158 and 0.197 ns. The sign-off's timing table keeps only the worst path
of each endpoint: over the u_cfg_to_core endpoints whose worst path starts
in u_axi_regs it reads 0.206 ns at ff.

Surviving mutants
-----------------

The mutant check passed; its survivors, as the sign-off lists them:

* 9 (all): the rounding's high saturation flag stuck at 0, unreachable, as
  in release 1.1.
* 21 (all): the enable of channel 2's model segment gate
  (u_model_eval.g_segment[2].u_gate_segment) inverted.
* 92, 104, 106, 110 (control): in model_eval, the load step 2 case match of
  segment 1 stuck at 0, ``state == LOAD`` stuck at 0 in segment 0's gate
  enable and stuck at 1 in segment 3's, ``state == FETCH`` inverted in the
  logic of current_length.
* 109 (control): ``queue_left == 2'd1`` inverted in channel 0's ring queue
  count.

The locked bench cannot be extended, and why these survive was not
worked out in this run; doc/verification.rst lists them.

Build 10
--------

Before the clock branch matching, the layout of d9b92cf (build 10 of
runs/clock-gates-tree.rst) was signed off as a whole in the same checkout:
SIGNOFF PASS, 29 checks, power 152.1 mW, setup +0.287 ns, hold +0.051 ns,
with the clock tree row then in the pending list (clk_core 4.093 ns, skew
0.717 ns by the flow's clock report). Its record in runs/signoff.csv was
replaced by this run's.

Reproduction
------------

A clone of 6a59d37 in a fresh folder ran `make signoff THREADS=12` from an
empty build folder. Every stage of the flow built the same finished DEF
(sha256 af01e487...), and the sign-off passed 26 checks (design, size,
structure, grid, equiv, bench, placement, antenna, crossings, coverage,
parasitics, electrical, corners, slack, macros, rtl, gatesim, power, ir,
clocks, exceptions, constrained, sdc, routing, lvs, mutants) before the run
was stopped in drc, to make room for the run of the pin positions below. The
whole reproduction therefore did not end; drc, goals and the own checks of
that clone were not run.

Pin positions
-------------

The pin order of this layout differs from release 1.1's: the pin placer
moved 137 of the 183 signal pins along the south edge. Commit d69132a drew
every pin at release 1.1's position and shape; its floorplan's PINS section
equalled release 1.1's, but a clone of d69132a failed the sign-off's antenna
check (clknet_leaf_27_core_balance_chan1_0_north12351 at channel 1's ring
SRAM clock pin, ratio 4316.8 on met4, at most 400; 24 other checks passed
before it was stopped), and the flow read capture setup at ss at -1.345 ns.
f7fcaf0 reverted the pin positions, so the layout is again this run's.
Commit 9f52009 drew them again with the two faults mended, and its whole
sign-off passed (runs/signoff-1.2-pins.rst); that layout is release 1.2.

Hand-off
--------

`make handoff PNR_THREADS=4` on the 6a59d37 layout wrote every view, and the
delivered constraints read back with the block's own slack (ns):

=======  ======  ===================  ===================
Mode     Corner  Setup block / view   Hold block / view
=======  ======  ===================  ===================
func     ss      0.2903 / 0.2903      0.2401 / 0.2401
func     ff      0.9466 / 0.9466      0.0911 / 0.0911
shift    ss      15.3655 / 15.3655    0.2401 / 0.2401
shift    ff      17.4701 / 17.4701    0.0521 / 0.0521
capture  ss      0.2408 / 0.2408      0.2401 / 0.2401
capture  ff      1.1037 / 1.1037      0.0890 / 0.0890
=======  ======  ===================  ===================

The Liberty views' data ports (record stream, AXI and samples) agree with
the flat design within 7.8 ps, the scan ports within 30.4 ps (scan_smp hold
at ss); the resets' arcs leave out their max_delay bound, as in release 1.1.
