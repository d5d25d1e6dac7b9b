Integration notes
=================

Levice-ROR is delivered as one hard block, ``ror_top``, for the strip between
the navigation baseband to the north and the fabric to the south. It holds
seven tracking channels, the hub and nine SRAMs on sky130 with
sky130_fd_sc_hd cells. Its ports and registers are in the interface
description, its behaviour in the specification, and its outline, regions
and budgets in the physical plan.

Release 1.3 is the release to integrate: the layout that make builds from
commit 382efb0, with release 1.2's pins, pin order, outline, power grid and
port budgets, and the function that the restart mends give at the ports
(section Release 1.3). Its whole sign-off (runs/signoff-1.3.rst) ended as
below, and the project's own checks after it all passed::

   SIGNOFF PASS ror_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.2 is the layout that make builds from commit 9f52009, with release
1.1's function, pins and pin order, and 75 clock gates on the register banks
that load on an enable (runs/signoff-1.2-pins.rst).

Release 1.1 is the layout of ECO 1, which the ECO stage makes on the
finished database of the layout that make builds from commit e0ee5ec, the
e0ee5ec layout (physical plan, section ECO 1). Release 1.0 remains commit
6dcb89e (runs/signoff-release.rst). The sections after Release 1.2 give
release 1.1's figures, and each names the run or layout that gave it: its
views, pins and clock report are those of the ECO 1 layout, and its figures
per port and per path come from the whole sign-off run on the e0ee5ec layout
(runs/signoff-e0ee5ec.rst), whose worst slack in every mode and corner,
exception counts, power and IR drop equal release 1.1's but for func setup
at tt (+0.913 against +0.914 ns).

Release 1.3
-----------

What stays as in release 1.2: the ports, every pin's position, shape and
layer, and so the pin order, the outline, the power grid and its met5
straps, the SDC's port budgets and exceptions, and the 75 clock gates.

What changes at the ports (specification, sections Start, Handover and Loop
engine; interface description, section AXI4-Lite):

* A restart of a running channel keeps a switch command that waits for its
  load, and the start sample then counts as the epoch: the open-loop carrier
  is loaded at S + 32 with the new run's closed-loop phase, and the switch
  entry stands ahead of the new run's first record. A start also keeps a
  handover flag that a load has already set, for the new run's first dump.
  Release 1.2 dropped both, so a channel restarted around a loss of lock
  recorded open-loop data with no switch entry.
* An integration that ended before S, or before a stop, is dumped, also at
  S = E and S = E + 1 and for a stop that reaches the channel in the cycle
  of the epoch. Release 1.2 lost that dump, and with it one loop update.
* When the dump that declares a loss of lock is also the first after a
  start, the loop integrator is cleared rather than loaded from
  CARRIER_RATE, so the open-loop carrier rate is the model rate plus the
  PLL filter. Release 1.2 kept CARRIER_RATE in the integrator.
* The AXI slave passes the turn between reads and writes only when it
  issues an access, so a channel-space write waits for at most one
  channel-space read, and the other way round. Release 1.2 could hold a
  write off for as long as back-to-back channel reads lasted.

