signoff-42ab664: whole sign-off of the layout after the reset stages
=====================================================================

Commit 42ab664 was cloned into a fresh folder with an empty build folder.
`make gds` built every stage from synthesis to the GDS in 16 minutes, and its
routed DEF is byte-identical to the layout judged in closure-peer-stage.
`make signoff THREADS=12` then ran the whole sign-off with --record in every
mode at ss, tt and ff, and the own checks, in 76 minutes, alone on the
machine.

::

   FAIL  crossings    11 of 12 items passed, 625 s
           fail other/u_axi_regs.*: u_core_to_cfg.*: matches no crossing that an earlier entry has not taken
   PASS  slack        72 of 72 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 4399 s
   SIGNOFF FAIL ror_top (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record

The one failing item was the configuration's: a pattern added with the
reset stages named the clk_cfg stage registers as starts of a capture-mode
crossing, and none starts there. a6c4e75 takes the pattern out. A second
run of `signoff run signoff/ror_top.toml --record` on the same build, with
c8c3615 checked out, had passed the checks up to power when the machine was
shut down, and it was not repeated: the clock tree changed at f167d99, so
the layout of the next whole run is another (signoff-b384d0a). The build
folder of both runs was lost with the machine.

Own checks
----------

make signoff ran them after the first sign-off run:

* scan shift through the nine chains, 0 mismatches
* four-state reset: 2,458 samples of the outputs, none unknown
* reset phase: rst_core_n and rst_cfg_n at 31 phases, no change off its edge;
  124 pulses of 60 ns with the sent flops unknown, 23,861 reads checked, none
  unknown while not ignored
* clock-controller simulation: 2,000 of 2,000 captures with two full pulses
  in both controllers
* floorplan and scan targets: core 52.2%, columns 52.5, 42.0, 50.2 and
  69.4%, hub 51.9%, all at most 72%
* routed slack per clock: no miss
* clock report: **missed** on clk_smp at ss, 4.444 ns insertion against 4.0
  and 0.626 ns skew against 0.6 in func and shift; clk_core 3.635 and
  0.513 ns

The clk_smp miss is listed in signoff/pending with its cause. The trunk's
east half moved east with the channel groups of this placement, and its root
inverter at the west end drives 2,845 um of wire with no repeater (2,163 um
in the release layout). No attempt at it was run here. That cause was
wrong: repeaters on that wire made the east taps later, and the miss came
from a chain of buffers at the root of one local tree
(runs/clock-root-chains.rst).

Figures
-------

==========================  =====================  =====================  =====================
Sign-off slack (ns)         ss                     tt                     ff
==========================  =====================  =====================  =====================
func setup / hold           +0.224 / +0.404        +0.811 / +0.189        +0.669 / +0.088
shift setup / hold          +14.311 / +0.355       +16.297 / +0.137       +17.176 / +0.073
capture setup / hold        +0.055 / +0.404        +1.035 / +0.189        +0.809 / +0.088
==========================  =====================  =====================  =====================

* worst setup: channel 5's ring SRAM read data to pop_data in capture at ss
  (release 1.0: 1.643 ns on that path, see closure-peer-stage)
* electrical: no pin over a limit; worst slew 1.094 ns at the staging SRAM's
  address pin at ss
* power 246.6 mW on the workload at tt; IR drop 1.29% VPWR and 1.28% VGND
* 103,728 synthesized cells by the sign-off's count; die 4,417,658 um2;
  187,312 timed endpoints, 91,382 under one of 24 exceptions
* mutants 26 of 30 and 18 of 20 in control by the design's own bench (the
  same survivors as before: the rounding's high flag, 105 and 107); lines
  96.5%, branches 94.5%

The first run's --record output was lost with the machine, and
runs/signoff.csv was not updated from this layout.

Not run here
------------

The hand-off views were built and read back in the same clone after the
first run (runs/handoff-views.rst). SRAM timing and power rest on the kit's
typical views and are estimates.
