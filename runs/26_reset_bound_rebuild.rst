.. ===========================================================================
.. 26_reset_bound_rebuild.rst : core reset bound, rebuild and release of 1.0
.. ===========================================================================

##################################################################
Runs 26 and 27: core reset bound, rebuild and release of 1.0
##################################################################

1. Purpose
==========

Specification section 4.1 has every unit reset register high from the
first ``clk`` edge after ``rst_n`` falls. The functional SDC bounded every
path from ``rst_n`` by ``set_max_delay`` of two core periods with
``-ignore_clock_latency``, with the port's input delay counted from the
mean clock arrival, so it accepted the fall at a unit reset register about
half a period after that edge. The paths to the unit reset registers run
through the synchronizer's clear arc, which OpenSTA searches only with
``sta_preset_clear_arcs_enabled`` set, so neither the flow nor the sign-off
timed them at all.

The SDC (``6390fa5``) now enables those arcs and times the path from
``rst_n`` to the unit reset registers as an ordinary input path, with setup
and hold against each register's propagated clock. The two-period bound
and the hold cut stay on the synchronizer's own pins. ``apb_presetn``
keeps its bound of one APB period, which the same rule accepts (section 3).

The SDC is an input of every layout stage from global placement on, and
this machine held no build, so run 26 rebuilt release 1.0 from synthesis
with it (``make view-files``), ran the whole sign-off with ``--record``,
the project's checks and ``make check-reset-bound`` with both SDCs. The
timing-driven placement sees the new paths, so the layout is a new one:
it is not run 21's database.

2. Stages
=========

The table gives each stage's own report, as in run 21.

======================  ===========  ===========  ===========  ===========
Stage                   setup (ps)   setup (ps)   hold (ps)    instances
                        run 21       run 26       run 26       run 26
======================  ===========  ===========  ===========  ===========
place (ideal clocks)    -62.7        -53.2        +12.4        136,442
tree                    +9.1         +5.2         +9.2         150,277
global route, before    -12.7        -13.0        -1.2         150,277
global route, after     +8.0         +7.5         +4.2
ECO (SS; hold FF)       +3.2         +12.1        +2.0         150,720
======================  ===========  ===========  ===========  ===========

- Synthesis and floorplan are those of run 21 (122,960 cells, 22,670 scan
  flops swapped in).
- Placement copied 417 registers (1,204 copies, 1,110 inverters); 354
  copies were moved from their group's centre in timing mode. Worst fanout
  30. Chains 0 to 14 hold 1,564 or 1,565 flops and chain 15 holds 410.
- Detailed route: 0 violations after 5 passes, 1 h 36 min at 12 threads,
  47.8 GB peak with swap in use, 896,085 um and 1,499,109 vias.
- ECO: no swap was needed. 770 of 150,720 cells SLVT.
- The chain from global placement to GDS took 2 h 30 min (13:29 to 15:58).

3. Core reset bound
===================

``make check-reset-bound`` (``scripts/check_reset_bound.tcl``) times each
unit reset register's worst path from its reset port on the final
database, one corner a session, and sets the required time beside edge 1
at the register: one period after the port's reference edge, plus the
register's clock arrival midway between early and late, as the port
budgets count it. It fails where the required time is not before edge 1,
where slack is negative or where a path is untimed. It was run on run 26's
database three times, with ``RESET_SDC`` naming the SDC of ``6dc87ed``
for the first two:

=================================  ==========  ===========================
SDC                                Verdict     SS worst register
=================================  ==========  ===========================
``6dc87ed``, as written            FAIL        all 29 untimed
``6dc87ed``, clear arcs searched   FAIL        27 late (the rst_n ones)
``6390fa5``                        PASS        +15.7 ps setup
=================================  ==========  ===========================

With the SDC of ``6dc87ed`` as written no path from either reset port
reaches a unit reset register, because the timer does not search the
synchronizers' clear arcs. With those arcs searched (``RESET_CLEAR_ARCS=1``)
the old bound applies. The worst register at SS is
``reset_apb_core_reg_copy3`` under both SDCs. Under the old bound its
required time lies 485.3 ps after edge 1:

