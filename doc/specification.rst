Levice-ROR specification
========================

Levice-ROR is the occultation tracking and raw-sample recorder of a GNSS
radio-occultation receiver. It correlates the 4-bit I/Q samples of the RF
front end in N tracking channels, closes each channel's carrier and code loops
in a time-shared loop engine, hands a channel over to open-loop tracking when
its phase lock is lost, and records the open-loop prompt correlations for the
downlink. The block is one flat level, ``ror_top``, on sky130 with
sky130_fd_sc_hd cells and sky130_sram_macros.

This document fixes the behaviour. Ports, registers and the record format are
in the interface description, and the derivation of sizes and margins is in
the physical plan.

Sizes
-----

=================================  ==========================================
Item                               Value
=================================  ==========================================
Channels N                         7 (``ror_pkg::NUM_CHANNELS``)
Ring SRAMs                         N x sky130_sram_1kbyte_1rw1r_32x256_8
Staging and model SRAMs            2 x sky130_sram_2kbyte_1rw1r_32x512_8
Sample width                       4-bit I, 4-bit Q, two's complement
Carrier and code NCOs              32-bit phase, 32-bit rate
Correlator accumulators            24 bits, two's complement
Code                               GPS C/A, 1023 chips, PRN 1 to 32
=================================  ==========================================

N is a parameter of the top package and may take any value from 7 to 13.
``ror_channel`` has no parameter; its channel number arrives on tied input
pins.

Planned size
------------

The planned size is the measured size of the frozen RTL (commit 7c0b0a3):
103,305 cells with 24,424 registers at N = 7, besides the nine SRAMs, counted
in the flat netlist of the whole sign-off run signoff-full4. That is 21.5%
above the requirement's estimate of about 85,000 cells, which assumed 6,000
cells a channel and 13,000 in the hub at N = 12. The registers through which
clk_cfg and clk_core read each other's flops (``peer_stage``) later added 423
cells and 342 registers, to 103,737 cells.

The first synthesis (RTL of 03e9a04, N = 12, registers kept by policy) gave
10,025 cells a channel and 13,426 in the hub, 133,726 in all. N was then set
to 7, the value whose total came nearest 85,000 (about 83,600; 8 channels
gave 93,600). The channel was already about 4,000 cells above the plan,
because the plan had not counted what the design review added before the RTL
was written: the dump crossing carries the epoch index, the loaded phase and the
phase step (findings 1 and 5), the clk_core dump registers hold until the
next dump and count overruns (3), ring control has its holding queue,
markers and drain windows (4, 8 and R3), every clk_smp register has its own
shadow and pending flag on the clk_core side (R4), and both ends of each
crossing are cleared by the reset states of both domains (6 and R1). The
lock detector, one per channel so that it decides within ten cycles, is the
largest part of a channel.

The tables give the cells of each unit from the synthesis run that keeps the
unit borders (``unit_cells.txt`` of ``make synth``), with the cells of one
channel grouped one level deeper. The RTL of the first synthesis was counted
again with the present synthesis script, and with the two rules below taken
out it gives the 133,726 cells of the first synthesis exactly. A run that
keeps the borders gives 102,710 cells for the frozen RTL, 595 fewer than the
flat netlist.

=================================  ===============  =================  ==========
One channel                        First synthesis  Same RTL, present  Frozen RTL
                                                    script
=================================  ===============  =================  ==========
clk_smp side (``u_chan_smp``)      3,347            3,726              4,003
dump crossing                      355              715                715
write and switch crossings         99               174                172
dump registers                     403              759                751
lock detector                      3,061            3,765              3,822
channel registers                  728              791                784
ring control                       1,244            1,445              1,520
command and read path, glue        788              812                831
channel                            10,025           12,187             12,598
=================================  ===============  =================  ==========

==========================================  ===============  =================  ==========
Hub                                         First synthesis  First RTL at       Frozen RTL
                                            (N = 12)         N = 7, present     (N = 7)
                                                             script (3b40524)
