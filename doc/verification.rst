.. ===========================================================================
.. verification.rst : sighet-txs top-level testbench plan
.. ===========================================================================

###############################################
sighet-txs transform search: verification
###############################################

1. Testbench
============

The top-level testbench ``txs_tb`` (``tb/txs_tb.sv``) is written from the
specification and the interface specification. It instantiates
``sighet_txs`` once, as ``dut``, and sees only its ports. Every expected
result comes from the reference model through ``model/gen_cases.py``, which
writes two vector files per run into ``tests/cases``. The bench reads them
with ``$readmemh`` from the repository root and writes no file.

The bench drives and samples every interface on the falling edge of its
clock, so that no input changes near a rising edge. It contains the parts
listed below.

=====================  ========================================================
Part                   Function
=====================  ========================================================
block-in driver        beats from the vector file, random gaps, random data
                       while ``bi_valid`` is low, the block-in side of resets,
                       ``test_mode`` (``scan_en`` is tied to 0)
result-out receiver    ``ro_ready`` patterns, beat order, ``ro_first`` and
                       ``ro_last``, packet comparison, cut packets at a reset
APB master             transfers from the vector file, reads checked against
                       the model or against bounds, resets timed from the setup
                       of a transfer
pass-through checker   random valid, side and data in every cycle, outputs
                       checked in every cycle against the inputs of two cycles
                       before
reset monitor          ``bi_ready`` and ``ro_valid`` low while the core is in
                       reset
watchdog               a failure after 40,000 cycles without a transfer on any
                       interface, and after 200 APB cycles without
                       ``apb_pready``
=====================  ========================================================

A run starts with both resets held for their minimum length of 40 ns, from
the state in which the simulator starts the design. The first clock's period
comes from ``+period_ns``, ``apb_pclk`` runs at 10 ns with a random phase, and
``+seed`` sets the bench's own random choices (gaps, ready, pass-through
traffic, reset instants). The expected results do not depend on the seed.

A run passes when its last line is ``BENCH PASS``. It stops with
``BENCH FAIL`` after five errors, and every error line names the block, beat,
register or cycle concerned. Each finding of the design review that the bench
can test has a named check, printed as a ``CHECK`` line with its counts.

2. Vectors
==========

``model/gen_cases.py`` builds each run from the reference model and writes
``NAME.stim.hex`` and ``NAME.expect.hex``. Each file begins with a comment that
marks it as generated. ``python3 model/gen_cases.py`` rewrites them, and
``python3 model/gen_cases.py --check`` regenerates them in memory and fails
when a committed file differs.

The stimulus file holds two streams of 128-bit operations, one for block-in
(beats, gaps, ready patterns, core resets, ``test_mode``, named checks) and one
for APB (writes, reads with their expected data, commits, resets timed within a
transfer). The streams run side by side and wait for each other at marks. The
expectation file holds, for every block that the model processes, its result
packet of nine beats and its eighteen cost-table words.

Configuration commits and core resets are numbered as epochs. Where a block's
start can fall on either side of a commit, the generator writes its packet
for every epoch that it may see, and makes that block a restart point so that
no later block depends on its reconstruction. The bench bounds the epoch from
what it observed (the commits completed before the block's last row, the
commits begun before its first result beat, and the epoch of the block
before), and the packet must match one of the expectations in that range.

After a core reset the bench drops the expectations of the blocks in flight
and continues with the block that the generator placed after the reset, which
begins at a restart point with the reset configuration until the stream
commits again.

3. Runs
=======

The runs are given in the table below, each with the design-review case that
it covers. The pass-through checker runs in every run.

==============  ===============================  ================================================  ==================================================
Run             Plusargs                         Checks                                            Design-review case
==============  ===============================  ================================================  ==================================================
workload        ``+test=workload +seed=1``       20 blocks back to back with no stall in two rows  8x8 and leaf passes mixed in every leaf; all
                                                 of a tile, every packet, the 35 costs of a block  seven candidates of every leaf against the model
                                                 and counters during traffic; prints ``FIGURE
                                                 block_cycles`` (blocks 4 to 19) and ``FIGURE
                                                 lanes``
stalls          ``+test=stalls +seed=2``         random gaps on ``bi_valid``, random ``ro_ready``  result-out back-pressure over two blocks
                                                 low, ``ro_ready`` held low for 1,800 cycles
                                                 while blocks keep coming, then released
