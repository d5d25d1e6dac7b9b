Design review
=============

The plan was read against the requirements by reviewers who had no part in
it. Each finding below was shown with a failing case, and the plan was fixed
before the RTL was written. The last column names the test or run that must
show the fix. Bench runs are named by their plusargs (``test=handover``).
A second reading of the plan gave the cases R1 to R6.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The phase step of a handover was not recorded. With the open-loop NCO
       half a cycle from the closed loop at a loss of lock, the load steps
       the reference by 180 degrees and nothing on the stream gives the step.
     - serious
     - The replaced open-loop phase is captured at the load. The switch
       record carries the epoch index, the loaded phase and the phase step.
     - ``test=vectors,case=handover``; ``test=handover``
   * - 2
     - In open loop the engine overwrote the closed-loop rate with the model
       rate, so a signal returning 10 Hz off the model never passed the lock
       test.
     - serious
     - In open loop the carrier rate is the model rate plus the PLL filter,
       with the integrator cleared at the switch.
     - ``test=vectors,case=return_off_model``
   * - 3
     - At 2 samples per chip a dump lasts 25.0 us, less than the 36.8 us the
       engine needs for 13 dumps, so updates were lost or mixed two dumps.
     - serious
     - Fastest code rate of 4 samples per chip (50.0 us). Dump registers
       change only at the next dump, and an unread dump counts as an
       overrun.
     - ``test=collide``
   * - 4
     - A ring write delayed a recorder read onto the next read's return, and
       an unmatched middle stage gave east and west channels different
       latencies.
     - serious
     - Ring reads have priority at a fixed latency and writes wait in a
       holding queue. The middle stage is matched, and the hub issues one
       read a cycle.
     - ``test=collide``
   * - 5
     - The record header could not hold channel, 32-bit sample count, state
       and dropped count, and a late record had no time of its own.
     - minor
     - Header with channel, type, dropped count and 16-bit dump index. The
       switch record carries the 32-bit epoch index.
     - ``test=vectors,case=handover``
   * - 6
     - A reset of one domain after an odd number of transfers made the other
       side see a toggle and take a stale dump or command.
     - serious
     - Four-phase handshakes whose idle state is the reset state of both
       ends. Both ends are cleared while either reset is asserted.
     - ``test=resets``
   * - 7
     - A select that waits for a scan_clk edge gave 0 or 1 capture pulses,
       depending on the phase of scan_en.
     - serious
     - test_mode alone selects. In test mode the tree is the OR of gated
       scan_clk and the functional clock gated for two cycles. The capture
       sequence of the test controller is stated.
     - clock-controller simulation (``make clock-sim``)
   * - 8
     - After a long stall the drain window closed with records still in the
       ring, and history mode overwrote them uncounted.
     - serious
     - A ring leaves draining only when empty and past its window. An
       undrained word is never overwritten, and a record that finds the ring
       full is dropped and counted.
     - ``test=stall``
   * - 9
     - Rings 60 um apart put the channel columns at 66 to 79% and the hub at
       25%, and the two large SRAMs did not fit in the hub.
     - serious
     - Regions sized from their own cells to the same density, a ring pitch
       of about 575 um, and the hub SRAMs stacked in its north-east corner.
     - floorplan run: density per region, global-route overflow, macro
       legality
   * - 10
     - A linear trunk with a tap at each column skewed the far column by
       1.0 ns, and the controller alone took up to 1.35 ns.
     - serious
     - Trunks reach every tap within 0.1 ns; local trees within 0.4 ns;
       insertion budget of 1.3 + 0.7 + 0.8 ns.
     - clock-tree run: insertion and skew per domain at ss and ff
   * - 11
     - In capture the clk_cfg registers run on scan_clk and the clk_core
       registers on pulses that the timer places 1 ps apart.
     - serious
     - Those paths are bounded at one clk_core period with no hold check,
       because the scan_clk capture edge comes at least 100 ns from the
       pulses.
     - early sign-off run in capture mode
   * - R1
     - A reset of one domain cleared crossing flops of the other domain
       asynchronously, next to a live clock edge.
     - serious
     - A crossing flop is cleared asynchronously only by its own domain's
       reset. The other reset reaches it synchronously through a two-flop
       reset state.
     - ``test=resets``; crossings check of the sign-off
   * - R2
     - An AXI read of a channel register in flight during a clk_core reset
       never completed, and a write made during that reset was lost.
     - serious
     - The clk_core reset state is synchronized into clk_cfg. Channel-space
       accesses during it, and the one in flight, end with SLVERR.
     - ``test=resets``
   * - R3
     - The ring held only I and Q, so records after a gap or a switch were
       given the wrong dump index.
     - serious
     - I is saturated and four codes are markers that carry the next dump
       index and the switch entries.
     - ``test=stall``; ``test=vectors,case=handover``
   * - R4
     - Rate writes from two masters met in the one write crossing, and the
       second was lost or changed the held data in mid-transfer.
     - serious
     - One shadow and pending flag per register. The crossing sends them in
       turn from a held copy, and a newer write replaces only the pending
       value.
     - ``test=collide``
   * - R5
     - At the switch back to closed loop the model term vanished from the
       carrier rate, so lock was lost again.
     - serious
     - The model rate of that dump is added to the integrator at the first
       update after the switch back.
     - ``test=vectors,case=return_off_model``
   * - R6
     - The sample at which a new open-loop rate took effect varied with bus
       traffic, so the recorded phase could not be rebuilt.
     - serious
     - Every rate takes effect at the next code epoch. The rate computed
       after dump d is in force for dump d + 2.
     - ``test=vectors,case=model_ramp``

