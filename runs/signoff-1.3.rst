signoff-1.3: whole sign-off of release 1.3, the restart mends
===============================================================

Three runs of ``make signoff THREADS=12`` in the project's checkout, each
alone on the machine: every stage of the flow that was out of date, the
whole sign-off of signoff/ror_top.toml with --record in func, shift and
capture at ss, tt and ff, then the project's own checks.

==========  ==========================================  ==========================================
Run         Source                                      Verdict
==========  ==========================================  ==========================================
1           f92bf87 (DEF sha256 1158cade32274230...)    SIGNOFF FAIL: 28 passed; electrical 24 of
                                                        28 (slew and capacitance of one scan
                                                        enable leaf at ss)
2           458dbf5 to 95ceb31 (DEF sha256              SIGNOFF PASS: 29 passed
            a09da1d3480e83a0...), bench before the
            last two bench commits
3           382efb0 (the same DEF), final bench         SIGNOFF PASS: 29 passed
==========  ==========================================  ==========================================

Run 1
-----

The electrical check failed in func, shift and capture at ss::

   fail slew/func/ss_100C_1v60: 21 pins over; worst g_chan[1].u_chan.u_xfer_dump.u_gate_data.u_icg/SCE 1.876 ns (at most 1.5)
   fail capacitance/capture/ss_100C_1v60: 1 pins over; worst scan_en_chan1_leaf_2/X 435.1 fF (at most 353.4)

The buf_4 leaf of channel 1's scan enable tree drove 20 SCE pins. The flow's
own electrical report, on the router's extraction, had no miss; the flow's
timer on OpenROAD's extraction of the same DEF gave the sign-off's figures
(0.44 pF, 1.87 ns). Every other check passed. The scan enable stage after
routing now judges the tree on OpenROAD's extraction and sizes a missing
driver up one step (458dbf5); on this layout it sized that leaf to buf_8,
and a second extraction showed no miss. While run 1's own checks ran, that
commit changed an input of the routed stages, so the clock report of the
same make call rebuilt the layout first; its figures are those of run 2's
layout. The failed run's figures, for the record: power 147.83 mW, setup
+0.437 ns worst (func and capture at ss), hold +0.037 ns (shift at ff),
27 of 30 and 15 of 20 mutants.

Run 2 and run 3
---------------

Run 2 signed off the rebuilt layout (make rebuilt it from 458dbf5 with 12
threads; a build with 4 threads in a second worktree gave the same DEF):
SIGNOFF PASS, 29 passed, the lock check among them, and every own check
passed. Run 3 is the same layout with the final bench, which adds a start
from idle on an epoch of the free code NCO to the restart run and a model
half on every channel to the collide run; make rebuilt nothing.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 355 s
   PASS  electrical   28 of 28 items passed, 577 s
   PASS  slack        72 of 72 items passed, 580 s
   PASS  power        6 of 6 items passed, 860 s
   PASS  clocks       27 of 27 items passed, 960 s
   PASS  lvs          11 of 11 items passed, 1021 s
   PASS  mutants      2 of 2 items passed, 1276 s
   PASS  drc          3 of 3 items passed, 1696 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ror_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of run 3 (run 2's equal them but for the bench's):

=============================================  =============================  ==========================
Figure                                         Release 1.2 (9f52009)          Release 1.3 (run 3)
=============================================  =============================  ==========================
power at tt, workload                          152.0 mW                       147.8 mW
setup WNS func ss / tt / ff                    +0.538 / +1.002 / +0.775       +0.543 / +1.495 / +1.087
hold WNS func ss / tt / ff                     +0.299 / +0.158 / +0.073       +0.379 / +0.180 / +0.078
setup WNS shift ss / tt / ff                   +14.882 / +16.583 / +17.353    +15.400 / +16.805 / +17.457
hold WNS shift ss / tt / ff                    +0.299 / +0.150 / +0.070       +0.251 / +0.082 / +0.038
setup WNS capture ss / tt / ff                 +0.490 / +1.227 / +0.917       +0.543 / +1.728 / +1.234
hold WNS capture ss / tt / ff                  +0.299 / +0.158 / +0.073       +0.379 / +0.180 / +0.078
clock pin slew at tt                           109 ps                         112 ps
port skew, worst                               0.377 ns                       0.370 ns
IR drop VPWR / VGND                            0.802% / 0.799%                0.772% / 0.772%
LVS instances compared                         311,913                        313,191
mutants all / control caught                   28 of 30 / 15 of 20            29 of 30 / 17 of 20
coverage, lines / branches                     97.2% / 94.8%                  97.2% / 94.9%
synthesized cells (sign-off's count)           101,815                        101,852
=============================================  =============================  ==========================

Clocks at ss on the sign-off's SPEF (``make clock_report_signoff``), equal
to the clock report on OpenROAD's extraction to the picosecond:

========  ==================================  =================
Domain    first / mean / latest (func)        skew (func, shift)
========  ==================================  =================
clk_smp   3.329 / 3.583 / 3.837 ns            0.508 ns
clk_core  3.411 / 3.605 / 3.899 ns            0.489 ns
clk_cfg   3.574 / 3.624 / 3.785 ns            0.211 ns
========  ==================================  =================

Mean clock arrival at the port registers, by the sign-off's clocks check
(func at ss / tt / ff): clk_smp 3.580 / 2.008 / 1.328 ns, clk_core 3.603 /
2.009 / 1.338 ns, clk_cfg 3.622 / 1.991 / 1.331 ns (release 1.2: 3.615,
3.685 and 3.998 ns at ss).

Hold at ff on the crossings between clk_cfg and clk_core, on OpenROAD's
extraction of the finished layout (min rules): clk_core to clk_cfg 0.237 ns,
clk_cfg to clk_core 0.205 ns (release 1.1: 0.158 and 0.197 ns).

Flow slack on the router's extraction, routed: setup +1.370 / +0.362 /
+3.633 ns at ss, hold +0.101 / +0.087 / +0.155 ns at ff (clk_smp / clk_core /
clk_cfg). Own checks: scan shift through the nine chains (24,716 flops, 0
mismatches), XPROP PASS, PHASE PASS, MODEL EVAL PASS, both clock
controllers (2,000 of 2,000 captures), the floorplan and scan targets
(51.0% placed; columns 48.7, 42.5, 49.7 and 68.1%, hub 51.5%), the clock
report on OpenROAD's extraction and on the sign-off's SPEF, and the routed
slack.

Hand-off
--------

``make handoff PNR_THREADS=4`` wrote every view of this layout (1 min
35 s). The delivered pin_order.txt equals flow/pin_positions.txt, release
1.1's and 1.2's pin positions, line for line. The delivered constraints read
back with the block's own slack in every mode at ss and ff (no difference
over 0.05 ps). The Liberty views' port timing agrees with the flat design
within 5.7 ps on the samples, the record stream and the AXI ports (AXI
input setup +1.8 ps at ss, +5.7 at tt, +6.7 at ff), and within 13.3 ps on
the scan ports (scan_smp hold at ss, where the view is the more
pessimistic). The resets' arcs leave out their max_delay bound, as before.
Release 1.2's AXI input setup gap of 36.7 ps at ss does not appear on this
layout; its cause was not looked into.

The sign-off ran in the project's checkout, not in a clean clone. CI in a
clean clone of ec06938 with an empty HOME (16 passed, 0 failed, 1023 s)
built the flow from an empty build folder to the same finished DEF (sha256
a09da1d3480e83a0...) and the same clock report. Not run: the proof against
release 1.1, which no longer applies.