protocol        ``+test=protocol +seed=3``       orphan rows, a block before a restart point,
                                                 headers inside a block, two headers in a row,
                                                 the restart rule after a discarded block,
                                                 counters at quiet points
apb             ``+test=apb +seed=4``            ID, STATUS, unmapped and read-only accesses,      commit with block-in idle, then configuration
                                                 reserved bits, ignored address bits, all four     writes; two commits within one block; cost
                                                 segments, commit while blocks stream, two         table read across block boundaries and the
                                                 commits before one block start, status and cost   slot wrap
                                                 reads during traffic, both halves of all 18
                                                 cost-table words of five consecutive blocks in
                                                 slots 11, 12, 13, 0 and 1
core_reset      ``+test=core_reset +seed=5``     core reset inside a block and inside a packet,    core reset alone with pass-through traffic, every
                                                 commit and core-side reads during reset, access   beat at two cycles; core reset in mid-packet
                                                 in the first cycle after it, restart rule, a
                                                 minimum-length reset, core reset in every core
                                                 cycle of a core-side read and of a commit; a
                                                 core reset with no traffic and a header waiting
                                                 through it, then four blocks without gaps, all
                                                 cost words of three of them and the counters;
                                                 blocks, cost and counter reads and a core reset
                                                 with ``test_mode`` = 1 and ``scan_en`` = 0
apb_reset       ``+test=apb_reset +seed=6``      APB reset alone in mid-traffic and with a commit
                                                 pending, transfers presented during the reset,
                                                 APB reset in every core cycle of a core-side
                                                 read and every 1.25 ns of a commit, each
                                                 followed by an access in the first cycle after
                                                 it
both_resets     ``+test=both_resets +seed=7      both resets at minimum length from a random       clock-gated flops reach their reset (the first
                +verilator+rand+reset+2``        start, in mid-packet with APB reads running, and  block after a reset from a random start)
                                                 in every phase of a commit and of a core-side
                                                 read
frame           ``+test=frame +seed=8``          block columns 0 to 4, 255 to 258 and 508 to 511,  leaf neighbours from the leaves before, each mode
                                                 every top and left combination with every intra   in each leaf
                                                 mode, split blocks in every mode, all costs of
                                                 four blocks
extremes        ``+test=extremes +seed=9``       flat 0 and 255 sources, checkerboards against
                                                 flat predictions (residual 255), qmul 0, 1 and
                                                 65535, dq 1 and 65535, round 0 and 255, lambda
                                                 65535 (level clamp, dequantizer clip, rate and
                                                 cost saturation)
pass_through    ``+test=pass_through +seed=10``  pass-through with valid always high, always low,
                                                 toggling and at several densities
==============  ===============================  ================================================  ==================================================

The generator asserts what each run must contain: both depth decisions in the
workload, every mode with every neighbour pattern and a split block in every
mode in the frame run, and a residual of 255, the level clamp, the
dequantizer clip, a rate of 65535 and a saturated cost in the extremes run.

The remaining design-review cases are covered elsewhere: the schedule
collision proof and the printed turnaround by ``model/schedule.py``, the gate
simulation from random starts and the four-state reset simulation by the
sign-off and its own scripts, and the starting utilization by the floorplan
check.

4. Named checks
===============

The named checks are given in the table below. Each passes only if the run
has no error so far and the counts shown hold.

=============================================================  ====================================================
Check                                                          Condition besides no error
=============================================================  ====================================================
every packet of a sustained workload                           packets of both depth decisions seen
all 35 candidate costs of a block in the cost table            at least 36 cost-table halves read
result-out back-pressure over two blocks                       ``ro_ready`` low for two block periods while
                                                               block-in stalled
commit with block-in idle, then configuration writes           no APB transfer longer than 20 cycles
two commits before one block starts, the later set applies     blocks near the commits checked (the block after
                                                               them is bound to the later set)
commit while blocks stream                                     blocks near the commit were checked
core reset in mid-packet, the cut packet is dropped            a packet was cut and the next began with
                                                               ``ro_first``
pass-through beats at two cycles across a core reset           more than 20 beats checked during core resets
commit during a core reset completes with pslverr              a commit was refused
every intra mode in every leaf, with every neighbour pattern   none
cost table across block boundaries and the slot wrap           none
header mid-block, orphan rows and the restart rule             none
both resets at minimum length from a random start              none
APB reset alone in mid-traffic, pending copy kept              none
core reset in every phase of a core-side read and a commit     transfers both completed and refused
sample, quantizer and cost extremes                            none
pass-through at exactly two cycles                             beats, side changes and data changes while valid
                                                               is low all seen
