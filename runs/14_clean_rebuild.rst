.. ===========================================================================
.. 14_clean_rebuild.rst : register names, repair margins and a clean rebuild
.. ===========================================================================

##################################################################
Run 14: register names, repair margins and a rebuild from a clean checkout
##################################################################

1. Cause
========

Run 13 left four checks open: rtl, slack (hold), electrical (slew) and
routing (one marker). Its reports gave these causes:

- rtl. Every RTL register without a partner in the final netlist was a word
  of a register array (``u_inv_txfm.rounded4[1][15]`` and 5,759 more). The
  synthesis script ran ``memory -nomap``, whose ``opt_mem_widen`` step joins
  the words of an array that is written whole into one wide word, so that
  ``rounded4[1][15]`` became ``rounded4[0][32]``. The check then matched
  such flops by name to the wrong bits and reported 10,992 next states as
  different.
- hold. The SRAM data inputs lost up to 24 ps of hold at FF from the tree
  stage's estimate to the extracted routed database, and the first flop of
  scan chain 4 lost 14 ps at SS.
- slew. A placement copy driving 18 loads was under the limit on placement
  parasitics and 2% over it once extracted.
- routing and hold repair on the routed database. The ECO route that would
  take up the marker and the hold buffers stopped with DRT-1231 on a pin of
  an untouched register.

2. Changes
==========

=====================================  ==========================================
Change                                 Commit
=====================================  ==========================================
``memory -nomap -nowiden``: the words  ``44685b3``
of register arrays stay apart, so
every flop keeps its RTL name
25 ps more hold uncertainty on the     ``44685b3``
SRAM clock pins and 15 ps on the
first flop of each chain, in both
hold repairs after the tree
``repair_design -slew_margin 15``      ``44685b3``
at placement and after the tree
ECO: one more route attempt after      ``44685b3``, ``a1175d6``
DRT-1231, with the wires of every net
on that pin's cell removed; the stage
runs again without routing when both
attempts stop
ECO with routing on: setup repair may  ``a1175d6``
buffer and resize, and electrical
repair runs, on the extracted routed
database
=====================================  ==========================================

Before mapping, the new synthesis leaves 46 of the 5,760 names unmatched
(registers that are constant or merged), against 5,760 before. Cells after
synthesis: 123,530 (run 13: 124,069).

3. Rebuild
==========

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``44685b3`` with an empty build folder. The ECO stage's script was
changed (``a1175d6``) while the detailed router ran, and the clone was
brought to that commit before the stage started. The stages before it have
the same inputs at both commits, which their stamps confirm.

======================  ============  ============  ===========  ==========
Stage                   setup (ps)    TNS (ps)      hold (ps)    instances
======================  ============  ============  ===========  ==========
place (ideal clocks)    -154.7        -3,054.8      +12.3        136,897
tree and repair         -8.6          -26.0         +5.9         151,337
global route            -103.7        -2,025.8      -11.9
extracted routed        -43.9                       -5.6
======================  ============  ============  ===========  ==========

Run 13 at the same stages: -127.1, +7.8, -26.1 and +4.6 ps setup. The tree
stage added 3,694 hold buffers for the functional mode and 5 for shift
(8,535 HB3 cells in all, against 7,913), and slew repair 552 more BUFx6f.
The global router needed all 100 of its extra iterations to reach 0
overflow (run 13: 5), in 33 min, and its worst path
(``u_fwd_txfm.out_value[3][12]_reg_copy1/D``, -103.7 ps) ends in a 28 fF
detour behind an AOI21 at 301 ps slew. The next worst paths were -31.7 ps
and less.

Detailed route, 12 threads: violations by pass 34,368, 4,615, 3,455, 194,
41, 22, 21, 21, then 5, 3 and 2 from pass 21 to 26. It ended after 27
passes with two M3 spacing markers between signal nets and VSS via stacks,
in 2 h 05 min at a peak of 47.8 GB. Wire: 900,688 um, 1,487,903 vias.

4. ECO stage
============

Extracted in a session of its own, the routed database read -43.9 ps setup
at SS and -5.6 ps hold. With routing again on, electrical and setup repair
added 3 cells and made one threshold swap, for +3.3 ps on those parasitics;
hold repair added 5 more cells; the wires of 9 nets were removed (the new
cells' nets and the 2 marker nets), and the incremental global route took
them up.

The first route attempt stopped with DRT-1231 on
``u_apb.cfg_sets[220]_reg/SE``, an untouched register, at the end of its
first pass (26 min). The stage removed the wires of the four nets on that
cell, as designed, and the second attempt passed that point: its first pass
ended with 703 violations. About 25 min into its second pass it stopped with
DRT-1231 on ``u_inv_txfm.rounded2[6][10]_reg/SE``, another untouched
register. All three such stops so far, run 13's among them, were on the SE
pin of an SDFHx1.

The make rule then ran the stage again without routing, as designed. Its
setup repair by threshold swaps alone (``repair_timing -setup
-match_cell_footprint`` on the extracted parasitics) stopped at once with a
segmentation fault in ``rsz::Resizer::repairSetup``. The same call had run
in run 13, where no setup path failed. The make run ended there, at
``build/sighet_txs/eco.odb``.

5. Not finished
===============

The finish, GDS and view stages, the whole sign-off run and the project's
own checks of this rebuild were not reached, and no figure of it is
recorded in ``runs/signoff.csv``. The figures of the open checks in
``signoff/pending`` therefore stay those of run 13, except rtl. The ECO
stage needs a route that survives DRT-1231 on SE pins, and a setup repair
that does not crash, before the rebuild can finish.

A check of rtl alone (``signoff run --only rtl``) was run on the rebuild's
global-route database, whose netlist the detailed router does not change,
in a scratch copy of the configuration that named it as the final
database::

    OPEN  rtl          4 of 6 items passed, 643 s
      fail registers: 13877 of 23948 registers' next states differ from the RTL
      fail macros: 1 of 503 macro inputs differ from the RTL: u_cs1.u_macro/ce_in
      note: 240 registers of the RTL have no partner
      note: 1379 registers of the final netlist have no partner

Run 13 read 5,760 and 6,838 registers without a partner, and bi_ready
differed; outputs now match. Of the 1,379 netlist registers without a
partner, 1,215 are placement copies of ``flow/replicate.py`` and their
inverted outputs (``u_seq.slot_fwd_tag[7]_reg_copyN`` and the like, 80 of
them copies of the 13 flops that synthesis slices off without a name). The
other 164 are mostly write enables and the like whose RTL names differ
(``u_fwd_txfm.part_8``, ``u_seq.table_slot[N]_reg``, ``u_decide.block_write``)
and 7 of the unnamed flops. The registers that differ lie downstream of
these. That the
copies' names are the cause has not been shown.

Each pass of the ECO route over the whole block took 25 to 30 min, as long
as the detailed route's second pass. Whether the 703 violations of its first
pass come from the 9 removed nets alone was not established.
