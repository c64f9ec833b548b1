Interface
=========

This is what the block shows at its ports and registers. The numbers and
rules here are the ones that the testbench checks, except those listed in
the Verification chapter under Not checked. Arithmetic results are defined in
the Arithmetic chapter.

Ports
-----

=================  =====  =======  ==================================================
port               dir    width    function
=================  =====  =======  ==================================================
clk                in     1        core clock, 1,200 MHz grade (1,000 MHz bin)
axi_clk            in     1        register clock, clk divided by 2
rst_n              in     1        core reset, active low
axi_rst_n          in     1        register reset, active low
in_valid           in     1        sample beat valid
in_ready           out    1        sample beat accepted when high with in_valid
in_first           in     1        first beat of a block
in_data            in     64       one row: source in 31:0, prediction in 63:32
in_desc            in     96       block descriptor, read with the first beat
rec_valid          out    1        reconstruction beat valid (no ready)
rec_data           out    32       one reconstructed row
rec_first          out    1        first row of a block
rec_ctx            out    4        context tag of the block
ec_valid           out    1        level beat valid
ec_ready           in     1        level beat accepted when high with ec_valid
ec_data            out    64       four 16-bit levels of one row
ec_type            out    2        chosen type: 0 DCT_DCT, 1 IDTX, 2 WHT
ec_ctx             out    4        context tag of the block
ec_first           out    1        first beat of a block
ec_last            out    1        last beat of a block
axi_awvalid        in     1        AXI4-Lite write address valid
axi_awready        out    1        write address ready
axi_awaddr         in     12       write byte address
axi_wvalid         in     1        write data valid
axi_wready         out    1        write data ready
axi_wdata          in     32       write data
axi_wstrb          in     4        write byte strobes
axi_bvalid         out    1        write response valid
axi_bready         in     1        write response ready
axi_bresp          out    2        write response
axi_arvalid        in     1        read address valid
axi_arready        out    1        read address ready
axi_araddr         in     12       read byte address
axi_rvalid         out    1        read data valid
axi_rready         in     1        read data ready
axi_rdata          out    32       read data
axi_rresp          out    2        read response
scan_en            in     1        scan shift enable
scan_mode          in     1        scan mode
scan_in            in     8        scan chain inputs
scan_out           out    8        scan chain outputs, low while scan_mode is low
=================  =====  =======  ==================================================

In the beat formats below, sample c of a row sits in bits 8c+7:8c and level c
in bits 16c+15:16c, with c = 0 the leftmost column.

Sample stream
-------------

A block is four beats, rows 0 to 3 in order, and a beat transfers in a cycle
in which in_valid and in_ready are both high. The first beat carries
in_first high and the descriptor on in_desc. in_desc is not read on the other
beats. Blocks of different contexts may follow in any order. A context must
not send a block before the last reconstruction beat of its previous block.

The block accepts a last beat no earlier than 8 cycles after the previous
block's last beat. in_ready can also be low because all 64 slots are in use,
because CTRL.RUN is clear, because a rate-table write is waiting, or while
the core reset is active, which ends three cycles after rst_n rises. A slot
freed by a last level beat in cycle j can be taken by a first beat from
cycle j+2. in_ready depends on the beat's position in the block and not on
in_valid. A master may hold in_valid low between beats. Once in_valid is
high, it and the beat hold until the transfer.

Descriptor:

=======  ====================================================
bits     field
=======  ====================================================
11:0     dc quantizer step (AV1 dc_q)
23:12    ac quantizer step (AV1 ac_q)
39:24    dc forward quantizer factor
55:40    ac forward quantizer factor
63:56    forward rounding offset
87:64    lambda
88       DCT_DCT allowed
89       IDTX allowed
90       WHT allowed
91       lossless segment permitted
95:92    context tag, tile x 3 + plane
=======  ====================================================

The CTRL enables are sampled together with the descriptor at the first beat,
and both apply to the block until it has left.

A first beat is taken under the CTRL value that the core sees in the cycle of
its transfer. In clk cycle k, in_ready is high for a first beat only if RUN is
set in cycles k-1 and k, no rate-table write is held in cycles k-1 and k, a
slot is free and the core is not in reset. The enables that the block keeps
are those of cycle k. A CTRL write accepted at an axi_clk edge changes what the
core sees from that edge on, so a first beat in the clk cycle that begins at
the edge of a RUN-clearing write is refused, and the first beat after a
RUN-setting write can transfer in the second clk cycle after its edge. The
AXI reset acts on RUN and the enables at the edge given under Resets.

