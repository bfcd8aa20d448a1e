.. ===========================================================================
.. 15_route_repair_vt_eco.rst : repair at global route, an ECO of threshold
..                              swaps, and the first whole rebuild by make
.. ===========================================================================

##################################################################
Run 15: repair at global route and an ECO of threshold swaps
##################################################################

1. Cause
========

Run 14 stopped in the ECO stage (runs/14_clean_rebuild.rst). Its reports
gave these causes:

- Its global-route database read -103.7 ps of setup and 900 ps of slew on
  one register input, behind detours that the global router took round
  congestion. No stage repaired on the global route's parasitics, so the
  routed database kept the detour (-43.9 ps extracted, six slew and one
  capacitance violation).
- The ECO stage could mend these only with new cells, whose route took
  25 to 30 min a pass over the whole block and stopped with DRT-1231 on
  untouched SE pins in both attempts.

2. Changes
==========

=====================================  ==========================================
Change                                 Commit
=====================================  ==========================================
slew, setup and hold repair on the     ``48b5126``
global route's parasitics, with the
tree stage's margins, then
legalisation inside an incremental
global route
ECO by threshold swaps alone: faster   ``273978a``
flavours for setup, slower for hold
(the launching scan flop included),
kept only where the endpoint gains;
no ECO route
fill in every flavour the database     ``c766857``
holds (RVT after the hold swaps)
=====================================  ==========================================

3. Rebuild
==========

``make detail_route``, then ``make signoff SIGNOFF_FLAGS=--record``, in the
clone of run 14 (commit ``5bb49e4`` at the end). The stamps of synthesis,
floorplan, placement and the tree stage matched, so those databases are run
14's from its clean checkout of ``44685b3``; every stage from the global
route on ran again. The finish stage first stopped with DPL-0050 (no RVT
fill for the two cells that the hold swaps made RVT) and ran again after
``c766857``; the ECO stage's inputs were unchanged, so it did not.

======================  ============  ============  ===========  ==========
Stage                   setup (ps)    TNS (ps)      hold (ps)    instances
======================  ============  ============  ===========  ==========
global route, before    -64.3                       -44.6 (1)    151,337
repair
global route, after     +2.2          0.0           +9.7 (1)
repair
extracted routed, SS    +22.5                       +13.5
extracted routed, TT    +130.2                      +11.2
extracted routed, FF    +174.0                      -2.1
======================  ============  ============  ===========  ==========

(1) with the repair's extra hold uncertainty on the SRAM and first scan flop
clock pins (25 and 15 ps).

The global route took 23 min with all 100 extra iterations again, and its
final report showed 0 overflow. The repair inserted 131 buffers for 66 slew
and one capacitance violation, 176 buffers, 223 resizes (184 of them
threshold swaps) and 3 clones for 526 setup endpoints, and 212 hold
buffers for 221 endpoints. Legalisation moved cells by 11.6 um at most. The
timing report after it lists no slew, capacitance or fanout violation.

Detailed route, 12 threads: violations by pass 35,222, 4,694, 3,383, 173,
42, 25, 24, 24, 7, 4, then 2 from pass 15 to 27. It ended after 27 passes
with the same two M3 spacing markers as run 14, between VSS via stacks and
the nets ``net16985`` and ``net16534``, in 1 h 49 min at a peak of 47.7 GB.
Wire: 900,678 um, 1,458,225 vias.

4. ECO stage
============

