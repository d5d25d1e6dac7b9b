synth-n12: first synthesis at full size
=======================================

The first synthesis ran on all units at N = 12, at the slow corner, with
registers kept by policy and every instantiated kit cell kept. It was made
from the working tree between commits becbc6d and 03e9a04 (all units
present, before the loop engine took its first-dump flag from STATUS).

===================  ==========
Unit                 Cells
===================  ==========
one channel          10,025
loop engine          5,292
model evaluator      4,611
recorder             1,978
AXI slave            811
channel bus          557
other top logic      about 170
total                133,726
===================  ==========

The plan had counted 6,000 cells a channel. The channel's clk_core side
alone is over 7,000 cells: its register read path, the shadows and dump
registers, the lock detector's multiplier and the ring control. The
specification sets N to the value whose total comes nearest 85,000 cells,
so N became 7 (about 83,600 cells; 8 channels give 93,600). At N = 12 a whole
sign-off run would also have needed most of the machine's 48 GB.

The synthesis estimate of slack (-9.7 ns) came from a net of fanout 98 in the
lock detector before any repair, and was not used for decisions.
