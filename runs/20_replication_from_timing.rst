.. ===========================================================================
.. 20_replication_from_timing.rst : register copies grouped and placed from
..                                  the placed timing at SS
.. ===========================================================================

##################################################################
Run 20: register replication from placed timing
##################################################################

1. Cause
========

The replication step placed every copy at the centre of its loads, so the
net at its data input ran from the data source across the core, shared by
all copies of the register. On a floorplan built from main at ``09a6798``
(frozen 232.416 um core, synthesis of run 16), the place stage of main's
script ended with the copies' data inputs as its worst endpoints::

    worst slack max -120.0
    tns max -6727.1
    u_seq.slot_fwd_tag[7]_reg_copy26/D (SDFHx1_ASAP7_75t_L)  782.45  902.43 -119.98 (VIOLATED)

The path reached the copy through five buffers that ``repair_design`` had
put on the data net, 166 ps in all. At the tree stage the same endpoints
opened the setup repair at -159.5 ps with 558 violating endpoints.

2. Change
=========

``flow/replicate.py`` now times the globally placed database at SS in its
own session (placement Liberty views, ``constraints/func.sdc``, the
platform's wire RC, ``estimate_parasitics -placement``) and reads required
times and arrivals through OpenROAD's Python timing API. In timing mode
(``replicate_mode``), a copy stands on the line from the data source to its
group centre. It leaves the centre only as far as needed to bring both its
estimated data slack and its worst load slack to ``replicate_slack_target``
(25 ps), or else to the point where the smaller of the two is best. Groups
are cut further while a load misses its required time from the centre. Every
flop over 28 loads is still copied in both modes, and the rtl exception of
specification section 12.2 is unchanged. The step prints the worst fanout
and the setup at SS before and after the copies into the global placement
log. A ``Tcl`` command that fails inside the step ends it with an error,
because ``evalTclString`` returns an error message as its result. The step
was seen to fail on a missing ``func.sdc`` (``replicate.py: read_sdc
constraints/func.sdc: STA-0340``) and on one without a clock
(``replicate.py: no clock in constraints/func.sdc``), leaving the database
unchanged.

The delay model was fitted on the 1,268 flops whose names contain ``_copy``
(the 1,203 copies among them) in the position-mode place database (arrivals
at SS, placement parasitics). A data net gave 1.22 ps/um of Manhattan
distance from the source (intercept -0.6 ps). A copy's output arrival had a
median of 123.1 ps, and its loads a further 23.8 ps plus 1.25 ps/um. The
settings are 1.2 ps/um and 145 ps. On the balanced run's place database the
loads gave 0.99 ps/um and 25.6 ps with a median output arrival of 96.6 ps,
so the load estimate errs about 20 ps to the safe side there. The fits were
made by a scratch script in an OpenROAD Python session, which is not kept in
the repository.

3. Results
==========

The floorplan was built once by ``make floorplan`` from main with run 16's
synthesis (``synth.v`` of the base build). Global placement was identical in
all three runs (HPWL 600,417,026 at iteration 396), and so were the groups:
417 registers, 1,203 copies and 1,110 inverters, 290 loads held on the
originals, ``u_decide.s1_tag[8]_reg`` left uncopied at 30 loads. Every stage
ran at 4 threads. The balanced run was made before the slack target existed.
The replication step rerun on its pre-copy database with the target at 1e9
gives the same unrepaired setup (-316.0 ps, -54,810.7 ps), and the move
figures of that column come from the rerun. Main's script prints no timing,
so the position column's figures of the replication step come from the new
script in position mode on the same pre-copy database, which formed the
same groups. The figures are at SS, with ideal clocks at the place stage
and placement parasitics throughout.

=====================================  =============  =============  =============
Figure                                 position       timing,        timing,
                                       (main)         target 25 ps   balanced
=====================================  =============  =============  =============
copies moved off the group centre      0              333            1,011
mean move of those moved               0              9.5 um         46.1 um
setup before copies, WNS / TNS         -19.7 /        -19.7 /        -19.7 /
                                       -50.6 ps       -50.6 ps       -50.6 ps
after copies, unrepaired, WNS          -1,029.0 ps    -768.2 ps      -316.0 ps
worst fanout, before / after           2,375 / 30     2,375 / 30     2,375 / 30
place: repair_design buffers           2,282          2,314          3,502
place: WNS                             -120.0 ps      -62.7 ps       -31.8 ps
place: TNS                             -6,727.1 ps    -2,889.8 ps    -346.3 ps
place: instances / area                136,355 /      136,387 /      137,575 /
                                       25,285 um2     25,288 um2     25,458 um2
check_fanout: worst, over 32           30, 0          30, 0          30, 0
tree, before setup repair: WNS         -159.5 ps      -98.8 ps       -81.7 ps
tree, violating endpoints              558            634            447
setup repair: buffers / resized (Vt)   220 / 314      159 / 262      113 / 158
                                       (269)          (224)          (117)
hold buffers                           4,205          2,792          7,861
cts: WNS / TNS                         +4.2 / 0 ps    +9.1 / 0 ps    +4.4 / 0 ps
cts: hold, functional / shift          +9.3 / +10.0   +9.7 / +10.0   +9.4 / +10.0
cts: instances / area                  150,446 /      150,282 /      151,210 /
                                       26,965 um2     26,948 um2     27,092 um2
=====================================  =============  =============  =============

The balanced placement gained most at the place stage (88 ps), because it
took the copies of the wide registers back to their sources, but its copy
output nets were long. ``repair_design`` then put 1,220 more buffers on
them, the tree stage ended with 764 more instances than main's, and setup
after repair was the same (+4.4 against +4.2 ps). With the target of 25 ps,
333 copies moved, 9.5 um on average. The place stage gained 57 ps of WNS
and 57% of TNS at the cost of 32 buffers. After the tree and repair, setup
was 4.9 ps better than main's, with 164 fewer instances and 17 um2 less
area, 45 fewer Vt swaps and 61 fewer setup buffers. The gain at the tree
stage is small. Hold buffer counts varied between 2,792 and 7,861 with
nearly the same hold repair area (+2.6 to +2.7%), so they are not read as
a result. Timing mode with the 25 ps target is the new default.

The worst endpoints at the place stage with the target are still copies of
``u_seq.slot_fwd_tag[7]_reg`` (2,375 loads, 84 copies)::

    u_seq.slot_fwd_tag[7]_reg_copy84/D (SDFHx1_ASAP7_75t_L)  782.24  844.97  -62.73 (VIOLATED)

Their data net feeds 85 data inputs through a buffer tree that the linear
model does not see.

4. Checks
=========

The rtl check of sign-off was run on each timing-mode place database, copied
to the configuration's ``final.odb`` path as for ``481b954`` (``signoff run
signoff/sighet_txs.toml --only rtl``). On the balanced database it passed 7
of 7 items in 820 s, with 24,839 of 24,841 registers' next states proved
equal and the other 2 (``u_quant.sum_bits[0][0]`` and ``[1][0]``) resting on
20,000 random cycles with no difference. On the database of the 25 ps target
it passed 7 of 7 items in 708 s, with the same counts. No register differed
in either. ``scripts/check_fanout.py`` passed on all three place databases
(worst 30, none over 32).

5. Not run or open
==================

- No run was routed. Whether the gain of 4.9 ps at the tree stage holds
  after global and detailed routing is open.
- The data-net delay of a register with many copies is not modelled
  (``u_seq.slot_fwd_tag[7]_reg`` above). On the target run's place database,
  copies of registers with more than 32 flops took 131.0 ps over 92.9 um
  on average, where the model gives 111 ps. A fit with a term for the flops
  on the data net (0.78 ps/um and 9.5 ps for each doubling) lowers the rms
  error over all copies from 41.5 to 36.6 ps. It was not tried in the flow.
- Copying flops at or under 28 loads whose loads are spread and whose
  worst load slack is negative was not tried.
- The delay model was fitted on one placement and not checked at FF or
  after the tree.
