.. ===========================================================================
.. 17_stack_pads_layer_assignment.rst : rail stack M3 pads, the clock's
..                                      horizontal layer and M7 at global
..                                      route
.. ===========================================================================

##################################################################
Run 17: rail stack M3 pads and global route layers
##################################################################

1. Router markers at the VSS stacks
===================================

Runs 14 and 15 ended their detailed routes with the same two markers
(``detail_route_drc.rpt`` of run 15)::

    violation type: Metal Spacing
        srcs: net:VSS net:net16985
        bbox = (188.5320, 155.4890) - (188.5500, 155.5030) on Layer M3
    violation type: Metal Spacing
        srcs: net:VSS net:net16534
        bbox = (4.7880, 117.1970) - (4.8060, 117.2110) on Layer M3

Both nets are scan-enable nets. At each spot the routed database of run 15
shows the same arrangement:

- An ``SDFHx1`` (``u_inv_txfm.stage_kind[0][4]_reg``, MX, and
  ``u_quant.lane_step[2][1]_reg``, R0) stands under a VSS M9 strap. Its SE
  pin holds an M2 bar 1.018 um long on the M2 track next to the VSS rail,
  45 nm from the rail's centre, and this bar crosses the strap.
- The stack at that rail (``VIA23_1_4_114_114`` and ``VIA34_1_4_114_114``)
  leaves an M3 pad 0.370 um long and 34 nm tall across the rail. pdngen
  builds it from the kit's single-cut VIA34, whose M3 enclosure is 5 nm
  beyond the 24 nm cut on each side.
- The router reached the pin with a VIA23 on the bar under the strap
  (x = 188.541 and 4.797 um). The via's M3 pad is 28 nm tall, so its edge
  lies 45 - 14 - 17 = 14 nm from the stack's pad, where M3 needs 18 nm.

Every VIA23 on the rail's neighbouring track breaks the spacing under the
whole 0.37 um of a stack, so the SE bar loses about ten of its 28 crossing
M3 tracks. The rest of the bar lay among the M3 wires of the neighbouring
cells, and the router kept the violation from pass 15 to pass 27. The
markers are against VSS only, because the SE bar runs beside VSS. In run
15, 3,307 of the 23,946 scan flops have their SE bar under a VSS strap; the
router found a legal crossing for all but two.

2. Change to the grid
=====================

``flow/grid_vias.py rails`` runs after ``flow/power_grid.tcl`` in the
floorplan stage and rebuilds the V2 and V3 arrays of the rail stacks with
their M3 enclosure across the rail set so that the pad is 24 nm tall, the
height of the V3 cut (which the 24 nm M4 width sets). The cuts, the M2 and
the M4 shapes are unchanged. The gap to a VIA23 on the next track becomes
45 - 14 - 12 = 19 nm. The M6 step of the ECO stage is now
``grid_vias.py macros``, unchanged otherwise.

3. Checks of the change
=======================

The router's own checker (``drt::check_drc``) was run on run 15's routed
database as written and on a copy with the pads cut
(``grid_vias.py rails``, 27,302 arrays rebuilt), with the routing unchanged.

=================================================  ==========  ==========
Check                                              as routed   pads cut
=================================================  ==========  ==========
5 x 5 um boxes at the two markers                  2           0
markers against VDD or VSS, 56 tiles of 30 um      2           0
all markers, 5 of those tiles                      174         172
=================================================  ==========  ==========

The checker run on 30 um tiles reports markers that the whole-die route did
not (1,367 in the 56 tiles with the pads cut, none with a supply net); they
come from cutting the die into tiles, and the five tiles checked both ways
differ by exactly the two markers.

The kit's KLayout deck was run on a test layout of one stack with the old
and the new pad and a signal VIA23 on the neighbouring track. Both give the
same four V2.M3.AUX.2 markers on the stack's V2 cuts, a class that stock
blocks also break, and nothing else. The deck does not flag the 14 nm gap
itself, since its M3 spacing rules leave out edges under 36 nm.