The reviewers also found that the handover budget had counted one clk_smp
cycle twice. The worst case is 171.5 ns (14.0 samples) of the 32-sample
interval.

ECO 1
-----

The plan of ECO 1 (an AXI read of RING_POP removes nothing) was read by a
reviewer who had no part in it, with the requirements, the change and the
block's documents and RTL. The plan was fixed as below before the patches were
written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - Finding and failing case
     - Severity
     - Fix in the plan
     - Test or run
   * - E1
     - The planned test passed on the unpatched RTL. While the recorder drains
       freely a word waits in a ring for about 16 cycles of a 5,300-cycle dump
       period, and an AXI read needs about 20 cycles to reach the channel, so
       the read finds nothing to take.
     - serious
     - rec_ready is held low until the staging FIFO stops the recorder, with a
       pre-window that ends a burst inside a switch entry, so that words wait.
       Each read is checked against RING_STATUS before and after it, and the
       stream against that of the same run without the reads.
     - ``test=ring_pop``, which fails on the unpatched RTL
   * - E2
     - "Reads 0 with OKAY in every ring mode" contradicted the reset rules (a
       clk_core reset during the access gives SLVERR) and the address map
       (channel N or more). Gating the channel command alone would leave the
       AXI slave waiting for a response that never comes.
     - serious
     - The read behaves as a read of an unused channel word: 0, nothing
       removed, the response rules unchanged. It still crosses the channel
       bus at its fixed latency.
     - ``test=ring_pop``: a read across an rst_core_n pulse and one in the
       first cycle after its release
   * - E3
     - The equivalence proof failed on a layout netlist, because the stitched
       scan outputs are the last flop ANDed with test_mode while the RTL drives
       0, and the proof held test_mode low only in the first reset cycles. CI
       proved only the synthesized netlist.
     - serious
     - test_mode and scan_en are held at 0 for the whole proof, and the last
       netlist of each flow, frozen and ECO, is proved against its RTL.
     - CI steps ``equivalence-final`` and ``eco-equivalence-final``
   * - E4
     - CI could not stay near its time with a second configuration's bench,
       coverage and mutants, a second synthesis, the ECO route and a second
       proof added one after another.
     - medium
     - The frozen configuration's function checks leave CI, because its RTL
       and bench are frozen. Independent steps run side by side, and the new
       run is kept short.
     - CI time from a clean clone, in the README
   * - E5
     - The router moves neighbouring wires and clock trunks in an ECO route,
       and the hold margins at ff were 0.07 to 0.08 ns, so a repair limited to
       the changed cone would leave misses on nets that moved. The frozen
       clock_tree check compares cells, not wires.
     - serious
     - After the ECO route every mode is timed at ss and ff on the whole
       design and repaired with the flow's margins. The clock report and the
       rerouted nets are recorded before and after.
     - The ECO's whole sign-off, and its clock report against that of the
       e0ee5ec layout

