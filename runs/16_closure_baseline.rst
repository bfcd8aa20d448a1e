.. ===========================================================================
.. 16_closure_baseline.rst : clean rebuild of main as the closure baseline
.. ===========================================================================

##################################################################
Run 16: clean rebuild of main, the closure baseline
##################################################################

1. Purpose
==========

Main carried a synthesis without opt_mem and memory_dff (``9fb2c1d``) and
the ECO margins in ps (``0497f36``) that no full rebuild had yet been
through. Run 16 rebuilt every stage from a clean checkout of main, in both
modes at every corner, to record the failing items by class before any
closure fix.

2. Rebuild
==========

The clone started empty at ``aa35a8b``. ``make global_route`` stopped by
hand at the global route after the tree stage ended at -128.5 ps on a
single endpoint, ``u_inv_txfm.stage_kind[3][8]_reg/SI``. The report showed
33 HB1xp67 cells named ``rebuffer17506`` to ``rebuffer17538`` in a row on
that scan input, left by the tree stage's setup repair:

.. code-block:: text

      1  0.9  16.6  25.8 1336.4 v rebuffer17506/Y (HB1xp67_ASAP7_75t_L)
                    16.6  0.1 1336.5 v u_inv_txfm.stage_kind[3][8]_reg/SI
                          -128.5   slack (VIOLATED)
   (min, FF)               398.9   slack (MET)

The launch and capture flops share one leaf buffer, so the chain served no
hold need. ``b51e192`` takes chains of four or more rebuffer cells out at
the start of the global-route stage. On the tree stage's database the scan
input then read +705.1 ps of setup and +24.1 ps of hold. The rebuild went
on from the global route at ``b51e192`` with the earlier stamps matched, then
``make signoff SIGNOFF_FLAGS=--record``.

The table gives each stage's own report (setup and TNS at SS, hold at FF;
before the detailed route, hold includes the repair's extra uncertainty on
SRAM and first-scan clock pins).

======================  ===========  =============  ===========  ==========
Stage                   setup (ps)   TNS (ps)       hold (ps)    instances
======================  ===========  =============  ===========  ==========
place (ideal clocks)    -108.8       -7,717.1       +12.3        136,419
tree                    -128.5       -128.5         +9.2         150,128
global route, before    +10.7                       -12.5        150,095
global route, after     +9.0         0.0            +9.7
ECO, before swaps       +22.3                       +0.8
ECO, after swaps        +22.3                       +2.2
final (extracted)       +22.3        0.0            +2.5
======================  ===========  =============  ===========  ==========

- Synthesis: 22,670 flops, 22,021.5 um2 of cells. The floorplan computed
  a core of 231.984 x 194.400 um (52.72%) from this synthesis, not the
  frozen 232.416 um. ``ec33ae0`` now uses the frozen core and only reports
  the size at 53%.
- Placement: 418 registers copied (1,201 copies, 1,115 inverters), 416
  flops over 28 loads before and none after.
- Global route: 2 min 36 s and ten extra iterations, against 23 min and
  100 in run 15. M7 carried 0.32%, M2 to M4 44 to 57%. Repair: 104 slew
  buffers, 263 setup buffers, 272 resizes, 7 clones, 361 hold buffers; no
  rebuffer chain of four or more was left after it.
- Detailed route: 0 violations after 8 passes (27 and 2 markers in run 15),
  2 h 0 min at 12 threads, 47.2 GB peak with up to 15.7 GB swapped while
  other jobs ran, 895,559 um and 1,449,875 vias.
- ECO: 9 hold swaps, 0 for setup; FF hold +0.8 to +2.2 ps. 813 of 150,824
  cells SLVT (0.5%).

3. Sign-off
===========

The whole run, both modes at every corner, with ``--record``, ended
``SIGNOFF FAIL sighet_txs (not signed off): 26 passed; failed: routing,
clocks; open: rtl``. Routing and clocks failed only on their pending rows:

.. code-block:: text

   FAIL  clocks   16 of 17 items passed
         fail pending/*: nothing fails under the pending row sighet_txs:clocks: remove the row
   FAIL  routing  6 of 7 items passed
         fail pending/*: nothing fails under the pending row sighet_txs:routing: remove the row
   OPEN  rtl      5 of 6 items passed
         fail registers: 1179 of 24743 registers' next states differ from the RTL

Both rows are removed. The failing items by class are:

============  ==============================================================
Class         Run 16
============  ==============================================================
rtl           open: 1,179 registers behind 104 unpaired copies of the
              u_decide write enables, as on run 15's placed database
clocks        passes: clock slew 42.9 ps, port skew 23.1 ps (sign-off)
routing       passes: the router left no marker
slack         passes: setup +22.3 ps at SS, hold +2.2 ps at FF in both modes
electrical,   pass
drc, lvs, ir  IR 0.96% (6.7 mV), power 101.4 mW at TT
others        lock, design, bench, coverage, mutants, gatesim, size, equiv,
              structure, crossings, placement, macros, grid, parasitics,
              corners, constrained, sdc, exceptions, goals pass
============  ==============================================================

The project's own checks then ran: fanout (worst 28), SLVT share 0.56%,
the clock report, four-state, scan flush (16 chains, 23,871 flops) and
latency. The clock report put every port register within 30 ps of the
mean at SS and FF (pt_* from -19.1 to +19.0 ps at SS, -15.9 to +10.6 ps at
FF), so the port_skew row is removed too.

4. Memory of the detailed route
===============================

The router's resident memory grows with the area that its first pass has
routed and then stays, whatever the thread count or allocator. It was read
on run 15's global-route database, stopping each trial early:

=======================  =====================  =====================
Trial                    at 10% of pass 0       at 20% of pass 0
=======================  =====================  =====================
12 threads               15.1 GB                27.9 GB
8 threads                14.4 GB                26.8 GB
12 threads, jemalloc     14.5 GB                not reached
=======================  =====================  =====================

A trial with ``MALLOC_ARENA_MAX=2`` grew at the same rate for the routing
done but ran several times slower. The peak therefore does not follow from
threads or heap fragmentation, and the 40 GB goal stays open. What the
router keeps per routed region was not found.

5. Not run or open
==================

- rtl: the cause was found and fixed after this run (``481b954``, rtl
  alone passes on a placed database built with it). No final netlist with
  the fix has been built.
- The outline of this run is 231.984 um wide, not the frozen 232.416 um
  (die 46,958.3 um2, within the goal of 47,045). ``ec33ae0`` restores the
  frozen outline for the next rebuild.
- The routing markers of runs 14 and 15 did not recur here, with a new
  placement. Their cause at the rail via stacks is addressed separately.
- The detailed route's memory peak (47.2 GB) is above the 40 GB goal.
