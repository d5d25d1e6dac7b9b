Levice-ROR interface
====================

Ports
-----

=============  ===  =====  ==========  ======  ====================================
Port           Dir  Width  Clock       Edge    Function
=============  ===  =====  ==========  ======  ====================================
clk_smp        in   1                  west    sample clock, forwarded with samples
smp_i          in   4      clk_smp     west    in-phase sample, two's complement
smp_q          in   4      clk_smp     west    quadrature sample, two's complement
rec_valid      out  1      clk_core    east    record word valid
rec_data       out  32     clk_core    east    record word
rec_ready      in   1      clk_core    east    record word accepted
axi_awaddr     in   16     clk_cfg     south   AXI4-Lite write address
axi_awvalid    in   1      clk_cfg     south
axi_awready    out  1      clk_cfg     south
axi_wdata      in   32     clk_cfg     south
axi_wstrb      in   4      clk_cfg     south
axi_wvalid     in   1      clk_cfg     south
axi_wready     out  1      clk_cfg     south
axi_bresp      out  2      clk_cfg     south
axi_bvalid     out  1      clk_cfg     south
axi_bready     in   1      clk_cfg     south
axi_araddr     in   16     clk_cfg     south
axi_arvalid    in   1      clk_cfg     south
axi_arready    out  1      clk_cfg     south
axi_rdata      out  32     clk_cfg     south
axi_rresp      out  2      clk_cfg     south
axi_rvalid     out  1      clk_cfg     south
axi_rready     in   1      clk_cfg     south
clk_core       in   1                  south   106 MHz core clock
clk_cfg        in   1                  south   53 MHz fabric clock, clk_core / 2
scan_clk       in   1                  south   25 MHz test clock
rst_smp_n      in   1      async       south   clk_smp domain reset
rst_core_n     in   1      async       south   clk_core domain reset
rst_cfg_n      in   1      async       south   clk_cfg domain reset
test_mode      in   1      static      south   test mode
scan_en        in   1      scan_clk    south   scan enable, capture trigger
scan_in        in   9      scan_clk    south   scan chain inputs
scan_out       out  9      scan_clk    south   scan chain outputs
=============  ===  =====  ==========  ======  ====================================

The samples are launched on the falling edge of clk_smp and captured on its
rising edge. rec_valid and rec_data follow the usual valid/ready rules: a word
is transferred on a rising edge of clk_core with both high, and rec_valid,
once high, stays high with rec_data unchanged until the transfer.

AXI4-Lite
---------

The slave has a 16-bit byte address and 32-bit data. Addresses are word
aligned (bits 1:0 are ignored). It accepts one read and one write at a time;
a write needs its address and data, in either order or together. axi_wstrb is
honoured for the model SRAM; for registers a write with any strobe low writes
nothing and returns SLVERR. Responses are OKAY (0) or SLVERR (2).

===============  ==================  ===========================================
Byte address     Space               Notes
===============  ==================  ===========================================
0x0000-0x00FF    global registers    clk_cfg
0x1000-0x17FF    model SRAM          512 words, word address = (addr - 0x1000)/4
0x4000-0x4CFF    channel registers   channel c at 0x4000 + 0x100*c, over the
                                     channel bus in clk_core; channels N and
                                     above give SLVERR
other            none                SLVERR, read data 0
===============  ==================  ===========================================

Unmapped words inside the global register space read 0 with OKAY. A write
with every strobe high to an unmapped or unused word is ignored with OKAY,
as one to a read-only register is. One read
and one write can be pending at once; they are served one at a time, taking
turns.

Global registers
----------------

=======  =============  ====  ==================================================
Address  Name           Type  Fields
=======  =============  ====  ==================================================
0x00     ID             ro    0x524F5231
0x04     CONFIG         ro    bits 7:0 N
0x08     STATUS         ro    bit 0 clk_core domain in reset, bit 1 clk_smp
                              domain in reset (as seen in clk_cfg)
0x10     PLL_KP         rw    bits 15:0 KP, bits 20:16 KP_SHIFT
0x14     PLL_KI         rw    bits 15:0 KI, bits 20:16 KI_SHIFT
0x18     DLL_KC         rw    bits 15:0 KC, bits 20:16 KC_SHIFT
0x20     MODEL_VALID    rw    bit 2c+h: half h of channel c valid; write 1 sets,
                              0 leaves
