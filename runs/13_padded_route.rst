.. ===========================================================================
.. 13_padded_route.rst : padded placement, detailed route and first whole
..                       sign-off run of the frozen RTL
.. ===========================================================================

##################################################################
Run 13: padded placement, detailed route and whole sign-off run
##################################################################

1. Cause
========

Run 12 stopped the detailed router after three passes of about half an hour
each, with 5,868 violations left. After the tree the register arrays of the
forward and inverse transposes stood at 85-88% local density in 10 um bins
(flops 45-49% of a bin, clock buffers and clock loads 10-12%, hold buffers
about 9%), against a placement target of 0.62, and most violations were M2
end-of-line keep-outs at cell pins. The rst_n bound had been mended in the
SDC (``b9c47ef``) but not run through the tree.

2. Placement trials
===================

Two placements were run from the same floorplan to global route, each on
8 threads, and judged on the density after the tree and on global routing:

=====================================  ===========  ===========  ===========
Figure                                 run 11       trial A      trial B
=====================================  ===========  ===========  ===========
global placement padding (sites)       0            1 each side  0
legalisation padding (sites)           0            1, all cells 1, registers
target density                         0.62         0.70 padded  0.56
setup, placed, ideal clocks            -84.4 ps     -127.1 ps    -140.7 ps
setup after the tree and repair        -22.6 ps     +7.8 ps      +8.5 ps
hold after the tree and repair         +9.6 ps      +0.9 ps      +8.3 ps
hold buffers                           7,788        7,910        8,451
peak 10 um bin after the tree          0.88         0.82         0.82
bins over 70% / over 80%               50 / 20      36 / 9       24 / 3
global route                           0 overflow   0 overflow   overflow left after
                                                                 27 extra iterations
                                                                 (stopped)
=====================================  ===========  ===========  ===========

Trial A is now the flow's setting (commit ``62086e6``): one site of padding
on each side in global placement and in every legalisation, with a padded
target density of 0.70. Its global route: 0 overflow, -26.1 ps setup
(``u_predict.pred8[335]_reg``), -6.0 ps hold (SRAM data inputs of
``u_lb1``), 1,169,250 um of wire.

The setup gain after the tree comes mainly from the rst_n bound; the worst
placed paths of trials A and B are the D inputs of the placement copies
(``u_seq.table_slot[8]_reg_copy2``), which the tree's repair mends.

3. Detailed route
=================

``make detail_route`` on commit ``62086e6``, 12 threads, at most 32 passes.
The tool's lines, against run 12:

=======  ===========  ===========
Pass     run 12       run 13
=======  ===========  ===========
0        43,346       34,573
1        7,427        4,500
2        5,868        3,386
3        (stopped)    209
4                     31
5                     12
6, 7                  10
8-27                  1 (4 in pass 21)
=======  ===========  ===========

The router stopped after 28 passes with one violation, in 1 h 45 min
(passes 0 to 2 took 24, 31 and 22 min, pass 3 15 min, the rest under 5 min
each) and a peak of 47.7 GB, so it ran partly from swap on this 48 GB
machine. The violation is M3 spacing between the scan-enable net
``net16259`` and a VSS via stack at (58.93, 195.50) um, near the north edge.
Wire: 893,986 um (M2 153,733, M3 249,166, M4 238,971, M5 139,069, M6
109,830, M7 3,215), 1,440,247 vias.

Extracted at SS and FF (ECO stage, before repair): setup +4.6 ps, hold
-14.2 ps at 14 endpoints. Hold repair on the routed database is therefore
on (``a07f36c``); the same incremental route takes up the net of the
router's violation.

The first ECO run extracted the parasitics in the session that then routed
the hold buffers, and its detailed router counted 1,414,041 violations at
40% of its first pass: extraction drops the router's patches from the
database it runs on. It was stopped. Extraction now runs in a session of
its own (``flow/extract.tcl``), whose SPEF the ECO session reads, and the
ECO stage no longer extracts the database that it writes (``329caae``).

The second ECO run placed 10 hold buffers for the 14 endpoints, removed the
wire of ``net16259`` and routed again: its first pass counted 213
violations at 60%, and then stopped 24 min in with DRT-1231 on the
scan-enable pin of ``u_inv_transpose.g_block[1].g_row8[6].g_part8[1]
.stored[61]_reg``, a register that the ECO did not touch. Routing again on
the routed database is therefore off (``eco_reroute 0``), so the hold
misses and the router's last violation stay in this run. Removing the wires
of the nets whose pins lose their access points, and routing again, is the
next step.

