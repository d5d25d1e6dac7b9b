handoff-views: stand-alone constraints and checked timing views
================================================================

`make handoff` built the hand-off views of the layout of commit b6fe1c3
(build of HEAD) from its routed database, in a build folder of its own that
links the finished layout, its floorplan and the SRAM run-time views. Every
session ran on 2 threads. The whole target took 5 min 37 s on an idle
machine and 7 min 15 s on a shared one.

Until this run the hand-off copied constraints/clocks_*.sdc, which source
the sign-off command's SDC procedures (at_mean_arrival) for the port delays.
Chip integration has no such file, so those constraints could not be read
there. The router's timer now writes each mode's constraints from the routed
database with the slow and fast parasitics loaded, and every port delay that
followed the tree comes out as a `-reference_pin` on the register nearest the
mean clock arrival. The writer named the slow library in each
`set_driving_cell`, which the script removes, so that every corner takes its
own buf_4. No delivered file sources anything or names an installation path.

.. list-table::
   :header-rows: 1

   * - View
     - Written by
   * - ror_top.gds
     - the GDS merge, copied from the finished layout
   * - ror_top.lef
     - the abstract, at tt: signal pins, met5 supply pins at the west and
       east edges, obstructions on li1 to met5
   * - ror_top.v
     - the final netlist, scan chains stitched
   * - ror_top_CORNER.spef
     - one extraction session per corner (ss, tt, ff)
   * - sdc/ror_top_MODE.sdc
     - one session per mode (func, shift, capture), port delays resolved on
       the routed layout
   * - ror_top_CORNER.lib
     - one session per corner, from the delivered func constraints without
       any set_driving_cell
   * - pin_order.txt
     - the floorplan's pin order

Readback
--------

Each delivered constraint file is read in a fresh session with only the
delivered netlist, the delivered SPEF and the kit's own Liberty of the cells
and SRAMs. Its worst setup and hold slack are held against the block's own,
timed as the flow does it: the routed database, constraints/clocks_MODE.sdc
and the same SPEF, one corner a session. `make handoff-readback` fails when
any figure differs by more than 0.01 ns. Slack in ns:

=======  ======  ========  =========  =====  ========  =========  =====
Mode     Corner  Setup,    Setup,     Diff.  Hold,     Hold,      Diff.
                 block     delivered         block     delivered
=======  ======  ========  =========  =====  ========  =========  =====
func     ss      +0.9922   +0.9922    0      +0.2169   +0.2169    0
func     ff      +0.9197   +0.9197    0      +0.0900   +0.0900    0
shift    ss      +15.5457  +15.5457   0      +0.2169   +0.2169    0
shift    ff      +17.5193  +17.5193   0      +0.0314   +0.0314    0
capture  ss      +0.9922   +0.9922    0      +0.2169   +0.2169    0
capture  ff      +1.0582   +1.0582    0      +0.0900   +0.0900    0
=======  ======  ========  =========  =====  ========  =========  =====

The check was seen to fail on two bad inputs. A copy of the func file with
the rec_ready input delay raised from 4.7 to 5.2 ns read back +0.5593 ns of
setup at ss against the block's +0.9922 ns::

   readback: func     ss     0.9922   0.5593  -0.4329    0.2169   0.2169  -0.0000
   Error: handoff_readback.tcl, 46 readback: func at ss differs from the block's own timing by 0.4329 ns, more than 0.01 ns
   make: *** [tools/route.mk:143: handoff-readback] Error 1

The other five readbacks of that run passed. A copy that sources the
sign-off command's SDC file stopped before timing, with "sources a file or
names an installation path".

These figures rest on the flow's extraction. Sign-off extracts its own
parasitics and read +1.080 ns of func setup at ss on the same layout
(signoff-full4), so the readback holds the views to the flow's timing and
not to sign-off's.

Liberty views
-------------

Each corner's view was written in a session of its own from the delivered
func constraints with every `set_driving_cell` removed, because the cell's
delay would otherwise be counted into every arc and the top adds its real
driver again. The view is then read in a top that holds the block as one
instance, and its port timing is compared with the flat design (delivered
netlist and SPEF). Both sides take the func clocks, case analysis, loads,
driving cells and global derates, every data port at zero delay from the
clock at its pin and no clock uncertainty. The flat side also keeps the
mode's exceptions. Setup and hold are the latest and earliest change of an
input from the clock edge at the pin, out_max and out_min the longest and
shortest clock-to-output, each the worst over the interface's ports, in ns.
Differences are the view's figure less the flat design's:

