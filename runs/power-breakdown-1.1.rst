power-breakdown-1.1: where the power of release 1.1 goes
=========================================================

Release 1.1 draws 246.6 mW at tt on the workload run of the testbench (the
sign-off's power check, runs/signoff-eco1.rst). This record splits that figure
by clock domain and by register bank, to choose the banks that get a clock
gate. No RTL, flow or layout was changed and nothing was run again. The
figures come from the sign-off's own power and activity files of ror_top_eco1:

* the per-instance power table of the timer (internal, switching and
  leakage, with the extracted parasitics, at tt);
* the activity that the table was computed with, a toggle rate and a
  fraction of time high for every pin, from the gate-level simulation of the
  final netlist on the workload run (642 us, 68,050 clk_core cycles);
* the netlist that the sign-off exported from the same database, and the
  Liberty of the tt corner with the sign-off's SRAM models.

::

   python3 scripts/power_breakdown.py \
       --instances build/signoff/ror_top_eco1/power/instances.tsv \
       --netlist build/signoff/ror_top_eco1/layout/final.v \
       --activity build/signoff/ror_top_eco1/activity/activity.tcl \
       --liberty /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
       --macro-liberty build/signoff/ror_top_eco1/power/macro0.lib \
       --macro-liberty build/signoff/ror_top_eco1/power/macro1.lib \
       --limits signoff/ror_top.limits.toml \
       --banks banks.tsv --expect-mw 246.6

The run takes 16 s. The script stops with an error on a missing file, a line
it cannot parse, an instance that the netlist and the power table do not
share, a register on no clock, or a total that misses the expected figure.

Method
------

Clock nets are traced forward from the four clock ports through every cell
that is not a register, the clock controllers' gates included, down to the
clock pins of registers and SRAMs. A cell belongs to the first functional
clock that reaches it, so the controller's mux counts with its functional
clock and the scan path is what scan_clk alone reaches. The trace finds 3,195
clock cells and 24,766 registers. The sign-off's own grouping of the same
database counts 3,183 clock cells, and its clock counts (15,655 clk_core,
8,698 clk_smp and 423 clk_cfg sinks) match the registers and SRAM ports
found here.

The clock-pin share of a register's internal power is measured, not taken
from Liberty. Registers whose D, Q and scan input stay still for the whole run
draw internal power from their clock alone, and the median over them gives the
energy of one clock edge for each cell (19.9 fJ for sdfxtp, 23.6 fJ for
sdfrtp, 20.7 fJ for sdfstp). A register's clock-pin power is that energy
times its own clock-pin toggle rate.

A hold cell is the cell that drives a register's D, past buffers, and takes
the register's Q, past buffers and inverters. Synthesis made almost all of
them a22o cells, not mux2. The pin paired with Q in an and-or cell (a22o,
a32o, a21o, a221o, a2bb2o) selects the held value, the pin paired with Q_N in
an or-and-invert cell (o21ai, o22ai) selects the new one, and a mux2 selects
by S. The enable's on-fraction is the fraction of time that pin is at its
loading level, from the same activity. This traces 14,799 of the 18,393
registers that synthesis gave an enable, and 434 more whose load mux it kept
as logic. In the others the hold is merged into deeper logic (counters
mostly), and a bank takes the mean on-fraction of its traced bits.

A bank is a register of the RTL, over all channels. A bank is a candidate
when it has at least eight flops per copy and is loaded on at most half of
the cycles. Its saving is the clock-pin power of its flops times their
off-fraction, plus its hold cells, plus the off-fraction of the leaf clock
cells that drive only the group's registers, minus the gates' own power. The
gates are taken at one per bank and copy for every 64 flops, each drawing
8.2 uW when on and 2.9 uW when off at 106 MHz, which are the powers of the
channels' clk_smp gates and of the controllers' idle pulse gates in the same
table. A second figure adds each register's share of the power of its leaf
clock cell, which is what the leaves would save if clock tree synthesis
gave the gated registers leaves of their own.

Breakdown
---------

=====================================  ======  ========  ======
Group                                  Cells   mW        Share
=====================================  ======  ========  ======
registers clk_core                     15,646  68.82     27.9%
clock tree clk_core                    1,736   50.67     20.5%
registers clk_smp                      8,698   29.09     11.8%
ring SRAMs, Liberty                    7       28.53     11.6%
ring SRAMs, fixed 3.6 mW each                  25.20     10.2%
clock tree clk_smp                     1,377   21.48     8.7%
staging and model SRAMs, Liberty       2       10.28     4.2%
staging and model SRAMs, fixed                 7.20      2.9%
other logic                            75,219  3.39      1.4%
clock tree clk_cfg                     70      0.90      0.4%
registers clk_cfg                      422     0.90      0.4%
scan path                              12      0.07      0.0%
hold (enable) cells                    16,160  0.06      0.0%
fill, tap, antenna                     219     0.00      0.0%
total                                          246.58    100%
=====================================  ======  ========  ======

Of the registers' power, 97.3 mW is on the clock pin (68.70 clk_core, 27.73
clk_smp, 0.90 clk_cfg), 0.67 mW is internal power from data and 0.82 mW is
output switching. Clock pins and the clock tree together take 170 mW, 69% of
the total. The hold cells draw almost nothing because their inputs stand still
while the enable is off. The fixed SRAM figures are the limits file's 3.6 mW
for each SRAM, which the sign-off adds to the Liberty power, so they are
estimates.

