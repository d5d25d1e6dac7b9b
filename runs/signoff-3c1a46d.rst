signoff-3c1a46d: make signoff from a clean clone of 3c1a46d
===========================================================

`make signoff THREADS=12` ran in a fresh clone of commit 3c1a46d with an
empty build folder: synthesis, every layout stage to GDS, the whole sign-off
with --record and the own checks, in 72.6 minutes in all.

::

   PASS  slack        72 of 72 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   ERROR power        0 of 1 items passed
           error run: the parasitics do not fit the layout (instance axi_bresp\[0\]_port12542:X not found)
   ERROR ir           0 of 1 items passed
   FAIL  parasitics   0 of 3 items passed
           fail ss_100C_1v60: 102 of 120158 loaded nets have no or partial parasitics (unrouted or open?):
           axi_bresp[0], axi_bresp[1], axi_rdata[0], axi_rdata[10], axi_rdata[11] and 97 more
   SIGNOFF FAIL ror_top (not signed off): 26 passed; failed: power, ir, parasitics

Cause and fix
-------------

Repair put a buffer before 55 output ports whose driver was not one, and
named each after its port. For the 51 bused ports the names held the port's
brackets (axi_rdata[0]_port12544), and sign-off's timer matched no
parasitics to those instances' pins, so the 102 nets on either side of them
read as unannotated, and the power and IR runs stopped on the first of them.
Commit 6dcb89e replaces every character in those names that is not a letter,
a digit or an underscore.
The slack and electrical run of clock-closure had not run the parasitics
check, so it did not show this.

Figures
-------

Every other check passed. Worst setup +0.388 ns (capture, ss), worst hold
+0.058 ns (shift, ff); 184,914 timed endpoints, 90,386 under one of 24
exceptions; clock slew 94 ps; port skew 0.328 ns; 0 router and 0 DRC
violations; 103,305 cells; die 4,417,658 um2 against the goal of at most
4,418,000. Mutants 29 of 30 and 18 of 20, lines 96.9%, branches 94.9%. The
slack of the 102 nets' paths counted them without wires.

The own checks after it all passed: scan shift through the nine chains,
four-state reset, reset phase, clock-controller simulation (2,000 of 2,000
captures), floorplan and scan targets (column 3 at 70.9%), routed slack, and
the clock report (clk_smp 3.834 / 0.398 ns, clk_core 3.465 / 0.413 ns at
ss).
