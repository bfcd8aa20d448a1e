.. ===========================================================================
.. interface.rst : sighet-txs ports, packets and registers
.. ===========================================================================

##############################################
sighet-txs transform search: interface
##############################################

1. Ports
========

All ports are listed in the table below. Directions are seen from the block.
Every input except the clocks and resets is sampled on the rising edge of its
clock, and every output leaves a register.

================  ====  =====  =========  ==========================================
Port              Dir   Width  Clock      Function
================  ====  =====  =========  ==========================================
clk               in    1                 core clock, 1.188 GHz
rst_n             in    1      async      core reset, active low
apb_pclk          in    1                 APB clock, 100 MHz, asynchronous to clk
apb_presetn       in    1      async      APB reset, active low
bi_valid          in    1      clk        block-in beat valid
bi_ready          out   1      clk        block-in beat accepted when both are high
bi_header         in    1      clk        beat is a header
bi_data           in    64     clk        header fields or one row of samples
ro_valid          out   1      clk        result-out beat valid
ro_ready          in    1      clk        receiver accepts the beat
ro_first          out   1      clk        first beat of a packet
ro_last           out   1      clk        last beat of a packet
ro_data           out   192    clk        packet beat
pt_in_valid       in    1      clk        pass-through beat valid, west edge
pt_in_side        in    2      clk        pass-through sideband
pt_in_data        in    256    clk        pass-through reference pixels
pt_out_valid      out   1      clk        pt_in_valid two cycles later, east edge
pt_out_side       out   2      clk        pt_in_side two cycles later
pt_out_data       out   256    clk        pt_in_data of the last valid beat
apb_psel          in    1      apb_pclk   APB select
apb_penable       in    1      apb_pclk   APB enable
apb_pwrite        in    1      apb_pclk   APB write
apb_paddr         in    12     apb_pclk   byte address, bits 1:0 ignored
apb_pwdata        in    32     apb_pclk   write data
apb_prdata        out   32     apb_pclk   read data
apb_pready        out   1      apb_pclk   transfer completes
apb_pslverr       out   1      apb_pclk   transfer error, valid with apb_pready
test_mode         in    1      static     test mode: bypasses the reset synchronizers
scan_en           in    1      static     scan shift enable
scan_in           in    16     clk/pclk   scan chain inputs (chain 15 on apb_pclk)
scan_out          out   16     clk/pclk   scan chain outputs
================  ====  =====  =========  ==========================================

In functional mode ``test_mode`` and ``scan_en`` are 0.

2. Block-in
===========

A block is nine beats: one header beat (``bi_header`` = 1) and eight row beats
(``bi_header`` = 0), rows 0 to 7 from the top. A beat transfers in a cycle in
which ``bi_valid`` and ``bi_ready`` are both high. ``bi_valid`` may fall, and
``bi_header`` and ``bi_data`` may change, before a beat is taken. In a row
beat, sample j (column j, from the left) is ``bi_data[8j+7:8j]``. The header
fields are given below. ``bi_data[63:32]`` of a header beat is ignored.

=============  ======  =====================================================
Field          Bits    Meaning
=============  ======  =====================================================
mode           1:0     intra mode: 0 DC_PRED, 1 V_PRED, 2 H_PRED, 3 PAETH_PRED
column         10:2    block column in the row, 0..511 (8 samples each)
top            11      row above is available
left           12      column to the left is available
segment        14:13   segment, selects one of four configuration sets
tag            22:15   returned in the result packet
reserved       31:23   ignored
=============  ======  =====================================================

With left available, the previous block accepted must be the block to the
left (column - 1) in the same block row, and with top available, the block
above in the same column must have been processed since the last restart
point.

2.1 Protocol errors and restart
-------------------------------

The outcomes of malformed input are given below. Each is counted in a status
register.

=========================================  ==========================================  ==============
Case                                       Outcome                                     Count
=========================================  ==========================================  ==============
header while a block is partly received    the partial block is discarded, and the     HDR_ABORTS
                                           block input waits for a restart point
row beat outside a block                   the beat is accepted and dropped            ORPHAN_ROWS
block while the block input is waiting     the block is accepted and dropped           RESYNC_DROPS
for a restart point
=========================================  ==========================================  ==============

A header is an abort when the block opened by the previous header has
received fewer than eight rows, none included. An
aborted block is counted only in HDR_ABORTS. A block dropped while waiting
for a restart point is counted once in RESYNC_DROPS, at its eighth row. A
count steps when the block input takes the beat from its two-beat input
buffer, which holds beats while a complete block waits to start.

