Interface of the query latency engine
=====================================

The engine is signed off at three levels, each with its own ports: the top ``qle_top``, the lane
partition ``qle_lane`` (placed four times) and the statistics partition ``qle_stats``. Every register is
reached from the top's AXI4-Lite slave, and the lanes and the statistics partition decode their own words
behind register links. Sizes come from ``rtl/qle_pkg.sv`` (``SLOTS`` = 4, ``TS_BITS`` = 30,
``CMP_BITS`` = 37).

Top level, ``qle_top``
----------------------

=====================  ===  ======  =========================================================
Port                   Dir  Width   Notes
=====================  ===  ======  =========================================================
clk                    in   1       core clock, 709 ps
rst_n                  in   1       core reset, active low, synchronized inside
axi_clk                in   1       AXI4-Lite clock, 1418 ps, same source and phase as clk
axi_rst_n              in   1       AXI reset, active low, synchronized inside
ingN_valid             in   1       N = 0 to 3, one lane each
ingN_ready             out  1
ingN_first             in   1       first beat of a new connection
ingN_dir               in   1       1 for backend (server to client)
ingN_conn              in   8
ingN_bytes             in   5       1 to 16 valid bytes, byte 0 in bits 7:0
ingN_data              in   128
s_axi_awvalid          in   1
s_axi_awready          out  1
s_axi_awaddr           in   16      byte address
s_axi_wvalid           in   1
s_axi_wready           out  1
s_axi_wdata            in   32
s_axi_wstrb            in   4
s_axi_bvalid           out  1
s_axi_bready           in   1
s_axi_bresp            out  2
s_axi_arvalid          in   1
s_axi_arready          out  1
s_axi_araddr           in   16
s_axi_rvalid           out  1
s_axi_rready           in   1
s_axi_rdata            out  32
s_axi_rresp            out  2
rec_valid              out  1
rec_ready              in   1
rec_data               out  128
scan_en                in   1
scan_in                in   8
scan_out               out  8
=====================  ===  ======  =========================================================

A beat moves on a rising edge of ``clk`` where ``ingN_valid`` and ``ingN_ready`` are both 1. The
reassembly block may change or withdraw a beat that has not moved. ``ingN_ready`` comes from a flop and
does not depend on ``ingN_valid`` in the same cycle. A record moves where ``rec_valid`` and ``rec_ready``
are both 1, and ``rec_valid`` holds with ``rec_data`` unchanged until it does.

AXI4-Lite has no AxPROT: the block does not distinguish access types. The slave's rules (one read and one
write at a time, strobes, responses, resets) are in `AXI4-Lite responses`_.

Address map (byte addresses on ``s_axi_*``):

===============  ===============================================
Range            Target
===============  ===============================================
0x0000-0x00FF    top registers
0x4000-0x43FF    lane 0 registers (link word address = byte address bits 9:2)
0x4400-0x47FF    lane 1
0x4800-0x4BFF    lane 2
0x4C00-0x4FFF    lane 3
0x8000-0xFFFF    statistics partition (link word address = byte address bits 14:2)
other            DECERR, no side effect
===============  ===============================================

Lane partition, ``qle_lane``
----------------------------

=====================  ===  ===============  ================================================
Port                   Dir  Width            Notes
=====================  ===  ===============  ================================================
clk                    in   1
rst_n                  in   1                distributed core reset, already synchronized
scan_en                in   1
scan_in                in   8
scan_out               out  8
ing_valid              in   1                west edge
ing_ready              out  1
ing_first              in   1
ing_dir                in   1
ing_conn               in   8
ing_bytes              in   5
ing_data               in   128
cmp_req_val            out  SLOTS            east edge, one completion slot per bit
cmp_req_ack            in   SLOTS
cmp_req_data           out  SLOTS x 37       slot s in bits 37s+36:37s
slow_req_val           out  1
slow_req_ack           in   1
slow_req_data          out  128
reg_req_val            in   1
reg_req_ack            out  1
reg_req_write          in   1
reg_req_addr           in   8                word address
reg_req_wdata          in   32
reg_rsp_val            out  1
reg_rsp_ack            in   1
reg_rsp_data           out  32
=====================  ===  ===============  ================================================

