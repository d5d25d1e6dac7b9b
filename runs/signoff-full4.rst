signoff-full4: whole sign-off on the layout of b6fe1c3
======================================================

`signoff run signoff/ror_top.toml -D layout=v2 --record -j 12` ran alone on
the layout that make built from commit b6fe1c3 (RTL of 7c0b0a3, frozen
outline, and2_0 padding, wire-length limit, hold pass at the fast corner
alone; the layout is the same as that of 68c7119) in a build folder of its
own, in 72 minutes.

::

   OPEN  electrical   27 of 28 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_wready [open]
   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN ror_top (not signed off): 28 passed; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

An earlier run on the same layout (started from commit 68c7119, stopped
during DRC to start the output-buffer trial) gave the same results for every
check that it finished.

==================================  ==============================================
Item                                Value
==================================  ==============================================
setup WNS func ss / tt / ff          +1.080 / +1.219 / +0.918 ns
hold WNS func ss / tt / ff           +0.202 / +0.129 / +0.087 ns
setup WNS shift ss / tt / ff         +15.451 / +16.846 / +17.470 ns
hold WNS shift ss / tt / ff          +0.202 / +0.129 / +0.042 ns
setup WNS capture ss / tt / ff       +1.033 / +1.437 / +1.054 ns
hold WNS capture ss / tt / ff        +0.202 / +0.129 / +0.087 ns
clock-pin slew at tt                 103 ps (at most 150)
IR drop VPWR / VGND                  1.25% / 1.25%
power, workload at tt                239.0 mW
DRC, LVS, router violations          0, clean, 0
coverage lines / branches            96.9% / 94.8%
mutants                              27 of 30, 18 of 20
cells: synthesized / placed          103,305 / 120,268
==================================  ==============================================

Against signoff-full2: the packed arrays cleared the rtl check (6 of 6), the
pass at the fast corner alone cleared the shift hold miss (slack 72 of 72),
the wire-length limit cleared the slew misses, and the gated and free
matching kept every clock item passing. The one electrical miss left is the
buffer at axi_wready (listed). The KLayout deck found no marker: the and2_0 padding cleared the ten npc.2
markers of signoff-full2. The record check wrote runs/signoff.csv from this
run.
