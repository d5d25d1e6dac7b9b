Integration notes
=================

Levice-ROR is delivered as one hard block, ``ror_top``, for the strip between
the navigation baseband and the fabric. Its ports and registers are in the
interface description, its behaviour in the specification, and its outline,
regions and budgets in the physical plan.

Views
-----

===========  ==================================================================
View         Contents
===========  ==================================================================
GDS          the block with the kit's cells and SRAMs, signal pins on met1-met4
LEF          abstract with pins, met5 supply pins and obstructions
Liberty      timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
             each written in a session of its own
netlist      the final Verilog netlist, scan chains stitched
SPEF         parasitics for each corner
SDC          one set per mode: func, shift and capture
pin order    edge and order of every pin
===========  ==================================================================

``make handoff`` builds these views from a clean checkout into
``build/ror_top/handoff``. They are not kept in the repository. The Liberty
views leave out the path exceptions that name -through or -to points, so
they can be tighter than the block's own timing. The mode constraints source
the sign-off command's SDC helpers (``sdc.tcl`` of its installation) for the
port budgets that follow the clock tree.

Clocks
------

clk_smp arrives at the west edge with the samples, forwarded from the ADC and
asynchronous to the rest. clk_core comes from the SoC PLL, and clk_cfg is
clk_core divided by two with its rising edges on rising edges of clk_core;
the SoC clock controller must keep that phase, because paths between the two
are timed as synchronous. scan_clk comes from the test controller. The
insertion delay inside the block is specified at most 4.0 ns for clk_smp and
clk_core, controller included, and the SoC balances its own trees against
that figure. The routed design of 68c7119 measures 3.937 ns on clk_smp and
4.004 ns on clk_core at ss (listed as a miss in the README).

Resets
------

rst_smp_n, rst_core_n and rst_cfg_n are active low and can be asserted at any
time, for at least 60 ns, which is three cycles of clk_cfg and enough for the
other domains' reset-state synchronizers to see it. Each domain releases its reset through its own synchronizer, so the SoC
needs no synchronization of its own. A domain can be reset alone, with the
outcome given in the interface description. In shift and capture the test
controller holds all three resets inactive.

Test
----

test_mode is static in each mode. The test controller drives the capture in
this order:

#. drop scan_en with scan_clk low,
#. hold scan_clk low for at least 100 ns while each controller gives its two
   functional pulses,
#. give the single clk_cfg capture edge on scan_clk,
#. raise scan_en with scan_clk low.

There are nine scan chains, scan_in[k] to scan_out[k], each confined to one
domain: chains 0 to 3 in clk_smp, 4 to 7 in clk_core and 8 in clk_cfg. No
lockup latch is needed.

Power
-----

The supply pins are the met5 straps, which the SoC feeds at the west and east
edges. The block's own static drop must stay within its share of the SoC's
budget, because the drops of the two levels add.

Port timing
-----------

===========  ================================================================
Interface    Budget
===========  ================================================================
smp_i/smp_q  launched on the falling edge of clk_smp; valid 5.5 ns after it,
             held 1.0 ns, against the clock at the pin
rec_*        4.7 ns input delay and 3.4 ns output delay, from the mean clock
             arrival at the block's registers
axi_*        8.5 ns input and output delay, from the mean clock arrival
===========  ================================================================
