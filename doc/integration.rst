Integration notes
=================

Levice-ROR is delivered as one hard block, ``ror_top``, for the strip between
the navigation baseband to the north and the fabric to the south. It holds
seven tracking channels, the hub and nine SRAMs on sky130 with
sky130_fd_sc_hd cells. Its ports and registers are in the interface
description, its behaviour in the specification, and its outline, regions
and budgets in the physical plan.

Every figure below names the run or layout that gave it. Unless a table says
otherwise, the figures come from the routed layout that make builds from
commit b6fe1c3 and from the whole sign-off run on it, signoff-full4
(runs/signoff-full4.rst). Each table is refreshed from the release layout.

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
     - sdc/ror_top_func.sdc, sdc/ror_top_shift.sdc, sdc/ror_top_capture.sdc
     - the constraints of each mode, written by the timer after the clock
       tree with the port delays resolved; each file stands alone and
       sources nothing
   * - pin order
     - pin_order.txt
     - edge, position, layer and coordinates of every signal pin

The Liberty views model func mode. Shift and capture are timed at the top
from the netlist, the SPEF and the SDC of the mode. In func mode every data
port is registered at the edge, so no arc of the Liberty views passes through
an SRAM.

Outline and pins
----------------

The die of the layout of b6fe1c3 is 3932.54 x 1123.36 um, with the core
10.88 um inside each edge. Signal pins sit on the die edge.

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
clock_report``), which reads the routed database of b6fe1c3 with the flow's
own extraction in func mode, one corner a session.

========  ======  ======  =============  =========  ===========  =========
Clock     Sinks   Corner  Earliest (ns)  Mean (ns)  Latest (ns)  Skew (ns)
========  ======  ======  =============  =========  ===========  =========
clk_smp   8,693   ss      3.467          3.691      3.937        0.469
clk_smp   8,693   tt      1.914          2.019      2.117        0.204
clk_smp   8,693   ff      1.272          1.342      1.401        0.128
clk_core  15,417  ss      3.460          3.802      4.004        0.545
clk_core  15,417  tt      1.932          2.109      2.225        0.293
clk_core  15,417  ff      1.303          1.416      1.497        0.194
clk_cfg   322     ss      4.125          4.161      4.200        0.075
clk_cfg   322     tt      2.257          2.282      2.300        0.043
clk_cfg   322     ff      1.504          1.522      1.534        0.029
========  ======  ======  =============  =========  ===========  =========

The specification limits the insertion delay at ss to 4.0 ns and the skew
within a domain to 0.6 ns. The latest clk_core sink at 4.004 ns is over that
limit and is listed as open in signoff/pending.

The record stream, AXI4-Lite and scan port budgets count from the mean
clock arrival at the block's registers, which the sign-off command measures
with its own extraction. The SoC balances the far end of each interface
against these figures of signoff-full4, which lie 0.04 to 0.11 ns above the
means of the table above.

========  =======  ===========  ===========  ===========
Clock     Mode     ss (ns)      tt (ns)      ff (ns)
========  =======  ===========  ===========  ===========
clk_smp   func     3.801        2.121        1.417
clk_core  func     3.905        2.196        1.476
clk_cfg   func     4.221        2.335        1.559
scan_clk  shift    7.016        3.879        2.559
clk_smp   capture  4.272        2.350        1.560
clk_core  capture  4.372        2.423        1.618
scan_clk  capture  6.959        3.837        2.544
========  =======  ===========  ===========  ===========

clk_cfg phase
~~~~~~~~~~~~~

Paths between clk_cfg and clk_core are timed as synchronous, with each rising
edge of clk_cfg at the pin on a rising edge of clk_core at its pin. Either
phase of the divider can be used, because a clk_core signal that clk_cfg
logic reads is held for two clk_core cycles. A delay of clk_cfg against
clk_core at the pins takes margin from the clk_cfg to clk_core setup paths
and the clk_core to clk_cfg hold paths, and an advance takes it from the
other two. The worst slacks of these paths (same script and layout) bound the
phase error that the SoC may leave at the pins:

======  =================================  =================================
Corner  clk_cfg to clk_core setup / hold   clk_core to clk_cfg setup / hold
======  =================================  =================================
ss      2.088 / 1.004 ns                   2.314 / 0.822 ns
tt      5.522 / 0.424 ns                   5.528 / 0.374 ns
ff      6.951 / 0.225 ns                   6.934 / 0.185 ns
======  =================================  =================================

The rising edge of clk_cfg must therefore reach its pin no more than
0.185 ns after and no more than 0.225 ns before the rising edge of clk_core
at its pin, at every corner. Both bounds are set by hold at ff.

