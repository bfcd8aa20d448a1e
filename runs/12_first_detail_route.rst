.. ===========================================================================
.. 12_first_detail_route.rst : first detailed route of the frozen RTL
.. ===========================================================================

########################################################
Run 12: first detailed route of the frozen RTL
########################################################

1. Run
======

``make detail_route`` on the global-route database of run 11 (commit
``687060c``), 8 threads. It was stopped in its fourth pass, after 1 h 55 min,
because it would not end within the session. The tool's lines::

    [INFO DRT-0199]   Number of violations = 43346.     (pass 0, 30 min)
    [INFO DRT-0199]   Number of violations = 7427.      (pass 1)
    [INFO DRT-0199]   Number of violations = 5868.      (pass 2)
    [INFO DRT-0267] cpu time = 04:21:06, elapsed time = 00:33:53, memory = 42867.90 (MB), peak = 45782.70 (MB)

After pass 2 the violations were these, by kind and layer:

==============  =====  =====  =====  =====
Kind            M2     M3     V3     M4
==============  =====  =====  =====  =====
short           167    2,351  0      3
end-of-line     258    54     0      9
EOL keep-out    1,350  141    0      48
metal spacing   73     521    0      10
cut spacing     0      0      57     0
==============  =====  =====  =====  =====

2. Diagnosis
============

The global router had placed 42% of M2 and 39% of M3 in use and left M5 to
M7 almost empty (7%, 8% and 0.05%), with no overflow on any layer. Its
resource model counts tracks that the detailed router cannot use on the
lowest layers: the pin access of 150,000 cells, the M2 followpin rails and
the M2-to-M9 via stacks under every strap. The even adjustment of 0.25
therefore sends far too much wire to M2 and M3.

3. Layer adjustments
====================

Global routing was run again on the same tree with adjustments of 0.6 on M2,
0.55 on M3, 0.35 on M4 and 0.1 on M5 to M7 (variant B; variant A used 0.5,
0.5, 0.3 and 0.1). The global router's figures are given below.

=====================  ===========  ===========  ===========
Layer use              0.25 each    variant A    variant B
=====================  ===========  ===========  ===========
M2 demand              430,461      334,132      271,529
M3 demand              548,417      428,601      396,536
M4 demand              350,306      377,276      378,240
M5 demand              80,486       201,805      239,113
M6 demand              72,424       141,071      200,537
overflow               0            0            0
worst setup            -27.5 ps     -27.0 ps     -26.6 ps
worst hold             -8.7 ps      -8.5 ps      -37.8 ps
=====================  ===========  ===========  ===========

In variant B hold at the fast corner falls to -37.8 ps on scan and data
inputs of one gated group of the forward transpose, which the routed
database ECO must repair with buffers.

Variant B is now the flow's setting (commit ``b9c47ef``). A detailed route
of its global-route database, at 8 threads, ended its first pass with 35,385
violations against 43,346, and was stopped there. The tool's lines::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    Short                0   1702     34   2373     31    102
    eolKeepOut           0   9366      0    478      0    488
    Recheck             16   7842      0   4995      0   1361
    [INFO DRT-0199]   Number of violations = 35385.

The adjustments cut the first pass's violations by 18% only. Most of those
left are end-of-line keep-outs and rechecks on M2 around cell pins, so the
crowding is at pin access. The placement stages set no cell padding, and
the cells sit at the 0.62 target density in the units' centres; padding in
global and detailed placement is the next measure, judged again on the
first pass of the detailed router.

4. Not checked
==============

No routed database, GDS or whole sign-off run exists for the frozen RTL.
The detailed router's 42 GB at 8 threads needs swap space on a 48 GB
machine; swap was added for this run.
