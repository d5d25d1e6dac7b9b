equiv-1.1: the proof against release 1.1, seen to fail
======================================================

``make equivalence-1.1`` synthesizes the RTL of the fold commit 9874003
(release 1.1's function) into ``build/release_1_1`` with the project's own
synthesis script, and runs the sign-off's equiv check with that netlist as
``files.synth`` against the last netlist of the layout in ``build/ror_top``.
Before release 1.2 existed, it was run at 23cd1ca on the release 1.0 layout
(the e0ee5ec DEF, whose RTL still removes a ring word on an AXI read of
RING_POP), with four threads:

::

   make equivalence-1.1 THREADS=4
   FAIL  equiv        5 of 6 items passed, 180 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
   SIGNOFF FAIL ror_top (not signed off): 0 passed; failed: equiv; not run: lock, design, ...
   make: *** [Makefile:64: equivalence-1.1] Error 1

The one unproved point is ``differs registers u_axi_regs.bus_addr[3]``, the
register where the fold maps a read of RING_POP (0x30) to the unused word
0x38: bit 3 is the only bit that differs. The check therefore fails on a
netlist of another function, and make stops with an error. The release 1.1
synthesis reported 103,200 cells, 24,766 of them registers.
