.. ===========================================================================
.. integration.rst : sighet-txs notes for chip integration
.. ===========================================================================

###########################################
sighet-txs transform search: integration
###########################################

1. Block
========

``sighet_txs`` is one flat hard block in ASAP7 with two clocks, two resets
and five SRAM macros inside. The die is 236.736 x 198.720 um and the core
232.416 x 194.400 um, fixed at RTL freeze (commit ``926cf76``). The encoder
uses four instances for 4K60 luma. The function, clocks and floorplan are
given in the specification, and every port, packet and register in the
interface specification.

The block is signed off: run 26 (``runs/26_reset_bound_rebuild.rst``)
ended with SIGNOFF PASS. Figures below that name run 26 come from its final
database, built from the flow inputs of ``6390fa5`` with the sign-off
figures recorded at ``88d3a49``, and from the views that the same build
wrote (``make view-files``).

2. Ports and budgets
====================

The ports are grouped by interface, with one edge and one budget each. The
groups are given below. A budget is the delay outside the block, counted
from the mean clock arrival at the block's port registers, and it applies
to the interface's inputs and outputs alike. Every port is timed against
registers of its own clock inside the block, and the minimum delay outside
is 0.

=============  ========================================  ======  =====  ==========  =========  ========
Interface      Ports                                     Edge    Layer  Clock       func       shift
=============  ========================================  ======  =====  ==========  =========  ========
block-in       ``bi_valid``, ``bi_ready``,               north   M5     clk         300 ps     3 ns
               ``bi_header``, ``bi_data[63:0]``
result-out     ``ro_valid``, ``ro_ready``,               south   M5     clk         420 ps     3 ns
               ``ro_first``, ``ro_last``,
               ``ro_data[191:0]``
pass-through   ``pt_in_valid``, ``pt_in_side[1:0]``,     west    M6     clk         460 ps     3 ns
               ``pt_in_data[255:0]``
pass-through   ``pt_out_valid``,                         east    M6     clk         460 ps     3 ns
               ``pt_out_side[1:0]``,
               ``pt_out_data[255:0]``
APB            ``apb_psel``, ``apb_penable``,            north   M5     apb_pclk    4 ns       3 ns
               ``apb_pwrite``, ``apb_paddr[11:0]``,
               ``apb_pwdata[31:0]``,
               ``apb_prdata[31:0]``, ``apb_pready``,
               ``apb_pslverr``
test           ``test_mode``, ``scan_en``,               north   M5     clk         420 ps     3 ns
               ``scan_in[14:0]``
test           ``scan_in[15]``                           north   M5     apb_pclk    420 ps     3 ns
test           ``scan_out[14:0]``                        south   M5     clk         420 ps     3 ns
test           ``scan_out[15]``                          south   M5     apb_pclk    420 ps     3 ns
reset          ``rst_n``                                 north   M5     clk         420 ps     3 ns
reset          ``apb_presetn``                           north   M5     apb_pclk    4 ns       3 ns
clock          ``clk``                                   north   M5
clock          ``apb_pclk``                              north   M5
=============  ========================================  ======  =====  ==========  =========  ========

The block's own timing takes every input from a ``BUFx2_ASAP7_75t_R``
driver and loads every output with 5 fF. The pin positions along each edge
are given in section 7.2 of the specification.

The worst port slack of each interface in functional mode, from the timing
reports built on run 26's final database (section 7), is given below. Every
figure is positive with these budgets, and the setup slack at SS and the
hold slack at FF are the margins left inside the block.

=============  ============  ============  ============  ============
Interface      input setup   input hold    output setup  output hold
               SS (ps)       FF (ps)       SS (ps)       FF (ps)
=============  ============  ============  ============  ============
block-in       49.5          7.1           238.3         86.7
result-out     46.8          13.0          114.4         51.4
pass-through   73.3          17.8          177.0         37.1
APB            5,103.3       20.4          5,738.4       54.2
scan           116.7         12.1          67.6          64.3
resets         29.6          55.1
=============  ============  ============  ============  ============

Sign-off holds every port register within 5% of the clock period of the
mean register clock arrival at every corner, which is 42.1 ps on ``clk``
and 500 ps on ``apb_pclk``, so that the chip can time a port against that
mean. The specification aims for 30 ps on both clocks. In run 26 that aim
is met on ``clk`` and missed by two APB port registers. At SS the
pass-through registers arrive from 18.2 ps before the ``clk`` mean to
6.5 ps after it, the block-in registers from 1.7 ps before to 11.4 ps
after it and the result-out registers from 5.6 ps before to 3.7 ps after.
Over all 935 ``clk`` port registers of functional mode, sign-off measures
the farthest at 27.4 ps from the mean, at SS. The APB registers arrive from
7.3 ps before the ``apb_pclk`` mean to 40.0 ps after it. Two of them,
``u_apb.request_word[0]_reg_copy1`` and
``u_apb.request_word[0]_reg_copy2``, lie beyond 30 ps at every corner
(+40.0 ps at SS, +34.9 ps at TT and +31.3 ps at FF). The port slacks above
include these arrivals. The pass-through registers have clock branches of
their own below their gates, built in the tree stage.

