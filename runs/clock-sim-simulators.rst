clock-sim-simulators: the clock-controller sweep in three simulators
====================================================================

The clock-controller sweep of 795f4bc's parent (2,000 captures, 500 phases of
scan_en against each clock, scan_clk running and held low) passed when built
with Verilator and failed in the four-state simulator and in Icarus::

   clock_ctrl sweep: 2000 captures, ... two full pulses: clk_smp 0, clk_core 0;
   shortest phase: clk_smp 0.001 ns, clk_core 0.000 ns; 27996 failures

The testbench raised test_mode at time 0, so the controllers' flops, which
clear only while test_mode is low, were never cleared: in four states they
stayed unknown and the clock gate passed an unknown clock. Verilator starts
registers at 0 and hid it. Starting the controller's registers at random
binary values in the four-state simulator passed all 2,000 captures, so the
controller clears itself from any binary state.

The testbench now holds test_mode low for 50 ns with both clocks running and
fails on an unknown clock level. The target runs the sweep in four states,
then in two states from a random start: 2,000 of 2,000 captures with two
full pulses in both controllers. A three-cycle enable, an ungated AND and
the old testbench each fail.
