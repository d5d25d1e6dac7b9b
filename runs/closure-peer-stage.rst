closure-peer-stage: layouts after the reset-stage RTL and the slew flow
=======================================================================

The RTL of a7bd6ea (registers through which clk_cfg and clk_core read each
other, 423 more cells) changes the netlist, and the placement with it. Each
layout below was built by ``make gds`` from synthesis (or from the stage that
changed) and judged by ``signoff run signoff/ror_top.toml --only
parasitics,electrical,slack`` with ``-D layout`` naming its build folder and
an ``--out`` of its own. The flow's figure is the finish stage's, except for
the layout split at placement, whose ECO log gave it. The layout of 3a5119d, rebuilt here from its commit,
gave the release figures again (setup +0.388 ns, hold +0.058 ns).

======================  ====================================  ===========  ===========================  ===========================
Layout                  Source                                Flow setup,  Sign-off setup / hold (ns)   Sign-off electrical
                                                              clk_core ss
======================  ====================================  ===========  ===========================  ===========================
3a5119d                 release scripts and RTL               +0.536       +0.388 / +0.058              pass, worst 1.225 ns
stages, no ack clear    working tree before the ack clear     -1.436       not judged                   not judged
a7bd6ea                 RTL of a7bd6ea, release scripts       +0.170       -0.225 / +0.074              1 pin, 1.789 ns
a809ca6                 with the slew flow                    +0.267       +0.057 / +0.074              1 pin, scan_en_tap_hub_2/A
                                                                                                        1.513 ns
budget at placement     a809ca6, tree split when built        -1.426       not judged                   not judged
42ab664                 a809ca6, tree split after routing     +0.268       +0.055 / +0.073              pass, worst 1.094 ns
======================  ====================================  ===========  ===========================  ===========================

The worst setup path of the sign-off is the same in the last three judged
layouts: the read data of channel 5's ring SRAM (dout0, launched on the
falling edge) to the ring control's pop_data register in capture at ss. The
release had 1.643 ns there. The SRAM's clock pin sits on a slower tap than the
register (4.49 ns of insertion against 3.63 ns), and dout0 drives a buffered
net of about 0.5 pF to four loads, with pop_data at its end.

The two layouts at -1.4 ns did not fail on the new registers. Their routes
congested in the band near the south rings' pin edges (7,800 to 11,100 gcell
tracks over 115%, against 2,700 for 3a5119d), and long control nets took
detours with weak repeaters: in the first, ring_ready of channel 0 to the
recorder's channel register (-1.436 ns); with the tree split at placement,
the clk_core copy of the clk_smp reset state to channel 2's dump registers
(-1.432 ns). The tree split therefore stays on the routed layout, where it
changes one net and adds one buffer.

Not done: the congestion of the band near the south rings was not worked on,
and no layout of this RTL has the release's margin on the ring read path.
