ring-pop-bench: the ring_pop run on the frozen and the ECO 1 RTL
================================================================

ECO 1 adds one bench run, ``+test=ring_pop``, as the bench patch beside the
RTL patch. While the recorder drains freely a word waits in a ring for only a
few cycles of a 5,300-cycle dump, so an AXI read of RING_POP made at random
finds nothing to take and passes on either RTL. The run holds rec_ready low
until the staging FIFO stops the recorder, lets one burst of 16 words end
inside a switch entry of channel 0, and reads RING_POP there and in each ring
mode. Channel 1 gets the same samples, settings and start and is never read,
so its records stand for the same run without the reads. Verification
(Testbench runs) describes the run.

Frozen RTL
----------

rtl/ of 7d92590 as it is, with only the bench patch applied to a copy of
tb/, was built by Verilator with the sign-off's bench options (99 s) and run
from the project root with ``+test=ring_pop +period_ns=9.433``. It stopped at
the first failure after 2.7 s, as a sign-off run would::

   bench: ring_pop: staging FIFO at 482 words after dump 18 at 974 us
   bench: ring_pop: in open-loop drain at the index marker, RING_STATUS 0x20e, RING_POP read 0x80000007, then RING_STATUS 0x20d at 1024 us
   BENCH FAIL: ring_pop: RING_POP read in open-loop drain at the index marker is 0x80000007, expected 0x00000000 at 1024241000

The AXI read took the freeze marker of the kept history. With the error limit
raised the same build ran to its end and reported 33 failures, among them::

   BENCH FAIL: ring_pop: RING_STATUS after the read in open-loop drain at the index marker is 0x0000020d, expected 0x0000020e at 1024241000
   BENCH FAIL: ring_pop: RING_POP read in open-loop drain inside the switch entry is 0xc0300000, expected 0x00000000 at 1082386000
   BENCH FAIL: ring_pop: RING_POP read in post drain is 0x0040ffe0, expected 0x00000000 at 1124023000
   BENCH FAIL: channel 0 phase step is 0x0040ffe0, expected 0xc0300000 at 1128814000
   BENCH FAIL: ring_pop: stream word 0 of channel 0 is 0x00000000, channel 1 sent 0x00000007 at 1234464000
   BENCH FAIL: ring_pop: channel 0 sent 36 stream words, channel 1 sent 40 at 1234464000
   BENCH FAIL (33 errors)

Because the first read had taken a word, the burst ended one word later, and
the read inside the switch entry took its phase step. The recorder then sent
the entry with the next record's word as the step. The reads in history
and across the rst_core_n pulse passed, as they do on either RTL. In the
four-state simulator (``make sim SIM_TEST=ring_pop`` with the file lists
pointed at the copy, 2.7 s) the run printed the same lines and the same
33 failures.

ECO 1 RTL
---------

``make eco-src`` applied both patches to build/ror_top_eco1/src. The run
built from there (96 s) passed in 3.4 s, 1.23 ms of simulation::

   bench: ring_pop: in open-loop drain at the index marker, RING_STATUS 0x20e, RING_POP read 0x00000000, then RING_STATUS 0x20e at 1024 us
   bench: ring_pop: in open-loop drain inside the switch entry, RING_STATUS 0x203, RING_POP read 0x00000000, then RING_STATUS 0x203 at 1082 us
   bench: ring_pop: in post drain, RING_STATUS 0x408, RING_POP read 0x00000000, then RING_STATUS 0x408 at 1124 us
   bench: ring_pop: in history, RING_STATUS 0x000, RING_POP read 0x00000000, then RING_STATUS 0x000 at 1224 us
   bench: ring_pop: channel 1 sent 40 stream words, 16 records and 2 switch entries at 1234 us
   bench: ring_pop: rst_core_n asserted with a RING_POP read in flight at 1234 us
   BENCH PASS

It also passed in the four-state simulator (2.8 s), as did the eight earlier
runs on the same copy, and in Verilator with ``+verilator+rand+reset+2`` at
seeds 1 to 3. A copy of the patched RTL whose AXI read of RING_POP goes to
word 0x18 (OPEN_Q) in place of 0x38 failed at every read, because OPEN_Q is
not 0.

Sign-off of the ECO configuration
---------------------------------

``signoff run signoff/ror_top_eco1.toml --only lock,design,bench -j 6`` took
144 s, and ``--only coverage,mutants -j 6`` in another output folder took
820 s (coverage 260 s, mutants 819 s, in parallel)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 142 s
           note: the runs took 74 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 819 s

The lock check found 0 of 42 locked files missing or changed and no pending
row off the locked list, and said nothing about the ECO configuration. All
nine bench runs passed, ring_pop in 4.0 s.

=============================  ==========================  ==========================
Figure                         e0ee5ec sign-off (frozen)   ECO 1 RTL and bench
=============================  ==========================  ==========================
bench runs                     8 passed                    9 passed
line coverage                  96.9%                       97.2% (1671 of 1720)
branch coverage                94.9%                       95.4% (807 of 846)
mutants, all modules           29 of 30                    29 of 30
mutants, control logic         18 of 20                    18 of 20
=============================  ==========================  ==========================

Without the capture build, which a release does not count, the ECO bench
reaches 96.8% of lines and 95.0% of branches and catches 26 of 30 mutants
over all modules. The survivors are the three that Verification (Testbench
runs) lists for the frozen RTL: the rounding's high saturation flag, the evaluator's segment length loaded
outside FETCH, and the ring queue's counted tag of the second slot. No mutant
was drawn in the RTL patch.

Not run or not shown
--------------------

Gate-level simulation of the new run on the ECO netlists was not run. An
rst_core_n pulse clears the ring control, so the read across it can show only
its SLVERR response, no hang, and an empty ring in history mode after the
release, which the frozen RTL gives as well. The other channels switch at
every dump to fill the staging FIFO, because two channels alone add at most
twelve stream words a dump and would need about 40 dumps. The read in post
drain is made with the switch-back entry waiting, not inside it.
