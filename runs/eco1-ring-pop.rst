eco1-ring-pop: ECO 1 on the finished e0ee5ec layout
====================================================

ECO 1 makes an AXI read of RING_POP remove nothing. The RTL patch
(eco/ring_pop_rtl.patch) sends such a read to the channel as a read of the
unused word 0x38, which changes only bit 3 of the channel word address that
the first clk_core stage of u_cfg_to_core takes from the AXI slave. The bench
patch and its run are in runs/ring-pop-bench.rst, and the proofs and
the sign-off of the ECO layout in runs/signoff-eco1.rst.

The figures below come from ``make eco-gds THREADS=8`` in the working tree
of 3c76088, on the frozen flow's finished database, whose DEF is the signed-off
one (sha256 19f43b6c...2b2156). The clean clone of 3c76088 and its update to
5036913 built the same ECO DEF (runs/signoff-eco1.rst).

Gate-level edit
---------------

flow/ring_pop_eco.tcl finds the nets u_axi_regs.bus_addr[0] to [5] and
u_axi_regs.bus_write by name, and the stage register as the one D load of
bus_addr[3] inside u_cfg_to_core (u_cfg_to_core.stage[112], an sdfxtp_1 in
the hub at 3170 x 362 um). The patched RTL's synthesis maps the same input as
bit 3 of cfg_word; its netlist is proved equal to the patched RTL, and the
ECO's netlist to both (runs/signoff-eco1.rst). The stage input becomes::

   bus_addr[3] | (bus_addr[5] & bus_addr[4] & !(bus_write | bus_addr[2] | bus_addr[1] | bus_addr[0]))

===============  =======================  ==============================================
Cell             Master                   In place of
===============  =======================  ==============================================
u_ring_pop_low   sky130_fd_sc_hd__nor4_1  FILLER_129_6873 (fill_8), at 3172.62, 361.76 um
u_ring_pop_word  sky130_fd_sc_hd__a31o_1  FILLER_129_6865 (fill_8), at 3168.94, 361.76 um
===============  =======================  ==============================================

The stage took 46 s on 8 threads. The incremental global route took the
detailed wire off bus_addr[3], the one net whose existing pin changed, and
the router's first pass left 31 violations, which the second cleared.
Three fillers (fill_1, fill_2, fill_1) closed the gaps left over.

Timing of the stage input, the flow's extraction with the maximum wire rules
at ss and ff:

===========================  =============  =============
Path to stage[112]/D         Before (ns)    After (ns)
===========================  =============  =============
setup, worst                 +7.118         +5.681
hold, worst                  +0.295         +0.350
===========================  =============  =============

Repair after routing
--------------------

The frozen flow's eco stage then ran on the edited database in the ECO's
build folder (474 s): the scan enable split, which found nothing to split,
the passes of shift, capture and func at both corners, the hold passes at the
fast corner alone and the last func pass, each with the flow's margins. The
shift pass added five hold buffers (clkbuf_1, hold18338 to hold18342) in
front of u_xfer_write value registers of channels 0 (bits 13, 18, 20) and 4
(bits 11, 13), where hold at ff read under the pass's 0.1 ns margin. None of
them is on a net that the edit touched. The other passes changed no cell.

=======================  =====================  =====================
Pass, worst slack (ns)   e0ee5ec layout         ECO 1
=======================  =====================  =====================
shift ff hold            +0.101                 +0.102
capture ff hold          +0.101                 +0.101
func ff hold             +0.102                 +0.102
fast_shift ff hold       +0.051                 +0.052
fast_capture ff hold     +0.082                 +0.082
fast_func ff hold        +0.089                 +0.089
capture ss setup         +0.259                 +0.258
func ss setup            +0.306                 +0.306
=======================  =====================  =====================

Each figure is the reading of the pass after its own repair; the e0ee5ec
column is that of the same pass in the frozen build.

What changed
------------

scripts/def_changes.py compares each DEF with the signed-off one:

=========================  ==============  ===============================
Against the e0ee5ec DEF    After the edit  After repair and fill (final)
=========================  ==============  ===============================
cells added                2               7
cells removed, resized     0, 0            0, 0
cells moved                0               0
fillers removed / added    2 / 3           3 / 7, and 4 made narrower
nets routed again          33              45
clock nets among them      0               0
new nets                   2               7
=========================  ==============  ===============================

Of the 33 nets after the edit, seven gained a pin (bus_addr[0] to [5] and
bus_write), and 26 were neighbours that the router moved to make way. The
twelve more after the repair are the hold buffers' nets and their neighbours,
one of them a scan enable leaf net.

Clock report
------------

``make eco-clock-report`` against ``make clock_report`` of the frozen layout,
func at ss: clk_smp 3.681 / 0.359 ns and clk_core 3.605 / 0.474 ns insertion /
skew, against 3.681 / 0.359 and 3.604 / 0.474 ns. Every other figure of the
report is the same within 1 ps. The flow's routed slack at ss and ff
(finish/timing.txt) is that of the e0ee5ec layout to the ps, but clk_cfg
setup at ss, 3.629 against 3.630 ns.

Not done
--------

No functional change beyond the two cells was needed, and no start cell had
to be removed. The hold buffers come from the flow's margins, not from the
edit, and a run of the eco stage alone on the frozen database was not made to
show that it adds the same five.