Power recovery
--------------

The plan of release 1.2 (clock gates on the registers that load on an
enable, in the footprint of release 1.1) was read against the requirements,
the change and the block's documents and RTL. The plan was fixed as below
before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - Finding and failing case
     - Severity
     - Fix in the plan
     - Test or run
   * - P1
     - A gate placed at its bank's centre adds a level below the tap buffer.
       Release 1.1's latest sinks arrive at 3.681 ns (clk_smp) and 3.605 ns
       (clk_core) at ss, and sdlclkp_4 takes 0.37 ns lightly loaded and 0.58
       to 0.63 ns at 87 fF. A 345-flop bank (0.61 pF of clock pins) is over
       the gate's 0.334 pF limit and needs a buffer level below it, so
       clk_core would land at 3.98 to 4.24 ns and clk_smp at 4.05 to 4.31 ns
       against 4.0 ns.
     - serious
     - A gate takes the place of a buffer level at the top of its tap's tree,
       as the channel's clk_smp gate does, with the tree built below it. The
       insertion budget gets a term for the gate.
     - Clock report at ss in func and shift, insertion and skew per domain
       against 4.0 and 0.6 ns
   * - P2
     - A gated branch in the hub tap makes the free first stage of
       u_cfg_to_core wait 0.11 to 0.19 ns at ff while clk_cfg stays as it is,
       so clk_cfg-to-clk_core hold at ff falls from 0.197 ns to 0.01 to
       0.09 ns and the SoC's phase window for clk_cfg shrinks. The mean
       arrivals at the port registers rise by 0.2 to 0.6 ns at ss. Both are
       figures that the integration notes give the SoC.
     - serious
     - clk_cfg's tree is matched again to clk_core's insertion in the hub. The
       crossing hold slacks at ff stay at least 0.158 and 0.197 ns, and the
       mean arrivals stay within 0.1 ns of release 1.1's or are stated as a
       change for the SoC.
     - Sign-off slack on the crossing endpoints at ff, and the integration
       notes' arrival and phase tables from the release 1.2 run
   * - P3
     - Nothing ties release 1.2's function to release 1.1. If the 8-flop
       overrun count in chan_core_dump got the handover bank's enable, COUNTS
       would update only on handover dumps. The locked bench never causes an
       overrun, a proof against the new RTL alone would pass, and a test
       cannot be added to the locked bench.
     - medium
     - Release 1.2's last netlist is proved equal to release 1.1's synthesized
       netlist, rebuilt by make from the RTL of the fold commit, with
       test_mode and scan_en at 0. The sign-off's equivalence check proves
       clock gates as enables.
     - ``make equivalence-1.1``, in CI and in ``make signoff``
   * - P4
     - Folding ECO 1 as its patch puts a comparator and a mux between the
       clk_cfg address flops and the first clk_core stage of u_cfg_to_core,
       which the specification requires to take a bare register, so that a
       value changing at an rst_cfg_n assertion reaches that stage with no
       logic in front.
     - minor
     - The RING_POP mapping is made where the AXI slave loads its bus address
       (bus_load in axi_regs).
     - The reset-phase check and the sign-off's crossings check on the folded
       RTL
