signoff-eco1: whole sign-off of release 1.1, ECO 1 on the e0ee5ec layout
=========================================================================

Commit 3c76088 was cloned into a fresh folder with an empty build folder, and
`make signoff THREADS=12` built every stage of the frozen flow, the ECO stage
and the repair after it, the patched synthesis and the GDS. Its first
sign-off failed every physical check on a missing SRAM abstract in the ECO's
build folder (below). The clone was brought to 5036913, which takes the
abstracts from the frozen flow's folder, and `make signoff THREADS=12` ran
again in 87 minutes: the frozen and the ECO eco stages ran again, because
tools/route.mk had changed, and gave the same databases, and then the whole
sign-off of signoff/ror_top_eco1.toml with --record, in every mode at ss, tt
and ff, and the own checks. The frozen DEF is the signed-off one (sha256
19f43b6c...2b2156), and the ECO DEF (ce2fc0ab...44dde8fe) is the one that
``make eco-gds`` built in the working tree of 3c76088. A CI run of 3c76088
went on beside the first 32 minutes of the first try, and one of 4a67942
beside the last 20 minutes of the second.

::

   PASS  equiv        6 of 6 items passed, 703 s
   PASS  slack        72 of 72 items passed, 1049 s
   PASS  frozen       6 of 6 items passed, 1150 s
   PASS  gatesim      18 of 18 items passed, 1583 s
   PASS  mutants      2 of 2 items passed, 1993 s
   PASS  rtl          7 of 7 items passed, 2132 s
   PASS  lvs          11 of 11 items passed, 2767 s
   PASS  drc          3 of 3 items passed, 4591 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ror_top_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The 29 checks that passed: design, size, structure, bench, coverage,
placement, antenna, grid, equiv, parasitics, electrical, macros, slack,
corners, crossings, frozen, gatesim, power, ir, exceptions, constrained,
clocks, sdc, mutants, rtl, routing, lvs, drc and goals. The pending list was
empty. runs/signoff.csv holds the 16 figures that --record wrote for
ror_top_eco1. The lock check had nothing to compare in the clone's folder, which has no
locked copy beside it, and reported it as not applicable; `signoff run
signoff/ror_top_eco1.toml --only lock` in the project's own checkout of
4a67942 passed, 2 of 2 items.

Figures
-------

==========================  =====================  =====================  =====================
Sign-off slack (ns)         ss                     tt                     ff
==========================  =====================  =====================  =====================
func setup / hold           +0.326 / +0.348        +0.913 / +0.180        +0.721 / +0.083
shift setup / hold          +14.627 / +0.348       +16.483 / +0.152       +17.275 / +0.072
capture setup / hold        +0.278 / +0.348        +1.151 / +0.180        +0.871 / +0.082
==========================  =====================  =====================  =====================

Every figure is that of the e0ee5ec run (runs/signoff-e0ee5ec.rst) but func
setup at tt, +0.913 against +0.914 ns.

=========================================  ======================  ======================
Figure                                     e0ee5ec layout          ECO 1
=========================================  ======================  ======================
worst setup, worst hold (ns)               +0.278, +0.072          +0.278, +0.072
IR drop VPWR / VGND                        1.29% / 1.28%           1.29% / 1.28%
power, workload at tt (mW)                 246.6                   246.6
clock-pin slew at tt (ps)                  102                     102
port skew clk_core / clk_smp / clk_cfg     0.220 / 0.142 / 0.070   0.219 / 0.142 / 0.070
  func ss (ns)
cell area (um2)                            1,333,490               1,333,520
wire length (um)                           6,505,190               6,505,420
LVS instances, nets                        313,891, 122,219        313,902, 122,226
synthesized cells (sign-off's count)       103,728                 103,635
mutants, all / control                     29 of 30 / 18 of 20     29 of 30 / 18 of 20
lines, branches, bench alone               96.9%, 94.9%            96.8%, 95.0%
=========================================  ======================  ======================

* frozen: ports, pins, pin order, outline, clock tree and placement against
  the signed-off DEF, 0 changes each
* equiv: 24,770 registers' next states, 74 outputs and 517 macro inputs of
  the ECO netlist proved equal to the patched synthesis, with scan_en at 0
* rtl: 24,767 of 24,770 next states proved equal to the patched RTL, the
  other three (multiplier products) on 64 random runs of 20,000 cycles
* gatesim: every bench run, ring_pop among them, passes on the synthesized
  and on the final netlist from three random starts and all ones
* die 3932.54 x 1123.36 um, 4,417,660 um2 (at most 4,418,000); 187,312 timed
  endpoints, 91,382 under one of 24 exceptions
* 0 router violations, 0 DRC markers (236 KLayout rules), LVS clean
  (313,902 instances, 122,226 nets, 185 ports)

The own checks that make signoff runs after the sign-off all passed:

* scan shift through the nine chains of the ECO netlist, 0 mismatches
* four-state reset on the patched RTL: 2,458 samples of the outputs, none
  unknown
* reset phase on the patched RTL: rst_core_n and rst_cfg_n at 31 phases, no
  change off its edge; 23,861 reads checked, none unknown while not ignored
* clock-controller simulation: 2,000 of 2,000 captures with two full pulses
  in both controllers
* floorplan and scan targets on the placed database that the ECO keeps: core
  52.2%, columns 52.5, 42.0, 50.2 and 69.4%, hub 51.9%; nine chains
* clock report of the ECO layout at ss: clk_smp 3.681 ns insertion and
  0.359 ns skew, clk_core 3.605 and 0.474 ns, in func; the same skews in
  shift
* routed slack per clock: no miss; flow setup +0.598 / +0.306 / +3.629 ns at
  ss, hold +0.094 / +0.089 / +0.148 ns at ff (clk_smp, clk_core, clk_cfg)

The first try
-------------

The first `make signoff` of the clone of 3c76088 passed design, size, bench,
coverage and mutants, and then ended::

   ERROR gatesim      9 of 10 items passed, 858 s
           error final/build: macro sky130_sram_1kbyte_1rw1r_32x256_8: there is no file build/ror_top_eco1/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef
   SIGNOFF FAIL ror_top_eco1 (not signed off): 5 passed; failed: gatesim, equiv, rtl, structure, ...

The shared settings named the SRAM abstracts in the build folder of the
layout under judgement, and the ECO's folder has none: the ECO is built with
the frozen flow's run-time copies. 5036913 names those copies in both
configurations. In the working tree the copies had been put into the ECO's
folder by hand for an earlier partial run (frozen, equiv, rtl, slack,
electrical and clocks, all passed), which hid the fault.

From an empty build folder at e28212b
-------------------------------------

A fresh clone of e28212b, whose layout scripts are those of 5036913, ran
`make signoff THREADS=12` from an empty build folder alone on the machine, in
102 minutes with make ending 0. It built the frozen DEF 19f43b6c...2b2156 and
the ECO DEF ce2fc0ab...44dde8fe again, ended
``SIGNOFF PASS ror_top_eco1: 29 passed; not applicable: lock, rebuilt,
levels, faults, record`` with the same 16 recorded figures (runs/signoff.csv
did not change), and every own check passed, routed slack with no miss.

Not run here
------------

No hand-off build was made in this clone; the views of the same ECO DEF were
built in the working tree (runs/handoff-views.rst). No release bars
(``--release``) were run.
