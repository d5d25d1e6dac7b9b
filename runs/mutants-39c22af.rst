mutants-39c22af: tests for the reachable survivors
==================================================

`signoff run signoff/ror_top.toml --only lock,design,bench,coverage,mutants
-j 3` ran on the working tree of 39c22af with the new tests, in its own
output folder, in 29.6 minutes (bench 582 s, coverage 702 s, mutants
1,773 s, in parallel)::

   PASS  mutants   all: 96.667 % (at least 85), 29 of 30 caught
                   control: 90 % (at least 70), 18 of 20 caught
   PASS  coverage  lines 96.855 % (1663 of 1717), branches 94.905 % (801 of 844)

The mutant run of 8fce63d had caught 27 of 30. The model_ramp case now runs
its second model half to dump index 259 (13.2 ms of simulation at the
shortest dump) and catches the evaluator's target index with bit 8 held at
0; the stall run ends with a loss on every channel at once, 17 or 18 ring
words each, drained 16 a burst in round-robin order, and catches a burst
limit of 18; the capture run counts two clk_core pulses in REC_WORDS and in
the moves of rec_data. Each new check failed on a copy of the RTL with its
mutant, or with a clk_core controller that gives one pulse, applied by hand.

Survivors: the rounding's high saturation flag, which no stimulus can reach
(an integration sums at most 6.29 x 10^6, against 2^23 - 128), and two
control mutants that doc/verification.rst argues change no output, which
the prover left undecided. The release run (runs/signoff-release.rst) gave
the same figures.

Not run here: gate-level simulation, whose runs the longer model_ramp case
makes about six minutes longer each; the release run ran it and passed.
