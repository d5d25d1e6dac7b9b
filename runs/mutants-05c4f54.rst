mutants-05c4f54: the first mutant run
=====================================

The sign-off's mutant check ran on the RTL and testbench of 05c4f54 (in CI,
and before that alone with 4 cores in 15 minutes)::

   FAIL  mutants      1 of 2 items passed, 918 s
           fail all: 83.333 % (at least 85), 25 of 30 caught

The control draw passed. The survivors over all modules were a dump index of
256 or more in the model evaluator, one bit of the lock detector's
arithmetic in channel 6 and one in channel 1, and the two test-mode clock
paths (the clk_smp controller's pulse gate and the scan_clk input of the
clk_cfg test mux). The testbench had read the lock detector's registers of
a few channels only, and never ran in test mode.

The testbench now checks every channel's correlations, NBP, WBP and
LOCK_STATUS after every dump, and a capture run in its own build counts two
clk_smp pulses per capture. At 1f035f3 the check caught 28 of 30 over all
modules and 18 of 20 in control logic. The dump-index survivor needs about
12.7 ms of simulation at the shortest dump and stays.
