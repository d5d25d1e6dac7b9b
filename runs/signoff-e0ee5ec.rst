signoff-e0ee5ec: whole sign-off after the clock-tree and ECO changes
=====================================================================

Commit e0ee5ec was cloned into a fresh folder with an empty build folder.
`make signoff THREADS=12` built every stage from synthesis to the GDS in
17 minutes, beside a CI run of the same commit, and its routed DEF is byte
for byte the layout judged below. It then ran the whole sign-off with
--record in every mode at ss, tt and ff, and the own checks, in
91 minutes in all. The CI run went on beside it for its first 42 minutes,
and a hand-off build of the same layout in another folder for 3 minutes.
It is not a release.

::

   PASS  crossings    12 of 12 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       27 of 27 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 4362 s
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS ror_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 29 checks that passed: lock, design, size, structure, bench, placement,
equiv, coverage, crossings, antenna, grid, parasitics, macros, electrical,
slack, corners, power, gatesim, exceptions, clocks, constrained, sdc, ir,
mutants, routing, rtl, lvs, drc and goals (die area at most 4,418,000 um2,
sample rate, records dropped). The pending list was empty. runs/signoff.csv
holds the 16 figures that --record wrote.

Figures
-------

==========================  =====================  =====================  =====================
Sign-off slack (ns)         ss                     tt                     ff
==========================  =====================  =====================  =====================
func setup / hold           +0.326 / +0.348        +0.914 / +0.180        +0.721 / +0.083
shift setup / hold          +14.627 / +0.348       +16.483 / +0.152       +17.275 / +0.072
capture setup / hold        +0.278 / +0.348        +1.151 / +0.180        +0.871 / +0.082
==========================  =====================  =====================  =====================

* worst setup: a ring SRAM's read data in capture at ss (+0.278 ns)
* clocks: clock-pin slew 102 ps at tt; port skew 0.220 ns (clk_core),
  0.142 ns (clk_smp) and 0.070 ns (clk_cfg) in func at ss, against 0.5 and
  0.566 ns
* electrical: no pin over a limit; worst slew 0.962 ns at a ring SRAM's
  address pin at ss
* IR drop 1.29% VPWR and 1.28% VGND (23.2 mV), at ring 6; power 246.6 mW on
  the workload at tt (clock 73.0 mW, SRAMs 71.2 mW)
* 0 router violations, 0 DRC markers (236 KLayout rules), LVS clean
  (313,891 instances, 122,219 nets, 185 ports)
* 103,728 synthesized cells (24,766 registers); die 3932.54 x 1123.36 um,
  4,417,658 um2; 187,312 timed endpoints, 91,382 under one of 24 exceptions
* mutants 29 of 30 and 18 of 20 in control; lines 96.9%, branches 94.9%

The own checks that make signoff runs after the sign-off all passed:

* scan shift through the nine chains, 0 mismatches
* four-state reset: 2,458 samples of the outputs, none unknown
* reset phase: rst_core_n and rst_cfg_n at 31 phases, no change off its edge;
  124 pulses of 60 ns with the sent flops unknown, 23,861 reads checked, none
  unknown while not ignored
* clock-controller simulation: 2,000 of 2,000 captures with two full pulses
  in both controllers
* floorplan and scan targets: core 52.2%, columns 52.5, 42.0, 50.2 and
  69.4%, hub 51.9%, all at most 72%
* clock report at ss: clk_smp 3.681 ns insertion and 0.359 ns skew, clk_core
  3.604 and 0.474 ns, in func; the same skews in shift
* routed slack per clock: no miss; flow setup +0.598 / +0.306 / +3.630 ns at
  ss, hold +0.094 / +0.089 / +0.148 ns at ff (clk_smp, clk_core, clk_cfg)

CI from a clean clone of e0ee5ec with an empty HOME ran beside the first
42 minutes of this run and ended `13 passed, 0 failed`.

Judging the layout
------------------

The clock-tree changes of f167d99 (runs/clock-root-chains.rst) gave the
layout of b384d0a. `signoff run --only slack,electrical` on it, in its own
output folder, failed two items::

   FAIL  electrical   25 of 28 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew16619/A 1.515 ns (at most 1.5)
   FAIL  slack        70 of 72 items passed
           fail setup/capture/ss_100C_1v60: -0.10716 ns (at least 0),
             g_chan[4].u_chan.u_chan_core.rsp_data[27]$_DFF_PN0_/Q to
             u_chan_bus.u_far_stage.rsp_out_data[27]$_DFF_P_/D

The flow had read that path at +0.142 ns. Sign-off's launch clock was
0.15 ns later through clk_core's west trunk, and its data path 0.13 ns
longer, most of it on a buf_4 that drives 0.22 pF. The slew miss sits at the
far end of net12675, which routing had taken round a detour of 2,853 um for
pins 350 um apart, and which the flow read at 1.309 ns. The repair after
routing starts only where a limit is broken, so neither was repaired.
e0ee5ec makes every pass aim for 0.3 ns of setup and hold slew to 1.25 ns
in the passes at both corners. A first try that only raised the slew margin
of that repair from 10 to 20% left the slew miss as it was, since no limit
was broken.

=====================================  ===============  ===============  ===============
--only slack,electrical                b384d0a          slew margin 20%  e0ee5ec
=====================================  ===============  ===============  ===============
worst setup (ns)                       -0.107           +0.286           +0.278
worst hold (ns)                        +0.071           +0.071           +0.072
slack items                            70 of 72         72 of 72         72 of 72
electrical items                       25 of 28         25 of 28         28 of 28
worst slew at load_slew16619/A (ns)    1.515            1.515            within limit
flow setup clk_smp / clk_core, ss      +0.799 / +0.142  +0.799 / +0.318  +0.598 / +0.306
=====================================  ===============  ===============  ===============

The middle column is the trial with the 0.3 ns setup margin and the slew
margin raised to 20%, which was not kept.

The clock report is the same on both layouts but for 4 ps on clk_smp:
3.681 ns insertion and 0.359 ns skew for clk_smp, 3.604 and 0.474 ns for
clk_core, at ss.

Not run here
------------

The hand-off views were built from the same layout in another build folder
with a byte-identical DEF (runs/handoff-views.rst). SRAM timing and power
rest on the kit's typical views and are estimates.