Banks
-----

On-fractions are from the sign-off's activity. The workload runs the code at
four samples a chip, so a dump comes every 4,092 samples (50 us) instead of
1 ms, and the chip state advances on 22% of the cycles instead of about
1.25%. In flight the dump-rate enables are on about twenty times less often,
which changes no saving below by more than 0.1 mW.

=======================================  ========  ======  =========================  ========  ============
Bank                                     Domain    Flops   Enable                     On        Saving (mW)
=======================================  ========  ======  =========================  ========  ============
chan_core_dump dump registers            clk_core  2,408   dump_strobe                0.000121  11.7 to 14.2
chan_core_lock per-dump state            clk_core  2,947   lock test steps            0.000193  14.2 to 17.2
chan_core_lock rounding (u_round_i, _q)  clk_core  364     lock test steps            0.000162  1.4 to 2.1
chan_core_regs                           clk_core  1,792   register write, load       0.000135  8.9 to 12.0
chan_core_ring                           clk_core  1,421   push, take, commit         0.000198  6.2 to 8.5
loop_engine                              clk_core  965     channel update steps       0.005711  4.9 to 5.6
model_eval                               clk_core  1,192   segment load, evaluation   0.000063  6.7 to 7.1
recorder                                 clk_core  326     queue and word loads       0.000958  1.8 to 2.0
xfer_write held value                    clk_core  224     write accepted             0.000500  1.0 to 1.3
axi_regs                                 clk_cfg   213     AXI write and read decode  0.012612  0.5 to 0.6
xfer_dump capture                        clk_smp   2,415   take (dump_fire)           0.000209  10.2 to 10.8
chan_smp_handover                        clk_smp   1,120   mark, load                 0.000106  3.9 to 4.6
chan_smp written registers               clk_smp   1,148   wr_strobe and wr_id        0.000136  4.2 to 4.9
chan_smp NCO rates (rate_q)              clk_smp   672     loop or write update       0.000146  2.0 to 2.7
xfer_write value                         clk_smp   224     take                       0.000647  0.7 to 1.0
chan_smp_code chip state                 clk_smp   210     chip strobe                0.222379  0.5 to 0.6
total                                              17,641                                       78.9 to 95.1
=======================================  ========  ======  =========================  ========  ============

The lower figure counts only leaf clock cells that drive nothing but the
group, the higher one each register's share of its leaf. Every saving already
takes off the 666 gates' own power, 1.8 mW in all, which is an upper bound,
since banks that load on the same enable can share one gate.

Banks that were left out:

* Loaded on every cycle: the correlator accumulators (1,344 flops, 4.1 mW on
  the clock pin), the NCO phases and code fraction (672 flops, 2.1 mW), the
  sample counters (224 flops, 0.8 mW), the lock detector's multiplier pipeline
  (784 flops, 3.3 mW) and the loop engine's (164 flops, 0.7 mW), and the
  channels' command, read and response pipeline (819 flops, 3.7 mW).
* The peer_stage copies (u_cfg_to_core, u_core_to_cfg, the channel bus
  stages, 499 flops, 1.9 mW) and every synchronizer, which sample on every
  edge by design.
* Fewer than eight flops a copy, among them the overrun counters of
  chan_core_dump (8 flops a channel, 0.28 mW, their enable not traced because
  the hold merges with the increment), prn, pli_shift and the pending flags.
* Enabled on most cycles: the loop engine's m_wdata and return_index (on 0.89).
* Enables not traced: ring control's drops and write_ptr, the recorder's
  pointers and word count, the clk_smp overflow counters and the model
  evaluator's half_active (about 1.3 mW on the clock pin).

Not measured
------------

* No simulation was run. Every on-fraction is the sign-off's gate-level
  activity over the whole workload run, configuration and acquisition
  included, and none comes from an RTL run.
* The savings are estimates from the present netlist. The gates, the tree
  rebuilt under them and the removed hold cells were not synthesized, placed
  or timed, and the gated registers' leaf cells are taken as saved only in
  the proportions above.
* The SRAMs (71.2 mW, 29%) were not examined. Whether their Liberty power is
  drawn while deselected, and so whether gating their clocks would help, is
  open.
* The sign-off folder's database is not the finished database now in the
  ECO build folder. That folder's netlist has five more hold buffers
  (hold18338 to hold18342, clkbuf_1 on data nets) and other antenna net names,
  so the table was matched to the netlist that the sign-off exported, one
  instance for one. The five buffers would add a few microwatts.