.. code-block:: text

   Register                   Port        Check        Arrival  Required     Edge1    Margin     Slack
   reset_apb_core_reg_copy3   rst_n       max_delay     1071.8    1652.8    1167.5    -485.3     581.0 FAIL

     1.38   14.57    4.80  790.15 v rst_n (in)
     0.65   22.56   72.50  880.56 ^ u_core_reset_sync.stage2_reg/QN (DFFASRHQNx1_ASAP7_75t_L)
            38.17    8.92 1071.81 ^ reset_apb_core_reg_copy3/D (SDFHx1_ASAP7_75t_L)
                   1683.40 1683.40   max_delay
                   -30.57 1652.83   library setup time
                          1652.83   data required time

Under the corrected SDC the same path is an ordinary input path, and its
required time lies 80.0 ps before edge 1 (1,167.5 ps, of which 1,143.1 ps
is the early arrival that the check uses):

.. code-block:: text

   Register                   Port        Check        Arrival  Required     Edge1    Margin     Slack      Hold
   reset_apb_core_reg_copy3   rst_n       setup         1071.8    1087.5    1167.5      80.0      15.7     189.6

                   841.70  841.70   clock clk (rise edge)
            16.68    0.43 1143.10 ^ reset_apb_core_reg_copy3/CLK (SDFHx1_ASAP7_75t_L)
                   -25.00 1118.10   clock uncertainty
                   -30.57 1087.53   library setup time
                          1087.53   data required time
                          -1071.81   data arrival time
                            15.72   slack (MET)

At TT and FF the corrected SDC leaves the worst register 61.6 and 53.4 ps
before edge 1 with +135.4 and +189.1 ps of setup. Hold on these paths, new
with the SDC, is at least +116.5, +70.4 and +53.7 ps at SS, TT and FF. ``apb_presetn`` meets the
rule under its unchanged bound once the clear arcs are searched: the
required time at ``reset_apb_reg`` lies 228.9 ps before its edge 1 at SS.

The path from ``rst_n`` to the copies of ``reset_apb_core_reg`` is the
longest (286.5 ps from the port at SS, arriving at 1,071.8 ps), through three
buffers on the synchronizer's output (``place10707``, ``wire15150`` and
``wire15149``). It was untimed before,
and the new SDC leaves it +15.7 ps.

4. Sign-off
===========

``signoff run signoff/sighet_txs.toml -j 8 --record`` on the build took
69 min, with the release 1.1 route and repair beside it:

.. code-block:: text

   SIGNOFF PASS sighet_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=====================  ======================  ======================
Figure                 Run 21                  Run 26
=====================  ======================  ======================
setup at SS            +3.2 ps                 +12.1 ps
hold at FF             +3.1 ps                 +2.0 ps
hold at TT, SS         +9.7 ps, +5.1 ps        +10.1 ps, +8.2 ps
clock slew at TT       47.1 ps                 46.8 ps
port skew, clk         24.4 ps                 27.4 ps
port skew, apb_pclk    28.2 ps                 40.0 ps
IR drop                1.05% (7.4 mV)          1.00% (7.0 mV)
power at TT            101.1 mW                101.3 mW
placed cells           145,904                 145,930
wire length            894,580 um              896,086 um
excepted endpoints     1,838                   1,844
=====================  ======================  ======================

The clocks check passes: sign-off holds clk port registers to 42.1 ps
(5% of the period) and apb_pclk ones to 500 ps. Against the plan's 30 ps,
two apb_pclk port registers, ``u_apb.request_word[0]_reg_copy1`` and
``_copy2``, stand at +40.0 ps at SS, +34.9 ps at TT and +31.3 ps at FF (``make
report-clock``). In run 21 the first had a buffer of its own, being 128 um
from its clock driver, and stood at +28.2 ps. In run 26 the tree stage
found no register farther than 60 um. No fix was made. The clk port
registers number 935 in func mode against 910 in shift mode, since the
reset fall is a timed input path to the unit reset registers.

