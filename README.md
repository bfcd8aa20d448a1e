<!-- ======================================================================= -->
<!-- README.md : sighet-txs block overview and status                        -->
<!-- ======================================================================= -->

# sighet-txs

sighet-txs is the intra transform-type and depth search unit of an AV1
encoder. For each 8x8 luma block it tries the seven intra transform types as
one 8x8 transform and as four 4x4 leaves, and sends the cheaper choice with
its levels and reconstruction. It is hardened in ASAP7 at 1.188 GHz as one
flat block with five SRAM macros, and four instances cover 4K60 luma.

![Final layout of sighet_txs, flops coloured by unit (run 26)](runs/final.png)

## Targets and results

The targets of the specification are listed below against the figures
measured so far. The RTL is frozen at commit `926cf76`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 841.7 ps, slack >= 0 | +12.1 ps on the extracted routed database (+132.3 ps TT, +187.7 ps FF) | `make signoff`, runs/26 | `6390fa5` |
| Hold at SS, TT and FF | slack >= 0 | +2.0 ps at FF, +10.1 ps at TT, +8.2 ps at SS, in both modes | `make signoff`, runs/26 | `6390fa5` |
| Core reset fall | unit reset registers high from the first clk edge after `rst_n` falls (specification 4.1) | setup and hold met at every unit reset register at SS, TT and FF; worst +15.7 ps at SS (`reset_apb_core_reg_copy3`), its required time 80.0 ps before that edge | `check-reset-bound`, `make signoff`, runs/26 | `6390fa5` |
| APB clock | 10 ns | met at every corner | `make signoff`, runs/26 | `6390fa5` |
| Block period | <= 576 cycles | 574 cycles in steady state | bench `test=workload seed=1` | `926cf76` |
| Leaf turnaround | <= 104 cycles at four lanes | 102 cycles, on the schedule, the RTL and the final netlist | `tests/latency/run.sh` in `make signoff`, runs/26 | `6390fa5` |
| Pass-through latency | exactly 2 cycles | 2 cycles on the RTL and the final netlist | `tests/latency/run.sh` in `make signoff`, runs/26 | `6390fa5` |
| Cells | about 50,000 (estimate) | 122,955 synthesized; 145,930 placed cells in the final layout (units in `doc/unit_size.rst`) | `make signoff`, runs/26 | `6390fa5` |
| Outline | 1.2:1 at 53%, die at most 47,045 um2 | 232.416 x 194.400 um core (die 47,044.2 um2), 52.62% at the floorplan, 59.7% in the final layout | `check_floorplan`, `make signoff`, runs/26 | `6390fa5` |
| Scan | 16 chains, clk chains within one flop | chains 0 to 14 on clk within one flop of each other, chain 15 on apb_pclk; all 16 flushed on the final netlist (lengths in `doc/integration.rst`, section 5) | `check_floorplan`, `check-scan`, runs/26 | `6390fa5` |
| Port budgets | 300, 420 and 460 ps, 4 ns on APB | in the SDC; sdc, constrained and exceptions pass | `make signoff`, runs/26 | `6390fa5` |
| Port-register skew | <= 30 ps from the mean | clk: none beyond 30 ps at any corner (latest +27.4 ps at SS, pt_* from -18.2 to +6.5 ps). apb_pclk: two registers beyond, `u_apb.request_word[0]_reg_copy1` and `_copy2` at +40.0 ps at SS, +34.9 ps at TT and +31.3 ps at FF (open, see Status); sign-off's clocks check passes (42.1 ps on clk, 500 ps on apb_pclk) | `report-clock`, `make signoff`, runs/26 | `6390fa5` |
| Fanout | <= 32 loads a flop | worst 30 after placement (`u_decide.s1_tag[8]_reg`, kept for the rtl check) | `check_fanout`, runs/26 | `6390fa5` |
| SLVT share | <= 32% of cells | 0.53% (770 of 145,930 cells) | `check-vt`, runs/26 | `6390fa5` |
| Static IR drop | <= 2% per rail | 1.00% (7.0 mV) worst rail, at 101.3 mW (TT, workload) | `make signoff`, runs/26 | `6390fa5` |
| DRC and LVS | no error beyond a stock block's | drc and lvs pass | `make signoff`, runs/26 | `6390fa5` |
| Routing | no router marker | no marker after 5 passes; routing passes | `make signoff`, runs/26 | `6390fa5` |
| Slew | Liberty's 0.32 ns, 60 ps on clock pins at TT | electrical passes; clock pins at most 46.8 ps at TT (`u_seq.committed[213]_reg/CLK`) | `make signoff`, runs/26 | `6390fa5` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 with the counter bench | `make signoff`, runs/26 | `6390fa5` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.9% of branches with the counter bench (99.8% and 99.7% by the main bench alone, doc/verification.rst) | `make signoff`, runs/26 | `6390fa5` |

