clock-ad57dad: clock trunk, tap matching and the lock detector's rounding
========================================================================

The routed design of 1f035f3 missed the clock targets of the physical plan
(clk_smp insertion 4.096 ns, skew 0.707 ns), left the clk_smp and clk_core
ports without a buffer and five controller registers per clock on the port
net, and had 221 ps of clock slew behind the delay cells of the west-end
registers. Its placement missed clk_core by 2.05 ns on the lock detector's
rounding of a dump word.

Trials on the placement of 1f035f3
----------------------------------

Each trial ran the clock-tree stage and everything after it to the clock
report, on the same placed database, with 8 threads.

================================================  ===============  ===============
Trunk                                             clk_smp (ns)     clk_core (ns)
================================================  ===============  ===============
inverters: root, middle, two halves, tap          4.096 / 0.707    3.812 / 0.463
met3 spine 0.8 um, inverter root and taps         4.071 / 0.760    4.169 / 0.688
spine, buffer root and taps, taps matched         4.730 / 0.396    4.590 / 0.361
inverters: root, two halves, buffer taps, matched 4.081 / 0.207    4.325 / 0.575
================================================  ===============  ===============

Figures are insertion / skew at ss from the routed design, controller and
port buffer included (the first row has no port buffer). The spine carried
0.83 pF over about 2.9 mm and its root drove a 1.2 ns edge, so every tap
behind it was slow. Matching the taps to the latest local tree brought the
skew inside 0.6 ns, but the latest tree then set the insertion: on clk_core
it was the hub's tap with 3,095 sinks. The tree builder's clustering
settings (sink cluster size 32 to 64, diameter 80 to 240 um, a sink slew aim
of 0.22 ns) moved single trees by up to 0.4 ns either way and none of them
made all trees shorter, so they stay at 32 and 80 um.

Keeping the column guides through the timing-driven placement was also
tried on the netlist of 8fce63d. It gave 59.5 to 60.2% in every channel
region and 42.9% in the single column, against 44.8 to 70.1% without them,
but clk_core missed by 0.90 ns at placement (the recorder's channel select
across the hub) and the TNS grew from -2.8 to -104 ns, so the guides are
still released before that pass.

Result
------

Commit 8fce63d splits the rounding over two edges (the decision moves from
edge 9 to edge 10). Commit ad57dad adds the port buffers, the trunk of the
last row above, taps of at most 1,000 sinks, the matching of taps and of
gated and free trees, and a strong buffer behind every chain of delay cells.
The design of 8fce63d was placed, and routed with the flow of ad57dad:

==================================  ==================  ==================
Item                                1f035f3             8fce63d, flow ad57dad
==================================  ==================  ==================
placed WNS clk_smp / clk_core       -0.238 / -2.051     -0.304 / -0.037
clk_smp insertion / skew at ss      4.096 / 0.707       3.992 / 0.248
clk_core insertion / skew at ss     3.812 / 0.463       3.843 / 0.289
routed setup WNS at ss              +0.867 / +0.253     +0.842 / +0.483
routed hold WNS at ff               +0.094              +0.091
router violations                   0                   0
==================================  ==================  ==================

::

   clk_smp    8693  3.992  4.0  0.248  0.6
   clk_core  15417  3.843  4.0  0.289  0.6

clk_smp had 8 ps of margin on its insertion. Its latest sinks sit behind
the channels' clock gates, whose local trees are the deepest of that domain.

On the frozen outline
---------------------

With the outline fixed at RTL freeze (3932.29 x 1123.51 um) the same netlist
was placed again, and the clock stage was run with each change below, on
that one placement. Figures are insertion / skew at ss in ns.

=================================================  ===============  ===============
Clock stage                                        clk_smp          clk_core
=================================================  ===============  ===============
flow of ad57dad                                    4.540 / 0.372    4.077 / 0.334
taps wait only when 0.2 ns early, never pass       4.435 / 0.418    3.969 / 0.289
gated channels without a tap buffer                4.032 / 0.644    3.957 / 0.293
drive buffer at the loads' centre, or a smaller    4.019 / 0.648    3.950 / 0.290
a root inverter for each half (committed)          4.052 / 0.511    4.100 / 0.280
=================================================  ===============  ===============

The ad57dad flow matched every tap to the latest within 0.05 ns on both
sides, so a buffer of about 0.3 ns that overshot stayed in and became the new
latest. The latest path of clk_smp in the last row, at ss: port buffer 0.26,
controller mux 0.47, root 0.38, half inverter 0.85, tap 0.51, clock gate
0.44 and five levels of local tree, 1.7 ns, against the plan's 0.8 ns. The
trees that the tree builder makes below a tap differ by up to 0.4 ns from run
to run of the same stage, so the insertion moves by about 0.1 ns with any
change ahead of it. The clock_tree row of the pending list keeps the last
figures.
