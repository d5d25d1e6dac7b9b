signoff-release: release 1.0, commit 6dcb89e
=============================================

Commit 6dcb89e was cloned into a fresh folder with an empty build folder.
`make gds` built every stage from synthesis to the GDS in 11 minutes, and
`make signoff THREADS=12` in the same clone then ran the whole sign-off with
--record in every mode at ss, tt and ff, and the project's own checks, in
58.5 minutes, alone on the machine apart from a CI run of 73472d8 during its
last 26 minutes. It is tagged v1.0.

::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  power        6 of 6 items passed
   PASS  clocks       27 of 27 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS ror_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 29 checks that passed: lock, design, size, structure, grid, bench,
placement, coverage, antenna, equiv, macros, crossings, parasitics,
electrical, slack, corners, power, exceptions, constrained, clocks, sdc, ir,
rtl, gatesim, routing, mutants, lvs, drc and goals (die area at most
4,418,000 um2, sample rate, records dropped). runs/signoff.csv holds the 16
figures that --record wrote.

Figures
-------

==========================  =====================  =====================  =====================
Sign-off slack (ns)         ss                     tt                     ff
==========================  =====================  =====================  =====================
func setup / hold           +0.660 / +0.385        +0.842 / +0.190        +0.683 / +0.096
shift setup / hold          +15.308 / +0.385       +16.789 / +0.190       +17.432 / +0.058
capture setup / hold        +0.388 / +0.385        +1.062 / +0.178        +0.822 / +0.071
==========================  =====================  =====================  =====================

* capture bound on scan_en at ss: +6.921 ns (b6fe1c3: +1.374 ns)
* clocks: clock-pin slew 94 ps at tt; port skew 0.166 ns (clk_core),
  0.232 ns (clk_smp) and 0.041 ns (clk_cfg) at ss against 0.5 and 0.566 ns
* electrical: no pin over a limit; worst slew 1.225 ns at a ring SRAM's
  address pin at ss
* IR drop 1.277% VPWR and 1.272% VGND (23.0 mV), at ring 6; power 243.7 mW
  on the workload at tt (clock 71.3 mW, SRAMs 71.2 mW)
* 0 router violations, 0 DRC markers (236 KLayout rules), LVS clean
* 103,305 synthesized cells (24,424 registers); die 3932.54 x 1123.36 um,
  4,417,658 um2; 184,914 timed endpoints, 90,386 under one of 24 exceptions
* mutants 29 of 30 and 18 of 20 in control; lines 96.9%, branches 94.9%

The own checks that make signoff runs after the sign-off all passed:

* scan shift through the nine chains, 0 mismatches
* four-state reset: 2,458 samples of the outputs, none unknown
* reset phase: rst_core_n and rst_cfg_n at 31 phases, no change off its edge
* clock-controller simulation: 2,000 of 2,000 captures with two full pulses
  in both controllers
* floorplan and scan targets: core 51.8%, columns 50.8, 41.8, 51.3 and
  70.9%, hub 49.4%, all at most 72%
* routed slack per clock: no miss
* clock report at ss: clk_smp 3.834 ns insertion and 0.398 ns skew,
  clk_core 3.465 and 0.413 ns, the same skews in shift

Against signoff-full4 (b6fe1c3), the hold pass at the fast corner alone now
runs in every mode: worst hold at ff went from +0.087 to +0.096 ns in func,
from +0.087 to +0.071 ns in capture and from +0.042 to +0.058 ns in shift.
Worst setup at ss went from +1.080 to +0.660 ns in func and from +1.033 to
+0.388 ns in capture, where scan_out[4] is the worst endpoint.

Not run here
------------

The run judged the views of the layout; the hand-off views were built and
read back in the same clone afterwards (runs/handoff-views.rst). SRAM timing
and power rest on the kit's typical views and are estimates.
