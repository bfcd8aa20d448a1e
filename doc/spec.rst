.. ===========================================================================
.. spec.rst : sighet-txs block specification
.. ===========================================================================

###########################################
sighet-txs transform search: specification
###########################################

1. Design
=========

sighet-txs searches the intra transform type and transform depth of one 8x8
luma block at a time for an AV1 encoder. The block is predicted once from its
neighbours with the intra mode that arrives in its header. Seven transform
types of the AV1 intra set are then tried on the whole 8x8 block and on each
of its four 4x4 quadrants (leaves, in z-order). Every candidate is
transformed, quantized, dequantized, inverse transformed and reconstructed,
and its cost is its sum of squared errors plus lambda times a rate estimate.
A leaf is predicted from the reconstructed winners of the leaves before it.
After leaf 3 the cheaper of the best 8x8 candidate and the four leaf winners
is chosen, and the levels, the reconstructed rows and the decision leave on
result-out.

Four instances cover 4K60 luma (498 Mpixel/s). One instance runs at
1.188 GHz and takes at most 576 cycles a block.

The block is one flat level, ``sighet_txs``, in ASAP7. It holds the six units
listed in section 3 and five SRAM macros. The external ports, registers and
packets are given in the interface specification, which is the reference for
everything seen at the pins. The integration notes give what the chip needs
from the block and the block from the chip.

1.1 Parameters
--------------

The main parameters are given in the table below.

====================  ==========  =================================================
Parameter             Value       Meaning
====================  ==========  =================================================
``LANES``             4           coefficients per cycle in the quantizer,
                                  dequantizer, reconstruction and SSE, and outputs
                                  per cycle of each transform engine (section 11)
core clock            841.7 ps    1.188 GHz
APB clock             10 ns       100 MHz, asynchronous to the core clock
block period          <= 576      cycles a block at four lanes, sustained
leaf turnaround       <= 104      cycles at four lanes (section 5.3)
====================  ==========  =================================================

2. Arithmetic
=============

This section defines every computed value. The reference model in ``model/``
implements it exactly, and the RTL matches the model bit for bit. ``Round2(x,
n)`` is ``(x + (1 << (n - 1))) >> n`` for ``n > 0`` and ``x`` for ``n = 0``,
with an arithmetic shift. ``Clip3(lo, hi, x)`` limits ``x`` to ``[lo, hi]``.
All intermediate values are exact integers: every register in the transform
engines is wide enough that no value wraps for any input allowed by the
clamps below.

2.1 Transform types
-------------------