2.1 Pass-through bus
--------------------

The motion-search bus crosses the block in exactly two ``clk`` cycles, west
to east. ``pt_out_valid`` and ``pt_out_side`` equal ``pt_in_valid`` and
``pt_in_side`` of two cycles before, in every cycle. ``pt_out_data`` holds the
data of the last valid beat, because the data registers are clock-gated by
the valid of their stage. The bus has no reset and no ready, so neither reset
of the block drops or delays a beat. Both stages hold known values two cycles
after ``pt_in_valid`` is known. With 460 ps taken outside at each end, each
stage stands at its own pins, and the crossing between the stages takes one
full cycle.

3. Clocks and resets
====================

The clocks are given below. Both must run whenever either reset is
asserted, because every register behind the resets resets synchronously.

============  ==========  ======================  ==========================================
Clock         Period      Uncertainty             Relation
============  ==========  ======================  ==========================================
``clk``       841.7 ps    25 ps setup, 8 ps hold  1.188 GHz, twice the 594 MHz pixel clock
``apb_pclk``  10 ns       25 ps setup, 8 ps hold  asynchronous to ``clk``
============  ==========  ======================  ==========================================

The clock insertion delays of run 26, mean over the registers as sign-off
measured them, are given below for the chip's clock tree.

============  ==========  ==========  ==========
Clock         SS          TT          FF
============  ==========  ==========  ==========
``clk``       327.1 ps    237.8 ps    188.3 ps
``apb_pclk``  195.5 ps    141.8 ps    112.2 ps
============  ==========  ==========  ==========

Both resets are active low, asserted asynchronously and released inside the
block through a two-stage synchronizer on their own clock. The rules for the
chip are given below.

==========================  ======================================================
Rule                        Requirement
==========================  ======================================================
minimum length              each reset low for at least 40 ns (four ``apb_pclk``
                            periods, 48 ``clk`` cycles), with both clocks running
order                       free, either reset may be asserted or released first,
                            and either may be used alone
after a core reset          upstream restarts at a restart point (a header with
                            ``top`` and ``left`` at 0, the first block of a tile),
                            and blocks before it are dropped and counted
after a core reset          software waits until STATUS bit 0 reads 0 and
                            commits again, because the core's copies return to
                            their reset values while the segment registers keep
                            theirs
during a core reset         APB transfers to core-side registers, COMMIT
                            included, complete with ``apb_pslverr``
after an APB reset          the segment registers are at their reset values,
                            and the core keeps its last committed set, so
                            software writes the segment registers again before
                            its next commit
either reset                the pass-through bus is not affected
clock stop                  ``apb_pclk`` may stop while no APB transfer is open
                            and neither reset is asserted
==========================  ======================================================

The derivation of the 40 ns is in section 4.3 of the specification, and the
outcome of each reset at the ports in section 6 of the interface
specification.

4. Supplies and IR drop
=======================

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, 0.4 um wide in VDD and VSS pairs at a pitch of 10.8 um across the
whole core, 22 straps of each net. The chip's grid must connect to every
strap, from above or with M9 straps of its own laid exactly over them,
because the abstract obstructs the rest of M9 (section 7). M8 is used
inside the block over the macros only, and M1 to M7 carry the block's
signals.

The IR limit of 2% per rail is shared between the levels, because their
drops add. The block's share is its own static drop from its M9 straps to
the cell rails, so the chip's drop to the straps comes on top of it and is
budgeted by the chip. The block's drop is taken at the power of the
testbench's workload, with each SRAM counted at 1.5 mW. The figures of
run 26's sign-off at TT are given below. They are estimates, because the
SRAM power is not from a characterized view.

=======================  ==================  =================
Figure                   Run 26              Limit
=======================  ==================  =================
power, workload          101.3 mW
clock network            27.0 mW
registers                30.3 mW
macros                   24.2 mW
combinational logic      19.7 mW
leakage, in the above    0.85 mW
static drop, VDD         5.04 mV (0.72%)     2% of the supply
static drop, VSS         7.02 mV (1.00%)     2% of the supply
=======================  ==================  =================

5. Scan
=======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``apb_pclk``. Every flop is
on a chain except the four flops of the two reset synchronizers. The
lengths follow each placement, and those of run 26's final layout are given
below.

============  ==========  ====================
Chains        Clock       Flops
============  ==========  ====================
0 to 14       clk         1,564 or 1,565 each
15            apb_pclk    410
all           both        23,874
============  ==========  ====================

For shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 100 MHz
from their own ports, and both resets are held inactive. ``scan_en`` opens
every clock gate, and ``test_mode`` bypasses the reset synchronizers so that
the resets act straight from their ports. In functional mode both are 0.
Note that OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so an OpenSTA session in shift mode leaves the gated
registers untimed.

6. Timing exceptions
====================

Each mode has its own SDC, ``constraints/func.sdc`` and
``constraints/shift.sdc``, arranged by clock and interface. The exceptions
that they carry are given below, each with the reason written above it in
the SDC. The hand-off copies of section 7 carry the same commands and
comments.

=======================================  =======================  =======================  =================================================
Exception                                func                     shift                    Reason
=======================================  =======================  =======================  =================================================
``set_case_analysis`` on ``scan_en``     0                        1                        fixes the mode
``set_case_analysis`` on ``test_mode``   0                        1                        keeps the reset synchronizers in the reset paths
                                                                                           in func, bypasses them in shift
``set ::sta_preset_clear_arcs_enabled``  1                        not set                  in func the fall of ``rst_n`` reaches the unit
                                                                                           reset registers through the synchronizer's
                                                                                           clear arc, which is then timed as an ordinary
                                                                                           input path with setup and hold against each
                                                                                           register's own clock edge, so the fall is
                                                                                           taken at the first edge after the port falls
``set_max_delay -ignore_clock_latency``  1,683.4 ps (two core     10 ns                    asserted at any time. In func the bound covers
from ``rst_n``                           periods), to the                                  the synchronizer's own pins, where no edge
                                         synchronizer only                                 captures the fall or the release: one period
                                                                                           for the mean clock arrival and the budget, and
                                                                                           one for the path. In shift it reaches the
                                                                                           registers straight from the port
``set_false_path -hold`` from            ``rst_n`` to its         both resets              asynchronous assertion and release, so no hold
``rst_n`` and ``apb_presetn``            synchronizer, and                                 relation
                                         ``apb_presetn``
``set_max_delay -ignore_clock_latency``  10 ns                    10 ns                    asserted at any time. Every path, the clear arc
from ``apb_presetn``                                                                       to the APB unit reset register too, within one
                                                                                           APB period, which ends before the first
                                                                                           ``apb_pclk`` edge at that register
``set_max_delay -ignore_clock_latency``  841.7 ps                 10 ns                    the clocks are asynchronous and every crossing
between ``clk`` and ``apb_pclk``, both                                                     ends on a synchronizer or on data held stable
ways                                                                                       until a synchronized handshake arrives, so each
                                                                                           path is bounded to the shorter period
``set_false_path -hold`` between         both ways                both ways                crossings have no common edge
``clk`` and ``apb_pclk``
=======================================  =======================  =======================  =================================================

Both SDCs also derate every cell and net by 5% early and late, and the SRAM
arcs by 10%, because the macros have a typical view only.

7. Hand-off views
=================

``make views`` builds the views from the final database into
``build/sighet_txs/views``, with the installed tools and the ASAP7 platform
under ``$FLOW_HOME`` (``/opt/orfs/flow`` by default). ``make signoff``
builds the same views, with the sign-off run between the views and their
index. The views are never committed. The views, and how each is made, are
listed below.

====================================  ======================================================================
File                                  Made by
====================================  ======================================================================
``sighet_txs.gds``                    the finish stage's DEF streamed with the kit's cell layouts by the
                                      platform's ``def2stream.py``, with the fakeram macros as empty cells
``sighet_txs.lef``                    ``write_abstract_lef -bloat_occupied_layers`` in the finish stage
``sighet_txs.v``                      ``write_verilog`` of the final database, without taps, fill and decap
``sighet_txs.spef``                   ``extract_parasitics`` with the kit's rules, which hold one model, so
                                      one file serves SS, TT and FF
``func.sdc``, ``shift.sdc``           ``flow/views_sdc.tcl``: the mode's SDC with the sign-off helper
                                      replaced by the register clock pins it chose on the final database,
                                      with SS, TT and FF loaded, so the file reads without the sign-off
                                      installation
``sighet_txs_SS.lib``, ``_TT``,       ``flow/timing_model.tcl``: ``write_timing_model`` in functional mode,
``_FF``                               one corner a session, from the hand-off SDC without its driving cells
``timing/MODE_CORNER.rpt``            ``flow/views_timing.tcl``: worst slacks, port slack by interface,
                                      the worst paths and each interface's worst port paths, one corner a
                                      session, from the hand-off SDC
``latency.rpt``                       ``tests/latency/run.sh`` on the RTL and on the final netlist
``check.rpt``                         ``scripts/check_views.py``
``README``                            ``scripts/views_readme.py``: the index, with the power and IR figures
                                      of the last sign-off run when it was made on the same database