Completion word (37 bits): fingerprint in bits 31:0, latency bin in bits 35:32, error flag in bit 36.

Statistics partition, ``qle_stats``
-----------------------------------

=====================  ===  ===============  ================================================
Port                   Dir  Width            Notes
=====================  ===  ===============  ================================================
clk                    in   1
rst_n                  in   1
scan_en                in   1
scan_in                in   8
scan_out               out  8
bank_req_val           in   8                west edge, bank b at its own height
bank_req_ack           out  8
bank_req_data          in   8 x 37           bank b in bits 37b+36:37b, completion word
reg_req_val            in   1                north end
reg_req_ack            out  1
reg_req_write          in   1
reg_req_addr           in   13               word address
reg_req_wdata          in   32
reg_rsp_val            out  1
reg_rsp_ack            in   1
reg_rsp_data           out  32
=====================  ===  ===============  ================================================

Links
-----

Every link is a request channel and, for registers, an independent response channel. A word moves on a
rising edge of ``clk`` where val and ack are both 1. Val and the word come from flops and never wait for
ack; ack comes from a flop. Every register request, read or write, gets exactly one response word (0 for
a write), in request order.

Lane slots (``cmp_req_*``) present the oldest entry of a four-entry buffer, and ``cmp_req_val[s]`` is 1
exactly when the buffer is not empty. A word moves when val and ack are both 1, and an ack while val is
0 moves nothing. The top's ack comes from a flop and means that the top's landing buffer for that slot
will have room after this edge, so it does not depend on the word or on its bank, and a slot can move a
word every cycle.

Bank requests (``bank_req_*``) carry one completion word each. A bank holds ``bank_req_ack`` high
whenever it can take a word, which is every cycle except in reset, while clearing, and for one cycle for
each counter readout of that bank.

Formats
-------

Completion word (37 bits, on ``cmp_req_data`` and ``bank_req_data``):

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
31:0     fingerprint  CRC-32C of the statement, or 0xFFFFFFFF (unknown unnamed statement)
35:32    bin          log2 latency bin, 0 to 15
36       error        1 when an ErrorResponse ended the statement
=======  ===========  ==========================================================

Slow-query record (128 bits, on ``slow_req_data`` and ``rec_data``). The lane sends bits 107:106 as 0 and
the top's record merge fills in the lane number.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
31:0     fingerprint  as in the completion word
61:32    latency      end minus start timestamp, in latency units
91:62    start        timestamp of the request (after any sweep adjustment)
99:92    connection   ``ing_conn`` of the connection
103:100  bin          as in the completion word
104      error        as in the completion word
105      kind         0 Query, 1 Execute
107:106  lane         0 to 3
127:108  reserved     0
=======  ===========  ==========================================================

Top registers
-------------

Byte addresses on ``s_axi_*``. Every register is 32 bits. ID, STATUS and SCRATCH are in the AXI domain
and answer during a core reset; RECORDS_SENT is in the core domain.

=======  ============  ======  ==========  ===================================================
Address  Name          Access  Reset       Contents
=======  ============  ======  ==========  ===================================================
0x0000   ID            RO      0x514C4544  bits 31:8 0x514C45 ("QLE"), 7:4 lanes (4), 3:0 ``SLOTS``
0x0004   STATUS        RO      live        bit 0 core ready, bit 1 core in reset, others 0
0x0008   SCRATCH       RW      0x00000000  free for software; an AXI reset clears it, a core reset does not
0x0010   RECORDS_SENT  RO      0x00000000  records sent on ``rec_*``, 32 bits, wraps
=======  ============  ======  ==========  ===================================================

STATUS bit 1 is 1 while the synchronized core reset is asserted. Bit 0 rises 136 ``clk`` cycles after
``rst_n`` rises, when every lane and bank has finished its clear, and falls with the next core reset.
Other addresses from 0x0000 to 0x00FF get DECERR.

Lane registers
--------------