Run 27 ran the release bars on the same build, from the checkout at
``51a413f`` with runs/signoff.csv as run 26 recorded it and no 1.0 item in
signoff/pending: ``signoff run signoff/sighet_txs.toml -j 6 --release
--out build/signoff-release``, 66 min beside other runs. Every check of
run 26 passed again, and record (18 of 18 figures within 2%) and faults
passed:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sighet_txs: 30 passed; not applicable: frozen, antenna, rebuilt, levels

5. Project checks
=================

``make -k own-checks`` passed every check (exit 0): floorplan, fanout
(worst 30, ``u_decide.s1_tag[8]_reg``), SLVT share 0.53% (770 of 145,930
cells), report-clock, check-reset-bound at SS, TT and FF, four-state
(resets held 40 ns), scan flush (16 chains, 23,874 flops) and latency (102
cycles and 2 cycles on the RTL and the final netlist). ``make check-views``
passed. Clock report at SS (``make report-clock``):

========  ======  ==========  ======================  ===========
Clock     Group   Mean SS     Early, Late at SS       Beyond 30 ps
========  ======  ==========  ======================  ===========
clk       pt_*    327.4 ps    -18.2, +6.5 ps          0
clk       bi_*    332.4 ps    -1.7, +11.4 ps          0
clk       ro_*    325.6 ps    -5.6, +3.7 ps           0
apb_pclk  apb_*   195.6 ps    -7.3, +40.0 ps          2
========  ======  ==========  ======================  ===========

Mean insertion delays: clk 327.1, 237.8 and 188.3 ps, apb_pclk 195.5,
141.8 and 112.2 ps at SS, TT and FF.

6. Release 1.1 on run 26's database
===================================

The ECO stages of release 1.1 ran again on run 26's final database.

- Logic (``make eco1-logic``): 83 changed points and 33 new flops as in
  run 25. The first layout showed why the fanout check had failed in run
  25: ``u_apb.request_word[0]_reg`` and ``reset_seq_count_reg`` take new
  loads that would pass 32 through the 1.0 copies. The patch now makes
  three copies of the first (on chain 15) and two of the second (on clk
  chains), each on its original's clock leaf, and splits a new inverter
  that carried 33 of the loads (``6aca7c4``, ``1757cc0``). 561 cells
  added, 338 removed. ``check_fanout.py`` on the patched placement
  (``eco_place.odb``): worst 30 loads, passes.
- Route of the touched nets (on the patch before the inverter split, 560
  cells added): one attempt of 22 min, no marker by the router's own
  count, 29.5 GB; the stage with extraction and timing took 38 min beside
  the sign-off run.
- Finish: repair first stopped with ODB-0373 and then with RSZ-3006, both
  on 1.0 nets of the core reset path (``net10707``, ``net15132``): with
  the reset fall now timed, those paths lie within the repair's 20 ps
  setup margin. With gate cloning and buffer removal left out and such a
  net held (``51a413f``, ``5fb3afa``), repair ended at +12.2 ps setup at
  SS and +2.2 ps hold at FF (estimates), adding 50 cells. The route of the
  repaired nets left markers after its first attempt and was stopped in
  its second, so 1.1 has no final layout, views or sign-off run on this
  database.

7. Not run or open
==================

- The two apb_pclk port registers above, over the plan's 30 ps.
- The detailed route's memory peak stays above the 40 GB goal (47.8 GB).
- The bench's reset monitor does not check the second edge after
  ``rst_n`` falls (verification plan, section 5); the timing check of
  section 3 holds that edge.
- Release 1.1 on run 26's database: no final layout and no sign-off run
  (section 6); the routing, drc, goals and record items of signoff/pending
  stand from run 25.
- Run 21's database was not timed with the corrected SDC: this machine held
  no build, and the SDC changes the layout, so run 26 is the database that
  both SDCs were compared on.
