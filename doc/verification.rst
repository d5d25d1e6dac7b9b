Verification
============

The block is verified by a self-checking top-level testbench written from the
specification, by a bit-exact reference model in Python that generates cases
for it, by the project's own checks of what the sign-off command does not
judge, and by the sign-off command itself.

Testbench runs
--------------

Each run is selected by plusargs and ends with BENCH PASS. The bench models
each channel's sample side per sample and checks every record, switch entry
and dump register against that model.

========================================  =================================================
Run                                       What it shows
========================================  =================================================
``test=workload``                         every channel tracking, then draining in open
                                          loop under backpressure; prints
                                          sample_rate_permille and records_dropped
``test=handover``                         loss of lock, handover with its phase step,
                                          reacquisition; the phase rebuilt from the stream
                                          is continuous
``test=resets``                           each reset alone in mid-traffic after odd and
                                          even transfer counts; SLVERR during a clk_core
                                          reset; the first access after each release
``test=collide``                          simultaneous dumps at the fastest code rate, ring
                                          reads against ring writes, rate writes from two
                                          masters, a write to the active model half
``test=stall``                            short windows, quick loss and reacquisition on
                                          several channels during a long stall; every
                                          record sent once or counted as dropped
``test=vectors +case=handover``           the model's case: history, switch entries and
                                          drained records bit for bit
``test=vectors +case=model_ramp``         open-loop rates from two model halves, applied
                                          at the epochs
``test=vectors +case=return_off_model``   a signal returning 10 Hz and 200 Hz off the
                                          model; switch back without a rate jump
``test=capture`` (own build)              test mode: exactly two clk_smp pulses per
                                          capture, counted through the correlations, and
                                          the single clk_cfg capture edge accepting an AXI
                                          read
========================================  =================================================

Every run checks each channel's prompt correlations, NBP, WBP and
LOCK_STATUS against the bench's model after every dump, and the workload
writes and reads back every rw register of every channel.

The sign-off mutant run of commit 05c4f54 caught 25 of 30 mutants over all
modules. With the checks above, a run on the working tree that followed
caught 28 of 30 over all modules and 18 of 20 in control logic, with line
coverage of 96.9% and branch coverage of 94.6%. The survivors are a dump
index of 254 or more in the model evaluator (about 12.7 ms of simulation at
the shortest dump), and a recorder burst of more than 16 words while another
ring waits. No test shows the count of clk_core capture pulses at the ports.

On the RTL of 8fce63d, whose lock detector rounds over two edges, the
mutant run caught 27 of 30 and 18 of 20. The new survivor holds the high
saturation flag of the lock detector's rounding at 0. That flag needs a
prompt correlation of 2^23 - 128 or more, and an integration sums at most
6.29 x 10^6 (physical plan, accumulator width), so no stimulus of the block can
reach it and it stays a listed miss.

The reference model's own tests run with ``python3 -m pytest model``.

Own checks
----------

=====================  ======================================================
Check                  What it shows
=====================  ======================================================
``make clock-sim``     each clock controller gives exactly two full-width
                       pulses per capture and no runt or unknown level at a
                       changeover, over 500 phases of scan_en against each
                       clock, with scan_clk running and held low; in four
                       states after a test_mode reset, then in two states
                       from a random start
``make xprop``         four-state reset simulation: no control output is
                       unknown after the three resets are released
``make scan-shift``    patterns shift through each of the nine chains of the
                       stitched netlist with the traced chain length
``make reset-phase``   a reset of clk_core or clk_cfg asserted at 31 phases
                       of the other clock changes no flop that the other
                       domain samples off that flop's own clock edge
``check_floorplan``    utilization, regions, keep-outs, pin sides, macro
                       orientation, chains and routing layers of the placed
                       design
=====================  ======================================================

Each was seen to fail once on a broken input.

Known weaknesses
----------------

These were found by reasoning or by probes and are not covered by a test
that fails on them.

* Inside each domain, a flop with no clear whose input comes from an
  asynchronously cleared flop can go metastable at its own edge when the
  reset asserts near that edge. It has about one clk_core cycle to settle
  before clk_cfg samples it. No check covers this.
* A reset pulse shorter than 60 ns may be missed by another domain's
  reset-state synchronizer. The specification requires 60 ns; no test drives
  a shorter pulse.
* The 8-step carrier table leaves a phase error of up to about 20 degrees per
  50 us dump for a signal near zero IF, so the cases put the signals at 250
  to 613 kHz.
* A 10 Hz offset turns the phase by 0.18 degrees per 50 us dump, below what
  the lock test can see, so the 10 Hz return of the vector case shows the
  rate rule but not a pull-in.
* A model segment cannot span a wrap of the 16-bit dump index.
* An AXI read of RING_POP inside a switch entry breaks the recorder's framing
  of that entry (stated in the interface description).
* The capture run counts the clk_smp pulses; the clk_core pulses are shown
  only by the clock-controller simulation.
