<!-- ======================================================================= -->
<!-- README.md : sighet-txs block overview and status                        -->
<!-- ======================================================================= -->

# sighet-txs

sighet-txs is the intra transform-type and depth search unit of an AV1
encoder. For each 8x8 luma block it tries the seven intra transform types as
one 8x8 transform and as four 4x4 leaves, and sends the cheaper choice with
its levels and reconstruction. It is hardened in ASAP7 at 1.188 GHz as one
flat block with five SRAM macros, and four instances cover 4K60 luma.

![Final layout of sighet_txs, flops coloured by unit (run 21)](runs/final.png)

## Targets and results

The targets of the specification are listed below against the figures
measured so far. The RTL is frozen at commit `926cf76`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 841.7 ps, slack >= 0 | +3.2 ps on the extracted routed database (+141.3 ps TT, +193.3 ps FF) | `make signoff`, runs/21 | `88110dd` |
| Hold at SS, TT and FF | slack >= 0 | +3.1 ps at FF, +9.7 ps at TT, +5.1 ps at SS, in both modes | `make signoff`, runs/21 | `88110dd` |
| APB clock | 10 ns | met at every corner | `make signoff`, runs/21 | `88110dd` |
| Block period | <= 576 cycles | 574 cycles in steady state | bench `test=workload seed=1` | `926cf76` |
| Leaf turnaround | <= 104 cycles at four lanes | 102 cycles, on the schedule, the RTL and the final netlist | `tests/latency/run.sh` in `make signoff`, runs/21 | `88110dd` |
| Pass-through latency | exactly 2 cycles | 2 cycles on the RTL and the final netlist | `tests/latency/run.sh` in `make signoff`, runs/21 | `88110dd` |
| Cells | about 50,000 (estimate) | 122,955 synthesized; 145,904 placed cells in the final layout (units in `doc/unit_size.rst`) | `make signoff`, runs/21 | `88110dd` |
| Outline | 1.2:1 at 53%, die at most 47,045 um2 | 232.416 x 194.400 um core (die 47,044.2 um2), 52.62% at the floorplan, 59.7% in the final layout | `check_floorplan`, `make signoff`, runs/21 | `88110dd` |
| Scan | 16 chains, clk chains within one flop | chains 0 to 14 on clk within one flop of each other, chain 15 on apb_pclk; all 16 flushed on the final netlist (lengths in `doc/integration.rst`, section 5) | `check_floorplan`, `check-scan`, runs/21 | `88110dd` |
| Port budgets | 300, 420 and 460 ps, 4 ns on APB | in the SDC; sdc, constrained and exceptions pass | `make signoff`, runs/21 | `88110dd` |
| Port-register skew | <= 30 ps from the mean | none beyond 30 ps at any corner (pt_* from -8.5 to +8.2 ps at SS, the latest apb_pclk port register +28.2 ps); 28.2 ps by sign-off | `report-clock`, `make signoff`, runs/21 | `88110dd` |
| Fanout | <= 32 loads a flop | worst 30 after placement (`u_decide.s1_tag[8]_reg`, kept for the rtl check) | `check_fanout`, runs/21 | `88110dd` |
| SLVT share | <= 32% of cells | 0.63% (921 of 145,904 cells) | `check-vt`, runs/21 | `88110dd` |
| Static IR drop | <= 2% per rail | 1.05% (7.4 mV) worst rail, at 101.1 mW (TT, workload) | `make signoff`, runs/21 | `88110dd` |
| DRC and LVS | no error beyond a stock block's | drc and lvs pass | `make signoff`, runs/21 | `88110dd` |
| Routing | no router marker | no marker after 5 passes; routing passes | `make signoff`, runs/21 | `88110dd` |
| Slew | Liberty's 0.32 ns, 60 ps on clock pins at TT | electrical passes; clock pins at most 47.1 ps at TT (`u_inv_txfm.out_data[32]_reg/CLK`) | `make signoff`, runs/21 | `88110dd` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 with the counter bench | `make signoff`, runs/21 | `88110dd` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.9% of branches with the counter bench (99.8% and 99.7% by the main bench alone, doc/verification.rst) | `make signoff`, runs/21 | `88110dd` |

## Status

Release 1.0 of the block is signed off, as below. Release 1.1, an ECO on
its database, is not yet (see Release 1.1). Run 21 rebuilt main from a clean checkout
(`51eff3f`, with `88110dd` from the sign-off on, which only empties
signoff/pending) to GDS and its views, and ran the whole sign-off in both
modes at every corner, then the project's own checks
(runs/21_clean_rebuild.rst). Its verdict was `SIGNOFF PASS sighet_txs:
29 passed; not applicable: frozen, antenna, rebuilt, levels, record`, and
every project check passed. signoff/pending holds no item of 1.0, only
the open items of release 1.1.

RTL freeze: the RTL, the schedule package and the depths are frozen at
commit `926cf76`, with the outline below. Later changes to them are made
as ECOs on the frozen database.

| Outline | Width | Height | Area |
|---|---|---|---|
| die | 236.736 um | 198.720 um | 47,044.2 um2 |
| core | 232.416 um | 194.400 um | 45,181.7 um2 |

