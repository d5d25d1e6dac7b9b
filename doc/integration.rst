Integration notes
=================

Levice-ROR is delivered as one hard block, ``ror_top``, for the strip between
the navigation baseband to the north and the fabric to the south. It holds
seven tracking channels, the hub and nine SRAMs on sky130 with
sky130_fd_sc_hd cells. Its ports and registers are in the interface
description, its behaviour in the specification, and its outline, regions
and budgets in the physical plan.

Every figure below names the run or layout that gave it. Unless a table says
otherwise, the figures come from the release layout, which make builds from
commit 6dcb89e, and from the whole sign-off run on it, the release run
(runs/signoff-release.rst).

Views
-----

``make handoff`` builds the views from a clean checkout into
``build/ror_top/handoff``. They are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - View
     - File
     - Contents
   * - GDS
     - ror_top.gds
     - the block merged with the kit's cells and SRAMs, pin shapes on the pin
       and the drawing datatypes
   * - LEF
     - ror_top.lef
     - abstract with signal pins, met5 supply pins and obstructions
   * - netlist
     - ror_top.v
     - final Verilog netlist after routing and repair, nine scan chains
       stitched
   * - Liberty
     - ror_top_ss.lib, ror_top_tt.lib, ror_top_ff.lib
     - timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one
       session each, from the func constraints
   * - SPEF
     - ror_top_ss.spef, ror_top_tt.spef, ror_top_ff.spef
     - parasitics with the kit's max, nom and min wire rules, one corner each
   * - SDC
     - sdc/ror_top_MODE_CORNER.sdc for func, shift and capture at ss, tt
       and ff
     - the constraints of each mode, written by the timer after the clock
       tree with the port delays resolved, one corner a session, because
       the register whose clock arrival is nearest the mean, from which the
       port delays count, differs between corners; each file stands alone
       and sources nothing
   * - pin order
     - pin_order.txt
     - edge, position, layer and coordinates of every signal pin

The Liberty views model func mode. Shift and capture are timed at the top
from the netlist, the SPEF and the SDC of the mode. In func mode every data
port is registered at the edge, so no arc of the Liberty views passes through
an SRAM.

Outline and pins
----------------

The die of the release layout is 3932.54 x 1123.36 um. The cell rows start
11.04 um inside the west and east edges and 10.88 um inside the south and
north edges. Signal pins sit on the die edge.

=====  =====  =====================================  =========================================
Edge   Layer  Pins                                   Span
=====  =====  =====================================  =========================================
west   met3   clk_smp, smp_i, smp_q (9)              y = 534.82 to 602.14 um, clk_smp at
                                                     562.02 um
east   met3   rec_valid, rec_ready, rec_data (34)    y = 94.18 to 161.50 um, 2.04 um pitch
south  met2   AXI4-Lite, clk_core, clk_cfg,          x = 3113.97 to 3767.17 um, under the hub
              scan_clk, resets, test_mode, scan_en,
              scan_in, scan_out (140)
north         none
=====  =====  =====================================  =========================================

Clocks
------

clk_smp comes from the ADC with the samples and is asynchronous to the other
clocks. clk_core comes from the SoC PLL. clk_cfg is clk_core divided by two in
the SoC clock controller, and scan_clk comes from the test controller.

The table gives the clock arrival at the register and SRAM clock pins, as
the mean of the early and late arrival, so that the on-chip variation
derates cancel. The clock controllers' own registers run ahead of the tree
and are left out. The figures come from the clock report (``make
clock_report``), which reads the routed database of the release layout with
the flow's own extraction, one mode and corner a session: func at ss, tt and
ff, and shift at ss. In shift, scan_clk reaches the same sinks through each
domain's tree.

========  =====  ======  ======  =============  =========  ===========  =========
Domain    Mode   Sinks   Corner  Earliest (ns)  Mean (ns)  Latest (ns)  Skew (ns)
========  =====  ======  ======  =============  =========  ===========  =========
clk_smp   func   8,693   ss      3.436          3.645      3.834        0.398
clk_smp   func   8,693   tt      1.903          2.013      2.088        0.184
clk_smp   func   8,693   ff      1.261          1.338      1.378        0.117
clk_core  func   15,417  ss      3.052          3.233      3.465        0.413
clk_core  func   15,417  tt      1.711          1.805      1.934        0.223
clk_core  func   15,417  ff      1.141          1.212      1.294        0.152
clk_cfg   func   322     ss      3.534          3.567      3.615        0.080
clk_cfg   func   322     tt      1.920          1.942      1.966        0.046
clk_cfg   func   322     ff      1.278          1.293      1.305        0.027
clk_smp   shift  8,693   ss      6.466          6.675      6.864        0.398
clk_core  shift  15,417  ss      6.210          6.390      6.622        0.413
clk_cfg   shift  322     ss      6.283          6.316      6.363        0.080
========  =====  ======  ======  =============  =========  ===========  =========

