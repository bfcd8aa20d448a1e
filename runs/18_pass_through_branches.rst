.. ===========================================================================
.. 18_pass_through_branches.rst : own clock branches of the pass-through
..                                port registers, at the tree stage
.. ===========================================================================

##################################################################
Run 18: clock branches of the pass-through port registers
##################################################################

1. Cause
========

In run 15, u_pass_through.pt_out_data[162]_reg saw 77.2 ps of clock-pin
slew at TT and arrived 60.4 ps early at SS, and 118 of the 518 pt_* port
registers lay more than 30 ps from the mean at SS. Run 14's placement had
spread the stage-2 registers across the whole core width (x 3.6 to
232.5 um), and the tree builder's leaves under the two pass-through gates
reached up to 59.7 um with 6 to 17 loads. Run 16's placement put them in a
column at the east edge, and main's unchanged tree then passed the clocks
check of sign-off (port skew 23.1 ps, clock slew 42.9 ps) with none beyond
30 ps. The cause, leaves that follow wherever placement puts the registers,
stayed in the flow.

2. Change
=========

``ff13925``, ``b81fbf6`` and ``b161678`` build the branches below both
pass-through gates in ``flow/cts.tcl``. The tree builder's cells there are
removed. The registers are split at the median until each group has at most
16 registers within 20 um of half perimeter, with one BUFx8 at each group's
centroid. BUFx12f trunk buffers split four ways until one drives at most 8
leaves. The gate moves to the middle of its registers with a BUFx12f root
beside it. BUFx4 delay goes ahead of the gate one buffer at a time, and
ahead of each leaf still early by more than half a buffer, up to the mean
arrival at SS. The functional repair runs in a session of its own
(``flow/cts_repair.tcl``), since ``repair_design`` stopped with ORD-2018
in the tree's session in three trials after a buffer had been put ahead of
a rebuilt gate, and ran through on the same database read afresh. The root
cause of ORD-2018 was not found. ``make report-clock`` covers TT too.

3. Results at the tree stage
============================

The tree stage was run by hand at 4 threads on run 16's and on run 14's
placements. The offsets of the pt_* registers from the mean register
arrival are given as min / mean / max in ps.

============  ==========================  ==========================
Corner        run 16 placement,           run 16 placement,
              before                      after
============  ==========================  ==========================
SS            +0.2 / +5.2 / +17.9         -8.6 / +3.5 / +8.3
TT            -0.5 / +3.4 / +13.3         -7.2 / +2.0 / +6.0
FF            -0.8 / +2.6 / +10.4         -5.6 / +1.5 / +5.8
pt_* slew TT  30.7 ps                     18.4 ps
============  ==========================  ==========================

============  ==========================  ==========================
Corner        run 14 placement,           run 14 placement,
              before (run 14's tree)      after
============  ==========================  ==========================
SS            -52.4 / -9.1 / +55.8, 58    -11.2 / -1.4 / +11.4, 0
              beyond 30 ps                beyond
TT            -32.5 / -3.8 / +58.6, 26    -7.7 / +2.3 / +16.1, 0
FF            -20.9 / -1.3 / +59.3, 25    -7.5 / +4.0 / +20.0, 0
pt_* slew TT  109.4 ps                    17.5 ps
setup / hold  -8.6 / +5.9 ps              -0.1 / +5.3 ps
============  ==========================  ==========================

On the global route's parasitics of run 16's placement the new branches
read -11.8 / +0.5 / +6.2 ps at SS, against -4.2 / +1.9 / +15.1 ps before.
Setup and hold at the tree stage, the shift-mode hold (+10.0 ps) and the
cell count were unchanged or within 50 instances.

4. Not run or open
==================

- The new branches have not been routed; their routed arrivals and the
  clocks check on them come with the next rebuild. Main's tree doubled its
  spread from the tree stage to the routed database in run 16.
- On run 14's placement the stage-2 root net reached 211 um with no
  repeater, and its arrivals drift later at FF.
- Stage 1 sits 4.9 to 8.3 ps late, because its one delay buffer added
  32 ps at SS against the 22 ps step.
