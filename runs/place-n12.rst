place-n12: first floorplan and placement
========================================

The synth-n12 netlist was floorplanned and placed at N = 12 on a die of
4866.8 x 1389.9 um, with scan flops swapped and stitched into nine chains
(4 x 3694 in clk_smp, 4 x 5785 in clk_core, 1 x 325 in clk_cfg). Placement
took about two minutes on eight threads.

==========  ==============================  ==============================
Clock       WNS after placement (ns)        WNS after global route (ns)
==========  ==============================  ==============================
clk_smp     -0.396                          -0.73
clk_core    -1.249                          -1.94
clk_cfg     +2.767                          +2.45
==========  ==============================  ==============================

Global-route overflow was 0, with 2.3% of the die above 100% at the
north-east corner of the last ring. Utilization was 52.1% over the core,
49.4 to 59.5% in the columns and 55.1% in the hub.

The worst clk_core path ran through the loop engine's divider, from the
divisor register through a wide subtraction and select into a scan flop
with an enable (sedfxtp, 0.99 ns clock-to-output and 0.55 ns setup)::

   Startpoint: u_loop_engine.u_divider.divisor[0]$_DFFE_PP_
   Endpoint: u_loop_engine.u_divider.remainder[21]$_DFFE_PP_
                                       -1.249   slack (VIOLATED)

The worst clk_smp path was the handover's 32-bit step subtraction::

   Startpoint: g_chan[10].u_chan.u_chan_smp.u_handover.handover_phase[0]$_DFFE_PP_
   Endpoint: g_chan[10].u_chan.u_chan_smp.u_handover.handover_step[31]$_DFFE_PP_
                                       -0.396   slack (VIOLATED)

Decisions taken from this run:

* Placement guides steer only the first, wire-length placement and are
  released before timing-driven placement. Keeping them gave -1.20 / -1.75 ns
  at placement and 7.5% of the die above 100% at global route.
* The hub's west channel was widened from 40 to 100 um. Hub-to-band wires had
  been squeezed between the last ring and the staging SRAM, and clk_core WNS
  after global route went from -15.5 to -1.94 ns.
* Enable flops are on synthesis's dont-use list, so scan flops are sdfxtp with
  a mux in front.
* The divider step and the handover step are pipelined in the RTL.

Not run: clock tree, timing repair after placement, hold, detailed routing.