The specification limits the insertion delay at ss to 4.0 ns and the skew
within a domain to 0.6 ns. The clock report holds func to both limits and
shift to the skew limit. Every domain meets them. The latest func sink is at
3.834 ns (clk_smp), and the largest skew is 0.413 ns (clk_core).

The record stream, AXI4-Lite and scan port budgets count from the mean
clock arrival at the block's registers, which the sign-off command measures
with its own extraction. The SoC balances the far end of each interface
against these figures of the release run, which lie 0.03 to 0.10 ns above
the func means of the table above.

========  =======  ===========  ===========  ===========
Clock     Mode     ss (ns)      tt (ns)      ff (ns)
========  =======  ===========  ===========  ===========
clk_smp   func     3.719        2.085        1.390
clk_core  func     3.328        1.885        1.269
clk_cfg   func     3.605        1.979        1.320
scan_clk  shift    6.602        3.660        2.415
clk_smp   capture  4.197        2.318        1.537
clk_core  capture  3.807        2.118        1.415
scan_clk  capture  6.336        3.480        2.305
========  =======  ===========  ===========  ===========

clk_cfg phase
~~~~~~~~~~~~~

Paths between clk_cfg and clk_core are timed as synchronous, with each rising
edge of clk_cfg at the pin on a rising edge of clk_core at its pin. Either
phase of the divider can be used, because a clk_core signal that clk_cfg
logic reads is held for two clk_core cycles. A delay of clk_cfg against
clk_core at the pins takes margin from the clk_cfg to clk_core setup paths
and the clk_core to clk_cfg hold paths, and an advance takes it from the
other two. The slacks of these paths bound the phase error that the SoC may
leave at the pins. The release run reports the worst path of each endpoint,
so the table gives the worst slack at the endpoints that the other clock
reaches (205 clk_core and 104 clk_cfg registers in the sign-off's constraint
audit). Where that worst path starts in the endpoint's own domain, the figure
is given as a minimum, because the crossing paths there have at least that
slack.

======  ====================================  ====================================
Corner  clk_cfg to clk_core setup / hold      clk_core to clk_cfg setup / hold
======  ====================================  ====================================
ss      at least 0.855 / at least 0.825 ns    2.665 / 0.715 ns
tt      at least 4.982 / at least 0.386 ns    5.695 / 0.334 ns
ff      at least 6.656 / at least 0.212 ns    6.962 / 0.166 ns
======  ====================================  ====================================

The rising edge of clk_cfg must therefore reach its pin no more than
0.166 ns after and no more than 0.212 ns before the rising edge of clk_core
at its pin, at every corner. Both bounds are set by hold at ff, and the
second rests on a minimum, so it may be conservative.

Port timing
-----------

The budgets are those of the requirements. The slacks are the worst that
the release run reports at endpoints whose worst path starts or ends at the
interface's ports.

==============  ==================================  ========================  ========================
Interface       Budget                              Setup slack ss / tt / ff  Hold slack ss / tt / ff
==============  ==================================  ========================  ========================
smp_i, smp_q    launched on the falling edge of     0.955 / 0.842 / 0.683     5.071 / 5.854 / 6.246
                clk_smp, valid 5.5 ns after it and
                held 1.0 ns, at the pin
rec_ready       4.7 ns input delay                  0.660 / 2.451 / 3.189     0.864 / 0.420 / 0.243
rec_valid,      3.4 ns output delay                 3.363 / 4.510 / 4.949     0.965 / 0.471 / 0.295
rec_data
axi_* inputs    8.5 ns input delay                  5.925 / 7.849 / 8.576     0.740 / 0.328 / 0.169
axi_* outputs   8.5 ns output delay                 8.011 / 8.916 / 9.242     1.069 / 0.517 / 0.312
scan_in, shift  16.0 ns input delay                 17.932 / 20.215 / 21.201  0.632 / 0.315 / 0.179
scan_out,       16.0 ns output delay                17.766 / 20.118 / 21.117  1.852 / 0.887 / 0.551
shift
scan_en,        16.0 ns input delay                 6.921 / 14.504 / 17.919   1.703 / 0.906 / 0.595
capture
==============  ==================================  ========================  ========================

The input and output delays count from the mean clock arrival of the port's
clock. In shift every data port is timed on scan_clk. In func and capture the
scan ports are timed on the clock of their chain's domain, with 4.9 ns for
the clk_smp chains and 3.8 ns for the clk_core chains. Chain 8 takes 7.6 ns
on clk_cfg in func and 16.0 ns on scan_clk in capture. The inputs are driven by
sky130_fd_sc_hd__buf_4, and every output drives 20 fF. The reset ports have
no budget and are bounded by the period of each clock that they reach.

