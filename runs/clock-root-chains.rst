clock-root-chains: clk_smp insertion and skew
=============================================

The layout of 42ab664 missed the specification's clock limits on clk_smp at
ss: 4.444 ns of insertion against 4.0 and 0.626 ns of skew against 0.6, in
func and shift (signoff-42ab664). That layout was rebuilt from a clean
clone of c8c3615 with `make gds`, and its DEF and clock report were the same
as in that run. The figures below come from the clock report (`make
clock_report`) and from one-off timing sessions on its routed database,
with the flow's extraction at ss.

The wire from the root
----------------------

The pending row had named the east half of the trunk as the cause: its root
inverter beside the controller drives 2,845 um of wire with no repeater, and
the east taps arrived 0.59 ns after the west ones. Repeaters were tried on
that wire in the routed database, timed with placement wires, at the input
of the east taps:

=====================================  ===============
Repeaters on the east root wire        East taps (ns)
=====================================  ===============
none                                   1.926
clkbuf_16 at the middle                2.127
clkbuf_8 at the middle                 2.380
two clkbuf_16                          2.363
two clkinv_16                          2.030
four clkinv_16                         2.193
=====================================  ===============

Every repeater made the taps later, because the clkinv_16 drives the
0.60 pF of the wire in 0.41 ns and a repeater adds more than it saves. The
trunk was left as it is.

A chain at the root of a local tree
-----------------------------------

Each channel of clk_smp has a clock gate with 651 registers behind it and a
balance buffer with about 590. Behind the gate of channel 2 the tree took
1.906 ns, against 0.79 to 1.28 ns for the other thirteen trees, and it set
the insertion delay. The tree builder had started it with three buffers in a
row, each driving one load, within 90 um of the gate:

::

   g_chan[2].u_chan.u_chan_smp.u_gate.u_icg/GCLK (sdlclkp_4)   0.398
   clkbuf_0__000581_/X (clkbuf_1)                               0.295
   clkbuf_1_0_0__000581_/X (buf_8)                              0.247
   clkbuf_2_0_0__000581_/X (buf_6)                              0.231
   clkbuf_3_0_0__000581_/Y (clkinv_16, fanout 3)                0.318

Two other trees began with one such buffer (a buf_12 behind another
channel's gate, and a clkbuf_16 after clk_cfg's test mux), and 28 began with
an inverter that drives one load.
The clock-tree stage (f167d99) now takes out every buffer that drives a
single clock cell within 200 um of a local tree's root, before the taps are
matched. It took out these three and one buf_12 at the root of another gated
tree. With that alone, insertion fell to 3.871 ns, but skew stayed at
0.628 ns.

Drive buffers in the matches
----------------------------

The matches that delay the early taps, and the free registers of a channel
against its gated ones, begin with a drive buffer and took it out whenever it
passed the late sinks at all. In the clock-tree log of that layout, three
gate matches took out drives that passed by 0.028 to 0.044 ns and left
0.156 to 0.171 ns, and channel 3's tap match took out one that passed by
0.055 ns and left 0.288 ns. The stage now keeps such a drive when it leaves
the sinks closer than it found them and passes by at most 0.1 ns.

Result
------

=====================================  ===============  ===============  ===============
Clock report at ss                     42ab664          chains out       b384d0a
=====================================  ===============  ===============  ===============
clk_smp insertion / skew (ns)          4.444 / 0.626    3.871 / 0.628    3.685 / 0.363
clk_core insertion / skew (ns)         3.635 / 0.513    3.621 / 0.513    3.604 / 0.474
clk_smp skew in shift (ns)             0.626            0.628            0.363
channel 2 gated tree of clk_smp (ns)   1.906            not read         1.148
=====================================  ===============  ===============  ===============

The flow's own slack after routing on the layout of b384d0a is +0.799,
+0.142 and +3.630 ns of setup at ss (clk_smp, clk_core, clk_cfg), against
+0.497, +0.268 and +3.565 ns before, and +0.094, +0.089 and +0.147 ns of
hold at ff. The middle column is a trial layout that was not kept.

Not checked
-----------

The repeater trial timed placement wires on a routed database, not a routed
trunk. The tree builder's reason for the chain was not found.
