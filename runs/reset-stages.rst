reset-stages: reads across clk_cfg and clk_core after a reset assertion
=======================================================================

The verification plan listed a weakness found by reasoning. clk_cfg and
clk_core read each other's flops without synchronizers, and those flops are
cleared synchronously, but their inputs come from flops that the reset
clears asynchronously. A reset asserted near an edge of the sending domain
can leave such a flop unsettled, or holding a value between its old and new
one, from that edge on. The reading domain ignored these flops only once its
own two-flop copy of the other domain's reset state had asserted, and in the
edges before that it could use the spoilt value: clk_core could start a
channel-bus access from a spoilt AXI request or use spoilt loop gains, and
clk_cfg could take a spoilt acknowledge or clear a valid model half.

Fix
---

The RTL now reads every such flop through registers of the reading domain
with no logic in front of the first (``peer_stage``): two clk_core registers
from clk_cfg to clk_core, one clk_cfg register from clk_core to clk_cfg.
clk_cfg takes the clk_core reset state from the clk_core domain's own
two-flop copy, which asserts within two clk_core edges, in place of its own
copy, which could take six. The channel bus's registered AXI request goes,
since the two clk_core registers replace it. The specification's section on
clocks and resets derives the edge count. A spoilt value is first used at the
third clk_core edge after the assertion, and by then the reading logic
ignores it, even when the reset-state synchronizer misses its first edge.

The new part of the reset-phase check then found one more case. The channel
bus acknowledge (``cfg_ack``) had no clear and fell only when the AXI request
dropped. After a 60 ns clk_core reset that round trip outlasted the ignore
window, so clk_cfg read an acknowledge that had been spoilt before the
release. The acknowledge is now cleared by the clk_core reset state like the
other flops that clk_cfg reads.

Checks
------

The reset-phase check (``make reset-phase``) gained a part that forces every
flop read across the two domains unknown from its domain's first edge after
the assertion until that domain's reset state has asserted, at 31 phases
for each reset, with the reading domain's reset-state synchronizer on time
and one edge late, 124 pulses of 60 ns (the specification's minimum). At
every edge of the reading domain it checks the reading units' input ports
for an unknown value while the unit's ignore input is clear.

=========================================  =======================================
RTL                                        Result
=========================================  =======================================
previous commit (3a5119d)                  PHASE FAIL, 2,252 unknown reads
                                           (gains, request, half flags, level,
                                           word count, acknowledge)
staged reads, acknowledge without clear    PHASE FAIL, 10 unknown reads, all
                                           ``bus_ack`` after rst_core_n with the
                                           synchronizer late
staged reads, acknowledge cleared          PHASE PASS: 23,861 reads checked,
                                           1,134 unknown values ignored, none read
=========================================  =======================================

The first part of the check (no flop read by the other domain changes off its
own edge) passed on all three. The eight testbench runs of the sign-off's
bench list passed on the final RTL with the simulator (BENCH PASS each).

Cost
----

Synthesis gives 103,737 cells (24,766 registers), 423 cells and 342
registers more than the release's 103,314 (24,424), and 2,958,327 um2 of
cell area (+0.3%). The stages hold 393 bits; the registered request and the
clk_cfg copy of the clk_core reset state are gone. The reads gain two
clk_core cycles from clk_cfg and one clk_cfg cycle from clk_core.

Not checked
-----------

The check models a spoilt value as unknown and a late synchronizer as a flop
held for one edge. A flop that takes longer than a clk_core period to settle
is not modelled, as for every synchronizer of the block. The model SRAM's
word being written when clk_cfg is reset can be spoilt. The evaluator reads
only halves marked valid, which that reset clears, so this was argued and not
simulated.
