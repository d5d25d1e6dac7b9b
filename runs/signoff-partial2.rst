signoff-partial2: slack, electrical and parasitics on the repaired layout
=========================================================================

`signoff run --only slack,electrical,clocks,parasitics` ran on the routed
design that CI built from commit 1f035f3 (route-1f035f3), with 12 cores.

==============  ========  ======================================================
Check           Verdict   Figure
==============  ========  ======================================================
parasitics      PASS      every loaded net annotated at ss, tt and ff
slack           PASS      72 items of setup, hold, recovery, removal, gating and
                          pulse width in func, shift and capture at ss, tt and ff;
                          the one failing item was the pending row ror_top:slack,
                          which is now removed
electrical      FAIL      27 of 28: slew, capacitance and fanout pass everywhere;
                          port_buffers fails on clk_core and clk_smp
clocks          FAIL      five registers per clock on a controller's net with no
                          tree (the sample capture registers among them), and 16
                          clock pins at 221.5 ps of slew at tt against 150
==============  ========  ======================================================

::

   FAIL  electrical   27 of 28 items passed, 748 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_core, clk_smp
   PASS  parasitics   3 of 3 items passed, 751 s
   FAIL  slack        72 of 73 items passed, 755 s
           fail pending/*: nothing fails under the pending row ror_top:slack: remove the row
           fail tree/func: clk_core, clk_smp: drives 5 registers with no tree between
           fail slew/func/tt_025C_1v80: 221.48 ps (at most 150), u_sample_in.pin_q[2]$_DFF_P_/CLK
   figures: period_ns=9.433 setup_slack_ns=0.055373 hold_slack_ns=0.044571

Against signoff-full1, the capture bound on scan_en, the hold repair in every
mode, the repair after routing and the renamed trunk nets cleared every
slack, slew, capacitance and parasitics item. The clock ports still reach the
controllers' cells directly; a buffer there adds to the clk_smp insertion,
which is already 96 ps over its target.
