Physical plan
=============

The block is a strip between the navigation baseband to the north and the
fabric to the south. Its rings sit in two rows along the long edges, the
channel logic runs in the band between them, and the hub with the staging and
model SRAMs closes the east end.

Outline
-------

Utilization is the placed standard-cell area (scan flops, tree and repair
buffers included, fill and taps excluded) over the core area that the SRAMs
leave free. At 54% the core area is the SRAM area plus the cell area divided
by 0.54. The requirement's estimate (85,000 cells in 1.32 mm2 with 12 rings)
gave 5.30 mm2 and a core of 4.31 x 1.23 mm. The first synthesis set N to 7,
so the outline is derived again from the netlist at N = 7.

=======================================  ==============================
Item                                     Area
=======================================  ==============================
7 rings, 479.78 x 397.5 um               1.335 mm2
staging and model, 683.1 x 416.54 um     0.569 mm2
SRAMs                                    1.904 mm2
standard cells after synthesis           1.020 mm2
standard cells with scan and repair      about 1.13 mm2
core at 54%                              1.904 + 1.13 / 0.54 = 4.22 mm2
=======================================  ==============================

At 3.5:1 the core is 3871.4 x 1090.7 um and the die 3893.4 x 1112.5 um
(4.33 mm2). The two ring rows take 795 um of the core's height and leave a
band of about 296 um for the channel logic and the east-west buses. The
outline was derived again at RTL freeze from the measured cell area, and the
specification gives the frozen die of 3932.29 x 1123.51 um.

Regions
-------

Each region is sized from its own cells to about the same density, because a
single average of 54% would leave the columns crowded and the hub empty.

=========================  ==============================================
Region                     Contents
=========================  ==============================================
north row, west of hub     rings 0 to 3, pins facing south, one per column
south row, west of hub     rings 4 to 6, mirrored so the pins face north
band                       each channel's logic in its ring's column under
                           a placement region; the sample broadcast and the
                           channel bus run east and west along it
west end of the band       sample_in, the clk_smp controller and its reset
                           synchronizer
hub, east end              loop engine, model evaluator, recorder, channel
                           bus, AXI slave, the clk_core controller, the
                           clk_cfg test mux, the clk_core and clk_cfg reset
                           synchronizers, and the two 512-word SRAMs stacked
                           near its north-east corner
=========================  ==============================================

Channel c (c < 4) sits in column c, counted from the west, and channel c
(c >= 4) in column c - 4. Columns 0 to 2 hold two rings and are 839.5 um
wide. Column 3 holds only ring 3 and one channel, and is 509.7 um wide. The
hub is 833.1 um wide, its minimum for the two stacked SRAMs and their port-1
channels.

Region density
--------------

The placement regions steer only the first global placement. Timing-driven
placement runs after they are released and draws channel logic east, so the
columns do not keep the density that they were sized for. In the layout of
commit b6fe1c3 the columns hold 50.5, 41.6, 51.1 and 70.5% and the hub 49.0%,
and column 3 holds part of channels 2 and 6 besides its own channel. Keeping
the regions through timing-driven placement balances the columns, but
clk_core then misses by 0.90 ns at placement on the recorder's channel select
across the hub.

The uneven columns cost no routing and no timing in that layout. The global
route has no overflow, and column 3 has the lowest peak usage and the fewest
GCells at capacity of all regions, because its south half holds no ring. The
router leaves no violation, and the worst setup slack at ss is at least
0.99 ns in every column (runs/columns-v2.rst). A region is therefore held to
an upper bound alone:

* The placed utilization of each column and of the hub is at most 72%.
* The global route of the routing stage ends without overflow, or the stage
  stops.

On this kit a final 68% has routed and 74% has not. The clock tree and the
repair and hold buffers add 2.6 to 4.1 points to a region after placement, and
column 3 ended at 74.6% and routed clean. The bound lies 1.5 points above its
placed 70.5%, so that a small change of placement does not open the check. A
denser region needs congestion and timing evidence of its own before the bound
is raised. No lower bound applies, because a sparse column costs only area that
the frozen outline already holds.

The floorplan stage sizes the regions from the netlist at every build: it
finds the one density at which the two-ring columns, the single column and
the hub, each from its own cell area with scan and repair, fill the frozen
core's width. With release 1.2's netlist (101,815 cells, 1.266 mm2 with scan
and repair) it gives a column pitch of 849.62 um, a single column of
509.68 um and a hub of 841.80 um, and plans the columns at 55.3%, the single
column at 41.2% and the hub at 52.4% (the floorplan log of the build of
9f52009); release 1.1's widths were not read again for comparison. Placed,
the columns hold 48.0, 42.3, 51.0 and 68.9% and the hub 50.7%, under the
bound of 72%, and the global route has no overflow, so no change of the
bound or the regions is called for.