Protocol errors
---------------

A beat that is expected to be a first beat but has in_first low is
discarded, and the protocol-error counter counts it. A beat with in_first high
at rows 1 to 3 is taken as a data beat of the current block, and is counted.
A context tag above 11 is counted, and the block is processed with
plane = tag mod 3. A beat discarded for framing does not touch the slot count.

Reconstruction
--------------

For each block, in arrival order, four beats rows 0 to 3 are sent in four
consecutive cycles with rec_valid high. rec_first is high on row 0, and
rec_ctx holds the block's tag on every beat. The last beat leaves at most 46
cycles after the block's last input beat was accepted, and this does not
depend on ec_ready. There is no ready: the predictor must take every beat.

Levels
------

For each block, in arrival order, four beats rows 0 to 3 carry the chosen
candidate's levels, with ec_type, ec_ctx, ec_first on row 0 and ec_last on
row 3. Levels are signed, two's complement. A beat transfers when ec_valid and
ec_ready are both high. Once ec_valid is high, it and the beat's fields hold
until the transfer. A block's slot is freed when its last level beat
transfers, and a block is held in its slot for as long as the entropy coder
stalls. To sustain one block every 8 cycles, the entropy coder must take
each level beat in the cycle in which it is offered, because each level
macro can be read in only four cycles of eight. While ec_ready stays high
from a time at which every slot is free, the last level beat of each later
block transfers at most 46 cycles after its last input beat.

Register interface
------------------

The registers are 32 bits wide at word addresses. Bits 1:0 of an address are
ignored. A write applies its byte strobes to RW fields. An address that is not
listed reads 0 and answers SLVERR (2) to reads and writes, and such a write
changes nothing. Every other access answers OKAY (0).

The slave takes one write and one read at a time. It raises awready and wready
together for one cycle, in the second axi_clk cycle in which awvalid and
wvalid are both high and no write response is waiting. It raises arready for
one cycle in the second cycle in which arvalid is high and no read response is
waiting. Cycles of an AXI reset do not count. bvalid follows the write
handshake by one cycle, except for rate-table writes (below), and rvalid
follows the read handshake by one cycle. A read and a write that are accepted
at the same edge are independent. If they name the same register, the read
returns the value from before the write. A read returns the core fields as
they stand in the clk cycle that ends at its handshake edge.

=======  ============  ====  ==========  ===============================================
address  name          type  reset       contents
=======  ============  ====  ==========  ===============================================
0x000    ID            RO    0x54584441  block identifier and version (below)
0x004    CTRL          RW    0x0000000E  bit 0 RUN, bit 1 DCT_EN, bit 2 IDTX_EN,
                                         bit 3 WHT_EN; other bits read 0
0x008    STATUS        RO    see below   bit 0 core reset active, bit 1 rate-table write
                                         waiting, bit 2 input stopped at a block boundary
                                         by a clear RUN or a held rate-table write, bit 3
                                         PROTO_SEEN (below), bits 14:8 slots in use (0 to
                                         64)
0x00C    COUNT_CLEAR   WO    0           write 1 to bit k to clear counter k below
0x010    COUNT_DCT     RO    0           blocks that chose DCT_DCT (counter 0)
0x014    COUNT_IDTX    RO    0           blocks that chose IDTX (counter 1)
0x018    COUNT_WHT     RO    0           blocks that chose WHT (counter 2)
0x01C    COUNT_NONE    RO    0           blocks with no eligible candidate (counter 3)
0x020    COUNT_PROTO   RO    0           protocol errors (counter 4)
0x100    RATE_DCT      RW    none        DCT_DCT lane table, 8 words
0x120    RATE_IDTX     RW    none        IDTX lane table, 8 words
0x140    RATE_WHT      RW    none        WHT lane table, 8 words
=======  ============  ====  ==========  ===============================================

ID holds the block identifier 0x545844 ("TXD" in ASCII) in bits 31:8 and the
version byte in bits 7:0. The version byte changes with every release that
software or production test could tell apart. From release 2.0 on, bits 7:4
count the base-layer steppings and bits 3:0 the metal-only steppings of the
present base layers, so a new set of base layers sets bits 3:0 to 0 and a
metal-only stepping adds one to them. A value below 0x10 comes from a release
made before this rule.

