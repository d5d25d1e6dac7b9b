signoff-full2: the first whole sign-off on the frozen outline
=============================================================

`signoff run signoff/ror_top.toml --record -j 12` ran on the layout that make
built from commit cd8dbfb (RTL of 8fce63d, clock stage of d1e9fdb, frozen
outline 3932.29 x 1123.51 um), alone on the machine, in 63 minutes.

::

   SIGNOFF FAIL ror_top (not signed off): 18 passed; failed: gatesim, equiv,
   structure, crossings, power, ir, slack, clocks, record; open: rtl, drc,
   electrical; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=240.4 setup_slack_ns=0.29088 hold_slack_ns=-0.00345
   synth_cells=1.0302e+05 die_area_um2=4.4177e+06 cell_area_um2=1.3182e+06

Eight of the nine failures were pending rows of the earlier run under which
nothing failed any more: gatesim, equiv, structure, crossings, power, IR
drop, clocks and record passed, and their rows are removed. The clock ports
now have their buffers, and every register hangs on a built tree.

=============  ======================================================  ===========================
Check          Finding                                                 Cause and fix
=============  ======================================================  ===========================
slack          hold in shift at ff -0.00345 ns, one endpoint (of       the ECO pass timed ff with
               49,153), g_chan[6] xfer_dump.data[301] to dump          both corners loaded; a pass
               handover_phase[29]                                      at ff alone follows it now
electrical     slew at ss 1.736 ns against 1.5 on seven loads of one   repair keeps nets under
               2.0 mm net (the flow's extraction read 0.82 ns)         800 um (max_wire_length)
drc            10 npc.2 markers, each at the left edge of an and2_0    and2_0 gets one site of
               against an o21ai or clkbuf                              padding on its left
rtl            1,120 of 24,428 registers differ from the RTL, all in   packed arrays (7c0b0a3)
               the loop integrators and the model segment copies
=============  ======================================================  ===========================

Figures of the run, slow corner unless named:

==================================  ============================
Item                                Value
==================================  ============================
setup WNS func ss / tt / ff         +0.414 / +1.135 / +0.864 ns
hold WNS func ss / tt / ff          +0.450 / +0.190 / +0.094 ns
setup WNS shift ss / capture ss     +15.537 / +0.414 ns
hold WNS shift ff / capture ff      -0.003 / +0.083 ns
clock-pin slew at tt                98.4 ps (at most 150)
port skew clk_core / clk_smp ss     0.086 / 0.187 ns (at most 0.5)
IR drop VPWR / VGND                 1.26% / 1.25% (at most 3%)
power, workload at tt               240.4 mW
coverage, lines / branches          96.5% / 94.4%
LVS, routing, antennas              pass
==================================  ============================

The record check wrote runs/signoff.csv from this run.