Software that never restarts a running channel and never queues channel
accesses of both kinds sees no difference. The proof of the last netlist
against release 1.1 no longer applies. The proof against the block's own
RTL stands (the sign-off's equiv check).

What changes for the SoC:

* The clock trees are matched and reported on OpenROAD's extraction of the
  routed layout, which gives the sign-off's arrivals. Release 1.2, measured
  so, reads clk_core 4.101 ns latest and 0.670 ns of skew at ss, over the
  specification's limits (runs/clock-extraction-1.2.rst). Release 1.3, on
  the SPEF of its sign-off run: clk_smp latest 3.837 ns, skew 0.508 ns;
  clk_core latest 3.899 ns, skew 0.489 ns; clk_cfg latest 3.785 ns, skew
  0.211 ns.
* The mean clock arrival at the port registers, by the sign-off's clocks
  check. clk_core is now 0.08 ns earlier than in release 1.2 and clk_cfg
  0.38 ns earlier, so the SoC balances the far end of each interface against
  the new figures, which the delivered SDC carries itself:

  ========  =======  ====================  ====================  ====================
  Clock     Mode     ss (ns), 1.2 / 1.3    tt (ns), 1.2 / 1.3    ff (ns), 1.2 / 1.3
  ========  =======  ====================  ====================  ====================
  clk_smp   func     3.615 / 3.580         2.031 / 2.008         1.356 / 1.328
  clk_core  func     3.685 / 3.603         2.059 / 2.009         1.370 / 1.338
  clk_cfg   func     3.998 / 3.622         2.198 / 1.991         1.464 / 1.332
  scan_clk  shift    6.847 / 6.751         3.783 / 3.732         2.489 / 2.456
  clk_smp   capture  4.102 / 4.083         2.268 / 2.254         1.505 / 1.483
  clk_core  capture  4.161 / 4.068         2.291 / 2.235         1.516 / 1.481
  scan_clk  capture  6.677 / 6.456         3.668 / 3.564         2.436 / 2.367
  ========  =======  ====================  ====================  ====================

* clk_cfg phase: the hold slack at ff of the paths launched by the other
  clock, on OpenROAD's extraction of the finished layout, is 0.237 ns from
  clk_core to clk_cfg and 0.205 ns from clk_cfg to clk_core, against release
  1.1's 0.158 and 0.197 ns, so the phase window of section clk_cfg phase
  holds for release 1.3 as well.
* Power on the workload at tt: 147.8 mW (release 1.2: 152.0 mW). IR drop
  0.772% / 0.772% (13.9 mV) (VPWR / VGND).
* New views: every file of ``make handoff`` is written from the release 1.3
  layout. The delivered constraints read back with the block's own slack in
  every mode at ss and ff. The Liberty views agree with the flat design
  within 5.7 ps on the samples, the record stream and the AXI ports, and
  within 13.3 ps on the scan ports (scan_smp hold at ss, where the view is
  the more pessimistic); release 1.2's 36.7 ps gap in the AXI input setup
  time at ss does not appear.

Release 1.2
-----------

What stays as in release 1.1: the function at every port (the last netlist
is proved equal to release 1.1's synthesized netlist with test_mode and
scan_en at 0), the ports, every pin's position, shape and layer, and so the
pin order, the outline (4,417,658 um2, 3932.54 x 1123.36 um), the power grid
and its met5 straps, and the SDC's port budgets and exceptions. The pins are
drawn from release 1.1's pin order (physical plan, Pins).

What changes for the SoC:

* Power on the workload at tt: 152.0 mW, against 246.6 mW. IR drop 0.802% /
  0.799% (VPWR / VGND), against 1.29% / 1.28%.
* New views: every file of ``make handoff`` is written from the release 1.2
  layout (GDS, LEF, netlist, SPEF and Liberty at ss, tt and ff, the SDC of
  func, shift and capture, the pin order). The delivered constraints read
  back with the block's own slack in every mode at ss and ff. The Liberty
  timing of the ports follows the new clock trees, and agrees with the flat
  design within 7 ps, except the setup time of the AXI inputs, which the
  ss view gives 36.7 ps larger than the flat design (19.0 ps at tt, 3.6 ps
  at ff). A top-level run with the Liberty view is therefore that much
  pessimistic on those inputs.
* The mean clock arrival at the port registers, by the sign-off's clocks
  check of the 9f52009 run. clk_smp is within 0.011 ns of release 1.1 at ss
  in func; clk_core, clk_cfg and scan_clk are later by 0.09 to 0.30 ns, so
  the SoC balances the far end of each interface against the new figures:

  ========  =======  ====================  ====================  ====================
  Clock     Mode     ss (ns), 1.1 / 1.2    tt (ns), 1.1 / 1.2    ff (ns), 1.1 / 1.2
  ========  =======  ====================  ====================  ====================
  clk_smp   func     3.604 / 3.615         2.029 / 2.031         1.353 / 1.356
  clk_core  func     3.390 / 3.685         1.927 / 2.059         1.293 / 1.370
  clk_cfg   func     3.805 / 3.998         2.100 / 2.198         1.402 / 1.464
  scan_clk  shift    6.756 / 6.847         3.760 / 3.783         2.468 / 2.489
  clk_smp   capture  4.117 / 4.102         2.279 / 2.268         1.510 / 1.505
  clk_core  capture  3.858 / 4.161         2.154 / 2.291         1.436 / 1.516
  scan_clk  capture  6.642 / 6.677         3.660 / 3.668         2.418 / 2.436
  ========  =======  ====================  ====================  ====================

  The delivered SDC gives each port delay that follows the tree as a
  ``-reference_pin`` on the register nearest the mean, so it carries the new
  arrivals itself.
* Clock trees at ss, by the flow's clock report: clk_smp latest 3.727 ns,
  skew 0.388 ns; clk_core latest 3.948 ns, skew 0.545 ns; clk_cfg latest
  4.031 ns, skew 0.106 ns.
* clk_cfg phase: the hold slack at ff of the paths launched by the other
  clock, from the flow's extraction of the finished database, is 0.211 ns
  from clk_core to clk_cfg (u_core_to_cfg) and 0.223 ns from clk_cfg to
  clk_core (the first stage of u_cfg_to_core), against release 1.1's 0.158
  and 0.197 ns, so the phase window that the next section derives for
  release 1.1 holds for release 1.2 as well.

Release 1.1
-----------

An AXI read of RING_POP (word 0x30 of a channel) returns 0 and removes
nothing in every ring mode, as a read of an unused word does, and gets the
same response. Ring words leave only through the recorder, and RING_STATUS
still gives the words that wait. Releases before 1.1 removed the oldest
waiting word on such a read. The interface description gives the outcome in
sections Channel registers and Requests that meet.

Nothing changed at the ports. ECO 1 adds seven cells to the e0ee5ec layout
and moves none. Two of them are the change, a nor4 and an a31o beside the
clk_core stage register of bit 3 of the channel word address in the hub. The
other five are hold buffers (clkbuf_1) that the repair passes after routing
added in shift mode, on D inputs of u_xfer_write value registers of channels
0 and 4. Of the existing nets, 45 were routed again, none of them a clock
net. Outline, pins, pin order, clock tree and scan chains are those of the
e0ee5ec layout. The views of release 1.1 differ from those of the e0ee5ec
layout (``make frozen-handoff``) as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Against the e0ee5ec views
   * - pin order
     - the same file
   * - LEF
     - the same size and the same 185 pins, byte for byte; obstruction
       shapes differ only where the seven cells were added
   * - netlist
     - the same ports, flops and scan connections, and the seven cells
   * - Liberty
     - the same pins, pin capacitances and arcs; area 3,237,584.956 um2
       against 3,237,551.174 um2 (the seven cells, 33.782 um2), and no
       timing value moves by more than 0.8 ps (the clk_cfg minimum period
       at ff)
   * - SDC
     - the same constraints and delays; in four of the nine files (func at
       tt and ff, capture at ss and ff) the clk_core port delays count from
       another register, the one that is now nearest the mean clock arrival
   * - GDS, SPEF
     - the seven cells and the nets routed again

The port timing of the Liberty views of release 1.1, and that of the flat
design that they are compared with, are those of the e0ee5ec views within
0.2 ps at ss, tt and ff (hold of the AXI inputs at ss). The delivered
constraint files of ss and ff read back the block's own slack in every mode
(runs/handoff-views.rst, section On the ECO 1 layout).

Views
-----

``make handoff`` builds the views of release 1.1 into
``build/ror_top_eco1/handoff`` from the finished database of the ECO 1 layout
in ``build/ror_top_eco1``. It builds the e0ee5ec layout, the ECO stage on it
and the GDS first where they are not up to date. ``make frozen-handoff``
builds those of the e0ee5ec layout into ``build/ror_top/handoff``. Both read
the delivered constraints back against the block's own timing. The views
are not kept in the repository.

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
     - edge, position, layer and coordinates of every signal pin, from the
       floorplan of the e0ee5ec layout, which ECO 1 keeps

The Liberty views model func mode. Shift and capture are timed at the top
from the netlist, the SPEF and the SDC of the mode. In func mode every data
port is registered at the edge, so no arc of the Liberty views passes through
an SRAM.

Outline and pins
----------------

The die is 3932.54 x 1123.36 um in both layouts. The cell rows start
11.04 um inside the west and east edges and 10.88 um inside the south and
north edges. Signal pins sit on the die edge.

=====  =====  =====================================  =========================================
Edge   Layer  Pins                                   Span
=====  =====  =====================================  =========================================
west   met3   clk_smp, smp_i, smp_q (9)              y = 547.06 to 612.34 um, clk_smp at
                                                     562.02 um
east   met3   rec_valid, rec_ready, rec_data (34)    y = 94.18 to 161.50 um, 2.04 um pitch
south  met2   AXI4-Lite, clk_core, clk_cfg,          x = 3102.47 to 3900.57 um, under the hub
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
and are left out. The figures come from the clock report of the ECO 1
layout (``make eco-clock-report``), which reads its routed database with the
flow's own extraction, one mode and corner a session: func at ss, tt and ff,
and shift at ss. In shift, scan_clk reaches the same sinks through each
domain's tree. The report of the e0ee5ec layout (``make clock_report``)
differs from it by at most 1 ps.

========  =====  ======  ======  =============  =========  ===========  =========
Domain    Mode   Sinks   Corner  Earliest (ns)  Mean (ns)  Latest (ns)  Skew (ns)
========  =====  ======  ======  =============  =========  ===========  =========
clk_smp   func   8,693   ss      3.322          3.525      3.681        0.359
clk_smp   func   8,693   tt      1.825          1.959      2.045        0.221
clk_smp   func   8,693   ff      1.199          1.307      1.370        0.170
clk_core  func   15,658  ss      3.130          3.295      3.605        0.474
clk_core  func   15,658  tt      1.734          1.849      2.012        0.277
clk_core  func   15,658  ff      1.159          1.240      1.347        0.188
clk_cfg   func   423     ss      3.698          3.758      3.923        0.225
clk_cfg   func   423     tt      2.016          2.058      2.163        0.147
clk_cfg   func   423     ff      1.344          1.373      1.442        0.098
clk_smp   shift  8,693   ss      6.566          6.769      6.925        0.359
clk_core  shift  15,658  ss      6.384          6.549      6.858        0.474
clk_cfg   shift  423     ss      6.543          6.603      6.768        0.225
========  =====  ======  ======  =============  =========  ===========  =========

The specification limits the insertion delay at ss to 4.0 ns and the skew
within a domain to 0.6 ns. The clock report holds func to both limits and
shift to the skew limit. clk_smp and clk_core meet them. The latest func
sink of clk_smp is at 3.681 ns with a skew of 0.359 ns, and that of clk_core
at 3.605 ns with a skew of 0.474 ns, the same skews in shift.

The record stream, AXI4-Lite and scan port budgets count from the mean
clock arrival at the block's registers, which the sign-off command measures
with its own extraction. The SoC balances the far end of each interface
against these figures of the e0ee5ec run, which lie 0.03 to 0.09 ns above
the func means of the table above.

========  =======  ===========  ===========  ===========
Clock     Mode     ss (ns)      tt (ns)      ff (ns)
========  =======  ===========  ===========  ===========
clk_smp   func     3.604        2.029        1.353
clk_core  func     3.390        1.927        1.293
clk_cfg   func     3.805        2.100        1.402
scan_clk  shift    6.756        3.760        2.468
clk_smp   capture  4.117        2.279        1.510
clk_core  capture  3.858        2.154        1.436
scan_clk  capture  6.642        3.660        2.418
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
leave at the pins. The e0ee5ec run reports the worst path of each endpoint,
so the table gives the worst slack at the endpoints that the other clock
reaches (121 clk_core and 207 clk_cfg registers in the sign-off's constraint
audit). Most of them are the registers through which each domain reads the
other. The 121 clk_core endpoints are the first stage of u_cfg_to_core, and
the clk_cfg endpoints are the 103 registers of u_core_to_cfg and 104
u_axi_regs registers that read the clk_core reset state (u_core_own_sync)
directly. Where the worst path of an endpoint starts in its own domain, the
crossing paths there have at least that slack. At every corner the worst
figure of each set is on a path from the other clock, so the table gives it
exactly. The clk_core to clk_cfg setup and hold figures are both paths into
u_core_to_cfg.

======  ====================================  ====================================
Corner  clk_cfg to clk_core setup / hold      clk_core to clk_cfg setup / hold
======  ====================================  ====================================
ss      4.708 / 0.782 ns                      3.617 / 0.590 ns
tt      6.867 / 0.335 ns                      6.138 / 0.287 ns
ff      7.750 / 0.197 ns                      7.221 / 0.158 ns
======  ====================================  ====================================

The rising edge of clk_cfg must therefore reach its pin no more than
0.158 ns after and no more than 0.197 ns before the rising edge of clk_core
at its pin, at every corner. Both bounds are set by hold at ff.

Port timing
-----------

The budgets are those of the requirements. The slacks are the worst that
the e0ee5ec run reports at endpoints whose worst path starts or ends at the
interface's ports.

==============  ==================================  ========================  ========================
Interface       Budget                              Setup slack ss / tt / ff  Hold slack ss / tt / ff
==============  ==================================  ========================  ========================
smp_i, smp_q    launched on the falling edge of     1.096 / 0.913 / 0.721     4.917 / 5.795 / 6.219
                clk_smp, valid 5.5 ns after it and
                held 1.0 ns, at the pin
rec_ready       4.7 ns input delay                  0.326 / 2.244 / 3.042     1.094 / 0.555 / 0.364
rec_valid,      3.4 ns output delay                 3.226 / 4.488 / 4.960     0.939 / 0.454 / 0.282
rec_data
axi_* inputs    8.5 ns input delay                  6.001 / 7.862 / 8.577     0.802 / 0.353 / 0.184
axi_* outputs   8.5 ns output delay                 7.938 / 8.844 / 9.181     1.176 / 0.576 / 0.355
scan_in, shift  16.0 ns input delay                 17.403 / 19.910 / 21.013  0.607 / 0.334 / 0.178
scan_out,       16.0 ns output delay                17.585 / 20.015 / 21.083  1.777 / 0.851 / 0.533
shift
scan_en,        16.0 ns input delay                 7.841 / 15.006 / 18.227   1.786 / 0.978 / 0.609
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

scan_en reaches about 24,700 pins through a buffer tree of its own, which is
built for at most 6.0 ns from the port to the latest pin at ss, setup
included (physical plan, section Scan enable). In the e0ee5ec run the paths
from scan_en in capture have a worst slack of 7.841 ns at ss.

Each chain is confined to one domain, so no lockup latch is needed. The
lengths are those of the placed netlist of the e0ee5ec layout, and the ECO 1
netlist has the same flops and scan connections. The longest chain takes
3,904 scan_clk cycles, 156.2 us at 25 MHz. Each scan_out is gated by
test_mode, reads 0 in func mode and is fed from the last flop of its chain
over buf_8 repeaters (physical plan, section Scan outputs). Clock-controller
and reset-synchronizer flops are on no chain.

=====  ========================  ========  =====
Chain  Ports                     Domain    Flops
=====  ========================  ========  =====
0      scan_in[0], scan_out[0]   clk_smp   2,167
1      scan_in[1], scan_out[1]   clk_smp   2,167
2      scan_in[2], scan_out[2]   clk_smp   2,167
3      scan_in[3], scan_out[3]   clk_smp   2,168
4      scan_in[4], scan_out[4]   clk_core  3,903
5      scan_in[5], scan_out[5]   clk_core  3,904
6      scan_in[6], scan_out[6]   clk_core  3,904
7      scan_in[7], scan_out[7]   clk_core  3,904
8      scan_in[8], scan_out[8]   clk_cfg     418
=====  ========================  ========  =====

Timing exceptions
-----------------

The e0ee5ec run counted 24 exceptions and 91,382 excepted against 187,312
timed endpoints over the three modes. The excepted figure adds up the
endpoints of each exception, so an endpoint under both a maximum-delay bound
and a hold cut counts twice, and the capture endpoints of scan_en count once
more under the scan_clk to clk_core bound. Without repeats, 30,075 endpoints
are under an exception (2,721 in func, 12 in shift and 27,342 in capture).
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
     - 3, 5 and 4; 12 with no hold
     - the two flops of each reset synchronizer (u_rst_smp, u_rst_core,
       u_rst_cfg) and the first stage of the six reset-state synchronizers
     - asynchronous ports that reach only synchronizers
   * - shift
     - maximum delay 40 ns from the reset ports to scan_clk, and no hold
     - 12 each
     - as above
     - as above
   * - capture
     - maximum delay 40 ns from scan_en to clk_smp and clk_core, and no hold
     - 24,293 each
     - the scan enable of every scan flop of clk_smp (8,669) and clk_core
       (15,615), the seven clk_smp clock gates, and the capture trigger
       synchronizer of each controller
     - scan_en changes with scan_clk low and must settle before the next
       scan_clk edge, and its fall starts the pulses through each
       controller's synchronizer
   * - capture
     - maximum delay 9.433 ns and no hold, scan_clk to clk_core
     - 15,737 each
     - the 121 first-stage registers of u_cfg_to_core, through which
       clk_core reads the clk_cfg registers, and the 15,616 scan_en
       endpoints of clk_core, where the scan_en bound is the more specific
       one
     - the clk_cfg registers run on scan_clk, whose capture edge comes at
       least 100 ns from the clk_core pulses
   * - capture
     - maximum delay 9.433 ns and no hold, clk_core to scan_clk
     - 207 each
     - the 103 registers of u_core_to_cfg, through which clk_cfg reads
       clk_core, and 104 u_axi_regs registers that read the clk_core reset
       state (u_core_own_sync) directly
     - as above

In func mode only the handshake crossings between clk_smp and clk_core and
the reset ports are excepted. Nearly all of the count (85,916 of 91,382) is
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
workload of the e0ee5ec run draws 246.6 mW at tt, 137 mA a rail at 1.8 V.

The static IR drop limit is 3% a rail, and the drops of the block and of the
SoC grid add. The block's own drop, in the table below, leaves the rest to
the SoC level, from the supply to the block's pins, at the block's current.

=====  =============  ==================================  ==================
Rail   Limit          Block, e0ee5ec run (ideal pins)     Left to the SoC
=====  =============  ==================================  ==================
VPWR   3% (54.0 mV)   1.29% (23.2 mV)                     1.71% (30.8 mV)
VGND   3% (54.0 mV)   1.28% (23.0 mV)                     1.72% (31.0 mV)
=====  =============  ==================================  ==================

The worst point of both rails is at ring 6 (x = 2147.51 um, y = 236.75 um),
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
setup from SRAM read data (ring dout0 to pop_data), ss   0.534 ns in func,      e0ee5ec run
                                                         0.278 ns in capture
setup into SRAM pins (ring addr0), ss                    0.535 ns               e0ee5ec run
hold into SRAM pins (staging addr1), ff                  0.126 ns               e0ee5ec run
SRAM minimum period slack (model SRAM clk1)              7.477 ns at every      e0ee5ec run
                                                         corner
clock arrival at the SRAM clock pins, ss and ff          in the clock tables    clock report,
                                                                                ECO 1
power, SRAMs and total                                   71.2 and 246.6 mW      e0ee5ec run
IR drop VPWR / VGND                                      1.29% / 1.28%          e0ee5ec run
=======================================================  =====================  ===============

The ring read path in capture at ss is the worst setup path of the e0ee5ec
run, so the block's setup margin rests on the SRAMs' typical view. The SRAM
power comes only from their Liberty and the limits file, so the power and
the IR drop hold only as far as those do.