The floorplan stage's grid was rebuilt alone on the floorplan database of
run 16 (``power_grid.tcl``, then ``grid_vias.py rails``: 27,470 arrays) and
compared shape by shape with run 16's own floorplan database. Every via of
the grid stands at the same place, and every cut and every shape on M1, M2
and M4 to M9 is identical. Only the 27,470 M3 pads differ: 370 x 34 nm and
360 x 28 nm before, 370 x 24 nm and 360 x 24 nm after. The global route of
run 16's tree database is the same with either pad (9 extra iterations,
1,494,690 vias, the same usage on every layer, routing part alone).

A detailed route with the cut pads has not been run, so it is not shown
that the router ends without a marker. Run 16, from main with the old
pads, ended its detailed route with none; the hazard depends on where the
scan flops land under the VSS straps.

4. Global route: where the overflow is and why M7 stays empty
=============================================================

The global route of run 15 took all 100 extra iterations, then reported::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
      clknet_0_u_fwd_transpose.g_bank8\[1\].g_column8\[1\].g_part8\[0\].group_clk

for six clock nets, and converged two iterations later. Congestion reports
written every iteration (``-congestion_report_iter_step``) show where the
overflow stays: horizontal edges in the forward transpose banks (x 35 to
55 um, y 125 to 136 um) and the inverse transpose banks (x 155 to 175 um,
y 20 to 40 um), and from the fifth iteration on only on the gated clock
roots of those banks (``clknet_0_*group_clk``). These nets carry the tree's
double-spacing rule and route on M5 to M7, so M6 is their one horizontal
layer. A gcell edge (0.57 um) holds eight or nine M6 tracks, and the
router rounds each reduced edge down, so the adjustment of 0.1 took one
track from every edge (GRT-0053: 11.4% of M6; 0.02 and 0.05 give the same).
Run 16's tree shows the same clock roots over capacity until the tenth
iteration, where it converges.

M7 is not blocked. Its derated capacity is 88% of its tracks (the one track
of the adjustment and 1% more), and its direction, pitch
(64 nm) and tracks are those of the kit. The global router assigns each
segment to the lowest layer with room, and the vertical demand fits on M3
and M5 (M5 at 20%), so M7 is reached almost only by the clock. Changing
the adjustments moved M7 by a fraction of a percent at most.
Resistance-aware layer assignment (``-resistance_aware``), which weighs
each net's wire resistance and slack, lifts the long nets to M6 and M7.

5. Global route trials
======================

Trials of the routing part alone (``global_route`` with the stage's layer
ranges and 100 extra iterations), 4 threads, on copies of the tree
databases of runs 15 and 16. Usage is of the derated capacity, as GRT-0096
reports it. Every trial ended with 0 overflow. "With timing" loads the
stage's Liberty views, SDC and parasitics, as the stage does; the trial of
run 16 with timing and the flow's settings then gives exactly the stage's
route (1,168,230 um, 1,399,583 vias).

============================  ==========  =====  ==============================  ===========  =========  =======
Database, setting             extra       NDRs   usage M2 / M3 / M4 / M5 / M6 /  wire (um)    vias       time
                              iterations  off    M7 (%)
============================  ==========  =====  ==============================  ===========  =========  =======
run 15, flow                  99 + 11     6      56.3 / 51.0 / 43.7 / 21.4 /     1,177,026    1,510,899  88 s
                                                 18.6 / 0.34
run 15, M6 at 0.02 or 0.05    99 + 10     6      56.4 / 51.2 / 43.8 / 21.5 /     1,177,297    1,510,845  86 s
                                                 18.4 / 0.25
run 15, M6 at 0               10          0      55.1 / 50.1 / 41.6 / 21.2 /     1,167,362    1,507,070  29 s
                                                 18.4 / 0.33
run 15, M5 to M7 at 0         9           0      55.3 / 49.6 / 42.0 / 18.1 /     1,166,446    1,509,062  29 s
                                                 18.0 / 0.10
run 15, clock on M4 to M7     3           0      55.1 / 49.8 / 45.3 / 21.0 /     1,166,550    1,464,388  28 s
                                                 18.2 / 0.34
run 16, flow                  9           0      55.5 / 50.6 / 43.2 / 21.2 /     1,167,371    1,494,690  31 s
                                                 19.4 / 0.33
run 16, flow, with timing     10          0      57.4 / 52.5 / 44.0 / 19.9 /     1,168,230    1,399,583  165 s
                                                 18.2 / 0.30