====================================  ======================================================================

The check compares the LEF, GDS, Liberty and SPEF ports with the netlist's
(names, directions and count), the LEF size and GDS outline with the die,
each GDS label with its LEF pin shape, and the Liberty arcs of 14 ports at
each corner with the block's own paths, timed without derates in the same
session, within 2 ps. It also requires each clock-to-output arc to be
longest at SS and shortest at FF, which a view written with several
corners loaded in one session would break, because it takes the slow
corner's delays. A driving cell on the clock port adds its delay to every
arc. The Liberty views that run 15 wrote kept the driving cell
(``set_drive 0`` does not remove one). Against the present views of the
same database, their clock-to-output arcs at SS were 66 to 85 ps longer,
their setup arcs 42 to 62 ps shorter and their hold arcs 44 to 66 ps
longer, so they were optimistic for setup at the chip, and the check fails
them at every corner.
The check leaves the geometry beyond pins and outline to sign-off, and does
not check the clock tree arcs of the clock pins or the ``rst_n`` recovery
arc. It was seen to fail on an abstract without the ``bi_valid`` pin
(``tests/views/drop_lef_pin.py``) and on an FF view replaced by the SS
view.

The worst slacks of the timing reports built on run 26's final database are
given below, from the hand-off SDC, one corner a session. Paths through the
macros rest on their typical view and are estimates.

=======  ======  ============  ===========
Mode     Corner  setup (ps)    hold (ps)
=======  ======  ============  ===========
func     SS      +12.1         +8.9
func     TT      +132.6        +10.1
func     FF      +188.0        +2.0
shift    SS      +6,103.3      +22.4
shift    TT      +6,373.8      +12.3
shift    FF      +6,507.6      +3.5
=======  ======  ============  ===========

8. Release 1.1
==============

Release 1.1 adds one read-only core-side register and changes the ID value,
as the table below shows. It is an ECO on a database of release 1.0 and
keeps that database's ports, pins, outline, budgets, cell placement and
clock tree, so the 1.0 notes above hold for it apart from their figures.
Software tells the releases apart by ID.

=======  ==========  ==================================  ==================================
Offset   Register    Release 1.0                         Release 1.1
=======  ==========  ==================================  ==================================
0x000    ID          0x7458_0001                         0x7458_0002
0x024    SPLITS      unmapped: ``apb_pslverr``, reads 0  blocks split into four 4x4 leaves
                                                         since core reset, read like BLOCKS
=======  ==========  ==================================  ==================================

Its views are built by ``make eco1-view-files`` into
``build/sighet_txs_eco1/views``, with the same names and makers as the 1.0
views. Release 1.1 is not signed off (README, runs/24_eco1_layout.rst), so
its views are for early integration only.

Run 25 laid out release 1.1 on run 21's database of release 1.0. Its
figures are given below beside those of run 21. Release 1.1 has no final
layout on run 26's database (runs/26_reset_bound_rebuild.rst, section 7).
Power and IR drop are estimates for the reason of section 4.

=============================  ==================  ==================
Figure                         Run 25 (1.1)        Run 21 (1.0)
=============================  ==================  ==================
setup at SS                    +3.2 ps             +3.2 ps
hold at FF, both modes         +2.7 ps             +3.1 ps
power, workload                101.0 mW            101.1 mW
clock network                  26.9 mW             26.9 mW
registers                      30.4 mW             30.4 mW
macros                         24.2 mW             24.2 mW
combinational logic            19.6 mW             19.6 mW
leakage, in the above          0.85 mW             0.85 mW
static drop, VSS               7.37 mV (1.05%)     7.37 mV (1.05%)
=============================  ==================  ==================

The 33 new flops are on the ``clk`` chains, two or three at the head of
each, so those chains hold 1,566 or 1,567 flops, and chain 15 is as in 1.0.

9. Known limits
===============

The views have the limits below.

- The fakeram macros have a typical view only. Timing through them is
  derated by 10%, and power and IR drop rest on that view and on 1.5 mW
  counted for each macro, so every figure through the macros is an
  estimate.
- OpenSTA sets the SDC's derates, port delays and port loads aside while it
  builds a timing model, so the Liberty views carry no derate, and they are
  written with ideal input edges. The chip applies its own derate and
  drivers. VDD and VSS appear in them as plain inputs without arcs.
- The abstract obstructs M1 to M9 over the whole outline, so the chip
  routes no signal over the block.
- The margins of run 26 are small, +12.1 ps of setup at SS and +2.0 ps of
  hold at FF.
- Two APB port registers, ``u_apb.request_word[0]_reg_copy1`` and
  ``u_apb.request_word[0]_reg_copy2``, arrive up to 40.0 ps after the
  ``apb_pclk`` mean (at SS), beyond the specification's 30 ps. The APB
  port slacks of section 2 include that arrival.