=======  =======  ============================================================
release  version  layout
=======  =======  ============================================================
1.0      0x01     first base layers
1.1      0x01     new base layers with gated SRAM clocks; reads as 1.0 did
1.2      0x02     metal-only change of 1.1 that sets the version byte
2.0      0x20     second base layers: base stepping 2, metal stepping 0
3.0      0x30     third base layers, for 1,200 MHz: base stepping 3, metal stepping 0
3.1      0x31     metal-only stepping of 3.0 that adds STATUS bit 3 (PROTO_SEEN):
                  base stepping 3, metal stepping 1
4.0      0x40     fourth base layers with the function of 3.1:
                  base stepping 4, metal stepping 0
4.1      0x41     metal-only stepping of 4.0 (DRC and supply metal, same function):
                  base stepping 4, metal stepping 1
=======  =======  ============================================================

Releases 1.0 and 1.1 read the same value although they differ in idle power
and in the chip placements that they allow, and release 1.2 was made to tell
them apart. Its layout is release 1.1's with spare gates connected in metal,
so there bits 0 and 1 come from spare tie nets of the register file. Release
2.0 is the first whose value follows the rule above.

Each version bit has a tie structure of its own (txd_tie): a TIEHI and a
TIELO cell placed side by side with a buffer in one row, the buffer's input
connected to the one that gives the bit's value and its output driving the
read multiplexer. A
metal-only stepping flips a bit by moving that buffer's input pin to the
other tie cell's net, without a spare gate.

RUN must be set before the input accepts a block, and clearing it stops the
input at the next block boundary, by the cycle rule under Sample stream. The
counters are 32 bits and wrap from 0xFFFFFFFF to 0. A block
is counted by its chosen type when its decision is made, so a block with no
eligible candidate counts in both COUNT_DCT and COUNT_NONE. COUNT_CLEAR takes
byte strobes like a RW register, and reads 0. A counter cleared in the same
axi_clk cycle as an event of its own loses that event, and a read of a counter
in the axi_clk cycle in which its clear is applied returns 0.
STATUS bits 2, 3 and 14:8 and the counters are held in the core domain, and
read 0 while the core is in reset.

STATUS bit 3, PROTO_SEEN, tells software that a protocol error was counted
since counter 4 was last cleared, so that one read of STATUS a frame replaces
a compare of two COUNT_PROTO reads. It is 0 after a core reset. It is set at
the clk edge at which COUNT_PROTO counts an error of any kind under Protocol
errors, and it stays set until a write of 1 to COUNT_CLEAR bit 4 or a core
reset clears it together with counter 4. An AXI reset keeps it, as it keeps
the counters. The clear acts at both clk edges of the axi_clk cycle that
follows the handshake of the clearing write. An error at either of those
edges is lost by both, as is one counted at the handshake edge itself, so
after the clear COUNT_PROTO reads 0 and PROTO_SEEN reads 0 until the next
error. The first error at a later clk edge counts 1 and sets PROTO_SEEN. A read
of STATUS accepted at the handshake edge of the clearing write returns
PROTO_SEEN from before the write, like any read that meets a write. A read
accepted at the next axi_clk edge or later returns 0 unless an error was
counted after the clear.

While bvalid is low, bresp is 0, and while rvalid is low, rdata and rresp are
0. Each protocol error under Protocol errors adds 1 to COUNT_PROTO within
three clk cycles after the beat that caused it.

A rate table's word k, at offset 4k, holds entries 4k' to 4k'+3 of one half,
where words 0 to 3 are the luma half and words 4 to 7 the chroma half, and
k' = k mod 4. Entry e of the word sits in bits 8(e mod 4)+7:8(e mod 4). The
tables have no reset, so software writes all 24 words before the first block.

Rate-table writes
-----------------

A write to a rate table is accepted like any other, and then held. The input
stops at the next block boundary, so the block being received is finished, and
no first beat is accepted after that. Once every accepted block has left the
rate stages of all three lanes, the entry is written and bvalid rises, at most
26 clk cycles after the later of the write's handshake and the last beat of
the block being received. The input starts again in the cycle after bvalid
rises, without waiting for bready. So every block whose first beat was
accepted before bvalid uses the old entries, and every later block uses the
new ones. A read of the table while the write is held returns the old
contents.

Resets
------

