.. ===========================================================================
.. 11_frozen_rtl_placement.rst : frozen RTL through placement and clock tree
.. ===========================================================================

##################################################
Run 11: frozen RTL through placement and clock tree
##################################################

1. Cause
========

Run 09 placed the old RTL at -223.2 ps with ideal clocks, and the first tree
on it (run 10) left -81.5 ps after repair. The misses were RTL stages that
hold too much logic, so every datapath unit was pipelined deeper (R16 in the
review table), and high-fanout registers are now copied from placement
(``flow/replicate.py``). The unit figures below come from a synthesis of each
unit alone with the flow's script, a quick placement and electrical repair,
at SS with an ideal clock, after timing repair. They guided the changes and
are not sign-off figures.

==============  =================  =================
Unit            before (ps)        after (ps)
==============  =================  =================
txs_decide      -132.8             +48.3
txs_inv_txfm    -105.3             +0.3
txs_fwd_txfm    -71.7              +87.4
txs_predict     -22.8              +44.0
txs_quant       -11.5              +91.0
==============  =================  =================

2. Run
======

``make cts`` on commit ``687060c`` (RTL of ``926cf76``), 8 threads. The
tool's lines::

    124074 2.21E+04 cells
    Outline: core 232.416 x 194.400 um, die 236.736 x 198.720 um, utilization 52.84%
    replicate.py: 411 flops over 28 loads before, 0 after, ... 1240 copies and 1124 inverters added
    place: worst setup slack -84.4 ps, total negative slack -5166.3 ps, worst hold slack 12.2 ps (ideal clocks)
    PASS  0 flops over 32 loads, worst 28
    cts: worst setup slack -22.6 ps, total negative slack -27.0 ps, worst hold slack 9.6 ps
    cts: 150205 instances
    global_route: worst setup slack -27.5 ps, total negative slack -2782.4 ps, worst hold slack -8.7 ps

The figures before and after are given below.

================================  ============  ============
Figure                            run 09/10     run 11
================================  ============  ============
cells after synthesis             119,993       124,074
flops after synthesis             19,792        22,721
setup, placed, ideal clocks       -223.2 ps     -84.4 ps
TNS, placed                       -74,329 ps    -5,166 ps
setup after the tree and repair   -81.5 ps      -22.6 ps
hold after the tree and repair    +9.7 ps       +9.6 ps
flops over 32 loads, placed       312           0
instances after the tree          148,689       150,205
global route overflow             0             0
setup at global route             -104.6 ps     -27.5 ps
================================  ============  ============

3. Findings
===========

Sign-off's checks of the netlist were run on the placed database through a
scratch configuration whose database is ``place.odb`` (``--only``): equiv
passed 6 of 6 (with ``scan_en`` at 0, scan outputs not compared), gatesim 20
of 20, structure 7 of 7, and crossings 7 of 7 once the crossing entries took
in the placement copies (``NAME_copyN``) of the APB handshake registers. The
rtl check was stopped before it ended, to free memory for routing.

Hold repair still added 7,788 buffers. The clock pin of ``u_ct`` now hangs
on the nearest leaf but arrives at 451 ps against 385.6 ps for the mean
register, and the SRAM input paths of ``u_ct`` need hold buffers for it.
A clock buffer of its own at each macro pin is the next step; the cause of
the 65 ps has not been examined.

The worst setup path at global route is not a register path. ``rst_n`` has
the specification's 420 ps input budget, counted from the mean clock
arrival, and ``constraints/func.sdc`` bounds its path to the synchronizer by
``set_max_delay`` of one period with ``-ignore_clock_latency``. The bound
does not count that arrival, while the input delay does, so the path reads
-27.5 ps however fast its wires are. The bound must add the mean clock
arrival; the change would rebuild the tree, and it is left for the next
pass.

On the first detailed route (section 4) the first pass took 30 min at 8
threads and 42 GB, with 43,346 violations, most of them on M2 and M3. M5 to
M7 carry under 10% of the wire, so the global router's even 0.25 adjustment
leaves the lower layers too full.
