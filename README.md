<!-- ======================================================================= -->
<!-- README.md : sighet-txs block overview and status                        -->
<!-- ======================================================================= -->

# sighet-txs

sighet-txs is the intra transform-type and depth search unit of an AV1
encoder. For each 8x8 luma block it tries the seven intra transform types as
one 8x8 transform and as four 4x4 leaves, and sends the cheaper choice with
its levels and reconstruction. It is hardened in ASAP7 at 1.188 GHz as one
flat block with five SRAM macros, and four instances cover 4K60 luma.

![Placed layout of sighet_txs, flops coloured by unit (run 11)](runs/place.png)

![Final layout of sighet_txs, flops coloured by unit (run 15)](runs/final.png)

## Targets and results

The targets of the specification are listed below against the figures
measured so far. The RTL is frozen at commit `926cf76`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 841.7 ps, slack >= 0 | +22.5 ps on the extracted routed database (+132.9 ps TT, +171.9 ps FF) | `make signoff`, runs/15 | `5bb49e4` |
| Hold at SS, TT and FF | slack >= 0 | +0.5 ps at FF, +11.2 ps at TT, +13.5 ps at SS, in both modes | `make signoff`, runs/15 | `5bb49e4` |
| APB clock | 10 ns | met at every corner | `make signoff`, runs/15 | `5bb49e4` |
| Block period | <= 576 cycles | 574 cycles in steady state | bench `test=workload seed=1` | `926cf76` |
| Leaf turnaround | <= 104 cycles at four lanes | 102 cycles, on the schedule, the RTL and the final netlist | `tests/latency/run.sh`, runs/13 | `52917c2` |
| Pass-through latency | exactly 2 cycles | 2 cycles on the RTL and the final netlist | `tests/latency/run.sh`, runs/13 | `52917c2` |
| Cells | about 50,000 (estimate) | 123,525 synthesized; 147,064 placed cells in the final layout | `make signoff`, runs/15 | `5bb49e4` |
| Outline | 1.2:1 at 53% | 232.416 x 194.400 um core, 52.79% at the floorplan; 60.0% in the final layout | `check_floorplan`, runs/14 and 15 | `5bb49e4` |
| Scan | 16 chains, clk chains within one flop | 15 chains of 1,569 to 1,570 flops on clk, 410 on apb_pclk; all 16 flushed on the final netlist | `check_floorplan`, `check-scan`, runs/15 | `5bb49e4` |
| Port budgets | 300, 420 and 460 ps, 4 ns on APB | in the SDC; sdc, constrained and exceptions pass | `make signoff`, runs/15 | `5bb49e4` |
| Port-register skew | <= 30 ps from the mean | 118 pt_* port registers beyond 30 ps at SS (earliest -60.4 ps) and 1 at FF; bi_* and ro_* within 8.7 ps; sign-off's bar of 42.1 ps fails on one register; open | `report-clock`, `make signoff`, runs/15 | `5bb49e4` |
| Fanout | <= 32 loads a flop | worst 28 after placement | `check_fanout`, runs/15 | `5bb49e4` |
| SLVT share | <= 32% of cells | 0.56% (829 of 147,064 cells) | `check-vt`, runs/15 | `5bb49e4` |
| Static IR drop | <= 2% per rail | 1.20% (8.4 mV) worst rail, at 101.8 mW (TT, workload) | `make signoff`, runs/15 | `5bb49e4` |
| DRC and LVS | no error beyond a stock block's | drc and lvs pass | `make signoff`, runs/15 | `5bb49e4` |
| Routing | no router marker | 2 M3 spacing markers against VSS via stacks; open | `make signoff`, runs/15 | `5bb49e4` |
| Slew | Liberty's 0.32 ns | electrical passes; clock-pin slew 77.2 ps at TT on one register (limit 60 ps); open | `make signoff`, runs/15 | `5bb49e4` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 with the counter bench (16 of 20 by the main bench alone) | `signoff run --only lock,design,bench,mutants,coverage` | `a3c2ca5` |
| Coverage | 90% of lines and branches | 99.9% of lines (2,393 of 2,395), 99.9% of branches (786 of 787) with the counter bench | `signoff run --only lock,design,bench,mutants,coverage` | `a3c2ca5` |