On the extracted routed database the ECO made no setup swap and two hold
swaps, ``u_inv_transpose.g_block[1].g_row8[2].g_part8[0].stored[40]_reg``
(SDFHx1) and the hold buffer ``hold22142`` (HB3xp67), both LVT to RVT. It
found no slew or capacitance violation. Its log prints worst setup slacks of
-542.1, -394.6 and -314.7 ps after the swaps; these came from
``sta::worst_slack`` in the session that made the swaps. Its own timing
report of the same session, and a fresh session on the written database,
read +22.5 ps at SS, so the figure is wrong, not the database
(``0497f36`` takes the figures from the timer's paths instead).

The margin of 2 ps was scaled by 1e-12 in this run's ``flow/vt_swap.tcl``,
so each check was repaired to 0 ps, and FF hold came out at +0.5 ps
(``0497f36`` corrects it; on run 14's routed database the corrected stage
gave +2.8 ps setup and +2.5 ps hold at FF with 9 and 9 swaps).

One corner a session on the final database and ``sighet_txs.spef``
(``openroad`` with each mode's SDC, not sign-off):

======  ======  ============  ===========
Mode    Corner  setup (ps)    hold (ps)
======  ======  ============  ===========
func    SS      +22.5         +13.5
func    FF      +171.1        +0.5
shift   SS      +6,071.6      +23.2
shift   FF      +6,491.1      +6.6
======  ======  ============  ===========

The finish stage's own report, with SS and FF in one session and the SPEF
read once, gave -1.1 ps hold.

5. Synthesis and the rtl check
==============================

The rtl check was run alone (``signoff run --only rtl``) on floorplan
databases of three syntheses, in scratch copies whose configuration named
the floorplan database as the final one. A floorplan database has the scan
flops but no placement copies.

==========================================  ==============================
Synthesis                                   rtl
==========================================  ==============================
run 14's (``memory -nomap -nowiden``)       OPEN: 2,626 of 23,309 next
                                            states differ; 47 RTL and 33
                                            netlist registers without a
                                            partner
``memory -nomap -nowiden -nordff``          OPEN: 2,594 of 23,292 differ;
                                            55 RTL and 0 netlist registers
                                            without a partner
the memory pass without ``opt_mem``, and    PASS: 2 of 69,633 points rest
no ``opt_dff`` (``9fb2c1d``)                on 20,000 random cycles
==========================================  ==============================

``opt_mem`` drops a bit lane that is constant in every word of a register
array, such as the carry LSB of a carry-save pair (the synthesis log:
"u_quant.stage2_product: removing const-0 lane 0"), and the mapped flops
above it are then numbered one lower, so that the flop named
``u_quant.stage2_product[0][k]`` holds RTL bit k+1. The registers that
differed were exactly those of the arrays with such lanes (rotation1,
rotation4 and rotation7, stage2_product, tree_rows, unit_rows_9, lane8_10,
deq1_carry). The final netlist of this run still comes from run 14's
synthesis, so rtl stays open on it. Whether the placement copies of
``flow/replicate.py`` keep rtl passing has not been run.

6. Sign-off
===========

The whole run in both modes at every corner (``make signoff
SIGNOFF_FLAGS=--record``, which renewed ``runs/signoff.csv``)::

    OPEN  rtl          4 of 6 items passed, 1763 s
    FAIL  clocks       12 of 16 items passed, 1821 s
      fail port_skew/func/SS/clk: 0.060361 ns (at most 0.042085),
        u_pass_through.pt_out_data[162]_reg/CLK at 0.307, mean 0.3673
      fail slew/func/TT: 77.194 ps (at most 60), u_pass_through.pt_out_data[162]_reg/CLK
      fail port_skew/func/TT/clk: 0.042883 ns (at most 0.042085), same register
      fail slew/shift/TT: 77.194 ps (at most 60), same register
    OPEN  routing      5 of 6 items passed, 3116 s
    SIGNOFF FAIL sighet_txs (not signed off): 26 passed; failed: clocks;
      open: rtl, routing; not applicable: frozen, antenna, rebuilt, levels, record

Slack passes in both modes at every corner (setup +22.5 ps at SS, hold
+0.5 ps at FF, +11.2 ps at TT, +13.5 ps at SS), and so does electrical.
Run 13's four open items were slack, electrical, routing and rtl. The
clocks miss is new: the register hangs with 7 others on the leaf net
``clknet_2_2_0_u_pass_through.stage2_clk``, whose BUFx12f stands 30 um away,
in the tree that run 14 built and this run kept. The check failed, and did
not stand open, because the miss was not yet in ``signoff/pending``; it is
listed there now (commit ``491304a``), but the whole run was not repeated.
The project's clock report (``make report-clock``) puts 118 of the 518
pt_* port registers more than 30 ps from the mean at SS (earliest -60.4 ps),
listed as ``port_skew``. Other figures: 147,064 placed cells, 60.0%
utilisation, 101.8 mW at TT on the workload, 1.20% worst static drop, drc
and lvs pass, 28 of 30 and 17 of 20 mutants, coverage 99.9% of lines and
branches.

The project's own checks then passed on the final database and netlist:
floorplan (outline, macros, pins, grid, 16 scan chains of 1,569 to 1,570
flops on clk and 410 on apb_pclk), fanout (worst 28), SLVT share (0.56%),
the clock report, four-state reset, the scan flush of all 23,946 flops and
the latency (102 cycles leaf turnaround, 2 cycles pass-through, on the RTL
and the netlist). ``runs/final.png`` is the final layout of this run.

7. Open
=======

- clocks and port skew: the pass-through leaves of the tree; the tree
  stage has to run again for any repair.
- routing: the same two M3 markers at VSS via stacks in runs 14 and 15.
- rtl: the next rebuild carries synthesis ``9fb2c1d``. On its placed
  database (the CI run's ``place.odb`` of commit ``8e129ec``, rtl alone)
  1,179 registers still differ, with the note that every difference comes
  through registers without a partner: the placement copies of
  ``u_decide.block_write`` and ``u_decide.leaf_write``
  (``u_decide.block_write[0][10]_reg_copy1`` and 103 more). Their original
  flops are not among the registers without a partner, and the copies of
  other registers are matched; why these are not has not been established
  (the RTL declares ``block_write[b][p]`` as 8-bit words of a
  two-dimensional array).
- The global router again needed all 100 extra iterations, with M2 to M4
  at 45 to 58% use and M7 at 0.2%; the detailed route's first passes take
  most of its 1 h 49 min.