=============  ==========  ====================================  ========================
reset          minimum     clears                                keeps
=============  ==========  ====================================  ========================
rst_n          16 clk      every block in flight and its slot,   registers, rate tables,
               cycles      partly sent ones included; counters   AXI state
                           and STATUS core fields
axi_rst_n      8 axi_clk   CTRL, the AXI handshake, a held       blocks in flight, slots,
               cycles      rate-table write                      counters, rate tables
=============  ==========  ====================================  ========================

Both clocks must run while a reset is applied. Each reset is taken into its
own domain through three flip-flops on both edges, so it acts three cycles of
its clock after the pin falls and ends three cycles after the pin rises. From
the first cycle in which the synchronized reset is active until it ends,
in_ready (for rst_n) or awready, wready and arready (for axi_rst_n) are low.
rst_n is the reset of the encoder pipeline, and the predictor and the entropy
coder take it too.

During a core reset rec_valid and ec_valid are low from the first cycle of the
synchronized reset, and a block whose beats were partly sent is not finished.
AXI reads of core-domain fields return 0. A rate-table write held when the
core reset starts, or accepted during it, completes. After the reset the slots
are empty and the first beat in the first cycle in which in_ready is high is
accepted as a first beat.

During an AXI reset the slave accepts nothing and its outputs are low. CTRL
returns to 0x0000000E, so RUN is clear and the input stops at the next block
boundary. The reset acts at edge R, the third rising edge of axi_clk after
axi_rst_n falls. From R on, the core sees RUN clear and all three enables set,
so a first beat in the clk cycle that begins at R, or later, is refused. A
first beat before R is taken under the CTRL value of its cycle. Blocks already
accepted finish with the enables sampled at their first beat, and their
outputs follow as usual. A counter clear accepted at R or before it acts.

A rate-table write that is held when the AXI reset acts has one of these
outcomes, where W is the axi_clk edge at which the entry would be written,
the edge at which bvalid would rise without the reset:

======================  ==============================================
reset acts at           outcome
======================  ==============================================
W-1 or earlier          the write is abandoned and the entries keep
                        their old contents; no response is sent
W                       the entry is written; no response is sent
W+1 or later            the entry is written and bvalid rises at W as
                        usual; the reset ends the response at R
======================  ==============================================

Shared resources
----------------

==================================  =================================================
requests that meet                  outcome
==================================  =================================================
AXI write and read of one register  the read returns the value before the write
at one edge
rate-table write, blocks in flight  held until the rate stages are empty (above)
read of a core counter or STATUS    returns 0 during the core reset, the live value
during a core reset                 otherwise
counter clear and count event in    the event is lost
one axi_clk cycle
counter at 0xFFFFFFFF and an event  the counter wraps to 0
CTRL write and a first beat         the beat is taken under the CTRL value of its
                                    cycle (Sample stream)
AXI reset and a first beat          refused from edge R on (Resets)
AXI reset and a held rate-table     written or abandoned by the edge at which the
write                               reset acts (Resets)
counter read in the cycle in which  returns 0
its clear is applied
slot reuse                          a slot is taken at a first beat only after its
                                    previous block's last level beat has transferred
level macro, lane write and output  the write goes first; the read waits a cycle
read in one cycle
reconstruction macro, lane write    the read goes first; the write waits in the
and output read in one cycle        lane's four-word write buffer
input buffer, stream write and      the read goes first; the write waits in the
DCT_DCT read in one cycle           input's four-word write buffer
==================================  =================================================

None of the buffered writes is visible at the ports, and none delays a port.

Scan
----

In scan shift (scan_mode and scan_en high) both clock pins carry the 100 MHz
test clock. Eight chains run from scan_in[k] to scan_out[k]. Scan flops of
the ASAP7 library have an inverting output, so a chain inverts data an odd or
even number of times, which the scan shift simulation takes into account.
The reset synchronizers are not on a chain. scan_out is low while scan_mode is
low.

Leaving scan
------------

Scan shift and capture overwrite every flop on the chains, among them CTRL,
the slot state, the counters and the rate tables. The reset synchronizers are
not on a chain and take no part in scan. scan_mode does not force them into
reset, so that capture cycles also test the logic behind the synchronized
resets. After scan_mode and scan_en fall, both clocks must run and both resets
must be applied for at least their minimum lengths (16 clk and 8 axi_clk
cycles). Software then writes all 24 rate-table words and sets RUN. Until
then, the state left by scan has no defined meaning, and the outputs must be
ignored.
