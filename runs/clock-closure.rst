clock-closure: scan enable tree, scan outputs, port buffers and clk_core insertion
==================================================================================

The layout of b6fe1c3 (signoff-full4) left three items open: no buffer
between axi_wready and its register, clk_core insertion at ss of 4.004 ns
against 4.0, and the capture bound on scan_en, which a change to the output
buffers had broken (outputs-f591fa7). These trials ran on the placement of
the frozen netlist in build folders of their own, each through every stage
to the clock report, and the last layout of the series also through
`signoff run --only slack,electrical`.

Scan enable
-----------

The scan_en net had a chain of up to 26 cells from slew repair, 14.7 ns from
the port to the latest scan flop at ss. The placement stage now takes out
the 1,504 buffers that placement left on the net and builds a tree of 1,612
cells to a 6.0 ns target (physical plan, scan enable). At placement its
estimate was 4.4 ns with setup; a first version, whose cells repair was free
to resize, came out with its taps shrunk to clkbuf_1, so every cell and net
of the tree is now kept from repair.

=====================================================  ===============  ===============
Capture bound on scan_en, worst endpoint, ss           b6fe1c3          new tree
=====================================================  ===============  ===============
sign-off slack (40 ns bound from the trigger edge)     +1.374 ns        +6.493 ns
port to latest pin, routed, sign-off                   14.6 ns          about 9.8 ns
=====================================================  ===============  ===============

Routed, each trunk repeater drives 0.3 to 0.6 pF and takes 0.75 to 1.4 ns, so
the trunk, not the local trees, sets the delay. The bound holds with 6.5 ns
to spare, and a shorter repeater pitch was not tried.

Scan outputs and port buffers
-----------------------------

With a buffer of at least buf_4 before every output and every port buffer
kept from later repair, the capture pass after routing could no longer mend
scan_out[4]: its chain ends in channel 1, 2.8 mm from the port, on a wire
that slew repair had buffered with inv_2, buf_2 and buf_1 cells. Placement
estimated that path at +0.38 ns and the routed design read -2.27 ns. A repair
in capture mode before routing changed nothing (+0.38 to +0.40 ns) and was
not kept. The repair stage now feeds each scan output gate from its chain's
last flop again and lays buf_8 repeaters every 400 um.

=====================================================  ===============  ===============
Item                                                   before           after
=====================================================  ===============  ===============
scan_out[4] in capture at ss, routed, flow extraction  -2.267 ns        met
capture setup WNS at ss, sign-off                      +1.033 ns        +0.549 ns
port_buffers (sign-off electrical)                     axi_wready       pass
=====================================================  ===============  ===============

The last column comes from the slack and electrical run of sign-off on the
layout with clk_core taps of 500 sinks, whose worst capture path is now
scan_out[4] at +0.549 ns. That run failed only on the stale pending row of
port_buffers, which was then removed.

clk_core insertion
------------------

At the clock-tree stage, on one placement, with placement wires:

==================================================  ===============  ===============
Clock stage                                         clk_smp (ns)     clk_core (ns)
==================================================  ===============  ===============
flow of b6fe1c3                                     3.892 / 0.324    3.874 / 0.332
controller muxes mux2_8                             3.736 / 0.390    3.623 / 0.283
taps of at most 500 sinks in both domains           4.067 / 0.376    3.682 / 0.302
both                                                3.837 / 0.366    3.472 / 0.280
mux2_8, taps of 500 in clk_core alone               3.816 / 0.503    3.472 / 0.284
==================================================  ===============  ===============

Routed, from the clock report at ss (insertion / skew; four threads for the
router where noted, eight otherwise):

==================================================  ===============  ===============
Layout                                              clk_smp (ns)     clk_core (ns)
==================================================  ===============  ===============
b6fe1c3                                             3.937 / 0.469    4.004 / 0.545
mux2_8, clk_core taps of 500                        3.877 / 0.435    3.851 / 0.372
the same clock stage, scan output repeaters added   3.877 / 0.424    4.008 / 0.502
clk_core taps of 250 (four threads)                 3.841 / 0.420    3.544 / 0.501
clk_core taps of 350 (four threads)                 3.804 / 0.361    3.450 / 0.425
taps of 500, 0.6 um trunk wires (four threads)      4.065 / 0.436    4.156 / 0.568
==================================================  ===============  ===============

The second and third rows share one clock-tree database, so the 0.16 ns
between them came from the stages after the tree: the latest tap's local
tree (channel 5) moved as repair and routing changed around it. Routed
insertion is 0.4 to 0.5 ns above the clock-tree stage's estimate. Wider trunk
wires made both domains later. Taps of at most 350 sinks were kept: their
trees have one level fewer, and clk_core ends 0.45 to 0.55 ns inside its
limit, against run-to-run moves of about 0.16 ns.

Not checked
-----------

No whole sign-off ran on these trial layouts. The trials with four threads
do not repeat the eight-thread build that make runs; the release run records
the figures of that build.