run 16, flow, resistance      10          0      56.1 / 51.7 / 44.2 / 18.1 /     1,165,287    1,431,629  463 s
aware, with timing                               18.6 / 2.76
============================  ==========  =====  ==============================  ===========  =========  =======

The clock on M4 to M7 converges fastest but leaves the plan's clock
layers, so it was not taken. M6 at 0 keeps them and removes the stall on
run 15's tree. With M6 at 0 and run 16's pads cut, the slack on the global
route's parasitics before any repair (``estimate_parasitics
-global_routing``) was as follows.

==========================  ==========  ==========  ==========  =======
Layer assignment            setup (ps)  TNS (ps)    hold (ps)   time
==========================  ==========  ==========  ==========  =======
lowest layer with room      -17.4       -1,595.7    -8.7        178 s
resistance aware            -14.2       -979.1      -0.6        365 s
==========================  ==========  ==========  ==========  =======

6. Global route stage
=====================

The whole stage (``flow/global_route.tcl`` of main, ``b51e192``, with the
rebuffer chains taken out) was run on a copy of run 16's tree database
with the pads cut, at 4 threads instead of the flow's 8. Run 16's own stage
ran the same script at 8 threads with the old settings. The stage's
"before repair" line reads the timer before the parasitics are estimated,
so it is given as printed.

===============================  ==============  ==============  ==============
Figure                           run 16 (flow,   M6 at 0         M6 at 0,
                                 8 threads)                      resistance
                                                                 aware
===============================  ==============  ==============  ==============
extra iterations                 10              9               9
total overflow                   0               0               0
usage M2 / M3 / M4 (%)           57.4 / 52.5 /   57.1 / 52.3 /   55.9 / 51.6 /
                                 44.0            43.0            43.5
usage M5 / M6 / M7 (%)           19.8 / 18.3 /   19.7 / 17.0 /   18.0 / 17.1 /
                                 0.32            0.25            2.63
wire length (um)                 1,168,087       1,165,487       1,162,652
vias                             1,399,179       1,399,187       1,430,103
routing time                     2 min 36 s      2 min 28 s      6 min 08 s
stage wall time                  about 13 min    12 min 06 s     15 min 23 s
before repair, as printed        +10.7 / -12.5   +6.4 / -15.2    -14.8 / -0.6
(setup / hold, ps)
setup endpoints repaired         521             483             446
hold endpoints repaired          424             289             161
buffers: slew, setup, hold       104, 263, 361   98, 255, 262    106, 231, 157
setup after repair (ps)          +9.0            +7.5            +5.0
TNS after repair (ps)            0.0             0.0             0.0
hold after repair (ps)           +9.7            +10.0           +10.0
===============================  ==============  ==============  ==============

M6's usage is of its larger capacity at 0. The hold figures carry the
repair's extra uncertainty on the SRAM and first scan clock pins. The last
column is the flow's setting now (``flow/settings.tcl`` and
``flow/global_route.tcl``). Against run 16 it brings 2.3% of the capacity
of M7 into use, takes 1.5 and 0.9 points off M2 and M3, and needs 32% fewer
repair buffers, for 2.2% more vias, 3 min 40 s more routing than M6 at 0
alone and 4 ps less setup slack after the repair (+5.0 ps, short of the
10 ps margin, as run 16's +9.0 ps is).

On run 15's tree, the routing part with both settings and timing loaded
needed 10 extra iterations and dropped no spacing rule, in 304 s at 4
threads (run 15's stage: all 100, six rules dropped, 22 min 53 s at 8
threads), with M7 at 2.46%.

7. Open
=======

- The detailed route has not been run with the cut pads, M6 at 0 or the
  resistance-aware assignment. Whether it ends without a marker, and
  whether the lower use of M2 and M3 shortens its first passes, stays open
  until a full detailed route (about 2 hours and 45 GB).
- M6 at 0 gives the global router every M6 track. The stacks' M6 pads
  block about a quarter of the M6 tracks over 0.4 um in every 5.4 um
  (about 2% of M6), which the global router does not count (GRT-0053
  gives M6 no reduction at 0), so only the detailed router sees them.