Pins
----

=====  ==========================================================
Edge   Pins
=====  ==========================================================
west   clk_smp (centre), smp_i, smp_q
east   rec_valid, rec_data, rec_ready
south  AXI4-Lite, clk_core, clk_cfg, scan_clk, resets, test_mode,
       scan_en, scan_in, scan_out, all under the hub
north  none
=====  ==========================================================

The pin placer chose the positions on each edge up to release 1.1, and they
depend on the netlist: on release 1.2's netlist it moved 137 of the 183
signal pins along the south edge against release 1.1. So every signal pin is
now drawn at release 1.1's position with release 1.1's shape, from
flow/pin_positions.txt (release 1.1's pin order, which the floorplan stage of
commit 5036913 wrote), and the floorplan stage fails if a pin lands anywhere
else. The floorplan DEF's PINS section is then identical to release 1.1's, and
so is the pin order of the hand-off (integration notes).

The first layout with those pins (commit 21d1aec, reverted in f7fcaf0 and
drawn again later) missed the flow's capture setup at ss by 1.345 ns on
scan_out[4] and broke the sign-off's antenna rule on one clock net (section
Antennas). The scan-output lines now run along the band (section Scan
outputs), and the clock branch matching may size up a drive cell (section
Clock structure).

Signals route on met1 to met4. met5 carries the power straps, which are the
block's supply pins, fed at the west and east edges. Repair buffers every
net longer than 800 um. The limit was set for slew, but the gap it covered
came from case analysis, which gives a net that a mode holds constant no
driver slew in the flow's timer while sign-off times slew on every net; for
setup it still pays, since the worst path at ss (rec_ready into the
recorder's queue) lost 0.57 ns at sign-off without it (runs/slew-gap.rst).
After routing, repair holds every net to 1.25 ns of slew and aims for 0.3 ns
of setup slack. Sign-off read 16% more slew than the flow at the far end of
a net that routing had taken round a detour, and 0.25 ns less slack on a
path from a channel to the hub, 0.15 ns of it in clk_core's trunk
(runs/signoff-e0ee5ec.rst).

Sample window
-------------

The samples are launched on the falling edge of clk_smp at the pin (6.109 ns)
and are valid from 5.5 ns after it until 1.0 ns after the next falling edge,
that is from 11.609 ns to 19.327 ns after a rising edge. The capture register
sees the rising edge at 12.218 ns plus its insertion delay L. With the setup
uncertainty of 0.367 ns and the hold uncertainty of 0.05 ns:

* setup slack = 12.218 + L - 11.609 - 0.367 - input path - setup
  = 0.242 + L - input path - setup,
* hold slack = 19.327 - 12.218 - L - 0.05 + input path - hold
  = 7.059 - L + input path - hold.

At the insertion cap of 4.0 ns the hold margin is 3.06 ns plus the input path,
and setup needs the input path and setup time to stay under 0.242 + L.

Handover interval
-----------------

A switch command must reach clk_smp before sample E + 32. Counted from the
epoch: one clk_smp cycle for the dump register (12.218 ns), three clk_core
cycles of synchronizer (28.30 ns), ten for the lock test (94.33 ns) and three
clk_smp cycles back (36.65 ns), 171.5 ns in all, or 14.0 samples.

Accumulator width
-----------------

A wiped-off sample is at most 8 x 2 + 8 x 1 = 24 in magnitude. At the slowest
accepted code rate of 256 samples per chip, an integration of 1023 chips sums
at most 1023 x 256 x 24 = 6.29 x 10^6 < 2^23, so 24-bit accumulators do not
overflow. The nominal 80 samples per chip uses under a third of that range.

Clock structure
---------------

clk_smp enters at the west end and clk_core in the hub, each through a clock
buffer at its port, which also clocks the controller's own registers. Each
controller drives a trunk along the band's centre line: two inverters at the
controller, one for each half of the band, and an inverter for each half at
the centre of that half's taps. Each channel has a tap, and one more takes the
rest (the west end for clk_smp, the hub for clk_core). A tap is a clock buffer
on the half's wire, except in a group with clock gates: there the gates hang
on the wire directly, in the place of the tap, each moved onto the strip at
the mean x of its bank's registers with the tree of its bank built below it,
and a balance buffer on
the strip drives the group's free registers on each side of it, so that no
free tree spans the band. A group of more sinks than a tap may take, 1,000
in clk_smp and 350 in clk_core, is cut along x into parts of equal count,
each with a tap of its own, so that no local tree grows deeper than the
others. The tree builder
builds each tap's local tree within 0.4 ns of skew, with sink clusters of up to
120 um, which keep a channel's gated bank, spread over about 900 um, to four or
five levels (at 80 um channel 6's clk_smp bank got seven, runs/
clock-tree-1.3.rst). The ring SRAMs' clock pins
hang on their column's clk_core tree. Each controller's clock mux is
sky130_fd_sc_hd__mux2_8, because the mux2_4 that synthesis kept gave the two
root inverters a 0.39 ns edge.

The latest local tree sets the insertion delay once the taps are matched. At
1,000 sinks a clk_core tap's tree had five levels and took 1.2 to 1.7 ns. On
one placement, at the clock-tree stage, the larger mux took 0.16 ns off
clk_smp and 0.25 ns off clk_core, and taps of at most 500 sinks took another
0.15 ns off clk_core. Split the same way, the clk_smp channels came out
0.1 ns later, because each channel tap then carries two clock gates. Routed,
taps of at most 500 sinks gave clk_core 3.851 and 4.008 ns in two runs that
differed only after the tree, and taps of 250 and 350 sinks gave 3.544 and
3.450 ns (runs/clock-closure.rst).

The tree builder can start a local tree with buffers in a row that each drive
one load. Three of them behind channel 2's clock gate took 0.77 ns and set
clk_smp's insertion at 4.444 ns, so every buffer that drives a single clock
cell within 200 um of a local tree's root is taken out once the trees are
built. Inverters stay. A repeater on the 2.8 mm wire to the east half of the
clk_smp trunk made the east taps later, not earlier, so the trunk has none
(runs/clock-root-chains.rst).

The local trees come out with different latencies. Clock delay cells ahead of
each tap that is more than 0.2 ns ahead of the latest tap of its domain make
it wait, and none may pass the latest by more than 0.05 ns, because the latest
tap sets the insertion delay. Inside a group with clock gates, each gate and
balance buffer whose registers are more than 0.1 ns ahead of the group's
latest ones waits for them by delay cells ahead of its input, and these
matches compare the arrival that 95% of each set of registers reach, so that
a delayed branch's late registers do not pass the latest and raise the
insertion delay. The first
cell of each such delay is a strong buffer, which stays even where it passes
the latest sinks, if it passes them by at most 0.1 ns and leaves them closer
than they were. clk_cfg's
tree in the hub is matched to clk_core's insertion there, and scan_clk
reaches the two controllers over routes of matched delay. A strong buffer
drives the loads behind every chain of delay cells, whose own outputs are too
weak for the clock slew limit.

The tree stage judges every match on the placement estimate. On the first
layout of release 1.2 that passed every other check (1da3e19), the routed
extraction read the clock nets of the hub and of the trunk's east half 0.15
to 0.5 ns later than that estimate and those of the west half 0.0 to 0.13 ns
later: the east half's wire, with the hub's tap drives off the strip, routed
at 3,360 um for 2,179 um of bounding box. clk_core's registers then spread
from 3.375 to 4.089 ns. So the branches are matched again on the routed
layout, as the first step of the repair after routing (flow/clock_match.tcl),
with the clock report's own measure: the mean of early and late arrival at
each register and SRAM clock pin, at ss in func, on OpenROAD's extraction of
the routed DEF (flow/extract_spef.tcl), which gives the sign-off's arrivals.
The router's own extraction read some of clk_core's trunks up to 0.17 ns
faster, so release 1.2, matched on it to 3.948 ns, read 4.101 ns at sign-off
(runs/clock-extraction-1.2.rst). A branch is the
root of a local tree: a bank's clock gate, a balance buffer or a tap buffer.
A branch whose latest register passes 3.95 ns loses one of the tree stage's
delay or drive cells between it and the trunk, the smallest that ends the
excess (or else the largest), where every register behind that cell stays
within 0.5 ns of the domain's latest; a branch whose first register is more
than 0.5 ns ahead of the latest gets one delay cell at its input, the
largest of clkdlybuf4s50_2 (0.80 ns), clkdlybuf4s25_2 (0.50), clkdlybuf4s18_2
(0.37), clkdlybuf4s15_2 (0.30), clkbuf_2 (0.19) and clkbuf_4 (0.15) that
neither passes the latest nor overshoots the need by more than 0.1 ns. Only
the new cells move in legalization, the nets whose pins changed are routed
again, and the next round measures again, up to three rounds. On that layout
one round took out three drive cells (one of them channel 4's tap drive) and
added eight delay cells, and clk_core's registers came to 3.542 to 3.937 ns;
clk_smp's, at 3.352 to 3.880 ns, needed nothing. With release 1.1's pin
positions the placement and tree changed. A late branch can then have no
matching cell that it may lose, because every cell ahead of it also feeds
branches that would run ahead of the floor: on one such layout channel 1's
ring-control gate hung behind a clkbuf_8 tap drive that took 0.59 ns from
the trunk's 0.51 ns edge, and its registers ended at 4.016 ns, past the
insertion limit. Such a branch has its nearest drive cell sized up one step
(clkbuf_4 to clkbuf_8, clkbuf_8 to clkbuf_16), which gives every branch
behind that drive a sharper edge, where every register behind it stays at or
past the floor on the present wires. On the layout of release 1.2 the tree
stage left clk_core at 3.043 to 3.947 ns; the first round added delay cells
and overshot to 4.004 ns at the hub, and the second round sized up the hub's
rest_1 tap drive (0.224 ns earlier): 3.402 to 3.947 ns on the router's
extraction. On the layout of release 1.3 the tree stage left clk_core at
3.101 to 4.011 ns on the sign-off's extraction, and two rounds brought it to
3.416 to 3.905 ns; clk_smp, at 3.323 to 3.831 ns, needed nothing.

==========================================  =================  =================
Budget at ss                                clk_smp            clk_core
==========================================  =================  =================
insertion delay, controller included        4.0 ns             4.0 ns
skew within the domain                      0.6 ns             0.6 ns
planned: controller, trunk, gate, tree      1.3+0.7+0.4+1.0    1.3+0.7+0.4+1.0
planned skew: trunk, local tree             0.1 + 0.4          0.1 + 0.4
measured at f92bf87, func: latest, skew     3.837, 0.508 ns    3.900, 0.488 ns
==========================================  =================  =================

The measured row is the clock report on OpenROAD's extraction of the layout
that make builds from commit f92bf87; shift has the same skews.

The plan's alternative, one met3 spine driven by one strong buffer, was
built and routed. At 0.8 um width (the widest that passes between the via
stacks under the met4 straps) the extracted spine carried 0.83 pF over about
2.9 mm, not the 0.31 pF estimated from its area alone, and its 1.2 ns edge
made the taps slow. On one placement, with taps matched in both, the trunk of
inverters gave 0.65 ns less insertion on clk_smp and 0.27 ns less on
clk_core.

Scan enable
-----------

scan_en reaches about 24,400 pins: the scan flops and the clock gates' test
enables along the whole band, and both controllers. In capture its fall starts
the functional pulses, and it must settle at every pin within one scan_clk
period of the trigger edge, which leaves about 16 ns after the port delay.
Slew repair alone built a chain of up to 26 cells that took 15 ns of that at
ss. The placement stage therefore takes out the buffers that placement put on
the net and builds a tree of its own:

* a buf_16 at the port on the south edge, under the hub;
* a trunk of buf_16 repeaters west along the band's centre line, one every
  600 um or less;
* taps of buf_16 for each channel, the hub and the west end, each on the
  repeater nearest it;
* below each tap, buf_8 branches and buf_4 leaves, whose groups are cut by
  location into at most 8 branches or 20 pins and at most 500 um or 200 um
  across.

The tree's cells and nets are kept from later repair, because the func
constraints hold scan_en at 0 and repair would shrink them. The stage fails
unless the estimated delay from the port to the latest pin, setup included,
is at most 6.0 ns at ss.

Because repair cannot reach the tree, its wire is checked on the routed
layout. The hub's seven taps hang on the repeater at the port's column, and
that net, 5.3 mm of star wire (the sum of the distances from the driver to
each load) and 0.94 pF, read 1.51 ns of slew at sign-off against the 1.5 ns
limit. Before the repair after routing, every net of the tree is held to
3 mm of star wire, which keeps a buf_16 near 0.9 ns. The loads nearest the
driver stay on a wider net, and the others are fed in groups of up to three
through buf_16 feed buffers placed at their centres and legalized alone; the
changed nets are routed again, and the step fails if a net still passes the
budget. The same step then extracts the routed DEF with OpenROAD, as the
sign-off does, and sizes each tree driver whose net misses a slew or
capacitance limit there up one step (buf_4 to buf_8, buf_8 to buf_16). On
the first layout of release 1.3 a buf_4 leaf of channel 1 drove 20 pins and
0.44 pF (limit 0.35 pF) with 1.87 ns of slew at sign-off, where the router's
extraction showed no miss. The step fails if a driver still misses after
the second extraction.

Scan outputs
------------

The chains are cut by x, so a chain ends up to 3.4 mm from its scan output at
the south edge, and capture times that path at the functional clock. Slew
repair gave those wires small buffers, which routed about 2.5 ns slower than
placement had estimated. The repair stage feeds each scan output gate from its
chain's last flop again, takes out the old buffers, and lays buf_16 repeaters
every 400 um, kept from later repair: up from the gate, along the band and up
or down to the flop. The line runs along the band at the flop's height where
no SRAM lies across that height between the two, and along the band's middle
otherwise. With release 1.1's pins chain 4 ended at a flop of channel 1 at
y = 903 um, between two ring SRAMs of the north row, and a line at that
height had its repeaters legalized into the gaps between the SRAMs and its
wires routed round them: repair added two buf_2 cells for wire length, and
scan_out[4] missed capture setup at ss by 1.345 ns. Along the middle of the
band with buf_8 it missed by 0.068 ns, and buf_16 on the same wires read
0.63 ns faster. A line that would run upright across an SRAM stops the stage.
Each output port has a buffer of at least buf_4, and every port buffer is kept.

Repair on the global routes
---------------------------

The route stage repairs slew and load on the global routes, then setup and
hold, and, after the antenna diodes, slew and load once more. That last
repair makes a long net's loads smaller to meet its driver's limits. On the
layout of ff2c482 it took inverters that setup repair had sized to inv_8 and
inv_12 on channel 4's ring_ready path to the recorder back to inv_2, and
with nothing to repair setup after it, clk_core missed setup by 1.116 ns once
routed (the path from +1.48 to -1.38 ns on the global routes). Setup and hold
are therefore repaired after every slew repair of the route stage; the same
layout then met setup by 0.339 ns at ss once routed.

Antennas
--------

The SRAM abstracts carry no antenna values, so the flow reads run-time copies
with a gate area of 0.06 um2 on each input pin, and the route stage repairs
the global routes with diodes, repeaters and load gates to 30 % under the
ratios. The flow's own check after routing and the sign-off's antenna check
can disagree on an SRAM clock pin. On the layout of 21d1aec the net from a
clock leaf inverter to channel 1's ring SRAM clk1 pin (met4, at the SRAM's
top edge) ran 160 um up on met4 beside the SRAM and along met3 to the pin.
The flow's check read that pin's met4 side-area ratio as 1011.4 against
2956.4, counting the leaf inverter's output diffusion and a load gate that
the repair had added; the sign-off's check read 4316.8 against 400, with the
pin's gate area alone and no diffusion. OpenROAD's check_antennas on that DEF
gave the sign-off's figures, and with the load gate disconnected it still did.
Why the two differ was not found. The flow cannot see such a net, so the
antenna check of the sign-off is run on each layout that is a candidate for
a release; the layout of release 1.2 passes it (see the release record).

clk_cfg crossings
-----------------

The hold slacks at ff of the hub's crossings bound the phase of clk_cfg that
the SoC may leave at the pins (integration notes, clk_cfg phase): release
1.1 gave 0.158 ns from clk_core to clk_cfg and 0.197 ns back. The hold
repair's own margin of 0.05 ns left the paths into u_core_to_cfg at 0.111 ns,
so in func the repair passes after routing add 0.158 ns to that pair's hold
uncertainty and clear it. The paths from clk_cfg end on the bare first stage
of u_cfg_to_core and meet their bound without help.

Power
-----

met1 rails, met4 stripes and met5 straps run across the full width. The SRAM
supplies (vccd1, vssd1) join VPWR and VGND through met5 over each SRAM. Static
drop must stay within 3% per rail with 2 mA (3.6 mW) per SRAM.

ECO 1
-----

ECO 1 (an AXI read of RING_POP removes nothing) is made on the finished
database of the e0ee5ec layout, and the frozen flow builds that database as
before. The change is on bit 3 of the channel word address that the first
clk_core stage of u_cfg_to_core takes from the AXI slave. Its input becomes
bus_addr[3] | (bus_addr[5] & bus_addr[4] & !(bus_write | bus_addr[2] |
bus_addr[1] | bus_addr[0])), a nor4 and an a31o, so that an AXI read of
word 0x30 reaches the channel as a read of the unused word 0x38. The stage
register lies in the hub, and the two cells go in place of the two fillers
nearest to it in its row. The nets whose pins changed are routed again
incrementally, the gaps left over are filled, and the frozen flow's repair
passes after routing then time every mode at ss and ff on the whole design
with their own margins. Placement, pins, outline and clock tree are kept.