0x24     MODEL_CLEAR    wo    bit 2c+h: write 1 clears that valid flag;
                              reads 0
0x28     MODEL_ACTIVE   ro    bit 2c+h: half h of channel c active
0x30     REC_LEVEL      ro    bits 9:0 staging FIFO level in words
0x34     REC_WORDS      ro    words sent on the stream, wrapping
=======  =============  ====  ==================================================

Bits outside the fields, in these and the channel registers, read 0 and are
not stored. All rw fields reset to 0. MODEL_ACTIVE, REC_LEVEL and REC_WORDS
read 0 while STATUS bit 0 is set. The evaluator's own clears of MODEL_VALID
and a software write in the same clk_cfg cycle are both applied (a set wins
over the evaluator's clear of the same bit).

Channel registers
-----------------

Word offsets within the channel's 0x100 bytes (byte offset = 4 x word).

=====  ==============  ====  ====================================================
Word   Name            Type  Fields
=====  ==============  ====  ====================================================
0x00   CTRL            rw    bit 0 enable, bits 12:8 PRN (1 to 32)
0x01   START_INDEX     rw    sample index of the start
0x02   COMMAND         wo    bit 0 start, bit 1 stop
0x03   CARRIER_RATE    rw    closed-loop carrier rate (also written by the
                             loop engine)
0x04   CODE_RATE       rw    code rate (also written by the loop engine),
                             2^24 to 2^30 (256 to 4 samples a chip)
0x05   OPEN_RATE       rw    open-loop carrier rate (also written by the model
                             evaluator)
0x06   CODE_NOMINAL    rw    code rate that the DLL adds its correction to,
                             2^24 to 2^30 (256 to 4 samples a chip)
0x07   LOOP_CTRL       rw    bit 0 PLL on, bit 1 DLL on
0x08   LOCK_CTRL       rw    bits 7:0 LOSS_COUNT, bits 15:8 REACQ_COUNT,
                             bits 19:16 PLI_SHIFT. A count of 0 acts as 1.
0x09   POWER_MIN       rw    signed threshold of NBP - WBP
0x0A   WINDOWS         rw    bits 7:0 PRE_WINDOW, bits 15:8 POST_WINDOW
0x10   STATUS          ro    bits 15:0 dump index of the last dump,
                             bit 16 open loop, bits 18:17 ring mode
                             (0 history, 1 open-loop drain, 2 post drain),
                             bit 19 dump unacknowledged, bit 20 first dump
                             after a start
0x11   EARLY_I         ro    24-bit sign-extended correlations of the last
0x12   EARLY_Q         ro    dump
0x13   PROMPT_I        ro
0x14   PROMPT_Q        ro
0x15   LATE_I          ro
0x16   LATE_Q          ro
0x17   OPEN_I          ro
0x18   OPEN_Q          ro
0x19   EPOCH_INDEX     ro    epoch index of the last dump
0x1A   COUNTS          ro    bits 15:0 dropped records, bits 23:16 overruns,
                             bits 31:24 clk_smp dump overflows
0x1B   NBP             ro    narrowband power of the last dump, saturated
                             at 0xFFFFFFFF
0x1C   WBP             ro    wideband power of the last dump
0x1D   LOCK_STATUS     ro    bits 7:0 failing run, bits 15:8 passing run,
                             bit 16 last test passed
0x1E   HANDOVER_INDEX  ro    epoch index of the last load
0x1F   HANDOVER_PHASE  ro    loaded phase of the last load
0x20   HANDOVER_STEP   ro    phase step of the last load
0x21   RING_STATUS     ro    bits 8:0 words that the recorder can take now,
                             bits 10:9 ring mode
0x30   RING_POP        ro    the recorder's port, whose read removes the
                             oldest ring word (0 in history mode or with
                             nothing to take). An AXI read returns 0 and
                             removes nothing.
0x31   DUMP_ACK        wo    acknowledges the last dump
=====  ==============  ====  ====================================================

The run counters of LOCK_STATUS saturate at 255; the dropped-record and
overrun counts wrap. A start leaves the loop state, the run counters of
LOCK_STATUS and the ring mode unchanged; the first dump after it empties a
ring in history mode. In a drain mode an index marker is written after any
drop and whenever a record's dump index is not the next one expected (after a
restart or a lost dump).