Lane N is at byte address 0x4000 + 0x400 N + 4 w, where w is the word address on the lane's
``reg_req_addr``. Counters are 32 bits and wrap. A write of any value to a counter clears it.

====  =====================  ======  =====  ==============================================================
Word  Name                   Access  Reset  Contents
====  =====================  ======  =====  ==============================================================
0x00  TS_SHIFT               RW      11     bits 3:0 ``ts_shift``, latency unit 2^ts_shift cycles
0x01  TIMESTAMP              RW      0      bits 29:0 current timestamp; a write sets it
0x02  SLOW_THRESHOLD         RW      0      bits 29:0 threshold in latency units; 0 makes no records
0x08  BEATS                  RC      0      beats accepted
0x09  MESSAGES               RC      0      messages ended on connections that are not lost, typed or
                                            untyped, Terminate and CancelRequest included; not the answer
                                            byte, nor a message whose fault shows at or before its last
                                            byte, except a fourth refused Sync or Query, which is counted
0x0A  PUSHES                 RC      0      entries pushed (Query, Execute, Sync marker)
0x0B  COMPLETIONS            RC      0      completions made, those dropped for a full slot buffer too
0x0C  SKIPPED                RC      0      Executes retired by ReadyForQuery without a completion
0x0D  REFUSED                RC      0      pushes refused (full ring or blocked connection)
0x0E  LOST                   RC      0      connections made lost by a fault
0x0F  DROPPED_RECORDS        RC      0      slow-query records dropped because the FIFO was full
0x10  DROPPED_COMPLETIONS    RC      0      completions dropped because their slot buffer was full
====  =====================  ======  =====  ==============================================================

RC means read, and clear by any write. Unused bits read 0 and ignore writes. A write to TIMESTAMP sets
cycle counter bits ``ts_shift``\ +29 to ``ts_shift`` to bits 29:0 of the data and clears the other
counter bits. Reads of TIMESTAMP give those counter bits. On the AXI side, other words of a lane's range
get DECERR. On the link, other words read 0 and ignore writes.

Statistics registers
--------------------

Word address w on the statistics partition's ``reg_req_addr`` is at byte address 0x8000 + 4 w. Bits 12:10
of w select bank b, bits 9:0 the offset. So the counter of bank b, row r, bin k is at byte address
0x8000 + 0x1000 b + 0x40 r + 4 k.

==============  ============  ======  =================================================================
Offset          Name          Access  Contents
==============  ============  ======  =================================================================
0x000-0x1FF     COUNTER       RW      row r = offset bits 8:4, bin k = offset bits 3:0, 32 bits,
                                      saturating
0x200-0x21F     FINGERPRINT   RO      full fingerprint of row offset bits 4:0 (bits 2:0 = b), 0 when
                                      the row is free
0x220           VALID         RO      bit r is 1 when row r holds a fingerprint
0x230-0x23F     OVERFLOW      RW      overflow row, bin offset bits 3:0, saturating
0x240           ERRORS        RW      completions with error flag 1, all rows and overflow, saturating
0x241           CONTROL       WO      a write with bit 0 = 1 clears this bank; reads return 0
==============  ============  ======  =================================================================

Every register is 0 after reset and after a clear. A write to a counter, an overflow counter or ERRORS
sets it to the data written, which lets a test reach saturation. On the AXI side, other offsets get
DECERR and writes to FINGERPRINT and VALID get SLVERR. On the link, other offsets read 0 and ignore
writes.

Every register access to a bank travels down the bank's pipeline as a token in place of one completion,
so it is ordered exactly with the completions. A request accepted on ``reg_req`` in cycle r comes after
every completion the bank accepted on ``bank_req`` up to cycle r + 1 and before every later one, and the
bank holds ``bank_req_ack`` low for one cycle to make room for it. A clear by CONTROL is answered when
its last word is written, 132 cycles after its token, and the bank takes no completion for the 130
cycles from the token to the last clear write. A completion waiting behind the token is counted after
the clear.

