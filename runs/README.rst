Runs
====

Each run that decided something has a row here and a short record beside
this file. Slack is at the slow corner (ss, 1.60 V, 100 C) unless a record
says otherwise, in ns. Cells count the synthesized netlist, area the
standard cells without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS clk_smp / clk_core / clk_cfg
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area
   * - `synth-n12 <synth-n12.rst>`_
     - working tree between becbc6d and 03e9a04
     - synthesis, N = 12
     - estimate only
     - not read
     - not run
     - not run
     - not run
     - 133,726 cells, 1.66 mm2
   * - `place-n12 <place-n12.rst>`_
     - same netlist
     - global placement and global-route estimate, N = 12
     - -0.40 / -1.25 / +2.77 (placement), -0.73 / -1.94 / +2.45 (global route)
     - -38.5
     - not run
     - 0
     - not run
     - 1.97 mm2 placed
   * - `place-n7 <place-n7.rst>`_
     - e1abe20 (synthesis at 95% of the period)
     - global placement and global-route estimate, N = 7
     - -0.24 / -0.21 / +3.35 (placement)
     - not read
     - not run
     - 0
     - not run
     - 99,848 cells before the margin; 1.21 mm2 placed
   * - `route-n12 <route-n12.rst>`_
     - flow stages before 9142516, on the N = 12 placement
     - routed, finished, GDS
     - +1.446 / +0.205 / +2.077 (routed, ss)
     - 0
     - +0.079 (ff)
     - 0
     - 0
     - N = 12 netlist
   * - `route-n7 <route-n7.rst>`_
     - 9142516
     - routed, finished, GDS, N = 7
     - +1.195 / +0.242 / +2.997 (routed, ss)
     - 0
     - +0.074 (ff)
     - 0
     - 0
     - 103,511 cells
   * - `signoff-full1 <signoff-full1.rst>`_
     - 9142516, flow of fe9d369
     - whole sign-off, three modes, ss, tt, ff
     - setup -8.221 (capture), -0.622 (func)
     - not read
     - -0.856 (shift, ss)
     - 0
     - 15 (npc.2, KLayout)
     - 103,511 cells; 1.29 mm2 placed
   * - `route-1f035f3 <route-1f035f3.rst>`_
     - 1f035f3
     - routed, repaired in every mode, finished (CI)
     - +0.867 / +0.253 / +2.444 (routed, ss)
     - 0
     - +0.094 (ff)
     - 0
     - not run
     - 102,845 cells
   * - `signoff-partial2 <signoff-partial2.rst>`_
     - 1f035f3 (CI layout)
     - sign-off slack, electrical, parasitics
     - all 72 slack items pass
     - 0
     - all pass
     - 0
     - not run
     - 102,845 cells
   * - `mutants-05c4f54 <mutants-05c4f54.rst>`_
     - 05c4f54
     - sign-off mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25 of 30 caught (bar 26)
   * - `clock-sim-simulators <clock-sim-simulators.rst>`_
     - parent of 795f4bc
     - clock-controller simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - failed in four states, passed in two
   * - `clock-ad57dad <clock-ad57dad.rst>`_
     - 8fce63d, flow of ad57dad
     - routed, finished (clock trunk and placement trials)
     - +0.842 / +0.483 / +3.429 (routed, ss); -0.304 / -0.037 (placed)
     - 0
     - +0.091 (ff)
     - 0
     - not run
     - 103,033 cells
   * - `signoff-full2 <signoff-full2.rst>`_
     - cd8dbfb (frozen outline)
     - whole sign-off, three modes, ss, tt, ff
     - setup +0.414 (func ss); all setup items pass
     - 0
     - -0.003 (shift, ff; one endpoint)
     - 0
     - 10 (npc.2, KLayout)
     - 103,020 cells; 1.32 mm2 placed
   * - `signoff-full4 <signoff-full4.rst>`_
     - b6fe1c3 (layout of 68c7119)
     - whole sign-off, three modes, ss, tt, ff: SIGNOFF OPEN
     - setup +0.918 worst (func ff); all 72 slack items pass
     - 0
     - +0.042 (shift, ff)
     - 0
     - 0
     - 103,305 cells; 1.32 mm2 placed
   * - `outputs-f591fa7 <outputs-f591fa7.rst>`_
     - f591fa7 (reverted in 799940e)
     - routed with a buffer before every output port; CI from a clean clone
     - capture setup -2.384 (scan_en bound) at ss
     - not read
     - not read
     - 0
     - not run
     - n/a
   * - `columns-v2 <columns-v2.rst>`_
     - layout of b6fe1c3
     - global route of the clock-tree stage; routed timing per column
     - +1.140 / +0.992 / +1.170 / +1.169 / +1.137 worst per region (clk_core, ss)
     - 0
     - not read
     - 0
     - 0 (router)
     - n/a
   * - `handoff-views <handoff-views.rst>`_
     - layout of b6fe1c3, hand-off scripts of 1bfaa95; later sections for the layouts of 6dcb89e, 42ab664, e0ee5ec and ECO 1 (working tree of 685990c, then 0a34b34)
     - hand-off views; delivered constraints read back (ECO 1: first make handoff stopped at the pin order copy, then ran through after 74a05cc)
     - func setup +0.992 (ss) in the block and in the delivered views
     - not read
     - +0.031 (shift, ff)
     - n/a
     - n/a
     - n/a
   * - `clock-closure <clock-closure.rst>`_
     - placement of the frozen netlist, flow of bd40c01 and trials
     - routed, finished; slack and electrical of sign-off on one layout
     - +1.018 / +0.678 / +2.437 (routed, ss, taps of 350)
     - 0
     - +0.068 (sign-off, taps of 500)
     - 0
     - 0 (router)
     - n/a
   * - `signoff-3c1a46d <signoff-3c1a46d.rst>`_
     - 3c1a46d, clean clone, make signoff
     - whole sign-off, three modes, ss, tt, ff: SIGNOFF FAIL (parasitics, power, IR)
     - setup +0.388 worst (capture ss); all 72 slack items pass
     - 0
     - +0.058 (shift, ff)
     - 0
     - 0
     - 103,305 cells; 1.31 mm2 placed
   * - `slew-gap <slew-gap.rst>`_
     - layouts of cd8dbfb and b6fe1c3; trial scripts on b6fe1c3's clock-tree database
     - routed, finished; sign-off parasitics, electrical and slack on each trial
     - setup +0.633 with the 800 um limit, +0.067 without (sign-off, worst)
     - not read
     - +0.043 (sign-off, worst)
     - 0
     - not run
     - n/a
   * - `signoff-release <signoff-release.rst>`_
     - 6dcb89e (v1.0), clean clone, make gds then make signoff
     - whole sign-off, three modes, ss, tt, ff: SIGNOFF PASS; own checks pass
     - setup +0.388 worst (capture ss); +0.999 / +0.536 / +2.559 flow (ss)
     - 0
     - +0.058 (shift, ff)
     - 0
     - 0
     - 103,305 cells; 1.31 mm2 placed
   * - `mutants-39c22af <mutants-39c22af.rst>`_
     - working tree of 39c22af with the new tests
     - bench, coverage and mutants of sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30 and 18 of 20 mutants; lines 96.9%, branches 94.9%
   * - `slew-gap <slew-gap.rst>`_, applied
     - layout of 3a5119d, its ECO and finish stages again with the flow of 6b6bb47
     - finished; sign-off parasitics, electrical and slack
     - setup +0.388 (capture ss, sign-off), as before
     - not read
     - +0.066 (shift ff, sign-off; was +0.058)
     - 0
     - not run
     - 237 more hold buffers after routing
   * - `reset-stages <reset-stages.rst>`_
     - RTL of 3a5119d, of a7bd6ea without the acknowledge clear, and of a7bd6ea
     - reset-phase check; eight bench runs; synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 103,737 cells (+423); check fails with 2,252 and 10 unknown reads, passes on a7bd6ea
   * - `closure-peer-stage <closure-peer-stage.rst>`_
     - layouts of a7bd6ea, a809ca6 and 42ab664, and two trial layouts
     - finished; sign-off parasitics, electrical and slack on four
     - setup +0.055 (capture ss, sign-off) on 42ab664; -0.225 on a7bd6ea
     - not read
     - +0.073 (shift ff, sign-off) on 42ab664
     - 0
     - not run
     - 103,737 cells
   * - `signoff-42ab664 <signoff-42ab664.rst>`_
     - 42ab664, clean clone, make gds then make signoff
     - whole sign-off, three modes, ss, tt, ff: SIGNOFF FAIL on crossings (configuration); clock report missed on clk_smp
     - setup +0.055 worst (capture ss); +0.497 / +0.268 / +3.565 flow (ss)
     - 0
     - +0.073 (shift, ff)
     - 0
     - 0
     - 103,728 cells (sign-off's count)
   * - `clock-root-chains <clock-root-chains.rst>`_
     - layout of c8c3615 rebuilt, trial layouts, and the layout of b384d0a
     - finished; clock report; one-off timing sessions on the routed database
     - +0.799 / +0.142 / +3.630 flow (ss) on b384d0a
     - not read
     - +0.094 / +0.089 / +0.147 flow (ff) on b384d0a
     - 0
     - not run
     - clk_smp 3.685 / 0.363 ns insertion / skew at ss
   * - `signoff-e0ee5ec <signoff-e0ee5ec.rst>`_
     - e0ee5ec, clean clone, make signoff; b384d0a and e0ee5ec judged by slack and electrical first
     - whole sign-off, three modes, ss, tt, ff: SIGNOFF PASS; own checks pass
     - setup +0.278 worst (capture ss); +0.598 / +0.306 / +3.630 flow (ss)
     - 0
     - +0.072 (shift, ff)
     - 0
     - 0
     - 103,728 cells (sign-off's count); 1.33 mm2 cell area
   * - `ring-pop-bench <ring-pop-bench.rst>`_
     - rtl/ of 7d92590 with the ECO 1 bench patch, and the patched copy of both
     - bench run ring_pop: fails on the frozen RTL (33 failures), passes on the patched RTL; bench, coverage and mutants of the ECO configuration pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 29 of 30, 18 of 20; lines 97.2%, branches 95.4% (capture build included)
   * - `eco1-ring-pop <eco1-ring-pop.rst>`_
     - ECO 1 on the finished e0ee5ec database, working tree of 3c76088
     - ECO stage, repair passes after routing in every mode, fill and GDS
     - +0.258 capture, +0.306 func (flow, ss); stage input +5.681
     - 0
     - +0.052 (fast shift pass, ff)
     - 0
     - 0
     - 7 cells added (2 of the change, 5 hold buffers), none moved, 45 nets routed again, no clock net
   * - `signoff-eco1 <signoff-eco1.rst>`_
     - 3c76088, clean clone, make signoff; again at 5036913 in the same clone; e28212b, clean clone from an empty build folder
     - whole sign-off of ECO 1, three modes, ss, tt, ff: SIGNOFF PASS (first try failed on a missing SRAM abstract); own checks pass
     - setup +0.278 worst (capture ss); +0.598 / +0.306 / +3.629 flow (ss)
     - 0
     - +0.072 (shift, ff)
     - 0
     - 0
     - 103,635 cells (sign-off's count); 1.33 mm2 cell area
   * - `power-breakdown-1.1 <power-breakdown-1.1.rst>`_
     - the sign-off power and activity files of release 1.1 (signoff-eco1), read at 9874003
     - analysis only: power by domain, clock tree, registers and bank, and the banks that pay for a clock gate
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24,766 registers, 17,431 of them in the banks proposed for a gate
   * - `equiv-1.1 <equiv-1.1.rst>`_
     - 23cd1ca, release 1.0 layout (e0ee5ec DEF) against the release 1.1 netlist from 9874003
     - sign-off equiv check alone, as a failure demonstration: FAIL at u_axi_regs.bus_addr[3], 180 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - 103,200 cells (release 1.1 synthesis)
   * - `clock-gates-tree <clock-gates-tree.rst>`_
     - f93f4c8 to c73a5ae, working tree of flow/cts.tcl; builds 1 to 8 in one build folder; builds 9 to 13 from ff2c482 to d69132a
     - tree stage variants judged after a global route; builds 1 to 3 and 8 to 13 routed and finished, 5 to 7 stopped in the scan enable repair
     - build 8: +0.143 / -0.759 / +3.710; build 12 (6a59d37, the release layout): +1.019 / +0.357 / +3.411 (flow, ss)
     - clk_core -62.5 (build 8); 0 (builds 10 to 13)
     - +0.078 (clk_smp ff, build 8); +0.091 (clk_core ff, build 12)
     - 0
     - 0
     - 101,636 cells (c73a5ae synthesis); 76 bank gates; 75 from ff2c482
   * - `signoff-1.2 <signoff-1.2.rst>`_
     - 6a59d37 in the project's checkout, make signoff; a clone of 6a59d37 from an empty build folder, stopped in drc after 26 checks passed; a clone of d69132a, stopped after 25
     - whole sign-off of release 1.2, three modes, ss, tt, ff: SIGNOFF PASS, own checks pass; the d69132a clone failed the antenna check
     - setup +0.288 worst (func and capture ss); +1.019 / +0.357 / +3.411 flow (ss)
     - 0
     - +0.047 (shift, ff)
     - 0
     - 0
     - 101,815 cells (sign-off's count); 1.337 mm2 cell area; 152.1 mW
   * - `signoff-1.2-pins <signoff-1.2-pins.rst>`_
     - 9f52009, clean clone from an empty build folder, make signoff; three builds of the working tree before it (scan-output lines, branch drive sizing)
     - whole sign-off of release 1.2 with release 1.1's pins, three modes, ss, tt, ff: SIGNOFF PASS (lock checked in the project's checkout), own checks pass
     - setup +0.490 worst (capture ss); +1.008 / +0.404 / +3.478 flow (ss)
     - 0
     - +0.070 (shift, ff)
     - 0
     - 0
     - 101,815 cells (sign-off's count); 1.340 mm2 cell area; 152.0 mW
   * - `power-split-1.1 <power-split-1.1.rst>`_
     - 5036913, clean clone, make eco-gds eco-synth, then the sign-off's power check alone on the ECO 1 layout
     - power only: 246.58 mW, clock 73.04, sequential 98.81, combinational 3.52, macro 71.21, leakage 0.103 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - e0ee5ec DEF rebuilt (sha256 19f43b6c...)
   * - `clock-extraction-1.2 <clock-extraction-1.2.rst>`_
     - 9f52009 layout rebuilt (DEF sha256 27b3941f...), the sign-off's parasitics check alone, then the clock report on its SPEF
     - clock report at ss on the sign-off's extraction: clk_core latest 4.101 ns, skew 0.670 ns (limits 4.0 and 0.6); 3.948 and 0.545 on the router's extraction
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 1.2 layout
   * - `clock-tree-1.3 <clock-tree-1.3.rst>`_
     - 40b4faa to f92bf87 in the project's checkout and a second worktree; eight whole flows from one placement of the restart mends' RTL
     - tree stage variants judged by the routed clock matching on OpenROAD's extraction; f92bf87 finished: clk_smp 3.837, clk_core 3.900 ns latest, skews 0.508, 0.488
     - +1.370 / +0.339 / +3.630 flow (ss, f92bf87)
     - 0
     - +0.087 (clk_core ff, flow, f92bf87)
     - 0
     - 0
     - restart mends' synthesis
   * - `signoff-1.3 <signoff-1.3.rst>`_
     - f92bf87 (run 1), 458dbf5 layout with the bench of 95ceb31 (run 2), 382efb0 (run 3), make signoff in the project's checkout
     - whole sign-off of release 1.3, three modes, ss, tt, ff: run 1 SIGNOFF FAIL (electrical, one scan enable leaf); runs 2 and 3 SIGNOFF PASS, 29 passed, own checks pass
     - setup +0.543 worst (func and capture ss); +1.370 / +0.362 / +3.633 flow (ss)
     - 0
     - +0.038 (shift, ff)
     - 0
     - 0
     - 101,852 cells (sign-off's count); 1.349 mm2 cell area; 147.8 mW