unmapped and read-only APB accesses                            none
APB reset in every phase of a core-side read and a commit      transfers both cut and completed
test mode with scan_en low, blocks and a core reset            at least three packets checked and one core reset
                                                               with ``test_mode`` high, and ``test_mode`` low again
blocks after a core reset with no traffic                      a header presented during a reset that began with
                                                               no packet outstanding was taken in the first cycle
                                                               of ``bi_ready``
=============================================================  ====================================================

5. Readings of the specification
================================

Where the specification leaves a choice, the bench tests the reading given
below.

=============================================  ==============================================================
Case                                           Reading tested
=============================================  ==============================================================
``bi_ready`` and ``ro_valid`` during a core    low at the third and later rising edges after ``rst_n`` falls,
reset                                          until one edge after ``rst_n`` rises. Section 6 of the
                                               interface specification fixes the second edge, which the reset
                                               monitor leaves unchecked
header inside a block, then a header that is   the new block is dropped and counted in RESYNC_DROPS, because
no restart point                               the input waits for a restart point after a discarded block
header directly after a header                 counted in HDR_ABORTS
core-side read when the core enters reset      completes with the value before the reset or 0, or with
                                               ``apb_pslverr`` and data 0
core-side read in the first cycle after a      may complete with ``apb_pslverr``; after STATUS bit 0 reads 0
core reset                                     it must not
commit cut by an APB reset                     the core ends with the set before the commit or the committed
                                               set, never the reset values or a mix
APB master during an APB reset                 drops ``apb_psel`` when the reset is asserted
BLOCKS and LAST_SLOT during traffic            between one less than the packets begun before the read and
                                               two more than those begun after it (two stores)
``test_mode`` = 1 with ``scan_en`` = 0         the block works as in functional mode, because ``test_mode``
                                               only bypasses the reset synchronizers and ``scan_en`` alone
                                               opens the clock gates for scan shift
``bi_ready`` and ``ro_valid`` during a core    low from the same edge as in functional mode until ``rst_n``
reset in test mode                             rises, because the port is then the synchronized reset and
                                               the unit reset registers follow it at the next edge
=============================================  ==============================================================

6. Not covered
==============

The bench never raises ``scan_en``, so scan shift is left to the scan shift
simulation. The bench does not read the write-only COMMIT register, so the
outcome of such a read (interface specification, section 5) is not tested. It
does not check that ``ro_valid``, ``ro_data``, ``ro_first`` and ``ro_last``
hold while ``ro_ready`` is low (interface specification, section 3). It reads
no cost-table slot while a block rewrites it (the order is free there) and no
slot that no block has written since the last core reset. The counters do not
wrap in any run.

7. Mutation check
=================

The mutation check of the sign-off (``signoff run signoff/sighet_txs.toml
--only design,bench,mutants -j 4``) uses the runs of section 3 and the
counter bench of section 7.1. Together they catch 28 of 30 mutants drawn over
all modules and 17 of 20 drawn in control logic, against bars of 26 and 14.
The runs of section 3 alone catch 28 and 16, and only they count at a
release, where the sign-off leaves an extra bench out. The survivors and
their status are given in the table below.

======  ====================================  ======================================  =============================================
Mutant  Place                                 Change                                  Status
======  ====================================  ======================================  =============================================
6       ``txs_decide.sv:1169``,               the pair register of a cost-table       not observable: the word of an odd cost takes
        ``pair_low``                          stream is loaded at every verdict, not  the register before that cycle, and the next
                                              only at even cost indices               even verdict reloads it, because each stream's
                                                                                      verdicts come in index order
14      ``txs_sram_256x128.sv:27``,           ``u_cs1`` reloads ``rdata`` in every    not observable: ``txs_result_out`` takes each
        ``read_issued``                       cycle instead of holding it             read word only in cycle t + 2, when both
                                                                                      versions hold the same word
91      ``txs_decide.sv:1081``,               the leaf stream counts as done from     not observable: the decision also waits for
        ``leaves_done``                       the cycle after block start             the last 8x8 verdict, which the schedule puts
                                                                                      in slot 570, after the last leaf (ready in
                                                                                      slot 430)
92      ``txs_inv_txfm.sv:172``,              ``deq1_valid`` leaves reset high, so    not observable: after traffic the quantizer's
        ``deq1_valid``                        one stray dequantized row can be        last tag is a row pass, whose group the next
                                              issued after each reset                 candidate on that bank writes again before its
                                                                                      column pass; from power-up a stray beat only
                                                                                      reaches registers that the next block start
                                                                                      clears and a cost-table slot not yet written