===========  =======  ========  =======  ========  =======  ========  =======
Interface    Figure   ss flat   ss diff  tt flat   tt diff  ff flat   ff diff
===========  =======  ========  =======  ========  =======  ========  =======
smp_i/q      setup    -1.5327   -0.0008  -0.9806   -0.0004  -0.6777   -0.0002
smp_i/q      hold     +2.6017   +0.0009  +1.4606   +0.0004  +0.9694   +0.0002
rec_ready    setup    -0.6004   +0.0006  -0.4080   +0.0002  -0.3383   +0.0003
rec_ready    hold     +2.7324   -0.0001  +1.5457   -0.0001  +1.0566   -0.0002
rec out      out_max  +6.6348   +0.0051  +3.6504   +0.0029  +2.4190   +0.0003
rec out      out_min  +4.7863   -0.0027  +2.6042   -0.0008  +1.7368   -0.0011
axi inputs   setup    -0.6374   +0.0001  -0.5224   0        -0.4652   +0.0001
axi inputs   hold     +3.1827   +0.0001  +1.7535   +0.0001  +1.1889   +0.0001
axi outputs  out_max  +6.3792   +0.0043  +3.4293   +0.0058  +2.2779   +0.0018
axi outputs  out_min  +4.9984   -0.0027  +2.6854   -0.0015  +1.7777   -0.0011
scan_in 0-3  setup    +1.3489   +0.0062  +0.5831   +0.0015  +0.2239   -0.0005
scan_in 0-3  hold     +2.4663   +0.0007  +1.3975   +0.0003  +0.9430   +0.0002
scan_in 4-7  setup    +0.1334   +0.0052  -0.0746   +0.0026  -0.1873   +0.0008
scan_in 4-7  hold     +2.5780   +0.0008  +1.5211   +0.0004  +1.0332   +0.0002
scan_in 8    setup    -1.9019   -0.0006  -1.1735   -0.0002  -0.8160   -0.0001
scan_in 8    hold     +2.8088   +0.0007  +1.5879   +0.0002  +1.0639   +0.0001
rst_smp_n    setup    +4.3239   -3.3879  +2.3114   -1.8692  +1.4934   -1.2478
rst_core_n   setup    +2.4646   -3.5139  +1.3258   -1.9391  +0.8689   -1.3029
rst_cfg_n    setup    +0.0176   -2.4508  +0.0241   -1.3932  +0.0233   -0.9805
===========  =======  ========  =======  ========  =======  ========  =======

Every data interface agrees within 6.2 ps. The view's setup and hold arcs
carry the block's derates already, while its delay arcs take the top's: a
first comparison without derates on the view read the clock-to-output at ss
0.30 to 0.31 ns short (out_max) and 0.25 to 0.26 ns long (out_min). The
resets differ because their bound is an exception that the view leaves out
(below). Each reset was compared against its own domain's clock only,
although the view also gives rst_core_n and rst_smp_n arcs to the other two
domains and rst_cfg_n one to clk_core.

The view holds the shortest clock-to-output in a second timing group marked
with an sdf_cond, as its header says. The router's timer reads it so (the
out_min rows above). Other readers were not tried.

Exceptions
----------

The views are written for the functional mode. Of its exceptions:

.. list-table::
   :header-rows: 1

   * - Exception (func)
     - In the Liberty view
   * - set_case_analysis 0 on test_mode, scan_en and scan_clk
     - applied: these ports and scan_out[8:0], which test_mode gates, have
       no arc
   * - set_max_delay -ignore_clock_latency from each reset to clk_smp,
       clk_core and clk_cfg
     - left out: plain setup arcs against the clock at the pin, which credit
       the insertion delay, so 2.45 to 3.51 ns looser at ss than the
       block's bound
   * - set_false_path -hold from the resets
     - kept: the resets have no hold arc
   * - set_max_delay -ignore_clock_latency and set_false_path -hold between
       clk_smp and clk_core
     - left out: they bound register paths inside the block, which no arc
       crosses
   * - set_multicycle_path
     - none in any mode