## Status

Release 1.0 of the block is signed off, as below. Release 1.1, an ECO on
its database, is not yet (see Release 1.1).

Run 26 rebuilt release 1.0 from synthesis with the corrected core reset
constraint (`6390fa5`): the fall of `rst_n` is timed through the
synchronizer's clear arc to every unit reset register, with setup and hold
against that register's own clock edge. The constraint is an input of the
timing-driven placement, so the layout is a new one. The whole sign-off
in both modes at every corner ended `SIGNOFF PASS sighet_txs: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, record`, and run 27 ran
the release bars on the same build (runs/26_reset_bound_rebuild.rst).
signoff/pending holds no item of 1.0, only the open items of release 1.1.

RTL freeze: the RTL, the schedule package and the depths are frozen at
commit `926cf76`, with the outline below. Later changes to them are made
as ECOs on the frozen database.

| Outline | Width | Height | Area |
|---|---|---|---|
| die | 236.736 um | 198.720 um | 47,044.2 um2 |
| core | 232.416 um | 194.400 um | 45,181.7 um2 |

Closed, all in run 26:

- the block period (574 cycles) and the leaf turnaround (102 cycles) with
  the deeper pipelines that timing needed (review row R16), on the final
  netlist too
- setup and hold at every corner in both modes, with +12.1 ps of setup at
  SS and +2.0 ps of hold at FF, by repair on the global route's parasitics
  before the detailed route; the ECO stage on the routed database found
  nothing to swap
- the core reset fall at every unit reset register before the first clk
  edge there, at SS, TT and FF (`make check-reset-bound`)
- clock slew: every register clock pin at most 46.8 ps at TT
- rtl: the final netlist matches the RTL, with the register copies kept
  comparable (`481b954`) and placed from timing (runs/20)
- routing with no router marker, with the rail stacks' 24 nm pads
- the outline, macro and pin placement, the 16 balanced scan chains and the
  fanout target after placement
- IR drop, power, DRC, LVS, the grid, macros, placement, parasitics,
  gatesim, equiv, structure and crossings on the final database and netlist
- the bench, coverage and the mutation bars
- the project's own checks, each seen to fail on a planted fault or a bad
  input: four-state reset, scan flush, latency, fanout, SLVT share, clock
  arrivals, the core reset bound, and the hand-off views with their check

Open beyond sign-off:

- Port-register skew on apb_pclk: `u_apb.request_word[0]_reg_copy1` and
  `_copy2` arrive 40.0 ps after the clock's mean at SS (34.9 ps at TT, 31.3
  ps at FF), over the plan's 30 ps. Sign-off's clocks check holds apb_pclk port registers
  to 5% of its 10 ns period and passes. In run 21 the first of them had a
  clock buffer of its own, being over 60 um from its driver, and stood at
  +28.2 ps; in run 26 no register was that far from its driver. No fix was
  made.
- The detailed route's memory peak, 47.8 GB at 12 threads in run 26, is
  above the 40 GB goal after three attempts (runs/16 and 19). The growth
  is live heap, and its largest share is the design-rule checker data of
  the router's workers.
- The bench's reset monitor checks `bi_ready` and `ro_valid` from the third
  rising edge after `rst_n` falls, so the second edge that the interface
  specification states is left to the timing check above
  (doc/verification.rst, section 5).

## Release 1.0

Release 1.0 was first signed off at commit `b86dda3` (runs 21 and 22).
That layout timed the core reset fall only to the synchronizer's own pins,
and its bound would have accepted the fall at a unit reset register one
edge late. Release 1.0 is now the same RTL laid out again with the
corrected constraint and signed off at commit `51a413f` (runs 26 and 27);
the commits after it change records, documents and release 1.1 only.