The block input waits for a restart point after a core reset and after a
discarded block. A restart point is a header with both ``top`` and ``left``
at 0 (the first block of a tile). Blocks before it are dropped, because their
neighbours would come from lost or stale reconstructions. Upstream must
therefore restart at a tile's first block after a core reset. The header that
aborts a block can itself be the restart point.

3. Result-out
=============

Each block sends one packet of nine 192-bit beats, in block order. A beat
transfers in a cycle in which ``ro_valid`` and ``ro_ready`` are both high;
``ro_valid`` may be low between beats of a packet. Once ``ro_valid`` is high
it stays high, and ``ro_data``, ``ro_first`` and ``ro_last`` hold, until the
beat is taken, except in a core reset. ``ro_first`` is set on beat 0 and
``ro_last`` on beat 8. The beats are given below.

=====  ====================================================================
Beat   ``ro_data``
=====  ====================================================================
0      bits 127:0 the decision word (3.1), bits 191:128 zero
1..8   beat 1 + k: bits 127:0 level word k of the winner (3.2), bits 191:128
       reconstructed row k, sample j in bits 128 + 8j + 7 : 128 + 8j
=====  ====================================================================

3.1 Decision word
-----------------

The fields of the decision word are given below.

=========  =======  =========================================================
Field      Bits     Meaning
=========  =======  =========================================================
tag        7:0      header tag
split      8        0: one 8x8 transform, 1: four 4x4 leaves
type8      11:9     best 8x8 type index
type4      23:12    winner type of leaf l in bits 12 + 3l + 2 : 12 + 3l
mode       25:24    intra mode
column     34:26    block column
segment    36:35    segment
top        37       top available
left       38       left available
nonzero    45:39    nonzero levels of the chosen transform(s), 0..64
reserved   63:46    zero
cost8      95:64    best 8x8 cost
cost4      127:96   sum of the four leaf winners' costs, saturated
=========  =======  =========================================================

3.2 Winner's levels
-------------------

Level word k holds eight 16-bit levels, level i in bits 16i+15:16i. With
``split`` = 0 the words are the rows 0..7 of the best 8x8 candidate. With
``split`` = 1 words 2l and 2l+1 belong to leaf l: word 2l holds its rows 0
(levels 0..3) and 1 (levels 4..7), word 2l+1 its rows 2 and 3.

4. Pass-through
===============

The motion-search bus crosses the block in exactly two cycles. In every cycle
``pt_out_valid`` and ``pt_out_side`` equal ``pt_in_valid`` and
``pt_in_side`` of two cycles before. ``pt_out_data`` equals the
``pt_in_data`` of the most recent cycle, two or more cycles back, in which
``pt_in_valid`` was high; the data registers are clock-gated by the valid of
their stage, so data holds while valid is low. The sideband is carried in
every cycle, valid or not. The pass-through registers have no reset: a core
reset drops no beat. Valid and sideband are known two cycles after
``pt_in_valid`` and ``pt_in_side`` are known; ``pt_out_data`` is unknown
from power-up until two cycles after the first valid beat.

5. APB registers
================

APB reads and writes take at least two cycles (setup and access). A
transfer to a core-side register completes after a request and acknowledge
handshake with the core clock, a few cycles of each clock. The register map
is given below. Offsets are byte addresses; reserved bits read 0.

=============  ==============  ======  =====  =================================================
Offset         Name            Access  Side   Fields
=============  ==============  ======  =====  =================================================
0x000          ID              RO      APB    0x7458_0002 in release 1.1, 0x7458_0001 in 1.0
0x008          COMMIT          WO      both   any write commits the configuration (5.1)
0x00C          STATUS          RO      APB    bit 0 core in reset (synchronized)
0x010          BLOCKS          RO      core   blocks decided since core reset
0x014          HDR_ABORTS      RO      core   headers received inside a block
0x018          ORPHAN_ROWS     RO      core   row beats received outside a block
0x01C          RESYNC_DROPS    RO      core   blocks dropped while waiting for a restart
0x020          LAST_SLOT       RO      core   bits 3:0 cost-table slot of the last decided
                                              block, 0 until the first block after a core
                                              reset is decided
0x024          SPLITS          RO      core   blocks split into four 4x4 leaves since core
                                              reset (release 1.1, unmapped in 1.0)
