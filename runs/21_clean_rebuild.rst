.. ===========================================================================
.. 21_clean_rebuild.rst : clean rebuild of main to SIGNOFF PASS
.. ===========================================================================

##################################################################
Run 21: clean rebuild of main to SIGNOFF PASS
##################################################################

1. Purpose
==========

Main differed from run 19 from global placement on: register replication
chooses where each copy stands from the placed database's timing
(runs/20), and the tree stage gives every register farther than 60 um
from its clock driver a buffer of its own (``6533120``, the fix for run
19's one clock-slew miss). Neither had been routed. Run 21 rebuilt main
from a clean clone of ``51eff3f``, with ``88110dd`` from the sign-off on
(that commit only empties signoff/pending), and ran ``make signoff
SIGNOFF_FLAGS=--record``: GDS, views, the whole sign-off in both modes at
every corner, then every project check.

The build folder started as a copy of run 19's. Its synthesis and
floorplan stamps matched the clone's inputs, so those two stages were
reused, and make rebuilt every stage from global placement on. The chain
took 3 h 17 min on this machine (13:46 to 17:03).

2. Stages
=========

The table gives each stage's own report (setup and TNS at SS, hold at FF;
before the detailed route, hold includes the repair's extra uncertainty on
SRAM and first-scan clock pins).

======================  ===========  =============  ===========  ==========
Stage                   setup (ps)   TNS (ps)       hold (ps)    instances
======================  ===========  =============  ===========  ==========
place (ideal clocks)    -62.7        -2,889.8       +12.3        136,387
tree                    +9.1         0.0            +9.7         150,254
global route, before    -12.7                       +3.0         150,254
global route, after     +8.0         0.0            +9.8
ECO, before swaps       +3.2                        +3.2
ECO, after swaps        +3.2                        +3.2
======================  ===========  =============  ===========  ==========

- Placement: 417 registers copied (1,203 copies, 1,110 inverters), 290
  loads held on originals, ``u_decide.s1_tag[8]_reg`` left uncopied at 30
  loads. In timing mode, 333 of the 1,203 copies were moved from their
  load group's centre towards the data source, 9.5 um on average and 73.5
  um at most. Worst fanout 30.
- Tree: one register lay farther than 60 um from its clock driver, the
  same copy as in run 19, and it got its own buffer:

  .. code-block:: text

     cts: u_apb.request_word\[0\]_reg_copy1 128.4 um from its driver on clknet_2_0__leaf_apb_pclk, buffer far_sink_017356
     cts: 1 registers farther than 60.0 um from their clock driver

- Global route: 3 min 27 s and 4 extra iterations (11 in run 19), 0
  overflow.
- Detailed route: 0 violations after 5 passes (7 in run 19), 1 h 30 min
  48 s at 12 threads, 47.7 GB peak with swap in use, 894,580 um and
  1,470,755 vias.
- ECO: no swap was needed. 921 of 150,694 cells SLVT.

3. Sign-off
===========

The whole run ended:

.. code-block:: text

   SIGNOFF PASS sighet_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The items that decided the clock class:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
         slew/func/TT: 47.065 ps (at most 60), u_inv_txfm.out_data[32]_reg/CLK; 0 of 23877 pins over
         port_skew/func/SS/clk: 0.024436 ns (at most 0.042085); 0 of 910 port registers over
         port_skew/func/SS/apb_pclk: 0.02822 ns (at most 0.5), u_apb.request_word[0]_reg_copy1/CLK

=====================  ======================  ======================
Figure                 Run 19                  Run 21
=====================  ======================  ======================
setup at SS            +12.4 ps                +3.2 ps
hold at FF             +2.8 ps                 +3.1 ps
hold at TT, SS         +12.6 ps, +19.5 ps      +9.7 ps, +5.1 ps
rtl                    passes                  passes
clock slew at TT       74.8 ps (one pin)       47.1 ps
port skew              26.1 ps                 28.2 ps
IR drop                1.13% (7.9 mV)          1.05% (7.4 mV), VSS
power at TT            101.2 mW                101.1 mW
placed cells           146,100                 145,904
die                    47,044.2 um2            47,044.2 um2
=====================  ======================  ======================

The far copy's buffer moved its clock pin later: at SS it is the latest
apb_pclk port register, 28.2 ps after the clock's mean. The specification
allows 30 ps, so the margin there is 1.8 ps. In run 19 the same pin was
the earliest, 26.1 ps before the mean, since it hung on the upper net.

Setup at SS closed with +3.2 ps, 9.2 ps less than in run 19. The
replication gain at placement (-120.0 to -62.7 ps) was not carried to
the routed database: after the global route's repair the two runs stood
within 1 ps of each other (+7.2 and +8.0 ps), and the detailed route took
4.8 ps more from this run than it did from run 19.

Every project check passed: floorplan, fanout (worst 30), SLVT share
0.63% (921 of 145,904 cells), four-state, scan flush (16 chains, 23,873
flops), latency (102 cycles and 2 cycles on the RTL and the final netlist)
and the views. Clock report at SS, TT and FF (``make report-clock``):

========  ======  ==========  ==========  ==========  ===========
Clock     Group   Mean SS     Early, Late at SS        Beyond 30 ps
========  ======  ==========  ======================  ===========
clk       pt_*    334.5 ps    -8.5, +8.2 ps           0
clk       bi_*    335.3 ps    -1.3, +9.4 ps           0
clk       ro_*    329.7 ps    -6.3, +3.0 ps           0
apb_pclk  apb_*   193.4 ps    -12.3, +28.2 ps         0
========  ======  ==========  ======================  ===========

Mean insertion delays: clk 331.4, 240.1 and 189.8 ps, apb_pclk 193.3,
140.4 and 111.2 ps at SS, TT and FF.

runs/signoff.csv is the record of this run. The views index says
"with local changes": that change is runs/signoff.csv itself, written by
``--record`` during the run and committed after it (``b86dda3``).

4. Detailed-route memory
========================

The peak was 47.7 GB (48.9 GB maximum resident set by ``time -v`` over
the whole chain), with about 3 GB of swap in use, above the 40 GB goal.
Run 19's three attempts stand, and no fourth was made. The goal stays
open.

5. Not run or open
==================

- The detailed route's memory peak stays above the 40 GB goal.
- The margins left are small in two places: +3.2 ps of setup at SS and
  1.8 ps under the 30 ps port-skew bound on one apb_pclk port register.
- The release run (``signoff run ... --release``) on this build is
  recorded in runs/22_release.rst.