| Run | Command | Verdict | Record |
|---|---|---|---|
| 26 | the flow from synthesis (`make view-files`), `signoff run signoff/sighet_txs.toml --record`, the project's checks and `make check-reset-bound` with both constraints | `SIGNOFF PASS sighet_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`; every project check passed | runs/26_reset_bound_rebuild.rst |
| 27 | `signoff run signoff/sighet_txs.toml --release` on run 26's build | `SIGNOFF PASS sighet_txs: 30 passed; not applicable: frozen, antenna, rebuilt, levels` | runs/26_reset_bound_rebuild.rst |

The hand-off views are built, not committed. From a clean checkout,
`make signoff` rebuilds the block and writes them into
`build/sighet_txs/views`: GDS, LEF abstract, Liberty at SS, TT and FF in
functional mode, the final netlist, SPEF, SDC for both modes, timing
reports for every mode and corner, the latency report, and the view check,
with an index in `views/README`. `make views` builds the views alone from
an existing final database. `doc/integration.rst` describes each view and
its limits. The chain from global placement to GDS took 2 h 30 min on this
machine in run 26, with a detailed route that needs about 48 GB (see
Tools).

Run 26's power at TT on the workload was 101.3 mW, made up as below
(`build/signoff/sighet_txs/report.json` of that run; the macros' share
rests on 1.5 mW counted for each SRAM).

| Part | Power |
|---|---|
| clock network | 27.0 mW |
| registers | 30.3 mW |
| macros | 24.2 mW |
| combinational logic | 19.7 mW |
| leakage (in the parts above) | 0.85 mW |

Open at the release: the apb_pclk port-register skew above the plan's
30 ps, and the detailed route's memory peak, 47.8 GB against the 40 GB
goal.

## Release 1.1

