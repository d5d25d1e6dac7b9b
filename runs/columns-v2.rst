columns-v2: routing and timing cost of the uneven columns
=========================================================

The layout of commit b6fe1c3 places the columns at 50.5, 41.6, 51.1 and 70.5%
and the hub at 49.0%, so columns 1 and 3 missed the plan's 54% +/- 10 points.
Timing-driven placement draws channel logic east once the placement regions
are released. Keeping the regions balanced the columns but missed clk_core at
placement by 0.90 ns on the recorder's channel select across the hub
(runs/clock-ad57dad.rst), and the RTL is frozen, so no register stage can be
added there. This run measured whether the uneven columns cost routing or
timing in that layout.

What was run
------------

* Placed utilization by scripts/check_floorplan.py on the placed DEF, and the
  same count on the finished DEF.
* A global route of a copy of the design after the clock tree stage, with
  the routing stage's layers (met1 to met4 for signals, met3 to met4 for
  clocks), a layer adjustment of 0 on every layer and a congestion report
  file. Capacity and usage of every GCell (6.9 um, 569 x 162) and layer were
  read from the database afterwards. Usage counts blocked tracks (rails,
  straps, SRAM edges) as used. met5 carries no signal.
* The same global route held to the kit's track pitch on met3 and met4. The
  first route closes on a tighter pitch there (548,484 and 529,101 tracks of
  resource against 492,358 and 353,904), so the second one shows the margin
  without it.
* Setup slack at ss of every endpoint of the finished design in func mode,
  on the finish stage's extraction (the kit's maximum wire rules), each
  endpoint counted in the region of its x position. The worst slack per
  clock equals the finish stage's own report (+1.246, +0.992, +2.314 ns).
* Local cell density and pin density over 27.6 um windows of the finished
  DEF that are at least half free of SRAM.

The scripts of this analysis stay in the build folder with its results.

Results
-------

=========  ======  ======  =======  ==========  ================  =========
Region     Placed  Final   Local    Pins per    Setup WNS at ss,  Endpoints
           util.   util.   density  100 um2,    clk_core /
                           max      mean / max  clk_smp (ns)
=========  ======  ======  =======  ==========  ================  =========
column 0   50.5%   54.2%   98.0%    19.0 / 51   +1.140 / +1.289   12,691
column 1   41.6%   44.6%   92.8%    15.7 / 48   +0.992 / +1.425   10,253
column 2   51.1%   54.8%   94.5%    18.8 / 48   +1.170 / +1.246   13,700
column 3   70.5%   74.6%   94.1%    26.4 / 52   +1.169 / +1.454   11,985
hub        49.0%   51.6%   96.1%    18.9 / 51   +1.137 / none     7,157
west end                                        +1.208 / +1.525   393
=========  ======  ======  =======  ==========  ================  =========

The west end is the strip west of column 0 (x below 21.4 um), which the
floorplan check counts in no region. clk_cfg has its endpoints in the hub
alone, with +2.314 ns. The worst endpoint of the whole design (+0.992 ns,
the dump registers of channel 5) lies in column 1, the sparsest.
Column 3's worst endpoint belongs to channel 2, whose logic partly sits there.

Global route with the routing stage's settings, by region, usage over
capacity per layer in percent (met1 / met2 / met3 / met4), SRAM GCells left
out:

=========  =================  =================  ============  ========
Region     Mean               Peak over 27.6 um  GCells at     Overflow
                              windows            capacity
=========  =================  =================  ============  ========
column 0   59 / 45 / 53 / 37  90 / 91 / 93 / 85  2.1%          0
column 1   57 / 46 / 53 / 37  93 / 86 / 94 / 82  2.6%          0
column 2   58 / 46 / 54 / 39  91 / 87 / 92 / 87  2.5%          0
column 3   55 / 46 / 50 / 40  83 / 78 / 85 / 79  0.8%          0
hub        55 / 46 / 50 / 40  87 / 89 / 91 / 87  3.1%          0
=========  =================  =================  ============  ========

Single GCells reach their capacity in every region and on every layer, and
none goes over it. About half of them lie within 10 um of an SRAM, and most
of the rest are on met3 in the band between the ring rows. On
the kit's tracks alone the route also ends without overflow. Column 3 then
peaks at 85 / 84 / 84 / 84% with 1.2% of its GCells at capacity, against 87
to 97% and 2.8 to 3.7% in the other regions. No congestion report was
written by either route, because neither overflowed.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            718283        238768           33.24%             0 /  0 /  0
   met2            721240        286758           39.76%             0 /  0 /  0
   met3            548484        254598           46.42%             0 /  0 /  0
   met4            529101        162381           30.69%             0 /  0 /  0
   Total          2517108        942505           37.44%             0 /  0 /  0

The finish stage found 0 router violations, 0 antenna violations and 0
wiring faults, so every column has none.

.. image:: ../doc/images/ror_top_congestion.png

The picture shows the first global route above: for each 13.8 um square the
usage of its fullest layer over that layer's capacity, with the SRAMs in grey
and the region borders of the floorplan check in black. The fullest part is
the band between the ring rows of columns 0 to 2, where the east-west buses
run between the pin edges of both ring rows. Column 3 has no south ring, so
its logic and wires spread over more than twice that height.

Conclusion
----------

The uneven columns cost nothing in this layout: no overflow, the lowest
peak usage of the strip in the densest column, no router violation, and at
least 0.99 ns of setup slack at ss in every column. The physical plan now
holds each column and the hub to at most 72% placed utilization and the
routing stage to a global route without overflow, with no lower bound.
scripts/check_floorplan.py checks the bound.

========================================  ========  ========  ========  ========  ========
Rule                                      column 0  column 1  column 2  column 3  hub
========================================  ========  ========  ========  ========  ========
54% +/- 10 points (before)                pass      miss      pass      miss      pass
at most 72% placed (after)                pass      pass      pass      pass      pass
========================================  ========  ========  ========  ========  ========

On the placed DEF the check passes once the two column rows are gone from the
pending list, and until then fails on them:

::

   column3  utilization 70.5%
   hub      utilization 49.0%
   FAIL the pending row floorplan_column1_utilization matches no miss
   FAIL the pending row floorplan_column3_utilization matches no miss

It was seen to fail on a DEF in which 1,844 cells of column 2 had been moved
300 um east into column 3:

::

   column2  utilization 47.8%
   column3  utilization 75.4%
   FAIL column3 utilization 75.4% is above 72%

Not checked
-----------

Hold per column, the tt and ff corners and the shift and capture modes per
column, and the sign-off command's own extraction were not read per column.
The placement that kept the regions was never routed, so there is no routed
comparison with balanced columns. The global route was read on the design
after the clock tree, not on the repaired design that the routing stage
routes (its log also ends without overflow). IR drop was not split by column.