==========================================  ===============  =================  ==========
loop engine                                 5,292            6,182              6,285
model evaluator                             4,611            4,720              4,644
recorder                                    1,978            1,855              1,898
AXI slave                                   811              947                975
channel bus                                 557              536                537
sample input, controllers, synchronizers    177              179                185
hub                                         13,426           14,419             14,524
==========================================  ===============  =================  ==========

A channel grew by 2,573 cells after the first synthesis, for three reasons.

* Synthesis maps every register with an enable to a mux ahead of a plain
  flop, because scan insertion would make the enable flop a sedfxtp, slower
  than an sdfxtp behind a mux. This adds 1,939 cells a channel on the RTL of
  the first synthesis and falls on the registers that hold data, so the dump
  crossing, the dump registers and the write crossing nearly double.
* Synthesis aims at 95% of each period with the sign-off's 5% derate
  counted, which adds 223.
* The RTL changes after the first placements add 411: the long paths
  pipelined in e1abe20 (accumulators and NCOs that select between two sums,
  the handover's phase step over two cycles, the ring word's rounding over
  two cycles and the lock detector's registered power) and the lock
  detector's rounding split over two edges in 8fce63d.

In the hub the enable rule grew every unit, at N = 12 the model evaluator by
1,918 cells and the loop engine by 1,450, and setting N to 7 shrank their
per-channel arrays again. Later RTL changes add 105 cells: the divider's
two cycles a step (e1abe20), the synchronous clears of the flops read across
clk_cfg and clk_core with three more reset-state synchronizers (508349b),
the registered AXI request (d275391), and the packed arrays of 7c0b0a3,
which took 264 cells out of the model evaluator. At 12,598 cells a channel
the smallest accepted N is the nearest to 85,000, so N stays 7.

Outline
-------

The outline is fixed at RTL freeze from the measured standard-cell area, as
the physical plan defines utilization: the placed standard cells with scan
flops, clock tree and repair buffers, and without taps, fill and decap, over
the core area that the SRAMs leave free, at 54% and an aspect ratio of 3.5:1.
It was measured on the routed design of the frozen RTL (``make outline``,
scripts/derive_outline.py).

=================================  ==========================================
Item                               Value
=================================  ==========================================
Standard cells                     116,479 cells, 1.298 mm2
SRAMs                              1.904 mm2
Core area at 54%                   1.904 + 1.298 / 0.54 = 4.308 mm2
Core margin                        10.88 um on each side
Die                                3932.29 x 1123.51 um, 4.418 mm2
=================================  ==========================================

With W = 3.5 H and a margin m, the core (W - 2m)(H - 2m) equals the core area,
which gives H = (9m + sqrt(81m^2 - 14(4m^2 - A))) / 7 for a core area A. The
flow rounds the core to whole rows and sites.

Clocks and resets
-----------------

========  ==========  ===========  =============================================
Clock     Frequency   Period (ns)  Logic
========  ==========  ===========  =============================================
clk_smp   81.84 MHz   12.218       sample input, NCOs, correlators, handover
clk_core  106 MHz     9.433        channel control, lock detector, ring control,
                                   loop engine, model evaluator, recorder,
                                   channel bus
clk_cfg   53 MHz      18.866       AXI4-Lite slave, global registers, model
                                   SRAM port 0
scan_clk  25 MHz      40.000       scan shift; clk_cfg capture
========  ==========  ===========  =============================================

clk_cfg is clk_core divided by two outside the block, with its rising edges on
rising edges of clk_core. Paths between the two are timed as synchronous
paths. A clk_core signal that clk_cfg logic must see is held for two clk_core
cycles, so that exactly one clk_cfg edge samples it.

rst_smp_n, rst_core_n and rst_cfg_n are active low. Each is asserted
asynchronously and released through a two-flop synchronizer (``reset_sync``)
clocked by its own domain. Control state, counters and valid flags are reset.
Correlator accumulators, sample registers, NCO phases and rates, held transfer
data and datapath pipeline registers are not.

A reset pulse must last at least 60 ns, so that every domain that watches
it sees it for two edges.

Each domain also carries a reset state of every other domain that it talks to:
the raw reset port of the other domain passed through two flip-flops
(``sync_2ff``) with no asynchronous clear, clocked by this domain. clk_cfg is
the exception for clk_core, as described below. These signals clear the
control flops of a crossing synchronously. A crossing's control flops are
cleared asynchronously only by their own domain's reset, so a reset of one
domain never changes a flop of a running domain between its clock edges.

clk_cfg and clk_core read each other's flops without synchronizers. The flops
that the other domain reads (the AXI request and command to the channel bus,
the loop gains, MODEL_VALID, the half flags of the model evaluator, the
channel bus acknowledge and read data, and the recorder's level and word
count) are cleared synchronously, by their own domain's reset state, within
three edges of the assertion. Their inputs still depend on flops that the
reset clears asynchronously. An assertion near an edge of the sending domain
can therefore leave such a flop unsettled, or holding a value that is neither
the old nor the new one, from the sending domain's first edge after the
assertion until the synchronous clear. The reading domain takes these flops
through registers with no logic in front of the first (``peer_stage``), and
ignores the registered values while its view of the sending domain's reset
state is asserted.

===================  =====================  ==========================================
Direction            Registers              Reset state that the reading logic obeys
===================  =====================  ==========================================
clk_cfg to clk_core  two, on clk_core       rst_cfg_n through two clk_core flops
clk_core to clk_cfg  one, on clk_cfg        rst_core_n through two clk_core flops (the
                                            clk_core domain's own reset state), read as
                                            a clk_core signal
===================  =====================  ==========================================

Counting clk_core edges from c0, the first after the assertion, with clk_cfg
edges on every second one:

* Both reset states are clk_core flops. Each is set after c1, or after c2
  when its first flop misses c0, because that flop has a full period to
  settle. clk_core logic obeys it from c3 at the latest, and clk_cfg logic
  from its first edge after c2.
* From clk_cfg to clk_core, a bad value appears at c0 at the earliest, passes
  the first clk_core register at c1 and the second at c2, and is first used
  at c3.
* From clk_core to clk_cfg, a bad value appears at c0 at the earliest. The
  clk_cfg register takes it at the first clk_cfg edge after c0, and the
  logic uses it at the next clk_cfg edge, which comes after c2.
* Each first register samples the sending flop one clk_core period after the
  edge at which it may have gone unsettled, as the first flop of a
  synchronizer does.

At the release, the reading domain's view of the reset state falls no later
than the sending domain's own, which clears the flops until then, so the
reading logic sees only cleared values until the first new transfer. The registers add two clk_core cycles to
the AXI channel-bus request and command, the gains and MODEL_VALID, and one
clk_cfg cycle to the acknowledge, read data, MODEL_ACTIVE, REC_LEVEL and
REC_WORDS. The model SRAM is written only from clk_cfg. A reset of clk_cfg can
spoil the word being written, and the evaluator reads only halves marked
valid, which that reset clears.

Inside a domain, the flops that the reset does not clear can be left the same
way. Their readers in that domain are held in clear until two edges after the
release, or are cleared by the domain's reset state within three edges, or
wait for a cleared state or valid flag before they load. The loop integrators
and the lock detector's previous dumps are the exception. They are read again
after a reset of clk_core without a reload, so software starts the channels
again after that reset, which reloads both.

Clock gating
------------

Most registers with a load enable load once per dump, once per register
write or once per crossing transfer, and hold for the rest of the time. Such
a bank is clocked through a ``clock_gate`` (sky130_fd_sc_hd__sdlclkp_4) in
the module that owns it, one gate for each bank and enable. The gate's enable
covers every condition under which a register of the bank changes, its
synchronous clears and the clears from another domain's reset state
included, and is taken from reset-cleared control state through at most two
or three levels of logic. The test enable of every gate is scan_en, so shift
clocks every flop and capture uses the functional enables. No clock passes
two gates: a bank inside the channel's clk_smp gate is clocked from the
ungated clk_smp through its own gate, with the channel enable in its enable
where the bank must not load in a disabled channel.

A bank whose flops the reset clears needs no reset term in its enable. The
channel register bank is the exception: several of its registers reset to
values other than 0, and a simulation that starts with the reset already low
sees no reset edge, so its gate also opens from a local flop that is set by
the reset and cleared on the first edge after it. A register that clears
itself on every idle cycle (the channel's response data, the AXI read data)
has no gate, because its gated form equals the ungated one only on reachable
states.

A bank gets a gate when it has at least eight flops, its enable is off on
most cycles of the workload, and its gate pays for its place in the tree.
Every gate stands at the top of its tap's tree, on the trunk's wire
(physical plan, clock structure). In the channels, a gate for each bank of
eight or more flops put 18 gates a channel on the trunk, and the trunk's
wires then came out 0.5 ns slower, so in the channels and in clk_cfg only
banks of 100 flops or more have a gate. The hub's banks keep theirs, because
the hub's taps hang on the short end of the clk_core trunk.

Release 1.1 drew 246.6 mW on the workload at tt, and 170 mW of that went to
register clock pins and the clock tree (the power-breakdown-1.1 run). The
table gives the gated banks and the saving that the run expects from each,
counting the bank's clock-pin power and hold logic and the leaf clock cells
that drive only the bank, less the gates' own power.

=====================================  ========  =====  ======  =====================  ===========
Bank                                   Domain    Gates  Flops   Enable                 Saving (mW)
=====================================  ========  =====  ======  =====================  ===========
dump registers and counts              clk_core  7      2,471   dump strobe            11.7
lock detector per-dump state           clk_core  7      3,374   dump loaded to step 9  15.6
channel registers and shadows          clk_core  7      1,666   register write         8.9
ring control jobs, markers and queue   clk_core  7      1,610   pending job or queue   6.2
loop engine state and datapath         clk_core  13     981     update steps           4.9
model evaluator segments and datapath  clk_core  11     1,182   load and evaluation    6.7
recorder return and queue              clk_core  2      168     burst, record          under 1.8
received dump                          clk_smp   7      2,415   take                   10.2
written settings and held rates        clk_smp   7      938     write strobe           4.2
=====================================  ========  =====  ======  =====================  ===========

With the channel's clk_smp gate (651 flops a channel, which now also holds
the NCO rates, PRN taps and handover registers), 75 gates clock 19,362 of
the 24,773 registers: 11,452 of clk_core's 15,658, 7,910 of clk_smp's 8,692
and none of clk_cfg's 423. The expected saving is about 70 mW. The
recorder's stream state (165 flops on word_valid) had a gate of its own at
first, and lost it because the proof against release 1.1 failed there
(hold_valid). These registers
keep a free clock, because they load on most cycles or must see every edge:
the correlator accumulators, NCO phases and code fraction, sample counters,
multiplier pipelines, the channels' command, read and response pipeline, the
``peer_stage`` copies and every synchronizer. The write crossing's copies,
the clk_smp dump counters and every clk_cfg bank are under 100 flops and stay
free too.

Sample path
-----------

``sample_in`` captures smp_i and smp_q on the rising edge of clk_smp in
registers at the west edge, and drives every channel through one broadcast
register. Each channel registers the broadcast sample again before use.

Sample index
   Every channel holds a 32-bit sample counter, set by the clk_smp reset.
   Index 0 is the sample captured at the pins on the third rising edge of
   clk_smp after rst_smp_n rises (the first two edges release the reset
   synchronizer). Each later edge captures the next index. The counter wraps
   at 2^32.

Channel, clk_smp side
---------------------

The channel tracks one satellite with a closed-loop carrier NCO, a code NCO
and early, prompt and late correlators, and follows it in parallel with an
open-loop carrier NCO and its own prompt correlator. Every sample is
integrated exactly once.

Start
   A start command carries a start index S (register START_INDEX). When the
   sample counter equals S, the channel resets both carrier phases to 0, the
   code phase to chip 0 with fraction 0, the code generator to its first chip,
   all accumulators to 0 and its dump index to 0, applies every pending rate,
   and integrates from sample S on. Until S a running channel runs on and
   dumps. The counter is compared with START_INDEX as it stands, so a write
   while a start waits moves S. A start command whose index has already
   passed waits for the counter to wrap. A start or a stop discards the
   integration in progress, with no dump. An integration that ended before
   S, or before the stop, is still dumped, also when S is the epoch sample.
   Clearing the enable bit acts as a stop, and a channel that is not enabled
   ignores start commands. A stop, or clearing the enable, also cancels a
   start that waits. The start sample counts as an epoch for the handover,
   so a switch command before the first dump loads at S + 32. A start keeps
   a handover flag that a load has already set, for the first dump of the
   new run. A PRN field of 0 selects PRN 32. A PRN change takes effect at
   the next start.

Carrier NCOs
   Each carrier NCO holds a 32-bit phase theta (cycles times 2^32). Sample n
   is mixed with theta(n), and theta(n+1) = theta(n) + rate, modulo 2^32,
   where rate is the rate in force for sample n. The mixing uses the three
   most significant bits p of theta:

   ======  ==  ==  ==  ==  ==  ==  ==  ==
   p       0   1   2   3   4   5   6   7
   ======  ==  ==  ==  ==  ==  ==  ==  ==
   cos(p)  2   1   -1  -2  -2  -1  1   2
   sin(p)  1   2   2   1   -1  -2  -2  -1
   ======  ==  ==  ==  ==  ==  ==  ==  ==

   The wiped-off sample is ``bi = i*cos(p) + q*sin(p)`` and
   ``bq = q*cos(p) - i*sin(p)`` (range -24 to 24).

Code NCO and generator
   The code phase is a chip index k (0 to 1022) and a 32-bit fraction f.
   The code rate is chips per sample times 2^32. Sample n uses the current
   state. Then f = f + rate; on a carry out of bit 31 the chip index advances
   (1022 wraps to 0) and the code generator steps.

   The generator is the C/A code: G1 = 1 + x^3 + x^10, G2 = 1 + x^2 + x^3 +
   x^6 + x^8 + x^9 + x^10, both registers all ones at chip 0, and the chip bit
   is G1 output xor the two G2 phase-selector taps of the PRN (IS-GPS-200,
   table 3-Ia). The channel keeps the chip bits c(k-1), c(k) and c(k+1). The
   replicas for a sample are:

   ===========  ===================  ===================
   Replica      f bit 31 = 0         f bit 31 = 1
   ===========  ===================  ===================
   early        c(k)                 c(k+1)
   prompt       c(k)                 c(k)
   late         c(k-1)               c(k)
   ===========  ===================  ===================

   After a start, c(k-1) reads 0 (+1) until the first chip boundary. A chip bit 0
   multiplies by +1 and a chip bit 1 by -1.

Correlators
   Each correlator adds ``chip * bi`` and ``chip * bq`` of every sample into
   24-bit accumulators. The closed-loop carrier feeds early, prompt and late;
   the open-loop carrier feeds its own prompt correlator, with the prompt
   chip. Accumulators wrap; with at most 256 samples per chip a 1023-chip
   integration cannot overflow (1023 x 256 x 24 < 2^23).

Code epoch and dump
   The code epoch is the sample at which the chip index wraps from 1022 to 0.
   That sample starts integration d+1, and the accumulators of integration d,
   which ends with the sample before it, are dumped. Integration 0 starts at
   S. The dump carries its dump index d (16 bits, wrapping) and the epoch
   index E(d), the sample index of the epoch sample.

Rates
   A rate write (carrier, code or open-loop) that reaches the clk_smp side is
   held there and takes effect at the next code epoch, or at the start,
   whichever comes first. It is then in force from the epoch sample on. A rate
   therefore never changes inside an integration.

Handover
   At every epoch the closed-loop carrier phase theta_cl(E) and the
   closed-loop rate in force from E on, r_cl, are captured. A switch command,
   sent by the clk_core side on loss of lock, loads the open-loop NCO at sample
   E + 32, where E is the most recent epoch: theta_ol(E + 32) becomes
   theta_cl(E) + 32 * r_cl (modulo 2^32), which equals theta_cl(E + 32)
   because rates only change at epochs. The open-loop phase that the load
   replaces, theta_ol(E + 31) + r_ol, is captured in the same cycle, and the
   phase step is the loaded phase minus the replaced one (modulo 2^32). A
   command that arrives after sample E + 32 loads at 32 samples past the next
   epoch instead. A stop, or clearing the enable, drops a switch command that
   waits for its load. The worst-case delivery from the epoch is one clk_smp cycle
   for the dump register, three clk_core cycles of synchronizer, ten for the
   lock test and three clk_smp cycles back: 171.5 ns, or 14.0 samples, inside
   the 32-sample interval.

   The dump that follows a load carries a handover flag, the epoch index E of
   the load, the loaded phase and the phase step.

Crossings
---------

Each channel has three four-phase request/acknowledge crossings between
clk_smp and clk_core, each with held data and two-flop synchronizers on
request and acknowledge. The idle state of every handshake equals the reset
state of both sides. A reset of either domain clears the control flops of
both ends (the other end synchronously, through its reset state), so a
transfer in flight is dropped and no transfer is ever created.

==============  ===================  ============================================
Crossing        Direction            Held data
==============  ===================  ============================================
dump            clk_smp to clk_core  dump index, epoch index, the eight
                                     correlations, handover flag, loaded phase,
                                     phase step
write           clk_core to clk_smp  register identifier and 32-bit value
switch          clk_core to clk_smp  none (the command alone)
==============  ===================  ============================================

A dump is held in clk_smp until acknowledged. If the next epoch comes while
the previous dump is still held, the new dump is lost and counted in the
channel's clk_smp overflow counter (not expected: a transfer takes under
30 clk_core cycles and a dump at least 4,092 samples).

The clk_core side keeps one shadow register and one pending flag for each
clk_smp register (control, start index, carrier rate, code rate, open-loop
rate, command). A bus write sets the shadow and its pending flag. The write
crossing sends pending registers one at a time in that fixed order, from a
held copy, and clears a flag when its value is copied. A newer write replaces
only the pending value, so every register reaches clk_smp with its latest
value and a write is never corrupted by another. A transfer dropped by a
reset of the clk_smp domain marks its register pending again. The switch
command has a crossing of its own, so no rate write can delay it.

Channel, clk_core side
----------------------

Dump registers
   An arriving dump is copied into the clk_core dump registers, which change
   only when the next dump arrives. If the loop engine has not acknowledged
   the previous dump, the overrun counter is incremented.

Lock detector
   From the closed-loop prompt of dump d the detector forms
   ``I16 = sat16(round(Ip / 256))`` and ``Q16`` alike (round half away from
   zero, saturated to -32767..32767), and

   * ``P = I16^2 + Q16^2`` (wideband power of the dump),
   * ``D = I16^2 - Q16^2`` (phase-lock indicator times P),
   * ``NBP = (I16 + I16')^2 + (Q16 + Q16')^2`` and ``WBP = P + P'`` over this
     dump and the previous one (primed),
   * a pass when ``NBP - WBP >= POWER_MIN`` and ``D >= (P >> PLI_SHIFT)``.

   For the first dump after a start the previous dump counts as zero, and
   that dump fails. The run counters saturate at 255. In closed
   loop, LOSS_COUNT failing dumps in a row declare loss of lock: the channel
   enters open loop and sends the switch command. In open loop, REACQ_COUNT
   passing dumps in a row declare reacquisition and the channel returns to
   closed loop. The run counters are cleared at each switch. The decision is
   made within 10 clk_core cycles of the dump's arrival in the dump registers.
   After the decision the channel raises its dump event to the hub.

Ring control
   Each dump writes one record to the channel's ring: the open-loop prompt I
   and Q rounded to 16 bits (round half away from zero, divide by 256),
   saturated to -32764..32767, I in bits 31:16 and Q in bits 15:0. The four
   I codes 0x8000 to 0x8003 are markers:

   ======  ===========================================================
   I code  Meaning (Q holds the dump index of the next record)
   ======  ===========================================================
   0x8000  index marker, closed loop
   0x8001  index marker, open loop
   0x8002  switch to open loop; three words follow: epoch index, loaded
           phase, phase step
   0x8003  switch to closed loop; three words follow: epoch index of the
           dump that decided it, 0, 0
   ======  ===========================================================

   The ring has three modes.

   * History: records overwrite the oldest; nothing is drained.
   * Open-loop drain: at the switch to open loop the ring keeps the newest
     min(count, PRE_WINDOW) records, puts a closed-loop index marker ahead of
     them, and becomes a FIFO that the recorder drains. PRE_WINDOW is at most
     255, so the marker always has a slot.
   * Post drain: at the switch back the ring stays a FIFO for POST_WINDOW
     more dumps, and returns to history as soon as those have passed and the
     ring is empty. It then starts empty. POST_WINDOW is read as it stands,
     so a write during the window moves its end.

   A dump's record is written before its own lock decision acts, so the
   kept history ends with the record of the deciding dump, and a switch-back
   entry follows that record and carries the next dump's index. POST_WINDOW
   counts the dumps after the deciding one, and the ring returns to history
   before the dump that follows them if it is then empty. A loss of lock in
   post drain keeps the FIFO as it is (no new history is frozen) and writes
   the switch entry as usual.

   In a drain mode a record that finds too little room is dropped and
   counted, and the next record written gets an index marker ahead of it. A
   switch writes its four-word entry ahead of the next record (switch to open
   loop: ahead of the first record after the load; switch back: at the
   decision). An entry that does not fit is dropped and counted like a record.
   An undrained word is never overwritten.

   Ring reads come from the channel bus at a fixed latency and take priority.
   A ring write waits in a holding register for the first cycle without a
   read. Writes are at most five words a dump, so the holding queue is two
   entries deep.

Loop engine
-----------

A dump of channel c becomes pending for the loop engine once the model
evaluator has handled it. The engine serves pending channels in round-robin
order. For each it reads the closed-loop correlations, the channel status and
its loop settings over the channel bus, acknowledges the dump, and writes the
new carrier and code rates back. One dump takes at most 300 clk_core cycles.

Discriminators, with one iterative divider (Q15 results truncated toward
zero, saturated to -32768..32767, a zero denominator gives 0):

* PLL: ``e_p = (Qp * sign(Ip) * 2^15) / (|Ip| + |Qp|)``, with sign(0) = +1.
* DLL: ``e_c = ((|Ie|+|Qe|) - (|Il|+|Ql|)) * 2^15 / ((|Ie|+|Qe|) + (|Il|+|Ql|))``.

Filters, with one pipelined 16 x 16 multiplier (the gains are unsigned
16-bit, the shifts arithmetic):

* carrier: ``I_c = I_c + ((e_p * KI) >>> KI_SHIFT)``, and the carrier rate is
  ``I_c + ((e_p * KP) >>> KP_SHIFT)``, plus the model rate in open loop;
* code: the code rate is ``CODE_NOMINAL + ((e_c * KC) >>> KC_SHIFT)``.

The integrator I_c of a channel is loaded from its CARRIER_RATE register at
the first dump after a start (STATUS bit 20, which a wrap of the dump index
does not set). At the first update after a switch to open loop it is
cleared; at the first update after the switch back the model rate of that
dump is added to it, so that the carrier rate does not jump. The rule of the
update replaces the old value first, and the integral term of the same
update is then added. The first update in open loop is the one of the dump
that decided the switch. When that dump is also the first after a start,
the clear wins over the load from CARRIER_RATE. The model rate is the channel's OPEN_RATE after the
model evaluator has handled the same dump. A disabled PLL or DLL (LOOP_CTRL)
leaves that rate unwritten.

Model evaluator
---------------

The model SRAM holds two halves of 16 words for each channel, at word
``32*c + 16*h``: word 0 is the start dump index (bits 15:0) and the length in
dumps (bits 31:16), word 1 the rate, word 2 the rate step and word 3 the step
of the step; the other words are free. Software marks a half valid in
MODEL_VALID. When the evaluator activates a half, it copies its four words
into registers, so later writes to an active half change nothing until that
half is activated again. While no half of a channel is active, the
evaluator activates half 0 at the channel's next dump if it is valid,
otherwise half 1 if it is valid. A half whose segment has ended when it is
activated is left at the next dump. A segment cannot span a wrap of the 16-bit
dump index.

After dump d of channel c has arrived, the evaluator computes the open-loop
rate for dump d + 2 (the rate in force from epoch d + 1) and writes it to the
channel's OPEN_RATE. With an active half of start s and length L, and
s <= d + 2 < s + L, the rate is r(s) = rate and r(m+1) = r(m) + step(m),
step(m+1) = step(m) + step2 (two 32-bit adds a dump, wrapping). Outside the
active half nothing is written and the last rate stays. When d + 2 reaches
s + L, the evaluator swaps to the other half if it is valid, clears the valid
flag of the half it leaves, and uses the new half from its own start index.
A half that has ended stays active, with its valid flag, until the other
half is valid, and clearing the valid flag of the active half leaves it
active.

Recorder and stream
-------------------

The recorder drains rings that are in a drain mode and not empty, one channel
at a time in round-robin order, in bursts of at most 16 words. A burst
starts only while the staging FIFO holds at most 478 words, and REC_LEVEL
counts the FIFO alone. For a data word
it writes a header and the I/Q word to the staging FIFO; for a switch entry a
header and its three words. The header is channel (bits 31:28), type
(bits 27:26: 0 closed-loop record, 1 open-loop record, 2 switch to open loop,
3 switch to closed loop), the channel's dropped-record count modulo 256
(bits 23:16) and the dump index (bits 15:0). Index markers write nothing and
set the channel's state and next index. The staging SRAM is a 512-word FIFO
read by the stream port, one word per clk_core cycle at most, and the rate
is otherwise free.

The recorder takes a ring word by reading the channel's RING_POP over the
channel bus, and no other master removes ring words. The AXI slave passes a
read of RING_POP to the channel bus as a read of the unused word 0x38, so it
crosses the bus at the fixed read latency, gets the response of any channel
read and returns 0 in every ring mode, with the ring untouched.

Clock controllers and test
--------------------------

Each of clk_smp and clk_core passes through a ``clock_ctrl``. With test_mode
low the output is the functional clock. With test_mode high the output is the
OR of scan_clk gated by scan_en and the functional clock gated by an enable
that opens for exactly two functional cycles after the fall of scan_en, seen
through a two-flop synchronizer in the functional clock. clk_cfg passes
through a test mux that selects scan_clk while test_mode is high.

The test controller drops scan_en with scan_clk low, holds scan_clk low for
at least 100 ns while the two pulses run, gives the single clk_cfg capture
edge on scan_clk, and raises scan_en with scan_clk low.

There are nine scan chains, each in one domain: four in clk_smp, four in
clk_core and one in clk_cfg. Clock-controller and reset-synchronizer flops
are not scanned.
