.. ===========================================================================
.. 19_clean_rebuild.rst : clean rebuild of main with every closure fix
.. ===========================================================================

##################################################################
Run 19: clean rebuild of main with every closure fix
##################################################################

1. Purpose
==========

Main differed from run 16 in the floorplan (frozen core, rail-stack pads),
the register copies (the rtl exception), the pass-through clock branches
and the global-route layers. None of these had been through a full
rebuild. Run 19 rebuilt every stage from a clean clone of main at
``adcea1f`` (``09a6798`` from the sign-off on, which only empties
signoff/pending) and ran ``make signoff SIGNOFF_FLAGS=--record``: GDS,
views, the whole sign-off in both modes at every corner, then every
project check. It took 3 h 32 min on this machine.

2. Stages
=========

The table gives each stage's own report (setup and TNS at SS, hold at FF;
before the detailed route, hold includes the repair's extra uncertainty on
SRAM and first-scan clock pins).

======================  ===========  =============  ===========  ==========
Stage                   setup (ps)   TNS (ps)       hold (ps)    instances
======================  ===========  =============  ===========  ==========
place (ideal clocks)    -120.0       -6,727.1       +12.3        136,355
tree                    +4.2         0.0            +9.3         150,446
global route, before    -12.9                       -1.1         150,446
global route, after     +7.2         0.0            +7.7
ECO, before swaps       +12.4                       +1.9
ECO, after swaps        +12.4                       +2.8
======================  ===========  =============  ===========  ==========

- Floorplan: core 232.416 x 194.400 um (52.62%), die 47,044.2 um2. The
  rail stacks' M3 pads were cut to 24 nm in 27,302 via arrays.
- Placement: 417 registers copied (1,203 copies, 1,110 inverters), 290
  loads held on originals, ``u_decide.s1_tag[8]_reg`` left uncopied at 30
  loads. Worst fanout 30.
- Tree: the pass-through branches were built at their gates, 256 registers
  in 16 leaves on the west side and in 37 leaves on the east side. No
  rebuffer chain was left by the tree stage's repair.
- Global route: 4 min 21 s and 11 extra iterations, against 10 in run 16.
- Detailed route: 0 violations, 1 h 32 min at 12 threads, 47.2 GB peak
  with swap in use, 893,804 um and 1,472,512 vias.
- ECO: 1 hold swap, none for setup. 840 of 150,890 cells SLVT.

3. Sign-off
===========

The whole run ended ``SIGNOFF FAIL sighet_txs (not signed off): 28
passed; failed: clocks``. Every other check passed, rtl among them:

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 74.772 ps (at most 60), u_apb.request_word[0]_reg_copy1/CLK; 1 of 23877 pins over
         fail slew/shift/TT: 74.772 ps (at most 60), u_apb.request_word[0]_reg_copy1/CLK; 1 of 23877 pins over

=====================  ======================  ======================
Figure                 Run 16                  Run 19
=====================  ======================  ======================
setup at SS            +22.3 ps                +12.4 ps
hold at FF             +2.2 ps                 +2.8 ps
hold at TT, SS         +10.5 ps, +10.1 ps      +12.6 ps, +19.5 ps
rtl                    1,179 registers differ  passes
clock slew at TT       42.9 ps                 74.8 ps (one pin)
port skew              23.1 ps                 26.1 ps
IR drop                0.96%                   1.13% (7.9 mV)
power at TT            101.4 mW                101.2 mW
die                    46,958.3 um2            47,044.2 um2
=====================  ======================  ======================

Every project check passed: floorplan, fanout (worst 30), SLVT share
0.57%, four-state, scan flush (16 chains, 23,873 flops), latency (102
cycles and 2 cycles on the RTL and the final netlist) and the views. The
clock report put every port register within 30 ps of the mean at every
corner, pt_* from -9.0 to +6.1 ps at SS against -19.1 to +19.0 ps in
run 16.

4. The clock slew miss
======================

The one pin over the limit is the clock pin of a register copy at
(181.4, 164.6) um, hung by the tree builder directly on the upper-level
net ``clknet_2_0__leaf_apb_pclk``. That net's driver and its other 12
loads, the apb_pclk leaf buffers, lie between x = 9 and 58 um, so the pin
is 128 um (Manhattan) from its driver:

.. code-block:: text

   Driver pins
    clkbuf_2_0__f_apb_pclk/Y output (BUFx12f_ASAP7_75t_L) (58, 160)
   Load pins
    clkbuf_leaf_0_apb_pclk/A input (BUFx8_ASAP7_75t_L) 0.680-0.884 (28, 157)
    ...
    u_apb.request_word[0]_reg_copy1/CLK input (SDFHx1_ASAP7_75t_L) 0.378-0.492 (181, 165)