102     ``txs_decide.sv:403``,                the write enable of one row part of     not observable: it can write only in the first
        ``block_write``                       8x8 reconstruction buffer 1 also acts   reset cycle, while ``s1_valid`` is still high,
                                              during reset                            into a buffer that every 8x8 candidate writes
                                                                                      whole before its verdict
======  ====================================  ======================================  =============================================

7.1 Counter bench
-----------------

Mutant 101 (``txs_block_in.sv:164``, ``count_full``) loads the carry flag of
RESYNC_DROPS between drops instead of at each drop, so bits 31:16 step one
drop early and RESYNC_DROPS reads 0x0001_FFFF instead of 0x0000_FFFF after
65,535 drops. A dropped block is nine beats and the port takes one beat a
cycle, so no input shows the mutant in fewer than 589,815 cycles. A run of
the main bench with 65,536 dropped blocks caught it but took 28.6 s, more
than half of the 45 s of all runs then, and was removed.

The counter bench ``txs_counters_tb`` (``tb/txs_counters_tb.sv``) catches it
outside the runs of section 3. It sends 65,536 dropped blocks back to back,
then 65,536 orphan rows and 65,537 headers in a row, and reads BLOCKS and the
three protocol counters over APB after 65,535 and after 65,536 events of each
kind, so that each counter crosses the carry into bits 31:16. A block at a
restart point then ends the run, and the fields of its decision word are
checked against its header. The mutant fails the first read
(``RESYNC_DROPS read 0001ffff (pslverr 0), expected 0000ffff``).

The bench is listed under ``[[extra_bench]]`` in the sign-off configuration.
Its run takes 724,000 cycles, and the gate simulations repeat every run of
section 3 on both netlists from four starts, so it is not among them. It
drives the port from one clocked process and uses constant delays only,
which makes a cycle about a quarter cheaper in Verilator than in the main
bench. The processor times of both benches are given in the table below. They
were measured on a shared machine, whose load moves them by up to half.

==============================  ==============================  ==============================
Measurement                     Runs of section 3               Counter bench
==============================  ==============================  ==============================
RTL                             16.2 s for all ten runs, in     19.1 to 31.8 s, run alone
                                the bench check
mutants check, Yosys netlist    12.7 s for all ten runs         8.2 to 9.5 s
coverage check                  30.3 s for all ten runs         46.7 s
==============================  ==============================  ==============================

With the counter bench, the whole mutants check took 647 s against 591 s
without it, and the coverage check 154 s against 90 s. The coverage rises
from 99.8% to 99.9% of lines and from 99.7% to 99.9% of branches.

8. Netlist simulations
======================

Three simulations of the project cover what the sign-off command does not
simulate. Each reads the netlist that it is given, with cell models that
``tests/cell_models.tcl`` writes from the kit's Liberty at run time, and each
was seen to fail on the planted fault named below, which the sign-off
configuration also lists.

==================  ====================================================  ==========================================
Script              Check                                                 Planted fault
==================  ====================================================  ==========================================
tests/fourstate     Icarus, from all-X: both resets held for 40 ns, then  the D pin of ``u_result_out.head_valid_reg``
                    400 ``clk`` and 100 ``apb_pclk`` cycles in which no   left open: ``ro_valid unknown``
                    control output is X or Z; ``pt_out_valid`` counts
                    from two cycles after a known ``pt_in_valid``
tests/scan          Verilator, shift mode: a pattern flushed through      scan enable of one flop of chain 7 tied
                    each of the 16 chains, length and inversion against   low: ``chain 7 on clk: no output follows
                    the chain traced from the netlist                     the input``
tests/latency       Verilator, three workload blocks: leaf turnaround     stage 2 of the pass-through one cycle
                    from ``u_seq.slot_pred_start`` to                     late: ``pass_through_latency 3 cycles``
                    ``u_decide.leaf_total_valid`` (bound 104) and
                    pass-through latency at the ports (exactly 2), on
                    the RTL and on the netlist
==================  ====================================================  ==========================================

Icarus does not read the RTL (unpacked array parameters in two units), so
the four-state simulation runs on a netlist. ``apb_pslverr`` follows
``apb_paddr`` while the slave is idle, so that simulation drives the
address known while ``apb_psel`` is low, as an APB master does.