4. Grid and stream fixes found on a trial GDS
=============================================

A trial GDS, streamed from a finished database of the global-route stage,
went through sign-off's drc and lvs (``--only``) ahead of the routed
database:

- lvs found 355,640 cells away from their places: the stream's layer
  technology named only the technology LEF, so the DEF reader could not
  size the cells. The Makefile now names every cell and macro LEF
  (``62086e6``); lvs then traced the cells, and only the opens of the
  unrouted trial were left.
- drc found M6.W.2 (M6 at most 640 nm across) at the 224 M5-M8 via stacks
  over the macros, whose ten-row arrays leave 0.756 um M6 pads.
  ``flow/grid_vias.py`` (ECO stage, ``e0aa01c``) rebuilds them with eight
  rows; the deck's M6 width rules then found none of the 224 markers on the
  whole trial GDS.

5. ECO, finish and hand-off views
=================================

``make eco`` (commit ``52917c2``, routing again off): the extracted routed
database reads +4.6 ps setup and -14.2 ps hold; no threshold swap was
needed; ``grid_vias.py`` rebuilt 448 via arrays and 224 M6 rectangles.
``make views`` then built the final database (fill and decap), GDS,
abstract LEF, netlist, SPEF, both SDCs and a Liberty view for SS, TT and FF,
each corner in a session of its own. The finish stage's extracted timing:
setup +4.6 ps, hold -15.0 ps (both corners loaded in one session; sign-off
reads -14.2 ps with one corner at a time).

6. Whole sign-off run
=====================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` on commit
``52917c2``. The first run was judged against the old pending list, whose
rows for checks that now pass count as failures ("nothing fails under the
pending row"); its verdict line::

    SIGNOFF FAIL sighet_txs (not signed off): 7 passed; failed: gatesim, equiv,
    structure, crossings, placement, macros, grid, antenna, power, ir, drc, lvs,
    corners, parasitics, clocks, sdc, constrained, exceptions, faults, record;
    open: rtl, routing, slack, electrical

Every check listed as failed there failed only on its pending row, and
those rows are removed. What is left open:

- slack: hold -14.2 ps at FF, 13 endpoints, the worst the SRAM data input
  ``u_lb1.u_macro/wd_in[17]``, -3.6 ps at SS and -0.4 ps at TT from ``scan_in[4]``; setup
  +4.6 ps at SS, +135.5 ps at TT, +184.6 ps at FF.
- electrical: 61 pins over the 0.32 ns slew limit at SS (0.3263 ns), the
  loads of the placement copy ``reset_block_in_reg_copy2``.
- routing: the router's one M3 spacing marker (``net16259`` against VSS).
- rtl: 5,760 RTL and 6,838 netlist registers without a partner, then
  10,992 next states and ``bi_ready`` reported as different; equiv and
  gatesim pass on the same netlist.

Figures of the run (report.json):

===============================  ==========================================
Figure                           Value
===============================  ==========================================
placed cells                     145,857 (utilization 59.6%)
cell area                        21,880.5 um2
wire                             893,986 um, 1,440,247 vias
power (TT, workload)             101.5 mW: clock 27.2, sequential 30.6,
                                 combinational 19.5, macros 24.2,
                                 leakage 0.84
static IR drop                   1.19% (8.3 mV) on VSS, 0.67% on VDD
drc                              0 judged markers (96 of 480 windows);
                                 71,280 in rules that stock blocks break
clock arrival, clk               355.7 ps at SS, skew 75.0 ps
port-register skew               28.8 ps worst
clock slew                       49.3 ps
===============================  ==========================================

The project's own checks (``make own-checks``, same run) all passed on the
final database and netlist: SLVT share 0.41%, four-state reset, scan flush
of 16 chains (23,961 flops), leaf turnaround 102 cycles and pass-through
latency 2 cycles on the RTL and the final netlist, port registers within
30 ps of the mean arrival at SS and FF, floorplan and fanout.

The second whole run (same command and commit, against the new pending
list, 53 min) gave the verdict of this pass, recorded in
``runs/signoff.csv``::

    SIGNOFF OPEN sighet_txs (not signed off): 25 passed; open: rtl, routing,
    slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Its figures equal the first run's.

7. Not checked
==============

``make signoff`` was run in the working checkout on the databases built
stage by stage in this run; a rebuild from a clean checkout to GDS has not
been run end to end. Hold repair and the slew and marker fixes on the
routed database wait on an ECO route that survives DRT-1231.
