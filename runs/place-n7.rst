place-n7: placement at N = 7 and the first timing fixes
========================================================

The floorplan was derived again for seven channels (die 3893.4 x 1112.5 um)
and the long paths of the first placements were pipelined in the RTL. Each
run synthesized the RTL, placed it with scan flops swapped and stitched, and
read setup slack at the slow corner with ideal clocks.

===========================================  =========  =========  ========
Run                                          clk_smp    clk_core   clk_cfg
===========================================  =========  =========  ========
RTL of 3b40524, synthesis aiming at period   -1.33      -0.98      +2.79
pipelined RTL, synthesis aiming at period    -1.99      -1.12      +2.87
pipelined RTL, synthesis at 95% with derate  -0.24      -0.21      +3.35
goal (5% of each period)                     -0.61      -0.47      -0.94
===========================================  =========  =========  ========

Synthesis that aims exactly at the period sized every path to about zero
slack without the 5% derate or the scan flops' longer setup and
clock-to-output, so paths that the RTL change did not touch moved by up to
1.5 ns between runs. In the middle run the worst clk_smp path was a
correlator's accumulation::

   g_chan[5] chip_late -> u_late_q.sum[22]     -1.99

Synthesis now aims at 95% of the period with a 5% derate. With that, the
worst clk_smp paths are the sample inputs (-0.238 ns, smp_q[3] to
u_sample_in.pin_q[3]), which meet their budget only once the clock tree's
insertion delay is counted, and the worst internal clk_smp path has +0.09
ns. The worst clk_core path runs from the first-dump flag into the lock
detector's sum (-0.21 ns). The goal of this step is met in func mode.

At placement 1.21 mm2 of cells stand in 2.32 mm2 of free core (52.3%).
Column 1 holds 42.9% and column 3 72.7%, because timing-driven placement
moves channel cells east once the guides are released; both are listed as
open in the pending list. Global-route overflow is 0, with 14.8% of the die
above 100% of detailed-routing capacity and the worst spot (120%) at the pin
edge of ring 5.

Not run: timing repair after placement, the clock tree, hold, the capture
and shift modes.