axi_araddr[1:0] and axi_awaddr[1:0] have no arc either, since the netlist
leaves them unconnected. Shift and capture are not in the views at all. Shift
loses scan_clk as the clock of every register, its case analysis (test_mode
and scan_en at 1, clk_smp and clk_core at 0), the 16 ns port delays on
scan_clk and the 40 ns reset bound. Capture loses the scan_clk stop at the two
scan gates (set_sense), the 40 ns bound on scan_en to clk_smp and clk_core
without hold, the 9.433 ns bounds between scan_clk and clk_core without hold,
and the resets' bound to scan_clk. A top times those two modes on the
delivered netlist, SPEF and mode constraints.

Not run
-------

The readback covered ss and ff, the port comparison all three corners. The
GDS and the finished database were taken as built (make -o), so neither the
GDS merge nor any earlier stage ran again, and no clean checkout was built
through to the views. Sign-off did not run on the views, and no top read
them.

On the release layout
---------------------

`make handoff` ran in the clean clone of 6dcb89e after its release run
(runs/signoff-release.rst), with the GDS and the finished database of that
build. The capture readback at ss then failed by 0.105 ns (0.2654 ns in the
block, 0.3703 ns in the delivered file): written with ss and ff loaded, the
capture file's reference register for the clk_core port delays was the one
nearest the mean at ff, not at ss. Each mode's constraints are now written
once for each corner, with that corner alone loaded
(sdc/ror_top_MODE_CORNER.sdc), and the readback and the Liberty views take
the file of their corner. The make target then passed in 3.0 minutes, with
the scripts of the following commit copied into that clone:

========  ======  ===================  ===================  ==========
Mode      Corner  Setup block / view   Hold block / view    Difference
========  ======  ===================  ===================  ==========
func      ss      0.6436 / 0.6436      0.4011 / 0.4011      0
func      ff      0.6965 / 0.6965      0.1019 / 0.1019      0
shift     ss      15.3944 / 15.3944    0.3483 / 0.3483      0
shift     ff      17.4815 / 17.4815    0.0330 / 0.0330      0
capture   ss      0.2654 / 0.2654      0.4011 / 0.4011      0
capture   ff      0.8365 / 0.8365      0.0780 / 0.0780      0
========  ======  ===================  ===================  ==========

The Liberty views against the flat design on the release layout differ by at
most 6 ps on the sample, stream and AXI ports at every corner, and by up to
25 ps (setup of the clk_smp scan inputs at ss) and 12 ps (clk_core scan
inputs) on the scan ports; the reset ports differ as above, since the views
leave out their bound. The block's figures here are the flow's extraction,
and sign-off's own run read +0.388 ns for capture setup at ss.

A clean clone of 2de3025 then ran `make handoff` from an empty build folder
in 14.3 minutes: every stage from synthesis to the GDS, the views and both
checks. Its finished DEF is byte for byte that of the release run of
6dcb89e, and the six readbacks gave the table above again.

On the layout of 42ab664
------------------------

`make handoff THREADS=4` ran in the clone of 42ab664 after its whole sign-off run,
with the GDS and the finished database of that build, and passed in 3 min
10 s with every session on 4 threads. The clone had by then taken a6c4e75,
which changes only the sign-off configuration, so the flow was that of
42ab664. No stage of the layout ran again. It wrote every view of the list
at the top: the GDS, the abstract, the netlist, the pin order, SPEF and a
Liberty view at ss, tt and ff, and the nine constraint files of three modes
at three corners. The abstract is 3932.54 x 1123.36 um with 185 pins and
obstructions on li1 to met5.

The six readbacks equal the block's own figures:

========  ======  ===================  ===================  ==========
Mode      Corner  Setup block / view   Hold block / view    Difference
========  ======  ===================  ===================  ==========
func      ss      0.2683 / 0.2683      0.3846 / 0.3846      0
func      ff      0.6486 / 0.6486      0.0923 / 0.0923      0
shift     ss      14.3389 / 14.3389    0.3846 / 0.3846      0
shift     ff      17.2037 / 17.2037    0.0892 / 0.0892      0
capture   ss      0.2291 / 0.2291      0.3846 / 0.3846      0
capture   ff      0.7910 / 0.7910      0.0923 / 0.0923      0
========  ======  ===================  ===================  ==========

