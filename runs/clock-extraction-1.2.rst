clock-extraction-1.2: release 1.2's clock figures on the sign-off's extraction
================================================================================

Release 1.2 was reported at 3.948 ns of clk_core insertion and 0.545 ns of
skew at ss, 52 and 55 ps inside the specification's limits, on the clock
report's own extraction (the router's). The sign-off's mean arrivals had
been read 0.03 to 0.09 ns above the clock report's, so the margin rested on
an extraction whose known error was larger than the margin.

The layout of 9f52009 was rebuilt (finished DEF sha256 27b3941f..., the
signed-off one), its parasitics extracted by the sign-off command alone
(``signoff run --only parasitics``), and scripts/clock_report.tcl run on that
SPEF at ss in func and shift (``make clock_report_signoff``):

.. list-table::
   :header-rows: 1

   * - ss, func
     - clk_smp first / mean / latest, skew
     - clk_core first / mean / latest, skew
     - clk_cfg first / mean / latest
   * - router's extraction (release 1.2's clock report)
     - 3.339 / 3.539 / 3.727, 0.388
     - 3.403 / 3.608 / 3.948, 0.545
     - 3.925 / 3.961 / 4.031
   * - sign-off's extraction
     - 3.371 / 3.618 / 3.814, 0.443
     - 3.432 / 3.688 / **4.101**, **0.670**
     - 3.958 / 4.001 / 4.088

Release 1.2 therefore misses both clk_core limits at sign-off, by 0.101 and
0.070 ns; shift gives the same skews. The mean of 3.688 ns is the sign-off's
mean arrival (3.685 ns). The gap differs by branch:

.. list-table::
   :header-rows: 1

   * - Branch group
     - Registers
     - Sign-off minus router, mean (ns)
   * - channel cores 0, 1, 4 and 5
     - 1,685 each
     - 0.130 to 0.140
   * - recorder, loop engine multiplier
     - 510, 164
     - 0.09, 0.11
   * - channel cores 3 and 6, near bus stage
     - 1,685, 1,685, 77
     - 0.01 to 0.03
   * - clk_smp channels
     - 847 each
     - 0.07 to 0.10

The router's extraction gave the same figures with and without its
coupling list, through a SPEF written and read back, and with the
sign-off's process corner named, so the gap lies in the extractor itself.
OpenROAD's extraction of the same DEF with the same rules, cut resistances
and model (flow/extract_spef.tcl) gave the sign-off's figures to the
picosecond. The clock matching after routing and the clock report now read
that extraction, and ``make signoff`` runs the report again on the SPEF of
its own sign-off run.

Not run: the sign-off's timing checks on this layout (its timing figures
are those of the release record); the reason the router's extractor reads
some trunks faster was not looked into further.