0x100 + 16 s   SEG_QMUL        RW      APB    bits 15:0 qmul_dc, 31:16 qmul_ac of segment s
0x104 + 16 s   SEG_DQSTEP      RW      APB    bits 15:0 dq_dc, 31:16 dq_ac
0x108 + 16 s   SEG_ROUND       RW      APB    bits 7:0 round
0x10C + 16 s   SEG_LAMBDA      RW      APB    bits 15:0 lambda
0x800..0xFFC   COST            RO      core   cost-table word ``(offset - 0x800) >> 3``,
                                              bits 31:0 when offset bit 2 is 0, else 63:32
=============  ==============  ======  =====  =================================================

The reset values of every segment are qmul_dc = qmul_ac = 1024, dq_dc = dq_ac
= 64, round = 128 and lambda = 64. The counters are 32 bits and wrap. An
access to any other offset, and a write to a read-only register, completes
with ``apb_pslverr`` and changes nothing; such a read returns 0. A read of
COMMIT returns 0 without error and commits nothing.

SPLITS counts the blocks decided with ``split`` = 1 in the decision word
(3.1), which are those with ``cost4 < cost8``. For such a block it steps in
the same core cycle as BLOCKS. Like BLOCKS it is a core-side register, so a
read during a core reset completes with ``apb_pslverr`` and returns 0
(section 6).

SPLITS was added in release 1.1. In release 1.0 offset 0x024 is unmapped, so
an access to it completes with ``apb_pslverr`` and a read returns 0. Software
tells the releases apart by the value of ID. Apart from SPLITS and ID, the
ports and registers are the same in both releases.

5.1 Configuration commit
------------------------

The segment registers live in the ``apb_pclk`` domain. A write to COMMIT
sends a request to the core, which copies all four sets into its pending copy
in one cycle and acknowledges at once. The write completes, with
``apb_pready``, when the acknowledge returns. While a commit is in flight,
writes to the segment registers stall. The pending copy becomes the working
copy at the next block start; a later commit replaces a pending copy that has
not been applied. If the core is in reset when COMMIT is written, or enters
reset before it acknowledges, the write completes with ``apb_pslverr`` and the
commit is lost. A core reset returns the pending and working copies to the
reset values, so software must commit again after every core reset.

6. Resets and their outcomes
============================

Both resets are asserted asynchronously and released through a two-stage
synchronizer on their own clock. Each must be held low for at least four
``apb_pclk`` periods (40 ns, 48 core cycles). The outcomes are given below.

=============================  ===================================================================
Event                          Outcome
=============================  ===================================================================
core reset alone               pipeline, staging buffer, stores' state and counters cleared;
                               a beat offered at the second rising ``clk`` edge after ``rst_n``
                               falls, or later, is not taken, and ``ro_valid`` is low at that
                               edge; ``bi_ready`` and ``ro_valid`` stay low until the
                               synchronized reset ends; a packet cut short is not resumed;
                               configuration copies to reset values; the block input waits for
                               a restart point; pass-through unaffected
APB reset alone                segment registers to reset values; the core keeps its working
                               and pending copies and traffic continues; an APB transfer in
                               progress is abandoned, and a transfer that the master still
                               holds when the reset ends is then taken as a new transfer, so a
                               held COMMIT commits the reset values
APB transfer to a core-side    completes with ``apb_pslverr`` (read data 0)
register during core reset
APB transfer while the APB     ``apb_pready`` is low until the synchronized APB reset ends, then
logic is in reset              the transfer completes normally
=============================  ===================================================================

7. Requests that meet
=====================

Where two requests can meet on one resource, the outcome is given below.

===============================================  ==================================================
Case                                             Outcome
===============================================  ==================================================
cost-table write by a block and APB cost read    the write goes first; the read waits and then
in the same cycle                                returns the word after the write
APB reads of a slot while a block writes it      order is free: the read returns the old or the new
                                                 pair of costs, never a mix within one 32-bit half
commit and block start in the same core cycle    the block starts with the old working copy; the
                                                 commit becomes pending for the next block
two commits before a block start                 the later set is used
APB reset while a commit is waiting for its      the core still captures the set that was written
acknowledge                                      before the reset and applies it at the next block
                                                 start; the APB transfer is abandoned
core reset within two core cycles after the      the write ends either without error or with
commit acknowledge                               ``apb_pslverr``; the set is lost either way,
                                                 because the core reset clears the copies
coefficient store still being read by            the next block does not start until the store it
result-out                                       would write has been read out
===============================================  ==================================================