The Liberty views against the flat design differ by at most 7.2 ps on the
sample, stream and AXI ports at every corner (the stream's longest
clock-to-output at ss), and by at most 6.2 ps on the scan ports (setup of
the clk_core scan inputs at ss). The reset ports differ by 1.10 to 3.94 ns,
since the views leave out their bound. The block's figures here are the
flow's extraction. Sign-off's own run of this layout read +0.055 ns for
capture setup at ss, on the ring read path, against 0.2291 ns here.

As on the release layout, the GDS merge did not run again, sign-off did not
run on the views, and no top read them.

On the layout of e0ee5ec
------------------------

`make handoff PNR_THREADS=4` ran in the build folder of a checkout of
e0ee5ec, on the finished layout that the flow of that commit had built, and
passed in 3 min 13 s with every session on 4 threads. No stage of the layout
ran again. It wrote every view of the list at the top: the GDS, the
abstract, the netlist, the pin order, SPEF and a Liberty view at ss, tt and
ff, and the nine constraint files of three modes at three corners. The
abstract is 3932.54 x 1123.36 um with 185 pins and obstructions on li1 to
met5.

The finished DEF of that build is byte for byte the one that the clean clone
of e0ee5ec built for its whole sign-off run (runs/signoff-e0ee5ec.rst). Both
have the sha256
19f43b6cb6ebbc4924721c3605fefbcfb7fb19ae854c44840d43d779256b2156, so the
views are those of the layout that the sign-off run judged.

The six readbacks equal the block's own figures:

========  ======  ===================  ===================  ==========
Mode      Corner  Setup block / view   Hold block / view    Difference
========  ======  ===================  ===================  ==========
func      ss      0.3378 / 0.3378      0.3727 / 0.3727      0
func      ff      0.7052 / 0.7052      0.0894 / 0.0894      0
shift     ss      14.5945 / 14.5945    0.3546 / 0.3546      0
shift     ff      17.2803 / 17.2803    0.0524 / 0.0524      0
capture   ss      0.2907 / 0.2907      0.3727 / 0.3727      0
capture   ff      0.8567 / 0.8567      0.0894 / 0.0894      0
========  ======  ===================  ===================  ==========

The Liberty views against the flat design differ by at most 6.9 ps on the
sample, stream and AXI ports at every corner (setup of the AXI inputs at
ff), and by at most 5.5 ps on the scan ports (setup of the clk_core scan
inputs at ss). The reset ports differ by 1.10 to 3.40 ns, since the views
leave out their bound. The block's figures here are the flow's extraction.
Sign-off's own run of this layout read +0.278 ns for capture setup at ss, on
the ring read path, against 0.2907 ns here.

The readback covered ss and ff, the port comparison all three corners. As on
the earlier layouts, the GDS merge did not run again, sign-off did not run on
the views, and no top read them.

On the ECO 1 layout
-------------------

`make handoff PNR_THREADS=4` ran in the working tree with the scripts of
685990c, where the target builds the views of the ECO 1 layout in
build/ror_top_eco1. Before the views, make ran the repair stage after
routing of the e0ee5ec layout and then that of the ECO 1 layout again, on 8
threads. Each gave its database of before byte for byte (the sha256 that
the finish stage of each layout had recorded for its input), so neither
finish stage nor the GDS merge ran again. The target then wrote the SPEF,
abstract, constraint files and Liberty views with every session on 4
threads, and 3 min 40 s after the end of the repair stage it stopped at the
copy of the GDS, the netlist and the pin order into the views folder::

   cp build/ror_top_eco1/finish/ror_top.gds build/ror_top_eco1/finish/ror_top.v build/ror_top_eco1/floorplan/pin_order.txt build/ror_top_eco1/handoff/
   cp: cannot stat 'build/ror_top_eco1/floorplan/pin_order.txt': No such file or directory
   make[1]: *** [tools/route.mk:144: views] Error 1
   make: *** [tools/eco.mk:39: handoff] Error 2

The ECO's build folder starts at the edit of the finished database and has
no floorplan stage, so it holds no pin order. ECO 1 keeps the pins, and
since 74a05cc the target copies the pin order of the e0ee5ec floorplan into
the ECO's floorplan folder before it builds the views. The rest was then
run by hand, without building the views again: the two copies of the fixed
target (the pin order into build/ror_top_eco1/floorplan, then the GDS, the
netlist and the pin order into the views folder), then `make
handoff-readback` and `make handoff-ports` with
LAYOUT_DIR=build/ror_top_eco1, on 4 threads. Both targets passed, in 35 s
together.

