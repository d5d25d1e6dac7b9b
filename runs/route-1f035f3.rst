route-1f035f3: the routed design after the first whole run's fixes
===================================================================

CI ran `bash .ci/run` in a clean clone of commit 1f035f3: synthesis,
placement, clock tree, repair, routing, repair after routing in every mode
and the finishing stage, with the own checks and the early sign-off. It took
23 minutes and ended `13 passed, 0 failed`, with the clock report open as
listed.

==========  ============  ============  ============  ============
Clock       setup ss      setup ff      hold ss       hold ff
==========  ============  ============  ============  ============
clk_smp     +0.867        +0.930        +0.478        +0.094
clk_core    +0.253        +2.924        +0.538        +0.129
clk_cfg     +2.444        +7.019        +0.591        +0.162
==========  ============  ============  ============  ============

The flow's own electrical check found no slew or load miss at ss or ff
(against 94 at ss in route-n7), and routing left no overflow, router
violation, wiring fault or antenna violation.

===========================  ===============  ============
Clock tree at ss             Insertion (ns)   Skew (ns)
===========================  ===============  ============
clk_smp                      4.096            0.707
clk_core                     3.812            0.463
target                       4.0              0.6
===========================  ===============  ============

At placement the worst clk_core path had moved to the lock detector's
rounding of a dump word (-2.051 ns, 21 cells of logic from prompt_q to q16),
where 05c4f54 had read -0.212 ns; repair before routing closed it. Utilization
was 52.3% of the core, with column 1 at 43.2% and column 3 at 69.0%.

Not run on this layout: the whole sign-off, DRC and LVS.
