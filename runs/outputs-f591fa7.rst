outputs-f591fa7: a buffer before every output port
==================================================

signoff-full4's only open item is the missing buffer between axi_wready and
its register. Commit f591fa7 made repair put a buffer before every output
port whose driver was not one, and keep it from later repair. The layout was
rebuilt with it (make, build folder of its own) and CI ran on it from a clean
clone with an empty HOME.

==============================================  ===============  ===============
Item                                            68c7119          f591fa7
==============================================  ===============  ===============
buffer before axi_wready                        none             buf_4
capture setup WNS at ss after the capture pass  +1.090 ns        -2.384 ns
clk_core insertion at ss (clock report)         4.004 ns         4.016 ns
CI (bash .ci/run)                               not run          13 passed, 0 failed, 26 min
==============================================  ===============  ===============

The capture miss is the bound on scan_en: its buffer tree, built by slew
repair alone, grew from about 16 to 18.6 ns with the new placement, and the
capture pass after routing could not recover it (two rounds gained nothing).
A first version that also kept every buffer on an input port's net missed by
2.61 ns. The change was reverted in 799940e, and the port stays listed until
the scan_en tree is built to a timing target. No sign-off ran on this layout.