The six readbacks equal the block's own figures. Against the e0ee5ec views
(above), shift setup gained 0.6 ps at ss and 0.4 ps at ff, and func and
capture hold at ss lost 0.1 ps. The other figures are the same:

========  ======  ===================  ===================  ==========  ==================
Mode      Corner  Setup block / view   Hold block / view    Difference  e0ee5ec setup /
                                                                        hold
========  ======  ===================  ===================  ==========  ==================
func      ss      0.3378 / 0.3378      0.3726 / 0.3726      0           0.3378 / 0.3727
func      ff      0.7052 / 0.7052      0.0894 / 0.0894      0           0.7052 / 0.0894
shift     ss      14.5951 / 14.5951    0.3546 / 0.3546      0           14.5945 / 0.3546
shift     ff      17.2807 / 17.2807    0.0524 / 0.0524      0           17.2803 / 0.0524
capture   ss      0.2907 / 0.2907      0.3726 / 0.3726      0           0.2907 / 0.3727
capture   ff      0.8567 / 0.8567      0.0894 / 0.0894      0           0.8567 / 0.0894
========  ======  ===================  ===================  ==========  ==================

The Liberty views against the flat design, with figures and differences as
in section Liberty views, in ns:

===========  =======  ========  =======  ========  =======  ========  =======
Interface    Figure   ss flat   ss diff  tt flat   tt diff  ff flat   ff diff
===========  =======  ========  =======  ========  =======  ========  =======
samples      setup    -0.8290   -0.0005  -0.6487   -0.0002  -0.4632   -0.0001
samples      hold     +2.1143   +0.0003  +1.2366   +0.0003  +0.8215   +0.0001
rec_ready    setup    +0.6531   -0.0004  +0.2377   -0.0001  +0.0850   -0.0001
rec_ready    hold     +1.9608   +0.0005  +1.1506   +0.0002  +0.7923   +0.0001
rec_out      out_max  +5.9935   +0.0064  +3.2019   +0.0008  +2.0899   +0.0008
rec_out      out_min  +4.1556   -0.0006  +2.2887   -0.0012  +1.5282   -0.0002
axi_in       setup    -0.0959   +0.0018  -0.2018   +0.0058  -0.2098   +0.0069
axi_in       hold     +2.6574   +0.0002  +1.5226   +0.0002  +1.0569   +0.0001
axi_out      out_max  +5.8364   +0.0038  +3.1152   +0.0033  +2.0617   +0.0006
axi_out      out_min  +4.8080   -0.0017  +2.5799   -0.0007  +1.7098   -0.0001
scan_smp     setup    +1.3306   +0.0026  +0.6086   +0.0013  +0.2548   +0.0009
scan_smp     hold     +1.7576   +0.0008  +1.0695   +0.0004  +0.7436   +0.0002
scan_core    setup    +0.4879   +0.0055  +0.1325   +0.0027  -0.0350   +0.0009
scan_core    hold     +2.3056   +0.0003  +1.3496   +0.0001  +0.9252   +0.0000
scan_cfg     setup    -2.0195   -0.0003  -1.1692   -0.0001  -0.8173   -0.0000
scan_cfg     hold     +2.7228   +0.0004  +1.5092   +0.0002  +1.0112   +0.0001
rst_smp_n    setup    +2.9008   -3.4003  +1.5825   -1.9103  +1.0320   -1.2805
rst_core_n   setup    +1.7045   -3.0034  +0.9338   -1.6753  +0.6161   -1.1252
rst_cfg_n    setup    +0.1885   -2.8457  +0.1119   -1.6263  +0.0774   -1.1049
===========  =======  ========  =======  ========  =======  ========  =======

The sample, stream and AXI ports agree within 6.9 ps (setup of the AXI
inputs at ff) and the scan ports within 5.5 ps (setup of the clk_core scan
inputs at ss), as on the e0ee5ec views. The reset ports differ by 1.10 to
3.40 ns, since the views leave out their bound. No figure of the flat design
or of the views moved by more than 0.2 ps from those of the e0ee5ec views
(hold of the AXI inputs at ss).