Release 1.1 adds the SPLITS register at 0x024 (blocks split into four
4x4 leaves since core reset) and reads ID as 0x7458_0002. It is made as an
ECO on the final database of release 1.0: the 1.0 RTL and scripts are
unchanged, and `make` still rebuilds the 1.0 database before it. The RTL,
model and bench changes are `eco/sighet_txs_eco1.patch`, which
`make eco1-source` applies to a copy in `build/sighet_txs_eco1/src`. The
stages are `make eco1-synth` (the flow's synthesis of the copy),
`eco1-logic` (`flow/eco1_logic.py`: changed registers by simulation and
SAT, their cones copied into the 1.0 database, dead gates swept, clock
leaves and scan places of the new flops), `eco1-place`, `eco1-route`,
`eco1-finish` and `eco1-gds`, each saving its database in
`build/sighet_txs_eco1`. Its sign-off configuration is
`signoff/sighet_txs_eco1.toml`, with the same locked limits, a `[frozen]`
table on the 1.0 database and its own goals. `make signoff` signs off 1.0
and then 1.1; `make eco1-signoff` does 1.1 alone.

**Release 1.1 is not signed off.** Its figures are below, from run 25 on
commit `a5911ef` (runs/24_eco1_layout.rst), an ECO on run 21's 1.0
database; run 24 was the first layout. On run 26's 1.0 database the ECO was
run again (runs/26_reset_bound_rebuild.rst, section 7): the logic patch,
placement, the route of the touched nets (no marker by the router's own
count) and the repair (+12.2 ps setup at SS and +2.2 ps hold at FF,
estimated) ran, and its second route was stopped before it ended, so 1.1
has no final layout on run 26's database and no sign-off run of it.

| Target | Required | Release 1.1 | Release 1.0 (run 21) |
|---|---|---|---|
| Sign-off, whole run in both modes at every corner | SIGNOFF PASS | SIGNOFF FAIL: 27 passed; failed: routing, drc, goals, record | SIGNOFF PASS |
| Setup at SS | slack >= 0 | +3.2 ps | +3.2 ps |
| Hold at FF, both modes | >= +2 ps | +2.7 ps (+8.4 ps TT, +18.3 ps SS) | +3.1 ps |
| Port registers from their clock's mean | <= 30 ps | none beyond; `apb_*` from -12.2 to +12.5 ps at SS; clocks check passes | 28.2 ps |
| Register clock pins at TT | <= 60 ps | clocks check passes | 47.1 ps |
| Static IR drop | <= 2% | 1.05% (7.37 mV) | 1.05% (7.37 mV) |
| Power, TT workload | | 101.0 mW: clock 26.9, registers 30.4, macros 24.2, combinational 19.6, leakage 0.85 | 101.1 mW: clock 26.9, registers 30.4, macros 24.2, combinational 19.6, leakage 0.85 |
| Router markers | none | 348 in the ECO region (corner spacing and end-of-line rules) | none |
| 1.0 cells moved | 0 (goal) | 0 | |
| Cells added, removed | at most 634 added (goal) | 609 added, 339 removed, 0 resized | |
| Nets rerouted | at most 1,122 (goal) | 1,711 | |
| Cells | about 50,000 (estimate) | 146,174 in the final layout, 33 flops more | 145,904 |
| Scan | 16 chains, `clk` chains within one flop | 1,566 to 1,567 flops on the `clk` chains, chain 15 as in 1.0; all flushed | `doc/integration.rst`, section 5 |
| Equivalence and RTL | pass | equiv and rtl pass against the patched synthesis and RTL | pass |
| Project checks | pass | floorplan, SLVT share (0.64%), report-clock, four-state, scan flush, latency (102 cycles) and views pass; fanout fails (passes after placement on run 26's database, worst 30) | pass |

Open in 1.1:

- Routing: 348 router markers in sign-off's check of run 25, with drc
  failing on the same places (58 markers in the judged rules). The ECO
  route holds every other 1.0 wire as special wiring, and the router does
  not check its new wires against them for corner spacing and end-of-line
  rules. Three routing methods were tried (runs/24_eco1_layout.rst).
- The goal on rerouted nets: 1,711 against 1,122. The plan counted the
  nets that the patch touches, not the 364 1.0 nets whose low-layer wires
  run over a site that a new cell takes, nor the repair.
- Fanout: in run 25 `u_apb.request_word[0]_reg` drove 69 loads, because
  the copied read-mux cone read that register where 1.0 spread its loads
  over placement copies with no room left. The patch now adds register
  copies for such loads (three of that register, two of
  `reset_seq_count_reg`) and splits a new inverter that carried 33 of them;
  on run 26's database the fanout check passes after placement (worst 30).
  It has not been run on a final 1.1 database.
- record: runs/signoff.csv has no rows for release 1.1, since no run of it
  has passed; and the `--release` run of 1.1 was not made.

## Tools

The project needs the tools below, and reads the ASAP7 platform where it is
installed (`$FLOW_HOME`, `/opt/orfs/flow` by default).

| Tool | Version | Use |
|---|---|---|
| `signoff` | 1.6d | the project's sign-off command (`signoff help`) |
| OpenROAD | 26Q2 | floorplan to GDS stages, Python on OpenDB |
| Yosys | 0.69, with `read_slang` | synthesis, cell models for the netlist simulations |
| Verilator | 5.046 | testbench, latency and scan simulations |
| Icarus Verilog | 13.0 | four-state reset simulation |
| KLayout | 0.30.8 | GDS and layout picture |
| python3 | 3.11, with numpy | reference model, schedule, vectors, flow scripts |

Detailed routing of the block takes up to 47.8 GB at 12 threads (1 h 49 min
in runs/15, 2 h 0 min in runs/16, 1 h 32 min in runs/19, 1 h 31 min and
47.7 GB in runs/21, 1 h 36 min and 47.8 GB in runs/26), so a machine with
48 GB needs swap space for it. The GDS is
streamed with every cell and macro LEF named in the layer technology.

## Test

The test command is `make ci`, which `.ci/run` calls. It runs the model,
schedule and vector checks, sign-off's lock, design, bench, coverage and
mutants checks, the same lock, design and bench checks of release 1.1 on
the patched copy, and the flow through placement with its floorplan,
fanout and constraint checks and sign-off's early run.

`make signoff` rebuilds the block to GDS and its hand-off views (in
`build/sighet_txs/views`), runs `signoff run signoff/sighet_txs.toml` whole,
and then the project's own checks: `check-floorplan`, `check-fanout`,
`check-vt`, `report-clock`, `check-reset-bound`, `check-fourstate`,
`check-scan` and `check-latency`. `make views` builds the views alone, with their check and
the latency report; `doc/integration.rst` lists them. `make unit-size`
counts the cells of each unit in a synthesis with the hierarchy kept and
rewrites `doc/unit_size.rst`.

## Documents

The specification is `doc/spec.rst`, with the ports and registers in
`doc/interface.rst`, the notes for the chip in `doc/integration.rst`, the
review findings in `doc/design_review.rst` and the testbench plan and
mutation results in `doc/verification.rst`. `runs/` holds a record of each
run that decided something and the table of runs.