The seven candidates of a block or leaf are tried in the order of their type
index. The first kernel is applied to columns (vertical), the second to rows
(horizontal), as the AV1 specification names them (section 6.10.19, "Transform
type semantics").

=====  ===========  ================  ==================
Index  Type         Column kernel     Row kernel
=====  ===========  ================  ==================
0      DCT_DCT      DCT               DCT
1      ADST_DCT     ADST              DCT
2      DCT_ADST     DCT               ADST
3      ADST_ADST    ADST              ADST
4      IDTX         identity          identity
5      V_DCT        DCT               identity
6      H_DCT        identity          DCT
=====  ===========  ================  ==================

2.2 Prediction
--------------

Prediction follows the AV1 specification, section 7.11.2 ("Intra prediction
process"), for DC_PRED, V_PRED, H_PRED and PAETH_PRED at 8-bit depth,
including its substitution rules when the row above or the column to the left
is not available. A 4x4 leaf sees its neighbours as the decoder would: inside
the block they are the reconstructed samples of the leaf winners before it.

The sources of each target's neighbours, with both edges available, are
given below. Leaf samples (r, c) are those of the leaf winner's
reconstruction.

======  ===================================  ====================================  ==================================
Target  Row above                            Column to the left                    Top-left sample
======  ===================================  ====================================  ==================================
8x8     top edge (line buffer), if the       left column of the previous block,    see 2.2.1
        header marks top available           if the header marks left available
leaf 0  top edge samples 0..3                left column rows 0..3                 as the 8x8
leaf 1  top edge samples 4..7                leaf 0, column 3 (always available)   top edge sample 3
leaf 2  leaf 0, row 3 (always available)     left column rows 4..7                 left column row 3
leaf 3  leaf 1, row 3                        leaf 2, column 3                      leaf 0, sample (3, 3)
======  ===================================  ====================================  ==================================

"Available" for leaf 1's row above and leaf 2's column to the left follows the
block header. Where an edge is missing, the AV1 substitutions apply with the
target's own position, as listed below.

==============================  ================================================
Available                       Substitutes
==============================  ================================================
row above and left column       none, the top-left sample is the one tabulated
row above only                  left column and top-left sample are the first
                                sample of the row above
left column only                row above and top-left sample are the first
                                sample of the left column
neither                         row above 127, left column 129, top-left 128
==============================  ================================================

Leaf 1 without a row above therefore uses leaf 0's sample (0, 3) for its row
above and its top-left sample, and leaf 2 without a left column uses leaf 0's
sample (3, 0) for its left column and its top-left sample.

DC_PRED averages the available edges only, with rounding: ``(sum of both edges
+ N) >> log2(2N)`` with both, ``(sum of one edge + N / 2) >> log2(N)`` with one,
and 128 with neither, for an N x N target. V_PRED and H_PRED copy the row
above and the left column after substitution. PAETH_PRED takes, for each
sample, the one of left, above and top-left closest to ``above + left -
top-left``, preferring left, then above, on equal distance.

2.2.1 Top-left sample of the block. With top and left available it is sample
7 of the previous block's top edge, kept in a register, because the line
buffer word that held it is overwritten by the previous block's bottom row
before this block starts. With one edge only, the substitutions above apply.

The residual is ``source - prediction`` (9-bit signed).

2.3 Forward transform
---------------------

The forward transform is defined by the reference model (``model/txs_model.py``,
functions ``fwd_kernel`` and ``fwd_2d``) and is not normative for AV1. It uses
12-bit constants: ``cos128(k) = round(4096 cos(k pi / 128))``,
``sin128(k) = cos128(64 - k)``, the four ADST4 constants 1321, 2482, 3344 and
3803, and 5793 (4096 times the square root of 2). Every rotation is rounded
once, ``Round2(a * c0 + b * c1, 12)``.

==========  ============================================================
Size        2-D forward transform
==========  ============================================================
4x4         ``x = residual << 2``, column kernel on each column, row kernel
            on each row, no rounding between the passes
8x8         ``x = residual << 2``, column kernel on each column,
            ``Round2(., 1)``, row kernel on each row
==========  ============================================================

The identity kernels are ``Round2(x * 5793, 12)`` (4-point) and ``2 x``
(8-point). The flow graphs of the DCT and ADST kernels are listed in
section 2.7, with the value ranges of the forward engine. For residuals
within +-255 every coefficient lies within +-16318, so coefficients fit in
15 bits signed.

2.4 Quantizer and rate estimate
-------------------------------

A coefficient ``c`` at raster position ``p`` (row times width plus column) of
its candidate is quantized with the working configuration of the block's
segment, with ``q = qmul_dc`` at ``p = 0`` and ``qmul_ac`` elsewhere::

    a     = min(|c|, 65535)
    m     = (a * q + (round << 8)) >> 16        16 x 16 multiply
    m     = min(m, 4095)                         level clamp
    level = -m if c < 0 else m

The rate estimate of a candidate, in 1/64 bit, is::

    nz    = number of nonzero levels
    eob   = 1 + largest p with a nonzero level, or 0
    bits  = 1                                                   if nz = 0
            2 + 3 nz + eob + sum over nonzero levels of (2 floor(log2 |level|) + 1)
    rate  = min(64 bits, 65535)

2.5 Dequantizer, inverse transform and reconstruction
-----------------------------------------------------

These follow the AV1 specification bit for bit at 8-bit depth, for the
transform sizes TX_4X4 and TX_8X8 and without quantizer matrices:
section 7.12.3 ("Reconstruction process") for the dequantizer, with
``dqDenom = 1``, and for the reconstruction clip to 0..255, section 7.13.2
("1D transform processes") for the kernels, and section 7.13.3 ("2D inverse
transform process") for the passes and their clamps. With ``d = dq_dc`` at
``p = 0`` and ``dq_ac`` elsewhere::

    v        = (|level| * d) & 0xFFFFFF
    dequant  = Clip3(-32768, 32767, -v if level < 0 else v)
    row pass:    T = row kernel (rows, first), Round2(T, rowShift)   rowShift 0 (4x4), 1 (8x8)
                 clamp to [-32768, 32767] before the column pass
    column pass: Round2(T, 4)
    recon    = Clip3(0, 255, prediction + residual)

The inverse identity kernels are ``Round2(x * 5793, 12)`` (4-point) and
``2 x`` (8-point).

Inside the kernels the Hadamard step of section 7.13.2.1 clamps both of its
results to ``r`` = 16 bits, in the row and in the column pass. Rotations are
not clamped; the specification gives only a conformance range for them, and
the levels of this block can exceed it (for example with a large ``dq_ac``),
so rotation outputs are kept exact. With inputs within 16 bits the stored
values lie within about +-87,600 (18 bits signed), which only the inverse
ADST4 (section 7.13.2.6) reaches. Those of the DCT kernels lie within +-46,341
and those of the 8-point identity within +-65,536. The ADST4 product sums stay
below 2^29 and the sums ahead of each ``Round2(., 12)`` below 2^30 in
magnitude.

2.6 Cost and decision
---------------------

For each candidate::

    sse   = sum over its samples of (source - recon)^2
    cost  = min(sse + lambda * rate, 2^32 - 1)       16 x 16 multiply, 32-bit unsigned

The best candidate of the 8x8 and of each leaf is the one with the lowest
cost; on equal cost the lower type index wins. With ``cost8`` the best 8x8
cost and ``cost4 = min(sum of the four leaf winners' costs, 2^32 - 1)``, the
block is split into leaves when ``cost4 < cost8``, otherwise it is coded as
one 8x8 transform.

2.7 Kernel flow graphs
----------------------

The forward kernels are listed below stage by stage, for inputs ``x0..xN-1``
and outputs ``X0..XN-1``. ``R(v)`` stands for ``Round2(v, 12)``. Each output of
a rotation is rounded once, so a rotation that combines two terms forms the
exact sum before ``R``, and ``R((s0 + s1) * 2896)`` equals
``R(s0 * 2896 + s1 * 2896)``. Because every intermediate value is exact, the
RTL may split or merge stages wherever its timing needs.

Each forward kernel is the transpose of the AV1 inverse kernel of the same
name, so a round trip through both returns the input scaled by N / 2 (2 for
4 points, 4 for 8 points).

The DCT4 has two stages.

=====  ====================================================================
Stage  Operations
=====  ====================================================================
1      ``s0 = x0 + x3``, ``s1 = x1 + x2``, ``d1 = x1 - x2``, ``d0 = x0 - x3``
2      ``X0 = R((s0 + s1) * 2896)``, ``X2 = R((s0 - s1) * 2896)``,
       ``X1 = R(d0 * 3784 + d1 * 1567)``, ``X3 = R(d0 * 1567 - d1 * 3784)``
=====  ====================================================================

The DCT8 has four stages. Its even half is the DCT4 of the mirror sums, and
its odd half holds two rotations in series.

=====  ====================================================================
Stage  Operations
=====  ====================================================================
1      ``sj = xj + x(7-j)`` for j = 0..3, ``d0 = x0 - x7``, ``d1 = x1 - x6``,
       ``d2 = x2 - x5``, ``d3 = x3 - x4``
2      even: DCT4 stage 1 on ``s0..s3``;
       odd: ``e2 = R((d1 - d2) * 2896)``, ``e1 = R((d1 + d2) * 2896)``
3      even: DCT4 stage 2, giving ``X0``, ``X2``, ``X4``, ``X6``;
       odd: ``f7 = d0 + e1``, ``f6 = d0 - e1``, ``f5 = d3 - e2``,
       ``f4 = d3 + e2``
4      ``X1 = R(f7 * 4017 + f4 * 799)``, ``X7 = R(f7 * 799 - f4 * 4017)``,
       ``X5 = R(f6 * 2276 + f5 * 3406)``, ``X3 = R(f6 * 3406 - f5 * 2276)``
=====  ====================================================================

The ADST4 is one stage of four-term product sums with the sinpi constants.

=====  ====================================================================
Stage  Operations
=====  ====================================================================
1      ``X0 = R(1321 x0 + 2482 x1 + 3344 x2 + 3803 x3)``,
       ``X1 = R(3344 (x0 + x1 - x3))``,
       ``X2 = R(3803 x0 - 1321 x1 - 3344 x2 + 2482 x3)``,
       ``X3 = R(2482 x0 - 3803 x1 + 3344 x2 - 1321 x3)``
=====  ====================================================================

The ADST8 has three rotation layers in series. A pair rotation
``P(a, b, k)`` gives ``(R(a * S + b * C), R(a * C - b * S))`` with
``C = cos128(k)`` and ``S = sin128(k)``; it is the rotation-and-swap of the
AV1 inverse butterfly, which is its own transpose.

=====  ====================================================================
Stage  Operations on ``t0..t7``
=====  ====================================================================
1      ``t = (x0, -x7, -x3, x4, -x1, x6, x2, -x5)``
2      ``(t2, t3) = P(t2, t3, 32)``, ``(t6, t7) = P(t6, t7, 32)``
       (S = C = 2896)
3      ``(ti, t(i+2)) = (ti + t(i+2), ti - t(i+2))`` for i = 0, 1, 4, 5
4      ``(t4, t5) = P(t4, t5, 48)`` (S = 3784, C = 1567),
       ``(t7, t6) = P(t7, t6, 16)`` (S = 1567, C = 3784)
5      ``(ti, t(i+4)) = (ti + t(i+4), ti - t(i+4))`` for i = 0..3
6      ``(t0, t1) = P(t0, t1, 60)`` (S = 4076, C = 401),
       ``(t2, t3) = P(t2, t3, 44)`` (S = 3612, C = 1931),
       ``(t4, t5) = P(t4, t5, 28)`` (S = 2598, C = 3166),
       ``(t6, t7) = P(t6, t7, 12)`` (S = 1189, C = 3920)
7      ``X = (t1, t6, t3, t4, t5, t2, t7, t0)``
=====  ====================================================================

The value ranges of the forward engine are given below for residuals within
+-255. They are the largest values over every input sign pattern, measured on
the model by ``model/test_model.py``.

=================================================  ===========  ===========
Values                                             Bound        Width
=================================================  ===========  ===========
column pass inputs (``residual << 2``)             +-1020       11 signed
column pass values inside a kernel                 +-8160       14 signed
column pass outputs, 4-point                       +-2885       13 signed
column pass outputs, 8-point, before Round2(., 1)  +-5769       14 signed
row pass inputs                                    +-2885       13 signed
row pass values inside a kernel                    +-23080      16 signed
coefficients                                       +-16318      15 signed
sums ahead of ``R``                                < 2^26       27 signed
=================================================  ===========  ===========

3. Units
========

The block contains six units and the interfaces around them. Each unit is one
module with the prefix ``txs_``.

=====================  =======================================================
Module                 Function
=====================  =======================================================
``txs_predict``        source and neighbour buffers, DC, V, H and Paeth,
                       residual, prediction buffers for reconstruction
``txs_fwd_txfm``       one 1-D forward engine for the column and row passes
``txs_fwd_transpose``  two leaf banks and two 8x8 banks between the passes
``txs_quant``          per-lane quantizer, rate estimate per candidate
``txs_inv_txfm``       per-lane dequantizer and one 1-D inverse engine for the
                       row and column passes
``txs_inv_transpose``  three leaf banks and two 8x8 banks between the passes
``txs_decide``         reconstruction, SSE, cost, best candidate of each leaf
                       and of the 8x8, depth decision, block reconstruction
                       buffer, cost table writes
``txs_seq``            block start, the block schedule, working configuration
``txs_block_in``       block-in port, staging buffer, protocol checks
``txs_result_out``     level writer, store ping-pong, result-out packets
``txs_apb``            APB slave, configuration, status and cost-table reads
``txs_pass_through``   the two pass-through stages
=====================  =======================================================

3.1 Streams between units
-------------------------

Units pass data as streams with a valid bit, a tag and ``LANES`` values a
cycle. A stream never stalls. The tag (``txs_pkg::tag_t``) travels with the
data through every pipeline stage and identifies the candidate and the
position of the values.

=========  =====  ============================================================
Field      Bits   Meaning
=========  =====  ============================================================
size8      1      0 for a 4x4 leaf candidate, 1 for an 8x8 candidate
leaf       2      leaf index (0 for 8x8)
ttype      3      transform type index, 0..6
row_pass   1      0 for a column pass, 1 for a row pass
index      3      column (column pass) or row (row pass) within the candidate
part       2      which ``LANES`` outputs of the vector: outputs
                  ``part * LANES .. part * LANES + LANES - 1``
bank       3      transpose bank (5.2). Forward banks 0 and 1 hold leaves
                  and 2 and 3 the 8x8. Inverse banks 0 to 2 hold leaves
                  and 3 and 4 the 8x8.
last       1      set on the final beat of the candidate's pass
=========  =====  ============================================================

A 1-D transform of N points is issued as one vector and leaves the engine as
``N / LANES`` consecutive beats, parts 0 first. An engine therefore accepts a
new 4-point vector every ``4 / LANES`` cycles and a new 8-point vector every
``8 / LANES`` cycles. At four lanes a 4x4 candidate takes 8 engine cycles (4
columns, 4 rows) and an 8x8 candidate 32.

3.2 Pipeline depths
-------------------

The depth of a unit is the number of cycles from the cycle in which a vector
or beat is presented at its input to the cycle in which its first output beat
is valid at the unit's registered output. The depths are constants in
``rtl/txs_pkg.sv``, and the schedule generator reads them from there. Their
meanings are given below, and their present values in section 5.5.

======================  ================  =================================================
Path                    Constant          Notes
======================  ================  =================================================
predictor               ``PRED_DEPTH``    start of a prediction to residual and prediction
                                          buffers written
forward, 4-point        ``FWD_DEPTH4``
forward, 8-point        ``FWD_DEPTH8``    three rotations in series in the 8-point ADST
quantizer               ``QUANT_DEPTH``
dequantizer             ``DEQ_DEPTH``
inverse, 4-point        ``INV_DEPTH4``
inverse, 8-point        ``INV_DEPTH8``
rate                    ``RATE_DEPTH``    last quantizer output beat to rate valid
reconstruction to cost  ``COST_DEPTH``    last inverse column beat to the candidate's
                                          verdict (cost, best index) valid
decision                ``DECIDE_DEPTH``  last verdict of the block to the decision valid
======================  ================  =================================================

3.3 Data flow
-------------

1. ``txs_predict`` forms the prediction and residual of the 8x8 or of a leaf
   when ``txs_seq`` starts it, and holds them in buffers (one for the 8x8, one
   for the current leaf).
2. ``txs_seq`` issues column passes to ``txs_fwd_txfm``, which reads the
   residual column from ``txs_predict`` in the issue cycle. Column outputs are
   written into a bank of ``txs_fwd_transpose``. For 8x8 the engine applies
   ``Round2(., 1)`` before the bank.
3. ``txs_seq`` issues row passes, which read a row from the bank in the issue
   cycle. Row outputs (coefficients) go straight into ``txs_quant``.
4. Levels go to the level writer in ``txs_result_out`` (coefficient store),
   to the rate estimate, and to the dequantizer in ``txs_inv_txfm``.
5. Dequantized rows are issued to the inverse engine in the cycle in which
   their last part leaves the dequantizer. This slot is fixed by the forward
   row pass that produced them. Row outputs are shifted, clamped and written
   into a bank of ``txs_inv_transpose``.
6. ``txs_seq`` issues inverse column passes, which read a column from the bank
   in the issue cycle. Column outputs go to ``txs_decide`` as residuals.
7. ``txs_decide`` adds the prediction, clips, accumulates SSE, keeps the
   candidate's reconstruction, and on the last beat forms the cost with the
   rate from ``txs_quant`` and updates the best candidate. A leaf's winner is
   written into the block reconstruction buffer, which ``txs_predict`` reads
   for the next leaf's neighbours.
8. After the last candidate, ``txs_decide`` takes the depth decision. Then
   ``txs_result_out`` writes the final reconstruction and the decision into
   the block's store, ``txs_seq`` writes the bottom row into
   the line buffer, and ``txs_predict`` keeps the right column as the next
   block's left column.

4. Clocks, resets and modes
===========================

The block has two clocks and two resets, listed below. The two clocks are
asynchronous to each other.

===============  =========================  ================================================
Port             Function                   Domain
===============  =========================  ================================================
``clk``          core clock, 841.7 ps       every unit, the five SRAMs, the pass-through
                                            stages and the core side of ``txs_apb``
``apb_pclk``     APB clock, 10 ns           APB side of ``txs_apb`` (slave, segment
                                            registers, STATUS)
``rst_n``        core reset, active low     control registers on ``clk``, not the
                                            pass-through stages
``apb_presetn``  APB reset, active low      APB state and segment registers, not an
                                            open request
===============  =========================  ================================================

Every signal that crosses between the clocks passes through ``txs_sync`` (two
flops) or is data held stable until a synchronized handshake has crossed. The
crossings, all inside ``txs_apb``, are listed below.

=====================  ==================  ========================  ======================================
Signal                 From, to            Synchronizer              Data held stable
=====================  ==================  ========================  ======================================
request                apb_pclk, clk       ``u_request_sync``        request kind and word address, and
                                                                     ``cfg_sets`` while a commit is open
acknowledge            clk, apb_pclk       ``u_acknowledge_sync``    core read data, until the next request
core unit reset        clk, apb_pclk       ``u_core_reset_sync``     none
                                           (inside ``u_apb``)
=====================  ==================  ========================  ======================================

The request and the acknowledge form a four-phase handshake. The request
falls only on the acknowledge or on the core reset, and a new request is
raised only when both the request and the synchronized acknowledge are low.

4.1 Reset synchronizers and unit reset registers
------------------------------------------------

Each reset port enters ``txs_reset_sync`` on its own clock (the top-level
instances ``u_core_reset_sync`` on ``clk`` and ``u_apb_reset_sync`` on
``apb_pclk``). It holds two flops with an
asynchronous reset, so its output falls as soon as the port falls and rises
on the second clock edge after the port rises. With ``test_mode`` = 1 the
synchronizer is bypassed and the port drives the reset directly, so that scan
controls every reset from the pins. These four flops are the only ones with
an asynchronous reset, because no ASAP7 scan flop has one, and they are on no
scan chain.

Every other register resets synchronously or not at all. Valids, counters and
state registers are reset, except the read flag of each SRAM wrapper, which
copies the wrapper's enable (itself reset) one cycle later. Datapath
registers are not reset, and their contents are ignored while their valids
are low. The synchronizer output drives one register per unit (two for
``txs_seq``), and each unit takes its reset from its own register, so that no
reset register drives more than 32 loads and each can be placed near its
unit. The reset registers are listed below.

========================  ==========  ==================================================
Register                  Clock       Reset of
========================  ==========  ==================================================
``reset_block_in``        clk         ``txs_block_in``
``reset_result_out``      clk         ``txs_result_out``
``reset_apb_core``        clk         core side of ``txs_apb``, and ``apb_pclk`` through
                                      ``u_apb.u_core_reset_sync``
``reset_seq_control``     clk         ``txs_seq`` control, slot issue and SRAM ports
``reset_seq_count``       clk         ``txs_seq`` block counter, and split counter in 1.1
``reset_predict``         clk         ``txs_predict``
``reset_fwd_txfm``        clk         ``txs_fwd_txfm``
``reset_quant``           clk         ``txs_quant``
``reset_inv_txfm``        clk         ``txs_inv_txfm``
``reset_decide``          clk         ``txs_decide``
``reset_apb``             apb_pclk    APB side of ``txs_apb``
========================  ==========  ==================================================

The registers carry the ``keep`` attribute, so synthesis does not merge the
equal copies. In the present synthesis no reset net has more than ten loads.
The 32-load limit is checked after placement.

A unit reset register is high from the first edge of its clock after the port
falls until the third edge after the port rises (two synchronizer stages and
the register). The control registers of a unit are therefore cleared from the
second edge after the port falls.

4.2 Clock gates
---------------

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``txs_clock_gate``. The
test enable of every gate is ``scan_en``, so every gate is open in scan
shift. A gate clocks a group of registers that is always written as a whole,
which saves a load-enable multiplexer in front of each flop. The gated groups
of the RTL are listed below. Yosys elaborates their 92 gates into 92 ICG
cells.

=====================  =====  ==========================================  ==========================
Unit                   Gates  Gated registers                             Enable
=====================  =====  ==========================================  ==========================
``txs_pass_through``   2      stage 1 data, stage 2 data (256 bits each)  valid of the stage's input
``txs_predict``        5      source block and header                     block taken from staging
                              top edge samples                            top edge read returned
                              left column and top-left sample             block end
                              8x8 prediction buffer                       8x8 prediction written
                              leaf prediction and source buffers          leaf prediction written
``txs_fwd_txfm``       1      8-point stage 8 (control, kernel routing,   8-point vector in stage 7
                              eight values)
``txs_fwd_transpose``  40     one group per bank, column and part         write of that group
                              (16 in each 8x8 bank, 4 in each leaf bank)
``txs_inv_transpose``  44     one group per bank, row and part            write of that group
                              (16 in each 8x8 bank, 4 in each leaf bank)
=====================  =====  ==========================================  ==========================

A register with a synchronous reset behind a gate would miss its reset while
its unit is idle, because the gate's enable is then low. A gate whose group
holds such a register must therefore be held open while its unit is in reset,
by including the unit's reset in the enable. No group of the present RTL
holds one. Every valid and control bit runs on the free clock and the gated
groups hold data only, so no enable includes a reset.

4.3 Minimum reset lengths
-------------------------

A reset must be held until every clock, pipeline and handshake behind it has
been cleared, so that no part leaves reset while another still carries state
from before it. The derivation below counts a two-stage synchronizer as
passing a change within two periods of its own clock, the wait for the first
edge included. A first stage that resolves late has sampled the change at
once, so it still delivers within two periods. A unit leaves reset at the
third edge of its clock after the port rises, which is more than two periods
later. The derivation is for functional mode, where the synchronizers are in
the path.

The steps that the core reset must cover are given below. The round trip
through ``txs_apb`` sets its length. The APB side must see the core reset,
drop an open request, and the core must see the request fall before it
leaves reset. Otherwise the core would answer a request that the APB side has
already ended with ``apb_pslverr``, and a refused commit would be applied or
a later read would return the data of the earlier one.

=======================================================  ==========  ===============
Step                                                     clk         apb_pclk
=======================================================  ==========  ===============
unit reset registers on ``clk``                          1
``u_apb.u_core_reset_sync``                                          2
request register drops the request                                   1
``u_apb.u_request_sync`` brings the fall to the core     2
less the core's own release after the port rises         -2
minimum length of ``rst_n`` low                          1           3
=======================================================  ==========  ===============

The core reset must therefore be held for at least 30.8 ns, 37 ``clk``
cycles. The pipelines need less. Every control register is cleared by the
second ``clk`` edge after the port falls, and an SRAM wrapper's read flag one
edge later, and the unit resets outlast the port by three edges.

The steps that the APB reset must cover are given below. The core does not
see the APB reset, and a request that is open when it comes stays up until
the core acknowledges it. A commit in flight must complete, and the segment
registers take their reset values after the acknowledge, inside the reset.
If the reset is shorter, the APB side stays in reset until the acknowledge
arrives. A core read in flight needs no cover, because a new transfer waits
for the old handshake to end.

=======================================================  ==========  ===============
Step                                                     clk         apb_pclk
=======================================================  ==========  ===============
``u_apb.u_request_sync`` brings the request to the core  2
core copies the segment registers                        1
core raises the acknowledge                              1
``u_apb.u_acknowledge_sync`` brings it to the APB side               2
segment registers take their reset values                            1
less the APB side's own release after the port rises                 -2
minimum length of ``apb_presetn`` low                    4           1
=======================================================  ==========  ===============

The APB reset must therefore be held for at least 13.4 ns. Both resets are
specified at four ``apb_pclk`` periods (40 ns, or 48 ``clk`` cycles), one
``apb_pclk`` period more than the longer derivation. Both clocks must run
during either reset, because every unit reset is synchronous. What a reset
of one domain alone does at the ports is given in section 6 of the interface
specification.

4.4 Modes
---------

Two modes are constrained, each by its own SDC file. Their clocks and case
values are given below.

=======  ===========================  ==========  ==========  =========  ===========
Mode     SDC                          clk         apb_pclk    scan_en    test_mode
=======  ===========================  ==========  ==========  =========  ===========
func     ``constraints/func.sdc``     841.7 ps    10 ns       0          0
shift    ``constraints/shift.sdc``    10 ns       10 ns       1          1
=======  ===========================  ==========  ==========  =========  ===========

In ``shift`` both clocks come from their own ports at 100 MHz, every scan
flop takes its scan input and every clock gate is open. Both resets are held
inactive at their ports, which reach the unit reset registers directly
through the bypassed synchronizers.

Every flop except the four synchronizer flops is a scan flop. Synthesis maps
flops to ``DFFHQNx1``, and the floorplan stage swaps each for ``SDFHx1``.
There are 16 chains, with ``scan_in[i]`` and ``scan_out[i]`` for chain i.
Chains 0 to 14 hold the ``clk`` domain, balanced to within one flop, and
chain 15 holds the ``apb_pclk`` domain, so no chain crosses a clock. The
chains are stitched after global placement, by location, with the two stages
of each ``txs_sync`` next to each other. The chain lengths of the final
layout are given in section 5 of the integration notes.

5. Schedule
===========

No unit stalls inside a block, so ``txs_seq`` runs every block from one fixed
table. A slot counter starts at 0 with the 8x8 prediction and advances once a
cycle. The entry of slot t, ``txs_schedule_pkg::slot_at(t)``, can start a
prediction, issue one vector to the forward engine and issue one inverse
column vector. Everything else follows these issues at fixed delays: the
quantizer and the dequantizer follow the forward row pass, the inverse row
pass follows the dequantizer, and ``txs_decide`` follows the inverse column
pass.

``model/schedule.py`` builds the table from ``LANES`` and the depths in
``rtl/txs_pkg.sv``, proves it (5.4) and writes ``rtl/txs_schedule_pkg.sv``.
The package must be regenerated after any change of ``LANES`` or of a depth.
``python3 model/schedule.py --check`` builds the table again in memory and
fails when the committed package differs from it.

5.1 Schedule package
--------------------

The package holds the items listed below.

====================  =========================================================
Item                  Meaning
====================  =========================================================
``BLOCK_SLOTS``       slots of the table, ``DECISION_SLOT + 1``
``DECISION_SLOT``     slot in which the decision of ``txs_decide`` is valid
``LEAF_TURNAROUND``   worst leaf turnaround of the four leaves (5.3)
``SLOT_BITS``         width of the slot counter and of the argument of
                      ``slot_at``, at least 10
``LEAF_START_SLOT``   slot of the prediction start of each leaf, by leaf
``LEAF_READY_SLOT``   first slot in which the winner of each leaf is in
                      ``recon_block``, by leaf
``RATE_QUEUE_DEPTH``  most candidates of one stream whose rate is valid
                      while their last residual beat is still to come
``slot_t``            one slot entry
``slot_at(t)``        entry of slot t, all zeros for an idle slot
====================  =========================================================

The fields of ``slot_t``, from the most significant, are given below.

=================  =====  ======================================================
Field              Bits   Meaning
=================  =====  ======================================================
``pred_start``     1      start a prediction
``pred_size8``     1      1 for the 8x8, 0 for a leaf
``pred_leaf``      2      leaf index
``fwd_valid``      1      issue a vector to the forward engine
``fwd_tag``        16     tag of the vector (3.1), ``bank`` as in 5.2
``fwd_read_bank``  2      forward bank read by a row pass, 0 for a column pass
``inv_valid``      1      issue an inverse column vector
``inv_tag``        16     tag of the vector, ``bank`` is the inverse bank read
=================  =====  ======================================================

In every tag of the table ``part`` and ``last`` are 0, because the engines set
them on their output beats. A vector of N points holds the input of its engine
for ``N / LANES`` slots (at least one), and the table keeps the slots after an
8-point forward vector idle. Each case item of ``slot_at`` is one call of
``slot_entry`` with the fields in the order of the comment above the items.
With a variable argument ``slot_at`` becomes a ROM of ``2^SLOT_BITS`` words of
40 bits, so ``txs_seq`` can look up slot t + 1 in slot t and register it.

5.2 Construction
----------------

A candidate consists of four passes. Its column pass issues N column vectors
to the forward engine (N is 4 for a leaf and 8 for the 8x8), whose output
beats are written into a forward bank. Its row pass issues N row vectors from
that bank, and their coefficients flow through the quantizer and the
dequantizer into the inverse row pass. ``txs_inv_txfm`` issues each inverse
row in the cycle in which its last part leaves the dequantizer. For a forward
row issued in slot r that is slot::

    r + FWD_DEPTHn + N / LANES - 1 + QUANT_DEPTH + DEQ_DEPTH

and the table keeps it free of inverse column issues. The inverse row beats
are written into an inverse bank. The inverse column pass issues N column
vectors from that bank, and the residual beats go to ``txs_decide``, which has
the candidate's verdict ``COST_DEPTH`` cycles after the last beat.

The ``bank`` field of a forward column issue names the forward bank written.
For a forward row issue it names the inverse bank that the inverse row pass
will write, and it travels with the coefficients through the quantizer and the
dequantizer. The banks are fixed per candidate as given below.

==================  ==============  ==============
Candidate           Forward bank    Inverse bank
==================  ==============  ==============
leaf, type t        t mod 2         t mod 3
8x8, type t         2 + t mod 2     3 + t mod 2
==================  ==============  ==============

Consecutive 8x8 candidates use different banks, so the column pass of one can
write its forward bank while the row pass of the one before still reads the
other, and likewise in the inverse transpose.

The table is built in two steps. First, one leaf is placed alone from slot 0.
Its passes are placed one at a time in a priority order. Each vector goes to
the earliest slot in which its engine input and output beats, and for a row
also its inverse row slot and output beats, meet nothing placed before, and in
which the bank, order and buffer rules of 5.4 hold. Six priority orders are
tried: the column pass of the next candidate before or after the row pass of
the current one, and each inverse column pass zero, one or two candidates
behind its row pass. The order with the shortest turnaround is kept, and every
leaf uses its pattern of slots from its own start.

Second, the four leaves are copied into the block one leaf period apart, and
the seven 8x8 candidates are placed in type order, with the same rule, in the
slots the leaves leave idle. Because the leaves are placed first, an 8x8
vector only goes where its input slots, its output beats and its inverse row
slot miss every leaf pass, so a leaf pass never meets an 8x8 result. The start
of leaf 0 and the leaf period (from the turnaround to 16 cycles more) are
swept, and the shortest block is kept. The 8x8 work therefore runs ahead of
leaf 0 and then in the gaps between leaves. Idle cycles between leaves do not
lengthen any turnaround, and they widen the gaps. The sweep runs in a fixed
order without random choices, so the table is reproducible.

5.3 Leaf turnaround
-------------------

The leaf turnaround runs from the cycle in which a leaf's prediction starts to
the cycle in which its winner's reconstructed samples are in the block
reconstruction buffer, readable by the next leaf's prediction. The bound is
104 cycles at four lanes and scales with ``4 / LANES``. The script fails when
the worst turnaround of the four leaves exceeds it.

Only the 4-point path sets the turnaround. At four lanes each cycle added to
``PRED_DEPTH``, ``QUANT_DEPTH``, ``DEQ_DEPTH`` or ``COST_DEPTH`` adds one
cycle, and each cycle added to ``FWD_DEPTH4`` or ``INV_DEPTH4`` adds one to
two, because the inverse engine is the busier of the two engines within a
leaf. The 8-point depths do not change it.

5.4 Constraints proved
----------------------

The script writes the package text, reads the table back from it and replays
it cycle by cycle with code kept apart from the placement. The replay derives
every engine output beat, quantizer and dequantizer beat, inverse row issue,
bank access, verdict and prediction from the table and the depths alone. The
script exits with an error, and writes nothing, on any of the violations
below.

=======================  ======================================================
Constraint               Rule
=======================  ======================================================
engine inputs            a vector issued in slot t holds its engine input in
                         slots t to ``t + N / LANES - 1``, and inverse row
                         issues never meet inverse column issues
engine outputs           at most one output beat a cycle on each engine, part
                         p of a vector issued in slot t in ``t + depth + p``
bank write before read   a row pass (forward) or column pass (inverse) reads a
                         bank only after every beat of its candidate has been
                         written, a write being readable from the next cycle
bank overwrite           a bank takes the first beat of another candidate only
                         in or after the slot of the last read of the candidate
                         it holds, and each size uses only its own banks
residual                 a column vector is issued ``PRED_DEPTH`` or more after
                         its target's prediction start, while the target's
                         buffers still hold that prediction
leaf order               leaves 0 to 3 start once each and in order, and leaf
                         l + 1 starts in or after the slot in which the winner
                         of leaf l is in ``recon_block``
prediction buffer        a leaf's prediction is held until ``COST_DEPTH - 1``
                         cycles after its last residual beat
predictor                the 8x8 starts in slot 0, and starts are
                         ``PRED_DEPTH`` or more apart
stream order             in each stream (8x8, leaf) the beats of two candidates
                         never interleave at the quantizer output or at the
                         inverse column output, the final beat is index
                         ``N - 1``, part ``N / LANES - 1``, and residuals
                         arrive in the order of the rates
rate                     valid (``RATE_DEPTH`` after the last quantizer beat)
                         by the candidate's last residual beat
reconstruction buffers   the verdict of candidate c comes no later than the
                         first residual beat of candidate ``c + B - 1`` of its
                         stream, B = 3 for leaves and 2 for the 8x8
completeness             every candidate has all N vectors of each pass, in
                         index order
figures                  the constants of the package equal the replay's
=======================  ======================================================

``model/test_schedule.py`` breaks the table in each of these ways (two issues
in one slot, a bank overwritten early, a leaf predicted too soon and others)
and shows that the replay reports each. It also reads the package with Yosys
and compares every entry of ``slot_at``, simulated with Verilator, with the
table.

5.5 Figures
-----------

The figures below were printed by ``python3 model/schedule.py`` for
``LANES`` = 4 and the depths of ``rtl/txs_pkg.sv`` (``PRED_DEPTH`` 3,
``FWD_DEPTH4`` 5, ``FWD_DEPTH8`` 11, ``QUANT_DEPTH`` 4, ``DEQ_DEPTH`` 2,
``INV_DEPTH4`` 6, ``INV_DEPTH8`` 9, ``RATE_DEPTH`` 3, ``COST_DEPTH`` 12,
``DECIDE_DEPTH`` 3).

======  ==========  ==========  ==========
Leaf    Start slot  Ready slot  Turnaround
======  ==========  ==========  ==========
0       22          124         102
1       124         226         102
2       226         328         102
3       328         430         102
======  ==========  ==========  ==========

The worst turnaround is 102 cycles against the bound of 104. The leaf period
equals the turnaround. The 8x8 candidates run in the gaps that the leaves
leave and after leaf 3, and the last verdict of the block is in slot 569, so
the decision is valid in slot 572 and the table is 573 slots long.

``txs_seq`` starts the next block's slot 0 two cycles after the decision
slot, so a block takes ``BLOCK_SLOTS + 1`` cycles, 574 against the block
period of 576. The top-level testbench's workload measures 574 cycles
(``bench_block_cycles`` of ``signoff run signoff/sighet_txs.toml --only
design,bench``). A block in the same block column as the block before it
starts 4 cycles later, because it reads its top edge only after that block's
bottom row is written (6.2), so it takes 578 cycles. That happens only in a
frame or a tile column one block wide. AV1 allows such a tile column only as
the last of a frame whose width exceeds a multiple of the superblock size by
at most 8 samples, so only one block column of a frame can be such a tile.
A frame of C block columns therefore averages at most 574 + 4 / C cycles a
block, within 576 for any frame two or more blocks wide.

The 8-point depths set both how long an 8x8 candidate holds its banks and how
far the inverse slots of its row pass trail the forward slots. The table below
gives the block length that the same command printed for copies of
``txs_pkg.sv`` with other 8-point depths (``--package`` and ``--output``
pointing to the copies). The turnaround is 102 in every case.

============  ============  ===========
FWD_DEPTH8    INV_DEPTH8    BLOCK_SLOTS
============  ============  ===========
11            9             573
11            10            575
11            11            582
10            9             576
9             9             571
8             9             570
============  ============  ===========

The generator places the 8x8 candidates greedily, so the block length does
not fall steadily with the depths. At ``LANES`` = 2 with the present depths
the script gives a turnaround of 166 against 208 and a table of 1068 slots
against a block period of 1152.

6. Memories
===========

The five memories are fakeram macros of the ASAP7 platform behind the wrappers
``txs_sram_256x128`` and ``txs_sram_256x64``. They are listed below.

=========  =================  =================  =====================================================
Instance   Macro              Size (um)          Use
=========  =================  =================  =====================================================
u_cs0,     fakeram_256x128    16.72 x 84.0       coefficient stores, ping-pong by block, holding the
u_cs1                                            levels of every candidate, then the final
                                                 reconstruction and the decision
u_lb0,     fakeram_256x64     16.72 x 42.0       top edge of a 4096-sample row, 8 samples a word,
u_lb1                                            even block columns in u_lb0 and odd ones in u_lb1,
                                                 word ``column >> 1``
u_ct       fakeram_256x64     16.72 x 42.0       cost history of the last 14 blocks, read over APB
=========  =================  =================  =====================================================

The macros have a typical timing view only. Their arcs are derated by 10% in
every corner, and every power or IR figure that rests on them is an estimate.

Each wrapper has one port (``ce``, ``we``, ``addr``, ``wdata``, ``rdata``),
driven from registers in the unit that owns it. The port timing is given
below for a request at the wrapper's pins in cycle t.

==========  ================================================================
Request     Outcome
==========  ================================================================
write       the word is written at the clock edge that ends cycle t and is
            read back by any later read
read        the macro output is registered in the wrapper before any logic,
            so the data is at ``rdata`` in cycle t + 2 and holds until the
            data of the next read replaces it
==========  ================================================================

No macro has a write mask, so every write is a whole word assembled in
registers. A read and a write never share a cycle on one port, because each
port has one owner that issues at most one request a cycle.

6.1 Coefficient stores
----------------------

A level word holds eight 16-bit two's-complement levels, level k in bits
``16k+15:16k``. The layout of one block's store is given below.

==========  =================================================================
Word        Content
==========  =================================================================
0..55       8x8 candidate t (0..6), word ``8t + r`` holding row r with its
            levels in column order
56..111     leaf l (0..3), candidate t, word ``56 + 14 l + 2 t`` holding rows
            0 and 1 (row 0 in levels 0..3) and the next word rows 2 and 3
112..115    final reconstruction, word ``112 + k`` holding rows 2k (bits 63:0)
            and 2k + 1 (bits 127:64), sample j of a row in bits 8j+7:8j
116         decision word (interface specification, result-out beat 0)
==========  =================================================================

Both stores are written and read by ``txs_result_out``. Its use of a store
port is given below.

=====================  ===========================================================
Access                 Timing
=====================  ===========================================================
level word write       in the cycle after the quantizer beat that completes the
                       word, to the store of the running block
final word writes      words 112 to 116 after the decision, one a cycle, in
                       cycles without a level write (a level word is held
                       nowhere else, so it goes first)
packet reads           13 reads a packet, in the order 116, 112, level words 0
                       and 1, 113, level words 2 and 3, and so on. A read is
                       issued only in a cycle in which the store is not
                       written, and a decision or level read only when the
                       output buffer has room for its beat.
=====================  ===========================================================

A store is read only once its final words are written, and a block starts
only when the store it will write has been read out, so back-pressure on
result-out stalls the block start instead of overwriting a waiting result.

6.2 Line buffers
----------------

The line buffers hold the bottom row of the last block decided in each block
column. Their port is driven by ``txs_seq``, and its use is given below, with
t the cycle of the request at the wrapper's pins.

=====================  ===========================================================
Access                 Timing
=====================  ===========================================================
top edge read          issued once a complete block is staged and, for a staged
                       block in the running block's column, only after that
                       block's bottom row is written. The data is at ``rdata``
                       in t + 2 and is kept in ``txs_seq``. The block starts
                       in the next cycle at the earliest, and the predictor
                       takes the top edge in the start cycle.
bottom row write       in the cycle after the decision, to word
                       ``column >> 1`` of the buffer of the column's parity
=====================  ===========================================================

No read request is made in the cycle of the decision, so a read never meets
the bottom-row write at the port. The word read for a block also holds the sample above and
to its left, but the previous block's bottom row overwrites that word before
the block starts, so the top-left sample is kept in a register (2.2.1).

6.3 Cost table
--------------

Block n of the core's count since reset (n = 0 for the first block decided
after the reset) uses slot ``s = n mod 14``, words ``18 s`` to ``18 s + 17``.
Each word holds two 32-bit costs, the first in bits 31:0. Words 0 to 3 hold
the 8x8 candidates' costs in type order, and word 3 holds the block tag in
bits 39:32 of its upper half, with zeros above. Words 4 to 17 hold the 28 leaf
costs, leaf 0 type 0 first. The port is driven by ``txs_apb`` on ``clk``, and
its use is given below.

=====================  ===========================================================
Access                 Timing
=====================  ===========================================================
cost write             ``txs_decide`` pairs the costs of one stream (8x8 or leaf)
                       in a register and requests a write when the second cost
                       of a pair, or the last 8x8 cost with the tag, is known.
                       The write reaches the port in the next cycle.
cost read (APB)        issued in the first cycle after the request has crossed
                       in which no write is requested. The data is at ``rdata``
                       in t + 2, is held in a core register, and the acknowledge
                       rises two cycles later.
=====================  ===========================================================

A write always goes first, and the read waits for a free cycle. A read that
meets a write of the same word therefore returns the new word.

7. Floorplan
============

The core is a rectangle 1.2 times as wide as it is high, sized at 53%
starting utilization. The area counts every standard cell of the synthesized
netlist, with each flop at the area of the scan flop ``SDFHx1`` (0.3645 um2)
that replaces ``DFFHQNx1`` (0.2916 um2) in the floorplan stage, plus the five
macros. ``flow/floorplan.tcl`` computes the outline from the netlist, and the
figures below are from the log of ``make floorplan`` on the synthesis at RTL
freeze.

==================================================  ========================
Item                                                Value
==================================================  ========================
standard cells as synthesized                       17,303.4 um2
flops, counted at the ``SDFHx1`` area               22,721
standard cells after the scan swap                  18,959.8 um2
macros, 2 x 16.72 x 84.0 plus 3 x 16.72 x 42.0      4,915.7 um2
core area at 0.53                                   45,048.1 um2
core, width and height rounded to the grid          232.416 x 194.400 um
die, with a 2.16 um margin on each side             236.736 x 198.720 um
starting utilization                                52.84%
aspect ratio                                        1.196
==================================================  ========================

The width is rounded to 0.432 um and the height to 2.16 um (eight rows), so
that the core edges fall on the site grid and on the M4 and M5 tracks and a
macro flush with an edge keeps its pins on track. The margin of eight rows
between core and die gives every port pin its own escape. The outline follows
each synthesis until RTL freeze and is fixed from then on. The figures above
are those of the frozen RTL, whose core area is 45,181.7 um2 and die area
47,044.2 um2. The first synthesis gave a core of 223.8 x 185.8 um. Coordinates below are from the
core's lower-left corner.

7.1 Macros
----------

The macros are placed by ``flow/macros.py`` from a plan in
``flow/settings.tcl`` that names each instance, its orientation and its edge.
The placed positions are given below. In R0 a macro's pins face west, and in
MY they face east.

========  ==================  ======  ===================  ==========================================
Instance  Macro               Orient  Lower left (um)      Placement
========  ==================  ======  ===================  ==========================================
u_cs0     fakeram_256x128     MY      0.000, 0.000         south-west corner, pins to the centre
u_cs1     fakeram_256x128     R0      215.696, 0.000       south-east corner, pins to the centre
u_lb0     fakeram_256x64      MY      34.992, 152.400      north edge at 0.15 of the width, pins east
u_lb1     fakeram_256x64      R0      139.536, 152.400     north edge at 0.60 of the width, pins west
u_ct      fakeram_256x64      MY      156.256, 152.400     abutting the pinless east side of u_lb1
========  ==================  ======  ===================  ==========================================

The coefficient stores stand in the south corners with their level writers
at their pins and the result formatter between them, over the ``ro_*`` pins.
The line buffers face the band between them on the north edge, which holds
the block input and the predictor under the ``bi_*`` pins. Every gap between
a macro and an edge or another macro is zero or at least 15 um, so every row
gets taps. The smallest are 35.0 um from u_lb0 to the west edge, 59.4 um from
u_ct to the east edge and 68.4 um between the north macros and the stores.
The units carry no region constraint. The macro and pin positions are chosen
so that the loop from the predictor through the engines to the decision
closes in the centre.

7.2 Pins
--------

The pins are placed by ``flow/pins.py``, by group, evenly along a span of
their edge. The groups are given below, with spans as fractions of the core
width on the north and south edges. On the west and east edges the span is
the band from 4 um above the coefficient stores to the top, 88.0 to 191.2 um
in the present floorplan.

=========  ===============================================  ============  =====  ======
Edge       Ports                                            Span          Layer  Pins
=========  ===============================================  ============  =====  ======
north      ``apb_*`` (with ``apb_pclk``, ``apb_presetn``)   0.04 to 0.22  M5     83
north      ``bi_*``                                         0.27 to 0.47  M5     67
north      ``clk``                                          0.50          M5     1
north      ``rst_n``, ``test_mode``, ``scan_en``,           0.53 to 0.66  M5     19
           ``scan_in``
south      ``ro_*``, ``scan_out``                           0.14 to 0.86  M5     212
west       ``pt_in_*``                                      0.00 to 0.97  M6     259
east       ``pt_out_*``                                     0.00 to 0.97  M6     259
=========  ===============================================  ============  =====  ======

Stage 1 of the pass-through must stand at the west pins and stage 2 at the
east pins, because each end has only what is left of the cycle after its
460 ps, and the full cycle between the stages carries the crossing. The bus
crosses on M6, with M5 and M7 for jogs, and may pass over the north macros,
which block only M1 to M4. No region fixes the stages yet. In the present
placement (``make place``) stage 1 stands within 5 um of the west edge, but
the stage 2 data registers spread up to 99 um from the east edge.

7.3 Halos and taps
------------------

Rows stop 3 um from every macro side, which keeps room at the pin side for
pin access and hold buffers. Well taps (``TAPCELL_ASAP7_75t_L``) are placed
in a checkerboard every 25 um, so no cell is more than 12.5 um from a tap of
either well, against 30 um allowed by the kit, and every row end has an
endcap. The present floorplan holds 2,438 taps and 2,044 endcaps.

8. Clock structure
==================

``clk`` enters at the middle of the north edge, and ``flow/cts.tcl`` builds
its tree from there with BUFx4, BUFx8 and BUFx12f buffers (BUFx12f at the
root). Clock wires are estimated on M5 during the build, and the tree routes
on M5 to M7. Each of the 92 clock gates of section 4.2 is a node of the tree
with its gated group below it. ``apb_pclk`` has its own small tree from its
pin in the ``apb_*`` group. The steps that follow the tree builder are given
below.

======================  =========================================================
Step                    Action
======================  =========================================================
SRAM clock pins         taken off the clock net before the tree is built, and
                        then each joined to the leaf net of the register tree
                        whose buffer stands nearest its pin
gated groups            a clock gate whose group arrives earlier than the mean
                        register by more than half a buffer gets one BUFx4
                        (about 22 ps at SS) ahead of its clock pin for each such
                        step
pass-through branches   the tree below each pass-through gate is built again,
                        as described below
far registers           a register farther than 60 um from its clock driver
                        gets a BUFx4 of its own beside it. In run 19 the tree
                        builder hung one register copy on an upper
                        ``apb_pclk`` net 128 um from its driver (74.8 ps of
                        slew at TT after routing). With the buffer, run 21's
                        worst register clock pin was 47.1 ps at TT. Clock
                        gates are left out.
constraints             ``constraints/func.sdc`` read again with the tree
                        marked as built, so that the port delays count from the
                        mean arrival
repair, functional      electrical repair to 15% under the slew limit, then
                        setup and hold at SS and FF, in a session of its own
                        (``flow/cts_repair.tcl``)
repair, shift           hold at SS and FF with ``constraints/shift.sdc`` in a
                        session of its own, for the scan paths
repair, global route    the functional repairs once more on the global route's
                        parasitics, before the detailed route
                        (``flow/global_route.tcl``)
ECO, routed database    setup and hold at SS, TT and FF on the extracted
                        parasitics, by threshold-flavour swaps alone
                        (``flow/eco.tcl``)
======================  =========================================================

Both hold repairs give the SRAM clock pins 25 ps and the clock pins of the
first flop of each scan chain 15 ps of hold uncertainty above the SDC's 8 ps.
On the routed database of run 13 the SRAM data inputs had lost up to 24 ps
of hold at FF against the estimate after the tree, and ``scan_in[4]`` 14 ps
at SS. The extra uncertainty exists only in these repair sessions.

The global router takes nets round congested regions, and such detours
are longer than the placement estimate: in run 14 one register input had
900 ps of slew and its path -104 ps of setup at global route, which the
routed database kept (-44 ps). The repairs therefore run again on the global
route's parasitics, where buffers and resized cells are still free to be
placed and routed. On the routed database the ECO stage only swaps a cell
to another threshold flavour of the same cell (faster for setup, slower for
hold, the launching scan flop included), which keeps every pin shape and
wire; a swap stays only where its endpoint gains and the other check
through that cell keeps 2 ps. An ECO that adds cells needs a detailed route
of the whole block (about 30 minutes a pass), and those routes stopped with
DRT-1231 on untouched scan-enable pins in runs 13, 14 and 19.

The tree builder places the macros on a tree of their own and balances the
clock gates as sinks, so both corrections are needed. On the first tree the
clock pin of ``u_cs0`` hung on a leaf 114 um away and arrived 151 ps after
the mean register, and the gated groups of the pass-through stage 1 and the
predictor buffers arrived up to 32 ps early (runs/10).

Port registers stand at the four edges, and the port budgets are set from
the mean clock arrival at the registers. The tree aims to hold every port
register within 30 ps of that mean at every corner. The sign-off bound is 5%
of the clock's period (42.1 ps on ``clk``, 500 ps on ``apb_pclk``).
``scripts/report_clock.tcl`` reports the insertion delay and skew over all
registers and for the port registers of each interface at SS, TT and FF,
one corner a session.

The 512 data registers of the pass-through hang on the two gates of
section 4.2, 256 on each. The tree builder
sizes a gated tree for the bounding box of its registers, and in run 14 the
stage 2 registers lay along the whole bus path: one net of that tree
spanned 260 um with eight loads, which gave 77 ps of clock-pin slew at TT
and an arrival 60 ps before the mean at SS in run 15. The tree stage
therefore removes the builder's cells below each pass-through gate and
builds the branch as listed below. The limits are in the clock tree
section of ``flow/settings.tcl``.

=================  ============================================================
Part               Construction
=================  ============================================================
gate               placed at the middle of the bounding box of its registers,
                   with a BUFx12f root buffer beside it
leaves             registers split at the median of the wider side until each
                   group holds at most 16 registers within 20 um of half
                   perimeter, each group driven by one BUFx8 at its centroid
trunk              BUFx12f buffers at the centroids of the leaf groups, four
                   ways a level, until a buffer drives at most 8 leaves
balance            BUFx4 buffers ahead of the gate, one at a time while the
                   latest leaf is early by more than half a buffer, then
                   ahead of each leaf that is still early by more than half a
                   buffer, measured at SS on the placement estimate
=================  ============================================================

9. Power grid and IR budget
===========================

The grid is built by ``flow/power_grid.tcl`` with the settings of
``flow/settings.tcl``. Its layers are given below.

=====  =============  ==========  ==========  =========  ==================================
Layer  Direction      Width (um)  Space (um)  Pitch      Use
=====  =============  ==========  ==========  =========  ==================================
M1     along rows     0.018                   row        followpin rails
M2     along rows     0.018                   row        followpin rails
M5     vertical       0.216       0.24        4.8 um     over each macro, to its M4 pins
M8     horizontal     0.8         0.4         10.8 um    over the macros only, M5 to M9
M9     vertical       0.4         0.4         10.8 um    whole core, via stacks to M2, the
                                                         block's supply pins
=====  =============  ==========  ==========  =========  ==================================

The M9 straps reach the rails by via stacks from M2. Each stack blocks the
vertical tracks under its strap on M3, M5 and M7, so the straps are narrow,
and the pitch of 10.8 um still puts at least one VDD and VSS pair over every
16.72 um macro. M8 runs only over the macros, because over the
rows a horizontal M8 strap would cover whole rails of the other net, which
would then have no way up to M9. Signals route on M1 to M7.

The M3 pads of the V2 and V3 arrays in these stacks are cut to 24 nm across
the rail, the height of the V3 cut, by ``flow/grid_vias.py`` in the
floorplan stage. pdngen builds the arrays from the kit's single-cut vias and
leaves a 34 nm pad, so that a signal via on the M2 track next to the rail,
45 nm from its centre, lands its 28 nm M3 pad 14 nm away, where M3 needs
18 nm. The scan-enable pin of ``SDFHx1`` is an M2 bar on that track beside
VSS, and under a strap the detailed router had no legal via up from it
(the two M3 markers of runs 14 and 15). With 24 nm pads the gap is 19 nm.

The block is fed over its M9 straps, which are its supply pins. In the chip
the drops of the levels add, so the IR limit is shared between them. The
chip's grid connects to the block's M9 straps, and its share of the drop ends
there. The block's budget of 2% of the supply per rail (12.6 mV at 0.63 V) is
its own static drop from the M9 straps to the cell rails. The boundary is
thus the same surface for both levels, and the block is fed over its whole
area instead of from its edges. The drop is computed at the power of the
workload run of the testbench, with each SRAM counted at 1.5 mW (7.5 mW for
the five). On the routed database of run 13 sign-off read 101.5 mW at TT
for the workload and a static drop of 8.3 mV on VSS (1.19% of the TT
corner's 0.7 V, 1.32% of 0.63 V) and 4.7 mV on VDD (0.67%), with the
block fed over its 22 M9 pin shapes of each net. Both are estimates,
because the SRAM figure is not from a characterized view.

10. Vt plan
===========

The threshold flavours are used as given below.

=======  ===========  =======================================================  ======================
Flavour  Cell suffix  Use                                                      Limit
=======  ===========  =======================================================  ======================
LVT      ``_L``       synthesis, placement and clock tree, every cell          none
SLVT     ``_SL``      timing repair after the clock tree, only where LVT       32% of all cells
                      cannot close a path
RVT      ``_R``       hold swaps of the routed-database ECO, leakage           none
                      recovery after routing where slack allows, and the
                      port driving cell of the SDC
=======  ===========  =======================================================  ======================

Placement loads the LVT and RVT views and marks every RVT and SLVT cell as
not to be used, and the clock-tree stage allows SLVT for repair. After the
tree of the run 10 netlist, 3,952 of 143,998 cells (2.74%) were SLVT
(``scripts/check_vt.py``). The routed-database ECO swaps flavours within
each cell's footprint only, so its wires stay; for hold it also takes cells
and launching scan flops to RVT. Leakage recovery to RVT has not been run.

11. Size
========

The synthesis of run 16 (``make synth`` at commit ``aa35a8b``, ``LANES`` = 4)
gave the figures below, from ``synth_stat.txt``. The outline of section 7
was sized from the synthesis at RTL freeze, which had 124,074 cells and
22,721 flops. Since then the synthesis steps have changed only in how
register arrays are mapped and in keeping registers whose input is constant
(``44685b3``, ``dc9cb8e``, ``9fb2c1d``).

=======================================  ================
Item                                     Value
=======================================  ================
cells, macros included                   122,960
flops (``DFFHQNx1``)                     22,670
flops with asynchronous reset            4
clock gates (``ICGx1``)                  92
macros                                   5
area, Liberty, macros included           22,021.5 um2
of which sequential                      6,612.1 um2
=======================================  ================

The flat netlist keeps a unit's name only on its flops, so the cells are
counted by unit in a second synthesis that keeps the hierarchy and is used
for nothing else (``make unit-size``, which writes ``doc/unit_size.rst``).

.. include:: unit_size.rst

The planning estimate was 50,000 cells and about 7,000 um2 of standard
cells. The netlist has about 2.5 times that count and 2.5 times that area
(17,205.7 um2 of standard cells by Liberty), and the table shows where. Its
flops alone are 45% of the estimated count, and at 6,612 um2 they take
almost the whole estimated area. About 4,900 of them are the
transpose banks, and most of the others are the pipeline stages of the
engines, the quantizer and the decision unit: each 16x16 multiply and each
12-bit rotation takes two stages, and review row R16 split four more
paths. The inverse unit is the largest (28.5% of the cells), because its
dequantizer multiplies every lane and its kernels carry the exact
intermediate widths and clamps of the AV1 specification. The forward
engine, the inverse unit and the decision unit together hold 61% of the
cells. The sign-off's size bar is 1.5 times its setting of 100,000 cells,
so the netlist is within it. Placement adds register copies for the fanout
target (section 12).

``LANES`` is set after the first synthesis to the value in the accepted range
of 2 to 8 whose cell count comes nearest 50,000. ``LANES`` = 8 is excluded,
because its turnaround bound scales to 52 cycles while the forward engine
alone needs 28 and the fixed latency more than 28. The figures for 2 and 4
lanes are given below. The schedule figures were printed by
``python3 model/schedule.py``, at 2 lanes with ``--package`` and ``--output``
pointing to a copy of ``txs_pkg.sv`` with ``LANES`` = 2.

=====================================  ==================  =================
Figure                                 ``LANES`` = 4       ``LANES`` = 2
=====================================  ==================  =================
cells                                  122,960             not measured
leaf turnaround, cycles (bound)        102 (104)           166 (208)
block length, slots (period)           573 (576)           1068 (1152)
block length at four-lane scale        573                 534
=====================================  ==================  =================

``LANES`` stays at 4. The forward engine is written for four lanes and stops
elaboration for any other value, so no netlist at 2 lanes exists and the rule
has been applied to one measured point only. The 2-lane netlist remains
open. At 2 lanes the schedule meets both scaled bounds, but each block takes
twice the cycles, so 4K60 would need twice the instances.

12. Register replication
========================

No flop outside the clock and scan networks may drive more than 32 loads
after placement, counted through buffers and inverters. The RTL replicates
the selects and steps that reach every lane, and ``flow/replicate.py`` copies
the remaining high-fanout registers from the globally placed database,
between global placement and scan stitching, so that the chains take in the
copies.

Every flop that reaches more than 28 leaf loads is copied. The script
removes its buffer and inverter tree, splits the loads into groups of at
most 28 by repeated median cuts on the wider side of their bounding box,
keeps the group nearest the flop on the flop itself, and gives every other
group a copy (``NAME_copyN``) with the same data, clock and scan enable.
Loads of the inverted polarity are driven through one new inverter for each
flop. A copy adds a load to the register upstream, so the script repeats
until no flop is over the limit. Synchronizer stages are never copied. The
margin of four loads leaves room for the buffers of electrical repair.

12.1 Grouping and position
--------------------------

The setting ``replicate_mode`` in the placement section of
``flow/settings.tcl`` chooses how the groups are formed and where each copy
is placed. The modes are listed below.

========  ==========================================  ==========================================
Mode      Groups                                      Copy position
========  ==========================================  ==========================================
position  median cuts                                 centre of the group
timing    median cuts, each group halved again while  on the line from the data source to the
          a load that can meet its required time      group centre, as near the centre as keeps
          next to its driver misses it from the       both estimated slacks at or above
          group centre, down to 7 loads               ``replicate_slack_target`` (25 ps), else
                                                      at the best of the 21 points tried
========  ==========================================  ==========================================

The data source is the driver of the original flop's data input. In both
modes the script times the database at SS in its own session before the
first edit of each pass, with the placement Liberty views,
``constraints/func.sdc``, the platform's wire RC and placement parasitics.
It reads the setup required time at every load and at the flop's data pin,
and the arrival at the data source, through OpenROAD's Python timing API.
The estimated slacks of a copy at point P are given below, with d the
Manhattan distance.

=================  ==============================================================
Slack              Estimate
=================  ==============================================================
data input         required at D - arrival at the source - 1.2 ps/um x d(source, P)
worst load         min over loads of (required at the load - 145 ps - 1.2 ps/um x d(P, load))
=================  ==============================================================

The wire delay and the 145 ps of clock to output and local load were fitted
on the copies of a placed database in position mode (runs/20). A timing
setup that fails (constraints that cannot be read, no clock, no timed path)
ends the step with an error. The step prints the worst fanout and the setup
slack at SS before and after the copies into the global placement log.

12.2 Exception for the rtl check
--------------------------------

One exception keeps the netlist comparable with the RTL. A register whose
copy would feed the data logic of other copied flops pairs with no RTL
register in the rtl check of sign-off, and every flop behind it is then
reported different (1,179 registers in run 16). Such loads stay on the
original wherever they fit in 28. A register with more of them is left
uncopied if its whole load count is within 32. In the placed database of
``481b954`` this left one register, ``u_decide.s1_tag[8]_reg``, at 30 loads,
and the rtl check then found no register different. The exception applies
in both modes.

12.3 Results
------------

On the frozen RTL both modes copy 417 registers into 1,203 copies with
1,110 inverters, and ``scripts/check_fanout.py`` finds a worst of 30 loads
(``u_decide.s1_tag[8]_reg``) and no flop over 32 on the placed database. The
timing mode formed no group smaller than the median cuts did. Setup at SS
from the same floorplan is compared below (runs/20, ideal clocks at the
place stage).

==========================  ==============  ==============  ==============
Figure                      position        timing,         timing,
                                            target 25 ps    balanced
==========================  ==============  ==============  ==============
place: WNS / TNS            -120.0 /        -62.7 /         -31.8 /
                            -6,727.1 ps     -2,889.8 ps     -346.3 ps
tree: WNS before repair     -159.5 ps       -98.8 ps        -81.7 ps
cts: WNS / TNS              +4.2 / 0 ps     +9.1 / 0 ps     +4.4 / 0 ps
cts: instances              150,446         150,282         151,210
==========================  ==============  ==============  ==============

Timing mode with a slack target of 25 ps is the default. Balancing the two
slacks fully (a target of 1e9) moved 1,011 copies 46 um on average, which
gained most at the place stage but lengthened the copies' output nets, and
the tree stage then ended no better than position mode with 764 more
instances.

13. Releases
============

The releases of the block are listed below. Software tells them apart by the
ID register of the interface specification.

=======  ===========  ==========================================================
Release  ID           Change
=======  ===========  ==========================================================
1.0      0x7458_0001  first release, commit ``b86dda3``
1.1      0x7458_0002  SPLITS register at offset 0x024, as a functional ECO on
                      the database of release 1.0
=======  ===========  ==========================================================

SPLITS counts the blocks split into four 4x4 leaves (``cost4 < cost8``,
section 2.6) since core reset, so that rate control can tune lambda for each
segment. The count is kept in ``txs_seq`` beside the block count and built
like it, in two 16-bit halves under ``reset_seq_count``. It steps in the same
cycle as the block count when the block is split, and ``txs_apb`` returns it
like BLOCKS, through the request and acknowledge handshake. In release 1.0
offset 0x024 is unmapped. Apart from SPLITS and ID, nothing changes between
the releases. The figures of sections 7 to 12 were measured before release
1.1 and do not include the ECO.
