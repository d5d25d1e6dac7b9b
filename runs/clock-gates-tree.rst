clock-gates-tree: where the clock gates stand in the tree
==========================================================

The first build of release 1.2's RTL (f93f4c8) has 161 bank gates
(sky130_fd_sc_hd__sdlclkp_4) besides the four of the clock controllers: 18 in
each channel, 27 in the hub and 8 in clk_cfg. The plan puts each gate in the
place of a buffer level at the top of its tap's tree. This record compares
ways of doing that, each built by the tree stage (flow/cts.tcl, variants set
by hand in a scratch copy) from one placement, and judged by the latest
register clock arrival and the spread of arrivals of each domain at ss on the
tree stage's database after a global route (``estimate_parasitics
-global_routing``, the worst rising arrival over all registers, the
controllers' own flops left out). Global routing was repeated for each
figure, and one database read with four and with eight threads differed by
up to 0.3 ns, so only larger differences decide. As a reference, release
1.1's routed database, globally routed again in the same way, gives 4.171 ns
on clk_smp and 4.039 ns on clk_core (99th percentile), where its clock report
from extracted wires gives 3.681 and 3.604 ns.

One placement of f93f4c8:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_smp latest, spread (ns)
     - clk_core latest, spread (ns)
   * - gates on the half's wire at their banks' x, larger banks cut into copies of 120 registers, two segments a half
     - 5.117, 0.84
     - 4.875, 1.10
   * - the same, no match between a group's gates
     - 5.060, 1.54
     - 4.869, 1.45
   * - the same, one segment a half, matches on the latest register rather than 95% of them
     - 5.071, 0.97
     - 5.810, 2.15
   * - a copy of the gate at each cluster of 24 registers, in the place of a leaf buffer (16 registers: later still)
     - 5.266, 1.19
     - 4.929, 0.90
   * - gates beside their group's tap buffer, no copies, one segment
     - 4.680, 0.50
     - 4.638, 0.79
   * - the same, free registers split north and south of the strip between two balance buffers
     - 4.736, 0.57
     - 4.624, 0.66

Hung on the half's wire directly at their banks' x, the gates load that wire
with up to 54 pins, and its output came 0.5 ns later than release 1.1's with
five. Neither copies of the larger banks nor more segments won that back.
Gates beside the tap keep the half's wire at release 1.1's load, but then
each gate's tree runs from the tap to its bank across the channel's column.

Routed and extracted, by the flow's own clock report at ss (func), with the
flow's routed setup slack of clk_core at ss:

.. list-table::
   :header-rows: 1

   * - Build
     - Tree
     - clk_smp latest, skew (ns)
     - clk_core latest, skew (ns)
     - clk_core setup (ns)
   * - 1
     - 161 gates on the half's wire, copies, two segments
     - 4.876, 0.840
     - 4.258, 0.729
     - -1.716
   * - 2
     - 161 gates beside the tap
     - 4.257, 0.452
     - 4.449, 0.871
     - -2.036
   * - 3
     - the same, free registers split (reset terms gone from the enables)
     - 4.457, 0.748
     - 4.217, 0.842
     - -2.010

Build 3's worst setup paths run from registers in the hub or in the middle of
the band, through long wires along the strip with weak repeaters, to the
dump and lock registers of the far channels. They met setup by 0.19 ns on the
placement estimate after repair and missed it by 2.7 ns after global routing.
Repairing setup on the global routes before detailed routing (build 4) took
the miss after global routing from 2.7 to 1.2 ns, but after detailed routing
it stood at 2.055 ns again. The sign-off's power check on build 3 gave
132.2 mW.

The banks under 100 registers in the channels and every clk_cfg bank then
lost their gates (c73a5ae: 76 gates, 19,527 of 24,773 registers gated). On
its placement, after a global route, gates beside the tap gave 4.694 and
4.795 ns, gates on the half's wire at their own x 4.508 and 4.633 ns, and the
release 1.1 tree script unchanged 4.696 and 4.961 ns with 1.7 ns of spread.
The build with the gates beside the tap (build 5) and the one with the gates
on the wire (build 6) both stopped after routing, in the scan enable repair:
the hub's gates, moved onto the strip, pulled the scan enable tree's hub
leaves past their 3,000 um budget.

