.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

############################
sighet-txs design review
############################

1. Scope
========

The plan was reviewed against the requirements by reviewers who had no part
in it, working concrete cases through it. A second review worked further
cases after the specification was written. The departures from the plan made
during implementation (R12 to R15) were reviewed in the same way. Each
finding below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``) as
listed in the verification plan.

2. Findings
===========

The findings of both reviews are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two inverse leaf banks, candidate 6's rows overwrite candidate
       4's bank while its columns are still read; the leaf turnaround had
       been summed from stage counts instead of scheduled
     - high
     - fixed block schedule with a collision proof; three inverse leaf
       banks; turnaround read off the schedule
     - ``model/schedule.py`` proof; every bench run checks all seven
       candidates of every leaf against the model
   * - R2
     - An 8x8 row issued two cycles before a leaf column pass leaves the
       shared engine in the same cycle, because the 8-point ADST is deeper
     - high
     - per-kernel depths; engine output slots reserved in the schedule
     - ``model/schedule.py`` proof; ``test=workload`` mixes 8x8 and leaf
       work in every leaf
   * - R3
     - Commit written with block-in idle, then the next configuration write
       stalls until a block start that never comes
     - high
     - the core captures a pending copy and acknowledges at once; applied at
       the next block start
     - ``test=apb``
   * - R4
     - An idle unit's clock gate is closed during reset, so its valid bits
       keep their power-up value
     - high
     - every clock-gated register group holds data only; valid and control
       bits, which take the reset, run on the free clock
     - gate-level simulation from random starts and all ones; four-state
       reset simulation
   * - R5
     - A core reset of minimum length clears the pass-through valids and
       drops every beat offered meanwhile
     - high
     - pass-through registers carry no reset
     - ``test=core_reset`` checks every pass-through beat at two cycles
   * - R6
     - ``ro_ready`` held low from block N's first beat; block N+1 overwrites
       the reconstruction and decision not yet sent
     - medium
     - reconstruction and decision are written into the block's store after
       its levels, so the store stall covers the whole result
     - ``test=stalls``
   * - R7
     - A core reset after beat 5 of a packet; the next packet's beats join
       the old ones
     - medium
     - ``ro_first`` on every packet's first beat; a cut packet is not resumed
     - ``test=core_reset``
   * - R8
     - Leaf 2 takes its top row from leaf 0 and leaf 3 its top-left from
       leaf 0, under V and Paeth
     - medium
     - neighbours read from a block reconstruction buffer; the specification
       tabulates each leaf's sources
     - ``model/test_model.py``; ``test=frame_edges``
   * - R9
     - The cost table has no write mask; 35 costs a block put two blocks'
       costs in one word
     - medium
     - costs paired in registers per stream; 18 words a block from a word
       boundary
     - ``test=apb`` reads the cost table across block boundaries
   * - R10
     - One engine depth for 4- and 8-point passes gives a leaf turnaround of
       107 cycles at depth 8
     - high
     - each kernel size has its own depth; output slots reserved
     - ``model/schedule.py`` prints the turnaround for the RTL's depths
   * - R11
     - The outline was sized before the scan swap, so utilization starts at
       about 56% instead of 53%
     - medium
     - the core is sized with every flop counted at the scan flop's area
     - ``scripts/check_floorplan.py`` in CI
   * - S1
     - After a core reset in mid-row, later blocks are predicted from stale
       left, top and top-left samples and leave as good results
     - high
     - after a core reset or a discarded block, blocks are dropped and
       counted until a header marks top and left unavailable (a tile's first
       block)
     - ``test=protocol``; ``test=core_reset``
   * - S2
     - A commit written while the core is in reset completes without error
       and is lost
     - high
     - the commit write completes only on the core's acknowledge, with
       ``apb_pslverr`` if a core reset comes first; software commits again
       after every core reset
     - ``test=core_reset``
   * - S3
     - A sideband change while ``pt_in_valid`` is low never reaches the east
       edge, because the sideband registers are gated by valid
     - medium
     - valid and sideband registers run on the free clock; only the data
       registers are gated
     - ``test=pass_through`` compares the sideband in every cycle
   * - R12
     - With one 8x8 bank in each transpose, 8x8 candidates follow one another
       every 41 cycles and the block takes 592 cycles against 576
     - high
     - a second 8x8 bank in each transpose (about 1,860 flops); the schedule
       gives 560 slots and a leaf turnaround of 89 cycles
     - ``model/schedule.py`` proof and figures; ``test=workload`` prints
       ``FIGURE block_cycles 561``
   * - R13
     - After a reset, a header with top and left set, three rows, then a
       restart block: RESYNC_DROPS read 1 where the specification counts 0,
       because the RTL counted at the dropped header instead of its eighth
       row
     - medium
     - the count moved to the eighth row of a dropped block
     - ``tests/unit/interfaces`` block-in bench; ``test=protocol``
   * - R14
     - ``pt_out_data`` stays unknown after power-up until the first valid
       beat has passed, while the interface text said both stages are known
       two cycles after ``pt_in_valid``
     - low
     - the interface text states it; no reset is added, because the bus
       belongs to the motion-search unit
     - ``test=pass_through`` checks data only after a valid beat
   * - R15
     - An APB reset during an open commit, and a core reset one or two core
       cycles after the acknowledge, had no stated outcome
     - low
     - both outcomes stated in the interface specification, section 7
     - ``tests/unit/interfaces`` APB bench sweeps each reset over every
       handshake phase
   * - R16
     - Placed with ideal clocks, the decision unit's compare and select, the
       inverse engine's kernel select, the quantizer's stage 3 and the forward
       engine's rotations missed the 841.7 ps clock by 83 to 223 ps (runs/09)
     - high
     - stages split in all four units; the depths became ``FWD_DEPTH4`` 5,
       ``FWD_DEPTH8`` 11, ``QUANT_DEPTH`` 4, ``INV_DEPTH4`` 6,
       ``INV_DEPTH8`` 9, ``COST_DEPTH`` 12 and ``DECIDE_DEPTH`` 3, and the
       8-point inverse path skips the 4-point stages; leaf turnaround 102 of
       104 cycles and block 573 slots of 576, with 2 and 3 cycles of margin
     - ``model/schedule.py`` proof and figures; ``test=workload`` prints
       ``FIGURE block_cycles 574``; runs/11
