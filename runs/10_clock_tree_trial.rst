.. ===========================================================================
.. 10_clock_tree_trial.rst : first clock tree and global route
.. ===========================================================================

##########################################
Run 10: first clock tree and global route
##########################################

1. Run
======

The new clock-tree and global-route stages (``flow/cts.tcl``,
``flow/shift_hold.tcl``, ``flow/global_route.tcl``) were first run on the
placed database of run 09, whose RTL is that of commit ``6a33db9``. The
stages ran at 8 threads; the tree stage took 20 min 50 s and global routing
4 min 24 s. The tool's lines::

    [INFO CTS-0011]  Clock net "clk" for macros has 92 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 12394 sinks.
    final |  6 | 3995 |  452 | 34 | 357 | +0.2% | -79.517 | -21653.2 | -21076.2 | 1205 |
    [INFO RSZ-0046] Found 6632 endpoints with hold violations.
    cts: worst setup slack -81.5 ps, total negative slack -20788.2 ps, worst hold slack 9.7 ps
    Total          6069959       1397822           23.03%             0 /  0 /  0
    global_route: worst setup slack -104.6 ps, total negative slack -55766.6 ps, worst hold slack 0.2 ps

2. Findings
===========

The first attempt freed ``scan_en`` for the whole repair, as the placement
stage does for buffering. The scan enable then counted as a functional
input with a 420 ps budget, and repair started from -1,167.6 ps at 21,572
endpoints, all of them ``SE`` pins. It was stopped. Setup and hold are now
repaired with the functional SDC as written, and the scan paths get a
second hold repair in a session of their own under ``constraints/shift.sdc``.

Timing repair on the built tree took the worst setup slack from -249.3 ps
to -79.5 ps, with 3,570 cells swapped to SLVT (2.74% of the cells). Hold
repair needed 7,363 buffers. Most of them sat on the SRAM inputs: the clock
pin of ``u_cs0`` had been joined to the leaf net of its read register, whose
buffer stood 114 um away, and the macro was clocked at 509 ps against 358 ps
for the mean register, which left -225.6 ps of hold skew at its inputs. Each
SRAM clock pin now joins the leaf net whose buffer stands nearest to it.

The tree builder balances the 92 clock gates as sinks of their own. Their
gated groups arrived up to 32 ps before the mean register (``u_pass_through``
stage 1 at 326.3 ps against 357.8 ps). A step now puts one BUFx4 ahead of
each gate whose group is early by more than half a buffer; on this database
it added 50 buffers and left every group within 8 ps of the mean.

Global routing found no overflow at 23% of the resources, with the platform's
0.25 adjustment on M2 to M7.

3. Not checked
==============

Detailed routing of this database was started with 201,385 filler cells
placed ahead of it. It grew past 32 GB at 20% of its first pass and was
stopped, and the fillers now follow routing. The figures above are of the
old RTL; the RTL that followed (runs/11) changes every unit.