Control registers reset to 0, except WINDOWS (0x8080) and LOCK_CTRL
(0x0002_0505: LOSS_COUNT 5, REACQ_COUNT 5, PLI_SHIFT 2).

A write to CTRL, START_INDEX or a rate reaches clk_smp through the write
crossing and takes effect as the specification states (rates at the next
epoch). A read of a rw register returns the clk_core shadow.

Unused words and the wo registers of a channel read 0. An AXI read of
RING_POP is served as a read of an unused word, with the same response, so
ring words leave only through the recorder. Releases before 1.1 removed the
oldest waiting word on an AXI read of RING_POP.

Record stream
-------------

Each record starts with a header word:

=======  ================================================================
Bits     Field
=======  ================================================================
31:28    channel
27:26    type: 0 closed-loop record, 1 open-loop record, 2 switch to open
         loop, 3 switch to closed loop
25:24    0
23:16    dropped records of this channel, modulo 256, as read at the start
         of the burst that sends the record
15:0     dump index
=======  ================================================================

A record of type 0 or 1 has one more word, the open-loop prompt I (bits
31:16) and Q (bits 15:0) rounded to 16 bits. A record of type 2 or 3 has
three more words: the epoch index, the loaded phase and the phase step (0 and
0 for type 3). Its dump index is that of the first record after the switch.

Requests that meet
------------------

=================================  ===========================================
Case                               Outcome
=================================  ===========================================
Two bus masters in one cycle       The channel bus serves one request a cycle
                                   in round-robin order among the recorder,
                                   the loop engine, the model evaluator and
                                   AXI. Each master's own order is kept; the
                                   order between masters is free.
AXI and loop engine write the      Both are applied in bus order; the later
same rate                          value reaches clk_smp.
Two rate writes in one transfer    Each register has its own pending value;
time                               both reach clk_smp, each with its latest
                                   value.
Write to the active model half     Accepted into the SRAM; the evaluator
                                   keeps the copy it took at activation.
Ring read and ring write           The read is served at its fixed latency;
                                   the write waits for a free cycle.
Simultaneous dumps                 Each channel's dump is handled by the
                                   model evaluator and the loop engine in
                                   round-robin order, within 300 cycles each.
AXI read of RING_POP               Returns 0 and removes nothing in every
                                   ring mode, also while words wait or
                                   inside a switch entry. RING_STATUS and
                                   the records on the stream are those of
                                   the same run without the read.
=================================  ===========================================

Resets
------

======================  =====================================================
Reset alone             What the other domains see
======================  =====================================================
rst_smp_n               Channels stop; no further dumps. A dump, rate write
                        or switch in flight is dropped at both ends. Pending
                        writes on the clk_core side, and the write that was in
                        flight, are sent after the release. Software must start the channels
                        again. The clk_smp copy of CTRL is reset (disabled,
                        PRN 32) while CTRL reads back its shadow, so software
                        writes CTRL again before the start.
rst_core_n              Channel control, ring control, hub and stream state
                        are reset; rec_valid is low. A dump held in clk_smp
                        is dropped; later dumps are transferred after the
                        release. An AXI access to channel space in flight, or
                        made while the clk_core domain is in reset, completes
                        with SLVERR; global registers and the model SRAM stay
                        accessible. Software must start the channels again,
                        because the loop integrators and the lock detector's
                        previous dumps are not reset.
rst_cfg_n               The AXI slave and global registers are reset, and
                        the AXI ready outputs are low. The loop engine sees
                        gains of 0 and no valid model halves.
======================  =====================================================

After a reset is released, an access presented in the first cycle is
served normally. An AXI request presented on the first clk_cfg edge after
the synchronizer releases is accepted (AXI allows the ready outputs to
follow a few edges later) and completes with OKAY. A stream word is offered
as soon as the recorder has one, and a dump that ends in the first cycle
after a reset of either channel domain is transferred.
