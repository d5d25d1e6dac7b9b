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