## Status

The block is not signed off. `make signoff` runs end to end: run 15 built
the routed database, GDS and hand-off views and ran the whole sign-off in
both modes at every corner, then the project's own checks
(runs/15_route_repair_vt_eco.rst, commit `5bb49e4`). Its verdict was
`SIGNOFF FAIL sighet_txs (not signed off): 26 passed; failed: clocks; open:
rtl, routing`: clocks failed because its miss was new in that run and not
yet listed in `signoff/pending`; it is listed now, so the three open items
are all pending. Slack, electrical, drc, lvs, ir, power, gatesim, equiv and
crossings pass. Run 15 kept run 14's databases through the clock tree
(their stamps matched, built from a clean checkout of `44685b3`) and ran
every stage from the global route on.

RTL freeze: the RTL, the schedule package and the depths are frozen at
commit `926cf76`, with the outline below. Later changes to them are made
as ECOs on the frozen database.

| Outline | Width | Height | Area |
|---|---|---|---|
| die | 236.736 um | 198.720 um | 47,044.2 um2 |
| core | 232.416 um | 194.400 um | 45,181.7 um2 |

Closed:

- the block period (574 cycles) and the leaf turnaround (102 cycles) with
  the deeper pipelines that timing needed (review row R16), on the final
  netlist too
- setup and hold at every corner in both modes, and slew and capacitance,
  by repair on the global route's parasitics before the detailed route and
  an ECO of threshold swaps on the routed database (runs/15)
- the outline, macro and pin placement, the 16 balanced scan chains and the
  fanout target after placement
- IR drop, power, DRC, LVS, the grid, macros, placement, parasitics,
  gatesim, equiv, structure and crossings on the final database and netlist
- the bench, coverage and the mutation bars
- the project's own checks, each seen to fail on a planted fault: four-state
  reset, scan flush, latency, fanout, SLVT share and clock arrivals

Open, each listed in `signoff/pending` with the figures of runs/15:

- clocks: one pass-through port register on a long leaf of run 14's tree,
  77.2 ps of clock-pin slew at TT (limit 60) and 60.4 ps early at SS
  (limit 42.1); by the project's clock report, 118 of the 518 pt_* port
  registers lie more than 30 ps from the mean at SS (`port_skew`)
- routing: two M3 spacing markers between signal nets and VSS via stacks,
  the same in runs 14 and 15
- rtl: the final netlist of run 15 comes from run 14's synthesis, whose
  memory step renumbered register-array bits above a dropped constant
  lane. Synthesis without that step (`9fb2c1d`, on main) passes rtl on its
  floorplan database; on its placed database, 1,179 registers still differ,
  all behind placement copies of `u_decide.block_write` and `leaf_write`
  that the check pairs with no RTL register, for a reason not yet
  established. That synthesis has not been through the whole flow yet.

Main is ahead of run 15 by that synthesis and by a correction to the ECO
stage's margins (`0497f36`); the next rebuild runs every stage again.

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

Detailed routing of the block takes up to 47.8 GB at 12 threads (1 h 45 min
in runs/13, 2 h 05 min in runs/14, 1 h 49 min in runs/15), so a machine with 48 GB needs swap
space for it. The GDS is
streamed with every cell and macro LEF named in the layer technology.

## Test

The test command is `make ci`, which `.ci/run` calls. It runs the model,
schedule and vector checks, sign-off's lock, design, bench, coverage and
mutants checks, and the flow through placement with its floorplan, fanout
and constraint checks and sign-off's early run.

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