Against the e0ee5ec views, the pin order is the same file and the abstract
has the same size and the same 185 pins, byte for byte. Its obstructions
differ by 11 shapes taken out and 21 put in, all where the seven cells were
added. The Liberty views have the same pins, pin capacitances and arcs, an
area of 3,237,584.956 um2 against 3,237,551.174 um2 (the seven added cells),
and no other value moves by more than 0.8 ps (the clk_cfg minimum period at
ff). Five of the nine constraint files are byte for byte those of the
e0ee5ec views. In the other four (func at tt and ff, capture at ss and ff),
the minimum and maximum delays of the 42 clk_core ports (rec_ready,
rec_valid, rec_data and scan chains 4 to 7) count from another reference
register, with the same values. The netlist has the same ports, flops and
scan connections, plus the two cells of the change and the five hold
buffers.

The GDS and the netlist in the views folder are those of the finished ECO 1
layout (the same sha256). Its finished DEF has the sha256
ce2fc0ab2d4504393a0fa8f6887e901f576dd48aad32a693164c0f9a44dde8fe. The views:

===========================  ================================================================
View                         sha256
===========================  ================================================================
ror_top.gds                  ad93829d82f108728fdfb0a24d6c69a3a5a580195704c72696b3aeabf0043818
ror_top.lef                  4743d4c1938454d4074dc22e486d933c01de709be842f1d4e002afefdbed525f
ror_top.v                    bac4ace7ea7707c689a42afcea6e493a6d84a1a12c6fdb5cd2f634acdcdd508a
pin_order.txt                c69aed94911aa675a06edb1ec950b32b16feb47111ee428b495e8a2dadcaca7d
ror_top_ss.spef              033cae7ce2f7a122158052c94736f3f34b283149e16db41f74e273bf8cc8a737
ror_top_tt.spef              78a3f696e5f308593781d2293d62934faa76a5616767819d5f0f1207c2f3177e
ror_top_ff.spef              324106e286962ca2d7e5caeac1246542c77adddec7c1867d59aea0a731d6cce3
ror_top_ss.lib               1d5158d081af219a06fcd8da299ef50b8aa346d637ea781a1a69284644ab8630
ror_top_tt.lib               e79db4cc583c5383dd3dd0f485cd99e3a3ce68f78617226d409f28f30dc1a6be
ror_top_ff.lib               ffaadb7ecb113fa4be36d9bae0c72a94fe4023d61d36cb6298e658904cc9a3ab
sdc/ror_top_func_ss.sdc      e10e2deadb5ffaecd85cc38a5cc3180d48521ec461e0171129026448561d9a9a
sdc/ror_top_func_tt.sdc      82f40ebc8cd7ea03a171cf03d4cf692f81b1b1c5753f87a1c61dabc1fbb611a8
sdc/ror_top_func_ff.sdc      566dac16b24d579f40e50941412639df790644e4e85315a99d93bdf48c7b1a06
sdc/ror_top_shift_ss.sdc     06076e582ee5a37aa321d615490e40867ae5550807fc5a98c9acf89f55778ac2
sdc/ror_top_shift_tt.sdc     ee2a4576b3e74b01470e73f6bb0cb37409cd5eca5bdbf3e49143c94e2d610fed
sdc/ror_top_shift_ff.sdc     a9ca4575fc1866481601a84a76fb757024712cdf0506df3c0d2ee81e7bacb4b8
sdc/ror_top_capture_ss.sdc   5cf4ea1b45aa45cf8b7b576c2ecbd03bb7b4d803b88f3333c38f57b613856bfa
sdc/ror_top_capture_tt.sdc   ab056d8e38a984467c2ad1e15cfb6ff42ae06d1be1e3b9ea1c81af6a108a603b
sdc/ror_top_capture_ff.sdc   7bd428b4c6a6a1b80b8ea705960c1db742c0f482b071702246848cbd239d2f85
===========================  ================================================================

After the records of the sign-off (73bc0aa), `make handoff PNR_THREADS=4`
ran again in the same working tree and went through in one piece in 4 min
35 s, the layouts being up to date. Every view came out with the sha256
above, and the readback table was the same.

The readback covered ss and ff, the port comparison all three corners. The
figures rest on the flow's extraction. No clean checkout was built through
to these views. Sign-off did not run on the views, and no top read them.