Port timing
-----------

The budgets are those of the requirements. The slacks are the worst that
signoff-full4 reports at endpoints whose worst path starts or ends at the
interface's ports.

==============  ==================================  ========================  ========================
Interface       Budget                              Setup slack ss / tt / ff  Hold slack ss / tt / ff
==============  ==================================  ========================  ========================
smp_i, smp_q    launched on the falling edge of     1.756 / 1.219 / 0.918     4.470 / 5.600 / 6.089
                clk_smp, valid 5.5 ns after it and
                held 1.0 ns, at the pin
rec_ready       4.7 ns input delay                  1.080 / 2.647 / 3.304     0.811 / 0.400 / 0.235
rec_valid,      3.4 ns output delay                 3.052 / 4.267 / 4.785     1.123 / 0.549 / 0.340
rec_data
axi_* inputs    8.5 ns input delay                  6.478 / 8.112 / 8.749     0.701 / 0.356 / 0.190
axi_* outputs   8.5 ns output delay                 7.829 / 8.791 / 9.136     0.983 / 0.463 / 0.280
scan_in, shift  16.0 ns input delay                 16.905 / 19.638 / 20.839  0.681 / 0.281 / 0.156
scan_out,       16.0 ns output delay                17.081 / 19.805 / 20.956  2.057 / 1.008 / 0.624
shift
scan_en,        16.0 ns input delay                 1.374 / 11.705 / 15.970   0.727 / 0.368 / 0.221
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

Each chain is confined to one domain, so no lockup latch is needed. The
lengths are those of the placed netlist of b6fe1c3. The longest chain takes
3,844 scan_clk cycles, 153.8 us at 25 MHz. Each scan_out is gated by
test_mode and reads 0 in func mode. Clock-controller and reset-synchronizer
flops are on no chain.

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

signoff-full4 counted 24 exceptions and 90,386 excepted against 184,914 timed
endpoints over the three modes. The excepted figure adds up the endpoints of
each exception, so an endpoint under both a maximum-delay bound and a hold
cut counts twice, and the capture endpoints of scan_en count once more under
the scan_clk to clk_core bound. Without repeats, 29,818 endpoints are under
an exception (2,722 in func, 13 in shift and 27,083 in capture). The counts
below are those of the sign-off's constraint audit at ss.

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
workload of signoff-full4 draws 239.0 mW at tt, 133 mA a rail at 1.8 V.

The static IR drop limit is 3% a rail, and the drops of the block and of the
SoC grid add. The block takes 1.25% and leaves the rest to the SoC level,
from the supply to the block's pins, at the block's current.

=====  =============  ==================================  ==================
Rail   Limit          Block, signoff-full4 (ideal pins)   Left to the SoC
=====  =============  ==================================  ==================
VPWR   3% (54.0 mV)   1.25% (22.6 mV)                     1.75% (31.4 mV)
VGND   3% (54.0 mV)   1.25% (22.5 mV)                     1.75% (31.5 mV)
=====  =============  ==================================  ==================

The worst point of both rails is at ring 6 (x = 2155.79 um, y = 236.75 um),
near the middle of the strip and so far from both feeding edges.

Routing and keep-outs
---------------------

The block routes its signals on met1 to met4, its clocks on met3 and met4,
and only its power straps on met5. The abstract obstructs every layer from
li1 to met5 over the block, so the SoC routes nothing across it and reaches
the pins from outside the outline. The SoC's met5 straps meet the block's at
the west and east edges, on the same tracks. No pin lies within 20 um of a
corner.

Estimates
---------

The SRAMs have a typical view only (TT, 1.8 V, 25 C), which is read at every
corner. Their arcs carry a 10% derate, twice the on-chip variation of the
cells, in place of slow and fast views. These figures rest on it and are
estimates:

=======================================================  =====================  ===============
Figure                                                   Value                  Run
=======================================================  =====================  ===============
setup from SRAM read data (ring dout0 to pop_data), ss   1.386 ns               signoff-full4
setup into SRAM pins (ring addr0), ss                    1.503 ns               signoff-full4
hold into SRAM pins (staging din0), ff                   0.138 ns               signoff-full4
SRAM minimum period slack (model SRAM clk1)              7.477 ns at every      signoff-full4
                                                         corner
clock arrival at the SRAM clock pins, ss and ff          in the clock tables    clock report,
                                                                                b6fe1c3
power, SRAMs and total                                   71.2 and 239.0 mW      signoff-full4
IR drop VPWR / VGND                                      1.25% / 1.25%          signoff-full4
=======================================================  =====================  ===============

The SRAM power comes only from their Liberty and the limits file, so the
power and the IR drop hold only as far as those do.
