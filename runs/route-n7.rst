route-n7: the routed design at N = 7
====================================

The design of commit 9142516 was synthesized, placed, given its clock tree,
repaired, routed and finished at N = 7 with `make gds clock_report` in 11
minutes (detailed routing 6 minutes), and the GDS merged.

Routed, with the kit's maximum and minimum wire rules at ss and ff, from
the finishing stage's own extraction (func mode only):

==========  ============  ============  ============  ============
Clock       setup ss      setup ff      hold ss       hold ff
==========  ============  ============  ============  ============
clk_smp     +1.195        +1.176        +0.488        +0.074
clk_core    +0.242        +3.044        +0.537        +0.106
clk_cfg     +2.997        +7.098        +0.528        +0.096
==========  ============  ============  ============  ============

Global-route overflow, router violations and wiring faults were 0. One
antenna violation on the global routes was repaired before detailed
routing.

The clock report fails::

   clock report: clk_smp insertion 4.558 ns over 4.0, clk_smp skew 0.756 ns
   over 0.6, clk_core insertion 4.090 ns over 4.0, clk_core skew 0.783 ns
   over 0.6

The latest clk_core sink is a ring SRAM's port-1 clock pin, which the
wrapper ties to the port-0 clock. Both misses stand in the pending list.

The finishing stage also found 94 slew and capacitance misses at ss, the
worst 3.12 ns against the 1.5 ns limit on a repair buffer's input, and a
ring SRAM data pin at 2.94 ns. Routing changed the loads that repair had
seen, and no repair runs after detailed routing yet.