The copy stands at its loads on the core side, far from the APB block.
A threshold swap of the driver cannot help, since the slew comes from the
wire. In a session on the routed database at TT, the pin read 72.5 ps with
the driver swapped to BUFx12f SLVT, 71.1 ps with BUFx16f and 67.8 ps with
BUFx24 SLVT.

A clock ECO stage was tried first (``d862040``, ``4281e30``): a buffer at
the register, the split net's wire removed, and an incremental route with
every other cell locked. The buffer was placed 0.1 um from its spot, but
the router stopped at 20% of its first pass, at 40.4 GB:

.. code-block:: text

   [ERROR DRT-1231] Pin u_inv_txfm.out_data\[46\]_reg_copy1/SE does not have access point

That pin was untouched, as in the ECO routes of runs 13 and 14, so the
stage was taken out (``0bce23f``). The tree stage now gives every register
farther than 60 um from its clock driver a buffer of its own beside it,
ahead of the repair session (``flow/cts.tcl``, section Far registers).
On run 19's tree, 2 sinks lay beyond 60 um (the copy at 128.4 um and the
pass-through stage-2 gate at 99.6 um, a clock gate that keeps its place),
and 9 beyond 40 um.

The tree stage was run again with it on run 19's placed database, outside
make. It buffered the one copy and no other register, and ended with the
same slack as in run 19:

.. code-block:: text

   cts: u_apb.request_word\[0\]_reg_copy1 128.4 um from its driver on clknet_2_0__leaf_apb_pclk, buffer far_sink_017327
   cts: 1 registers farther than 60.0 um from their clock driver
   cts: worst setup slack 4.2 ps, total negative slack 0.0 ps, worst hold slack 9.3 ps
   cts: 150413 instances

Its global route (``flow/global_route.tcl``, outside make) ended at
+7.1 ps of setup and +10.0 ps of hold after repair. Slews at TT on the
global route's parasitics, read the same way on both databases, are given
below. On run 19 this estimate read 73.4 ps where sign-off read 74.8 ps
on the routed database.

===============================  =============  ======================
Global route                     the copy       worst register pin
===============================  =============  ======================
run 19                           73.4 ps        73.4 ps (the copy)
run 19 with the far buffers      11.6 ps        46.8 ps (u_apb.ct_ce_reg)
===============================  =============  ======================

That database was not routed in detail, so sign-off has not read it.

5. Detailed-route memory
========================

The router's peak was again 47.2 GB, above the 40 GB goal. Two more
trials were made on run 15's global-route database, each stopped in the
first pass:

=================================  =====================  =====================
Trial                              at 10% of pass 0       at 20% of pass 0
=================================  =====================  =====================
8 threads (run 16)                 14.4 GB                26.8 GB
6 threads, no -save_guide_updates  13.9 GB                26.3 GB
=================================  =====================  =====================

The guide updates are not the cause. A heap profile (heaptrack, 4
threads, stopped 42 min in, before 10% of pass 0) then read 10.3 GB of
live heap against 11.7 GB resident, so the growth is live data and not
memory that the allocator keeps. The largest share, 4.6 GB, was the
design-rule checker's data of the router's workers, built from the pin and
fixed shapes in each worker's region:

=====================================================  ===========
Allocation site (drt::FlexGCWorker::Impl)               peak
=====================================================  ===========
initNet_pins_polygonEdges_helper_outer                  1.69 GB
initNet_pins_polygonCorners_helper                      1.59 GB
initNet_pins_polygon                                    0.97 GB
initNet_pins_maxRectangles                              0.36 GB
=====================================================  ===========

Such data staying live while more workers finish is consistent with the
growth seen at every thread count: it follows the number of workers done,
not the number running. The shapes that make each worker's checker data
large here are most likely the supply rails and their via stacks, which
every worker's region holds. Reducing them was not tried, and the 40 GB
goal stays open after three attempts (threads and allocator, guide
updates, the profile).

6. Not run or open
==================

- No rebuild with the far-register buffers has been routed or signed off.
  The clocks row stays in signoff/pending.
- The release run (``--release``) was not made, since the block is not
  signed off.
- The detailed route's memory peak stays above the 40 GB goal.
- runs/signoff.csv was renewed from a second whole sign-off run on run 19's
  unchanged build at ``09a6798``, made with ``--record`` because the first
  run's record was lost when its clone was reset.
