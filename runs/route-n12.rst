route-n12: first clock tree and routing
=======================================

The clock tree, repair, routing and finishing stages were first run on the
N = 12 placement (before N was set to 7), to get every stage working at full
size. All stages ran in 5.5 minutes, and the GDS merge in 3 more.

Each controller drives a balanced trunk of clkinv_16 stages along the band
with a tap per channel; the tree builder builds the local trees on the taps
under a 0.4 ns skew bound. Routed, with the kit's maximum and minimum wire
rules at ss and ff:

==========  ============  ============  ============  ============
Clock       setup ss      setup ff      hold ss       hold ff
==========  ============  ============  ============  ============
clk_smp     +1.446        +1.276        +0.257        +0.079
clk_core    +0.205        +3.153        +0.530        +0.108
clk_cfg     +2.077        +6.727        +0.454        +0.122
==========  ============  ============  ============  ============

Global-route overflow, router violations and antenna violations were 0.

===========================  ===============  ============
Clock tree at ss             Insertion (ns)   Skew (ns)
===========================  ===============  ============
clk_smp                      4.338            0.405
clk_core                     4.649            0.424
target                       4.0              0.6
===========================  ===============  ============

Insertion broke down into 0.55 ns in the controller, 1.85 ns (clk_smp) or
2.47 ns (clk_core) from the trunk's root to the taps, and 1.6 to 1.9 ns of
tap and local tree. The plan's 0.7 ns trunk does not hold over 4 to 5 mm at
the slow corner, where each clkinv_16 stage costs 0.25 to 0.7 ns.

Tried and dropped:

===================================  =====================  =========
Attempt                              Insertion smp / core   Skew
===================================  =====================  =========
1.2 um met3 spine, one driver        5.7 / 6.3 ns           0.8 ns
tap equalization from estimates      4.58 / 5.09 ns         0.40 ns
leaf clusters of 24 or 48            no better
===================================  =====================  =========

Global-route layer adjustments stay at 0: even 0.1 on met1 overflowed six
tracks at the mouth between the south rings and the hub. The shift and
capture modes, recovery and removal were not timed in these stages.