In the regfiles, the counters of row r, bins 2j and 2j+1 share a 64-bit word, bin 2j in bits 31:0. Rows 0
to 15 are in the first regfile and rows 16 to 31 in the second.

AXI4-Lite responses
-------------------

===========================================================================  ========  ====================
Access                                                                       Response  Effect
===========================================================================  ========  ====================
read or write of a register, wstrb = 1111                                    OKAY      as the register says
write with wstrb other than 1111                                             SLVERR    none
write to a read-only register                                                SLVERR    none
read of CONTROL                                                              OKAY      reads 0
address that maps no register                                                DECERR    none
lane, statistics or RECORDS_SENT access that starts while STATUS bit 1 is 1  SLVERR    none
access on a register link when a core reset arrives                          SLVERR    a write may have
                                                                                       taken effect
access in progress when an AXI reset arrives                                 none      a write may or may
                                                                                       not take effect
===========================================================================  ========  ====================

An unmapped address gets DECERR whatever else is wrong with the access. The slave raises
``s_axi_arready`` only when no read is outstanding, and ``s_axi_awready`` with
``s_axi_wready`` only when both valids are high and no write is outstanding. ``bvalid`` and ``rvalid``
hold until taken, and ``s_axi_rdata`` is 0 with SLVERR and DECERR. Address bits 1:0 are ignored. During
an AXI reset ``bvalid`` and ``rvalid`` are 0 from the first ``axi_clk`` edge at which ``axi_rst_n`` is
low, and the ready outputs from the fourth. ``s_axi_arready`` rises in the fifth ``axi_clk`` cycle after
``axi_rst_n`` rises.

Lane and statistics accesses go over the register links one at a time. A partition that is clearing holds
``reg_req_ack`` low, so an access waits up to about 130 ``clk`` cycles.

Requests that meet
------------------

=========================================  ============================================================
Meeting                                    Outcome
=========================================  ============================================================
Two completions on one counter, in any     The counter rises by exactly two (saturating), whatever
cycles, from any slots                     their order or spacing.
Two new fingerprints for one bank          The one the bank accepts first takes the lower free row.
                                           The order among slots is free, so row numbers are only
                                           fixed for completions of one slot.
A new fingerprint when one row is free     It takes the row; the next new one goes to the overflow row.
Register access and update of one word     The access is ordered exactly with the bank's completions
                                           (statistics registers above). The regfile returns the old
                                           word on a read of the address being written, and the bank
                                           forwards around it.
Register access and the update stream      Each register access to a bank takes that bank's
                                           acknowledge away for one cycle.
CONTROL clear and completions              Completions ordered before the clear are erased, later ones
                                           are counted. Link requests wait for the end.
Push and pop on one connection             A push sees the pops and unblocking of backend beats of the
                                           connection accepted at least three cycles before its own
                                           beat, and not those of the two cycles before. A pop sees
                                           every push of every earlier beat.
Sweep write and push of one entry          The push wins; the sweep's write of that entry is cancelled.
Two slow-query records and a FIFO with     The first in message order is kept, the second dropped and
one free place                             counted.
Lane register write and traffic            The new value applies to beats accepted from 8 cycles after
                                           the link request is accepted; earlier beats may see either.
Counter read and increments                The value read counts events up to some cycle between the
                                           link request's acceptance and its response.
Counter clear and increments               Events of beats accepted within 8 cycles of the clearing
                                           write's acceptance may be counted before or after the clear;
                                           the order is free. The testbench clears only a quiet lane.
AXI read and write of one register         If both are waiting to start in the same cycle the write goes
                                           first, so the read returns the written value. Otherwise they
                                           go in the order the slave accepted them.
Transfer against a reset                   See the reset table in the specification (section Resets
                                           and clocks): no port accepts while its logic is in reset or
                                           clearing, and accesses complete as the table above says.
=========================================  ============================================================

An AXI read of a statistics register that starts at once is accepted on the link 2 cycles after
``s_axi_arvalid`` and ``s_axi_arready`` meet in cycle t, so it counts exactly the completions that its
bank accepted up to cycle t + 3. The testbench uses this to turn its readout measurements into the update
latency.