Closed, all in run 21:

- the block period (574 cycles) and the leaf turnaround (102 cycles) with
  the deeper pipelines that timing needed (review row R16), on the final
  netlist too
- setup and hold at every corner in both modes, with +3.2 ps of setup at
  SS and +3.1 ps of hold at FF, by repair on the global route's parasitics
  before the detailed route; the ECO stage on the routed database found
  nothing to swap
- clock slew: every register clock pin at most 47.1 ps at TT, with the
  tree stage's buffer for registers farther than 60 um from their clock
  driver (run 19 missed by one pin at 74.8 ps)
- rtl: the final netlist matches the RTL, with the register copies kept
  comparable (`481b954`) and placed from timing (runs/20)
- port-register skew (the pass-through branches of runs/18) and routing
  with no router marker, with the rail stacks' 24 nm pads
- the outline, macro and pin placement, the 16 balanced scan chains and the
  fanout target after placement
- IR drop, power, DRC, LVS, the grid, macros, placement, parasitics,
  gatesim, equiv, structure and crossings on the final database and netlist
- the bench, coverage and the mutation bars
- the project's own checks, each seen to fail on a planted fault: four-state
  reset, scan flush, latency, fanout, SLVT share and clock arrivals, and
  the hand-off views with their check

Small margins in run 21: +3.2 ps of setup at SS, and the latest apb_pclk
port register (the buffered register copy) at 28.2 ps from its clock's
mean against the specification's 30 ps.

Open beyond sign-off:

- The detailed route's memory peak, 47.7 GB at 12 threads in run 21, is
  above the 40 GB goal after three attempts (runs/16 and 19). The growth
  is live heap, and its largest share is the design-rule checker data of
  the router's workers.

## Release 1.0

Release 1.0 is commit `b86dda3`. The commits after it up to `b729dfb`
change records and documents only, and the release 1.1 work after them
leaves the 1.0 RTL, flow scripts and database as they are.

| Run | Command | Verdict | Record |
|---|---|---|---|
| 21 | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, then the project's checks | `SIGNOFF PASS sighet_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`; every project check passed | runs/21_clean_rebuild.rst |
| 22 | `signoff run signoff/sighet_txs.toml --release` on run 21's build | `SIGNOFF PASS sighet_txs: 30 passed; not applicable: frozen, antenna, rebuilt, levels` | runs/22_release.rst |

The hand-off views are built, not committed. From a clean checkout of
`b86dda3`, `make signoff` rebuilds the block and writes them into
`build/sighet_txs/views`: GDS, LEF abstract, Liberty at SS, TT and FF in
functional mode, the final netlist, SPEF, SDC for both modes, timing
reports for every mode and corner, the latency report, and the view check,
with an index in `views/README`. `make views` builds the views alone from
an existing final database. `doc/integration.rst` describes each view and
its limits. The rebuild took 3 h 17 min on this machine, with a detailed
route that needs about 48 GB (see Tools).

Run 21's power at TT on the workload was 101.1 mW, made up as below
(`build/signoff/sighet_txs/report.json` of that run; the macros' share
rests on 1.5 mW counted for each SRAM).

| Part | Power |
|---|---|
| clock network | 26.9 mW |
| registers | 30.4 mW |
| macros | 24.2 mW |
| combinational logic | 19.6 mW |
| leakage (in the parts above) | 0.85 mW |

Open at the release: the detailed route's memory peak, 47.7 GB against
the 40 GB goal.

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
commit `a5911ef` (runs/24_eco1_layout.rst); run 24 was the first layout.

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
| Project checks | pass | floorplan, SLVT share (0.64%), report-clock, four-state, scan flush, latency (102 cycles) and views pass; fanout fails | pass |

Open in 1.1:

- Routing: 348 router markers in sign-off's check of run 25, with drc
  failing on the same places (58 markers in the judged rules). The ECO
  route holds every other 1.0 wire as special wiring, and the router does
  not check its new wires against them for corner spacing and end-of-line
  rules. Three routing methods were tried (runs/24_eco1_layout.rst).
- The goal on rerouted nets: 1,711 against 1,122. The plan counted the
  nets that the patch touches, not the 364 1.0 nets whose low-layer wires
  run over a site that a new cell takes, nor the repair.
- Fanout: `u_apb.request_word[0]_reg` drives 69 loads, because the copied
  read-mux cone reads that register where 1.0 spread its loads over the
  register's placement copies, which have no room left. A copy more for
  the new loads is the fix, not yet made.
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
47.7 GB in runs/21), so a machine with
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
`check-vt`, `report-clock`, `check-fourstate`, `check-scan` and
`check-latency`. `make views` builds the views alone, with their check and
the latency report; `doc/integration.rst` lists them. `make unit-size`
counts the cells of each unit in a synthesis with the hierarchy kept and
rewrites `doc/unit_size.rst`.

## Documents

The specification is `doc/spec.rst`, with the ports and registers in
`doc/interface.rst`, the notes for the chip in `doc/integration.rst`, the
review findings in `doc/design_review.rst` and the testbench plan and
mutation results in `doc/verification.rst`. `runs/` holds a record of each
run that decided something and the table of runs.
