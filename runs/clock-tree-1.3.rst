clock-tree-1.3: the clock trees of the restart mends, matched on the sign-off's extraction
==========================================================================================

The RTL of the restart mends (ce98db0) changes a few registers of each
channel, so placement and the trees come out anew. From 40b4faa on, the
clock matching after routing measures every round on OpenROAD's extraction
of the routed DEF, which gives the sign-off's arrivals (runs/
clock-extraction-1.2.rst). Each row below is a whole flow from the same
placement (THREADS 12 or 7), judged by the matching's last measure at ss in
func, and the kept rows by the clock report on the finished DEF.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - clk_smp first / latest, skew (ns)
     - clk_core first / latest, skew (ns)
     - Latest branch
   * - as release 1.2 (40b4faa)
     - 3.586 / 4.119, 0.533
     - 3.313 / 3.854, 0.541
     - channel 6's clk_smp gate, 3.889 to 4.119
   * - channel gates at their banks' mean x (c35f3c7)
     - 3.491 / 4.035, 0.544
     - 3.344 / 3.886, 0.542
     - the same gate, 3.838 to 4.035
   * - two clkinv_16 on each root wire over 1,000 um, gates as placed
     - 3.731 / 4.304, 0.573 (round 1)
     - 3.534 / 4.111, 0.577 (round 1)
     - channel 6's gate, hub balance buffers
   * - twice the trunk width, gates at their banks' x
     - 3.663 / 4.230, 0.567 (round 1)
     - 3.316 / 3.864, 0.548 (round 1)
     - channel 6's gate, 3.969 to 4.233
   * - one clkbuf_16 on each root wire over 1,300 um, gates at their banks' x
     - 3.576 / 4.120, 0.544 (round 2)
     - 3.696 / 4.505, 0.810 (round 2)
     - hub and channel core branches
   * - two clkinv_16 on each root wire, gates at their banks' x
     - 3.536 / 4.025, 0.489
     - 3.634 / 4.120, 0.486
     - hub branches
   * - gates at their banks' x, sink clusters of 160 um
     - 3.648 / 4.814, 1.166 (round 2)
     - 3.462 / 4.007, 0.545 (round 2)
     - channel gates
   * - **gates at their banks' x, sink clusters of 120 um (f92bf87)**
     - **3.323 / 3.831, 0.508**
     - **3.416 / 3.905, 0.489**
     - none past the target

Channel 6's clk_smp gate drives 847 registers spread over about 940 by
400 um. Placement had left the gate 430 um west of them, and the tree
builder, at sink clusters of 80 um, gave its bank seven levels (a buf_12
beside the gate, a 600 um wire to the first inverter, five inverter levels
and a clkinv_2 leaf), against four for channel 2's bank of the same size.
The routed matching can only take out or size up cells ahead of a branch,
and this branch is the latest tap's own, with none ahead of it. Sizing the
branch's own tree cells up, tried in a scratch copy of the matching on the
40b4faa layout, made every trial later or no earlier, because the larger
inputs slowed the long wires above them.

The root wire to the far half reaches its half inverter with a 0.85 ns edge
(clk_smp, 2.56 mm) and 0.54 ns (clk_core, 2.12 mm) on the sign-off's
extraction. Repeaters on it made the far half faster after routing, but the
tree stage matches the taps on the placement estimate, which reads the
unrepeated wire as fast and the repeaters as added delay, so it delayed the
near half's taps, and the routed matching could not take those delays out
where they fed early registers. A wider trunk wire was slower: the root
inverter is limited by the wire's capacitance, not its resistance.

Kept: the channel gates at their banks' mean x (c35f3c7) and sink clusters
of 120 um (f92bf87). The finished layout of f92bf87 (DEF sha256
1158cade32274230...) gives, in make clock_report on OpenROAD's extraction
at ss: clk_smp 3.329 / 3.583 / 3.837 ns (first, mean, latest), skew 0.508;
clk_core 3.411 / 3.605 / 3.900, skew 0.488; clk_cfg 3.574 / 3.624 / 3.786.
The sign-off run of that layout gives the figures of record
(runs/signoff-1.3.rst).

Not kept in the tree: the repeater variants and the branch tree sizing.
Not run: any variant at a second placement.
