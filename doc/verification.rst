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
                                          masters, a write to the active model half; a
                                          model half on every channel, each OPEN_RATE
                                          checked after every dump
``test=stall``                            short windows, quick loss and reacquisition on
                                          several channels during a long stall; every
                                          record sent once or counted as dropped; then a
                                          loss on every channel at once with 17 or 18
                                          ring words each, drained 16 ring words a burst
                                          in round-robin order
``test=vectors +case=handover``           the model's case: history, switch entries and
                                          drained records bit for bit
``test=vectors +case=model_ramp``         open-loop rates from two model halves, applied
                                          at the epochs, the second up to dump index 259
``test=vectors +case=return_off_model``   a signal returning 10 Hz and 200 Hz off the
                                          model; switch back without a rate jump
``test=ring_pop`` (ECO 1 bench)           AXI reads of RING_POP with words waiting, in
                                          each ring mode and inside a switch entry; a
                                          read across an rst_core_n pulse and one in the
                                          first cycle after its release
``test=restart``                          restarts of running channels: a loss declared at
                                          epoch E and a restart at E + 20, E + 31 and
                                          E + 32 (the load at S + 32 with index S and
                                          phase 0x2468ACE0, the flag and the switch entry
                                          ahead of the new run's first record); a restart
                                          at E + 40 after the load (the flag, E, phase and
                                          step on the new run's first dump); restarts at
                                          E, E + 1 and E + 2 (dump d with epoch E and its
                                          correlations, then dump 0 of the new run); a
                                          sweep of COMMAND with stop and start against an
                                          epoch, in which one channel must take the stop
                                          in the epoch's cycle and get both dump d and the
                                          start at E + 3; a start of an idle channel on an
                                          epoch of its free-running code NCO, with no dump
                                          before the new run's dump 0
``test=loss_at_start``                    a loss declared by the first dump after a start
                                          (LOSS_COUNT 1, and LOSS_COUNT 2 carried over a
                                          restart): CARRIER_RATE is the cleared integrator
                                          plus the model rate, 0x00A00000, after that
                                          update and the next two
``test=turns``                            queued channel, global and model-SRAM accesses
                                          of one kind, issued back to back, against single
                                          accesses of the other kind: no access waits for
                                          more than one of the other kind between its
                                          handshake and its response
``test=capture`` (own build)              test mode: exactly two clk_smp pulses per
                                          capture, counted through the correlations;
                                          exactly two clk_core pulses, counted in
                                          REC_WORDS and in the moves of rec_data with
                                          rec_ready high; the single clk_cfg capture edge
                                          accepting an AXI read
========================================  =================================================

Every run checks each channel's prompt correlations, NBP, WBP and
LOCK_STATUS against the bench's model after every dump, and the workload
writes and reads back every rw register of every channel.

The ring_pop run comes with the bench patch of ECO 1 and runs only on the
patched copy of the bench. While the recorder drains freely a word waits in a
ring for only a few cycles of each dump, so an AXI read of RING_POP finds
nothing to take on either RTL. The run therefore holds rec_ready low until the
staging FIFO stops the recorder. The channels other than 0 and 1 switch
between open and closed loop at every dump to fill the FIFO, because a channel
adds at most six stream words a dump. Channels 0 and 1 get the same samples,
settings and start, and lose lock with 13 kept records. Bursts are then let
through one at a time until one of 16 words from channel 0 has ended after the
marker and epoch index of its switch entry. RING_POP of channel 0 is read in
open-loop drain at the index marker, inside that entry, in post drain and in
history. Each read must return 0 with OKAY and leave RING_STATUS as it was, at
the value that the waiting words give. Channel 1 is never read, and once the
stream has drained its records must equal those of channel 0 word for word
(channel field aside), so it stands for the same run without the reads. A read
in flight across an rst_core_n pulse must give SLVERR with data 0, and a read
presented in the first clk_cfg cycle after the release must give 0 with OKAY.
On the unpatched RTL the run fails at the first read, which returns the index
marker (0x80000007).

The sign-off mutant run of commit 05c4f54 caught 25 of 30 mutants over all
modules, and a run on the working tree that followed caught 28 of 30 over all
modules and 18 of 20 in control logic.

On the RTL of 8fce63d, whose lock detector rounds over two edges, the
mutant run caught 27 of 30 and 18 of 20. The new survivor holds the high
saturation flag of the lock detector's rounding at 0. That flag needs a
prompt correlation of 2^23 - 128 or more, and an integration sums at most
6.29 x 10^6 (physical plan, accumulator width), so no stimulus of the block can
reach it and it stays a listed miss.

A run of the bench, coverage and mutant checks on the working tree of commit
39c22af caught 29 of 30 mutants over all modules and 18 of 20 in control
logic, with line coverage of 96.9% (1663 of 1717 lines) and branch coverage
of 94.9% (801 of 844). The model_ramp case, which now runs to dump index 259
(13.2 ms of simulation at the shortest dump of 4,092 samples), catches the
evaluator's target index with bit 8 held at 0. The burst round of the stall
run catches a burst limit of 18 words, and the capture run now also catches
the clk_core controller's capture trigger held at 0, which an earlier run had
set aside. Each of these checks was seen to fail on a copy of the RTL with
its mutant, or with a clk_core controller that gives one pulse, applied by
hand. Without the capture build, which a release does not count, the run
catches 26 of 30 over all modules.

The rounding flag above survives, and so do two control mutants that change
no output although the prover did not decide them. One loads the evaluator's
segment length in every state but FETCH instead of in FETCH. The value is the
same, because the channel and its segment copy do not change between the
status read and FETCH, and the load of a new half writes both. The other
writes the counted tag of the second slot of a ring's holding queue when a
word enters the empty queue instead of when it joins a waiting one. The tag
is the same, because a word finds another one waiting only when a ring read
has taken the SRAM port, which happens only in a drain mode. There every job
is counted, and the last word to enter the empty queue was the freeze marker
or a later word of the same drain.

The runs took 89 s in all in Verilator, 53 s of it in the model_ramp case.

The whole sign-off of ECO 1 (runs/signoff-eco1.rst) ran the bench, coverage
and mutant checks on the patched copy with the ring_pop run among them. It
caught 29 of 30 mutants over all modules and 18 of 20 in control logic, the
same three survivors as above, with line coverage of 97.2% (1671 of 1720) and
branch coverage of 95.4% (807 of 846), or 96.8% and 95.0% by the bench alone.
No mutant was drawn in the lines of the RTL patch. The runs took 90 s in
Verilator; ring_pop took 4 s of 74 in an earlier run of the same checks
(runs/ring-pop-bench.rst).

The whole sign-off of release 1.2 (runs/signoff-1.2.rst) drew its mutants
from the gated RTL and caught 28 of 30 over all modules and 15 of 20 in
control logic. Its new survivors changed only a model segment copy of
channels 0 to 3, because the bench then gave the evaluator a loaded model on
channels 3 and 5 alone.

The whole sign-off of release 1.3 (runs/signoff-1.3.rst, run 3) caught 29 of
30 over all modules and 17 of 20 in control logic. The collide run now loads
a model half on every channel and compares every channel's OPEN_RATE with
the bench's model, which catches the enable of channel 2's segment gate
inverted, ``state == LOAD`` stuck at 0 in channel 0's segment gate enable
and the load step 2 case of channel 1's copy stuck at 0 (each applied by
hand to a scratch copy of the RTL and seen to fail the run). The restart
run's start from idle on an epoch of the free code NCO catches the code
generator's start mask stuck at 1 (an extra dump one sample after the start,
seen on a scratch copy as STATUS reading dump index 1 instead of 0). Run 2,
with the bench before these two additions, caught 27 of 30 and 15 of 20,
with those four as survivors. The survivors of run 3 are the rounding flag,
the two control mutants argued above (``state == FETCH`` inverted in the
evaluator's current_length, ``queue_left == 2'd1`` inverted in a ring
queue's counted tag), and ``state == LOAD`` stuck at 1 in channel 3's
segment gate enable. That one changes no output: load_step changes only in
DECIDE (to 0) and in LOAD (0 to 6), so outside LOAD it is 0 or 6, which the
copy's case statement ignores. No proof of that was run; the collide run
and the unit bench (``make model-eval``) pass with it applied by hand.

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
                       domain samples off that flop's own clock edge; then
                       the same 60 ns pulses with every such flop forced
                       unknown from its domain's first edge after the
                       assertion, with the reading domain's reset-state
                       synchronizer on time and one edge late, and no
                       unknown value reaches a reading unit's input while
                       that unit does not ignore it
``make model-eval``    the model evaluator alone: every channel's two model
                       halves loaded with distinct words, dumps in changing
                       channel orders, half swaps and dumps that reuse each
                       channel's segment copy, and each OPEN_RATE write
                       (channel and value) against the rate that the
                       specification's model equation gives, 49 writes
``check_floorplan``    utilization, regions, keep-outs, pin sides, macro
                       orientation, chains and routing layers of the placed
                       design
``equivalence-1.1``    the last netlist is equal to release 1.1's synthesized
                       netlist, rebuilt from the RTL of 9874003, with the
                       clock gates taken as enables and test_mode and scan_en
                       at 0 (the sign-off's equiv check alone); it holds for
                       release 1.2 (run at 027748d) and is not run since the
                       restart mends, which change the function at the ports
``clock_report``       insertion delay and skew of each domain at ss in func
                       and shift, and at tt and ff in func, on OpenROAD's
                       extraction of the finished DEF; ``clock_report_signoff``
                       reads the SPEF of the last whole sign-off run instead
``scripts/listed.sh``  a check named in the pending list still misses, so
                       that its row may stand
=====================  ======================================================

Each was seen to fail once on a broken input. ``clock_report_signoff`` failed
on release 1.2's layout (clk_core latest 4.101 ns and skew 0.670 ns at ss on
the sign-off's SPEF). ``equivalence-1.1`` failed on
the release 1.0 layout at the AXI slave's bus address register, where the
fold maps RING_POP, and ``scripts/listed.sh`` failed on a listed check that
passed and on an unlisted one that missed.

Clock gates
-----------

A gate whose enable misses a write condition changes the function only when
that condition comes. The bench, the four-state reset check and the
reset-phase check were run on scratch copies of the RTL with one term of one
enable dropped:

==============================================  ===================================
Enable with one term dropped                    Caught by
==============================================  ===================================
ring control without the lost-lock request      every bench run
lock detector without the dump load             every bench run
channel register bank without its reset term    every bench run
handover result without its high step           every bench run
model evaluator bounds without WAIT_STATUS      ``test=collide``, ``model_ramp``
loop engine operands without DIVIDE_PLL         ``vectors`` handover and return
gain registers without the clk_cfg reset        the reset-phase check
clk_smp dump counters without the first flag    ``test=stall`` only
overrun count on the handover bank's enable     nothing
ring queue without its queue-holds-a-word term  nothing
carrier rate without the channel enable fold    nothing
received dump without its busy term             nothing
PRN taps without the start                      nothing
model evaluator half flags without the clear    nothing
==============================================  ===================================

The bench never overruns a dump, disables a channel in the cycle that a
rate applies, changes the PRN in a run or writes a valid bit to a half right
after the evaluator clears it, so these faults pass every run. The proof
against release 1.1 compares every register's next state with that of
release 1.1's netlist, with each gate taken as an enable, so a dropped term
makes the register's next state differ where the term is true. The faults
of the table were not run through the proof one by one. On the first layout
of the gated RTL the proof found three banks that differ (the channels'
response data, the AXI read data and the recorder's hold flag), each gated on
a condition that equals release 1.1's only on reachable states; those banks
have no gate now. The recorder's hold flag still differed on a later layout
(c73a5ae), where it sat behind the stream bank's gate on word_valid; with that
gate taken out (ff2c482) the proof passes, 6 of 6 items in 132 s on the layout
of that commit, and again in the whole sign-off of 6a59d37. The carrier rate, PRN tap and clk_smp dump counter banks
lost their gates with the other channel banks under 100 registers
(c73a5ae), and the overrun count, ring queue, received dump and half flag
faults were left to the proof alone. The restart mends change the function
at the ports, so that proof is no longer run, and these four faults are now
caught by no check that runs.

Known weaknesses
----------------

These were found by reasoning or by probes and are not covered by a test
that fails on them.

* The reset-phase check shows a value that a reset can spoil as unknown in
  four-state simulation and a synchronizer that misses an edge as a flop
  held for that edge. It cannot show a flop that takes longer than one
  clk_core period to settle, which every synchronizer of the block assumes
  does not happen.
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
* The restart run's stop sweep is set to the present latency of a COMMAND
  write from AXI to clk_smp (each channel 10.95 ns later against its epoch).
  A change of more than about one clk_cfg cycle moves the sweep off the
  epoch, and the run then fails with a message that says so. The bench's
  model is told the sweep's outcome, because it cannot see when the write
  arrives, so the sweep compares the dump and epoch indices and the
  correlations but not the lock registers.
* No run clears the enable in the cycle of an epoch, stops a channel whose
  switch command waits for its load, or restarts a channel at E or E + 1
  with the loops on or the ring in a drain mode; the restart run covers the
  dump at the ports with the loops off and the ring in history mode.
* A stop leaves a handover flag that a load has set, so a load, a stop and
  a later start put the flag and a switch entry on the new run's first
  dump, as the specification's Start rule says. No run reaches that case.
* ``test=loss_at_start`` reads CARRIER_RATE a fixed 700 clk_core cycles
  after each dump, which relies on the 300-cycle bound of the loop engine.
* The reference model applies rates written after the last dump before a
  start at S; for S = E or E + 1 the design receives them about 300
  clk_core cycles after the dump, at the new run's first epoch. The model's
  restart tests run with the loops off, and the case files hold one start
  per channel.
* The bench's runs take about 67 s together, over the 40 s that the
  sign-off command advises for its gate-level and mutant runs.