Resets
------

rst_smp_n, rst_core_n and rst_cfg_n are active low and may be asserted at any
time. A pulse must last at least 60 ns, as the specification's clocks and
resets section states, and all three functional clocks must run for the whole
pulse. Each domain samples the reset ports of the domains it talks to on its
own clock, to clear its end of every crossing, and the flops read across
clk_cfg and clk_core are cleared synchronously. A domain whose clock is
stopped therefore misses the reset. At power-up all three resets must be held until the three clocks
run. The block releases each reset through its own synchronizer, so the SoC
needs no synchronization and no timing relation between a reset and any
clock.

Each domain can be reset alone while the others run. The interface
description (section Resets) gives the full outcome. At the ports:

==========  ================================================================
Reset       Ports while it is asserted
==========  ================================================================
rst_smp_n   smp_i and smp_q are ignored, the channels stop dumping, and the
            stream and AXI4-Lite continue
rst_core_n  rec_valid is low, AXI accesses to channel space end with SLVERR,
            and the global registers and the model SRAM stay accessible
rst_cfg_n   the AXI4-Lite ready and valid outputs are low, and the stream
            continues
==========  ================================================================

An access presented in the first cycle after the release is served. In shift
and capture the test controller holds all three resets inactive.

Test
----

==========  =========  =======  ============================================
Mode        test_mode  scan_en  Clocks of the trees
==========  =========  =======  ============================================
func        0          0        clk_smp, clk_core, clk_cfg
shift       1          1        scan_clk in every domain
capture     1          0        two clk_smp and two clk_core pulses from the
                                controllers, one scan_clk edge for clk_cfg
==========  =========  =======  ============================================

test_mode is static within a mode. In capture scan_en is the capture trigger
and the test controller drives this sequence:

#. drop scan_en with scan_clk low,
#. hold scan_clk low for at least 100 ns while each controller gives its two
   functional pulses,
#. give the single clk_cfg capture edge on scan_clk,
#. raise scan_en with scan_clk low.

scan_en reaches about 24,400 pins through a buffer tree of its own, which is
built for at most 6.0 ns from the port to the latest pin at ss, setup
included (physical plan, section Scan enable). In the release run the paths
from scan_en in capture have a worst slack of 6.921 ns at ss.

Each chain is confined to one domain, so no lockup latch is needed. The
lengths are those of the placed netlist of the release layout. The longest
chain takes 3,844 scan_clk cycles, 153.8 us at 25 MHz. Each scan_out is gated
by test_mode, reads 0 in func mode and is fed from the last flop of its chain
over buf_8 repeaters (physical plan, section Scan outputs). Clock-controller
and reset-synchronizer flops are on no chain.

=====  ========================  ========  =====
Chain  Ports                     Domain    Flops
=====  ========================  ========  =====
0      scan_in[0], scan_out[0]   clk_smp   2,167
1      scan_in[1], scan_out[1]   clk_smp   2,167
2      scan_in[2], scan_out[2]   clk_smp   2,167
3      scan_in[3], scan_out[3]   clk_smp   2,168
4      scan_in[4], scan_out[4]   clk_core  3,843
5      scan_in[5], scan_out[5]   clk_core  3,844
6      scan_in[6], scan_out[6]   clk_core  3,843
7      scan_in[7], scan_out[7]   clk_core  3,844
8      scan_in[8], scan_out[8]   clk_cfg     316
=====  ========================  ========  =====

Timing exceptions
-----------------