Not run: a structure in which the controllers or the trunk move, and one in
which the channel gates stand at their banks' centre fed by a tap of their
own at the strip. The figures of one placement are not repeated on another.

Builds 9 to 13
--------------

Builds 9 to 13 ran on a new machine, each from the stage that its change
touched, in one build folder; every stage of build 9 ran from an empty
folder (synthesis to finish in under 6 minutes on 8 threads). Figures are
the flow's clock report at ss in func and its routed slack of clk_core at ss.

.. list-table::
   :header-rows: 1

   * - Build
     - Source
     - clk_smp latest, skew (ns)
     - clk_core latest, skew (ns)
     - clk_core setup (ns)
   * - 9
     - ff2c482 (the recorder's stream bank without a gate), flow of b01bb69
     - 3.888, 0.531
     - 4.067, 0.690
     - -1.116
   * - 10
     - 1da3e19: setup and hold repaired after the route stage's last slew repair
     - 3.887, 0.532
     - 4.093, 0.717
     - +0.339
   * - trial
     - build 10 with the tree stage's windows halved (0.05 ns within a group, 0.1 ns between taps)
     - 3.941, 0.540
     - 4.135, 0.813
     - +0.405
   * - 11
     - 78e1f72: the branches matched again on the routed layout
     - 3.890, 0.533
     - 3.942, 0.399
     - +0.359
   * - 12
     - 6a59d37: the clk_core to clk_cfg crossing repaired to its bound
     - 3.890, 0.533
     - 3.943, 0.399
     - +0.357
   * - 13
     - d69132a: every pin at release 1.1's position, so a new placement and tree (reverted in f7fcaf0)
     - 3.763, 0.419
     - 3.998, 0.530
     - +0.479

Build 9's worst paths ran from channel 4's ring_ready to the recorder's
channel registers and from u_core_peer_sync to channel 4's dump registers,
over inv_2 and buf_2 cells driving 500 um wires (0.9 ns of slew). Setup
repair had sized those inverters to inv_8 and inv_12 on the global routes;
the slew repair after antenna repair took them back to inv_2 and nothing
repaired setup after it. Build 10 repairs setup and hold after that step.

Build 10 was signed off as a whole (SIGNOFF PASS, 29 checks, power 152.1 mW;
its record was not kept, as build 12 replaced it) with the clock tree row
still open. Its clk_core spread came from the placement estimate on which
the tree stage matches: per branch, the routed extraction read the latest
register 0.18 ns later than that estimate on average, with a spread of
0.095 ns (89 branches), up to 0.51 ns later in the hub and 0.15 to 0.25 ns
in the east half, against 0.03 to 0.13 ns in the west half. A global-route
estimate did no better (0.28 ns earlier than the extraction on average,
spread 0.12 ns). The east half's trunk wire, with the hub's tap drives
placed at their loads' centre off the strip, routed at 3,360 um for 2,179 um
of bounding box and read 0.613 pF against 0.496 pF estimated. Tighter
matching windows on the same estimate spread the domain further (trial row).

Build 11 matches the branches once more on the routed and extracted layout
(physical plan, Clock structure). Its one round took out the drive cells
ahead of channel 4's tap (0.427 ns), of a hub branch of group rest_1
(0.443 ns) and of one of group rest_2 (0.397 ns), and put clkbuf_2,
clkbuf_4 and clkdlybuf4s15_2 cells ahead of channel 2's, channel 3's and
channel 6's early branches.

Build 13 places every pin where release 1.1 had it. The tree stage then left
clk_core at 3.062 to 3.994 ns (skew 0.932 ns); the branch matching's first
round added 28 delay cells and overshot at three hub gates, whose cells were
legalized away from them and took 0.45 to 0.53 ns, and its second round took
those out: 3.463 to 3.994 ns, and 3.998 ns by the clock report on the
finished database.
Its whole sign-off, from an empty build folder in a clone of d69132a, failed
the antenna check on clknet_leaf_27_core_balance_chan1_0_north12351 at
channel 1's ring SRAM clock pin (ratio 4316.8 on met4, at most 400), and the
flow read capture setup at ss at -1.345 ns (scan_out[4] from a chain end
3 mm away, and the rec_data outputs behind the recorder's queue gate); the
run was stopped after 25 checks (24 passed), and the pin positions were
reverted.