The release run counted 24 exceptions and 90,386 excepted against 184,914
timed endpoints over the three modes. The excepted figure adds up the
endpoints of each exception, so an endpoint under both a maximum-delay bound
and a hold cut counts twice, and the capture endpoints of scan_en count once
more under the scan_clk to clk_core bound. Without repeats, 29,818 endpoints
are under an exception (2,722 in func, 13 in shift and 27,083 in capture).
The counts below are those of the sign-off's constraint audit at ss.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 32 24

   * - Mode
     - Exception
     - Endpoints
     - Where
     - Reason
   * - func, capture
     - maximum delay 9.433 ns and no hold, clk_smp to clk_core
     - 2,443 each
     - each channel's clk_core dump registers (u_chan_core.u_dump, 346 a
       channel) and the first stage of its dump request, switch acknowledge
       and write acknowledge synchronizers
     - handshake crossing: the data is held until acknowledged and taken on
       the synchronized request
   * - func, capture
     - maximum delay 12.218 ns and no hold, clk_core to clk_smp
     - 266 each
     - each channel's clk_smp write registers (u_xfer_write id and value, 35
       a channel) and the first stage of its dump acknowledge, switch request
       and write request synchronizers
     - as above
   * - func, capture
     - maximum delay of the destination period from the reset ports to
       clk_smp, clk_core and the clock of the clk_cfg registers, and no hold
     - 3, 5 and 5; 13 with no hold
     - the two flops of each reset synchronizer (u_rst_smp, u_rst_core,
       u_rst_cfg) and the first stage of the seven reset-state synchronizers
     - asynchronous ports that reach only synchronizers
   * - shift
     - maximum delay 40 ns from the reset ports to scan_clk, and no hold
     - 13 each
     - as above
     - as above
   * - capture
     - maximum delay 40 ns from scan_en to clk_smp and clk_core, and no hold
     - 24,052 each
     - the scan enable of every scan flop of clk_smp (8,669) and clk_core
       (15,374), the seven clk_smp clock gates, and the capture trigger
       synchronizer of each controller
     - scan_en changes with scan_clk low and must settle before the next
       scan_clk edge, and its fall starts the pulses through each
       controller's synchronizer
   * - capture
     - maximum delay 9.433 ns and no hold, scan_clk to clk_core
     - 15,580 each
     - 205 clk_core registers that read clk_cfg registers (the AXI request
       port and command registers of u_chan_bus, the gain terms of
       u_loop_engine, the half flags and SRAM port of u_model_eval), and the
       15,375 scan_en endpoints of clk_core, where the scan_en bound is the
       more specific one
     - the clk_cfg registers run on scan_clk, whose capture edge comes at
       least 100 ns from the clk_core pulses
   * - capture
     - maximum delay 9.433 ns and no hold, clk_core to scan_clk
     - 104 each
     - u_axi_regs registers that read clk_core (read data and responses,
       ready flags, the channel-bus request and write data, half_valid)
     - as above

In func mode only the handshake crossings between clk_smp and clk_core and
the reset ports are excepted. Nearly all of the count (84,916 of 90,386) is
in capture.

Power
-----

The supply pins are the ends of the met5 straps at the west and east edges,
where the SoC must feed them. The IR analysis feeds the block there alone, so
a feed along the north or south edge is not assumed.

=====  =====  ========================================================================
Net    Layer  Pins
=====  =====  ========================================================================
VPWR   met5   20 straps at y = 67.38 + 54.4 k um (k = 0 to 19), 3.2 um wide, a 10 um
              pin at each end, 40 pins
VGND   met5   20 straps at y = 40.18 + 54.4 k um (k = 0 to 19), 3.2 um wide, a 10 um
              pin at each end, 40 pins
=====  =====  ========================================================================

The SRAM supplies (vccd1, vssd1) join VPWR and VGND inside the block. The
workload of the release run draws 243.7 mW at tt, 135 mA a rail at 1.8 V.

The static IR drop limit is 3% a rail, and the drops of the block and of the
SoC grid add. The block's own drop, in the table below, leaves the rest to
the SoC level, from the supply to the block's pins, at the block's current.

=====  =============  ==================================  ==================
Rail   Limit          Block, release run (ideal pins)     Left to the SoC
=====  =============  ==================================  ==================
VPWR   3% (54.0 mV)   1.28% (23.0 mV)                     1.72% (31.0 mV)
VGND   3% (54.0 mV)   1.27% (22.9 mV)                     1.73% (31.1 mV)
=====  =============  ==================================  ==================

The worst point of both rails is at ring 6 (x = 2155.79 um, y = 236.75 um),
near the middle of the strip and so far from both feeding edges.

Routing and keep-outs
---------------------

The block routes its signals and clocks on met1 to met4, and only its power
straps on met5. The abstract obstructs every layer from li1 to met5 over the
block, so the SoC routes nothing across it and reaches the pins from outside
the outline. The SoC's met5 straps meet the block's at the west and east
edges, on the same tracks. No pin lies within 20 um of a corner.

Estimates
---------

The SRAMs have a typical view only (TT, 1.8 V, 25 C), which is read at every
corner. Their arcs carry a 10% derate, twice the on-chip variation of the
cells, in place of slow and fast views. These figures rest on it and are
estimates:

=======================================================  =====================  ===============
Figure                                                   Value                  Run
=======================================================  =====================  ===============
setup from SRAM read data (ring dout0 to pop_data), ss   1.643 ns               release run
setup into SRAM pins (ring addr0), ss                    1.861 ns               release run
hold into SRAM pins (ring din0), ff                      0.139 ns               release run
SRAM minimum period slack (model SRAM clk1)              7.477 ns at every      release run
                                                         corner
clock arrival at the SRAM clock pins, ss and ff          in the clock tables    clock report,
                                                                                6dcb89e
power, SRAMs and total                                   71.2 and 243.7 mW      release run
IR drop VPWR / VGND                                      1.28% / 1.27%          release run
=======================================================  =====================  ===============

The SRAM power comes only from their Liberty and the limits file, so the
power and the IR drop hold only as far as those do.
