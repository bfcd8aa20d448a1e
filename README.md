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

![Final layout of sighet_txs, flops coloured by unit (run 16)](runs/final.png)

## Targets and results

The targets of the specification are listed below against the figures
measured so far. The RTL is frozen at commit `926cf76`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 841.7 ps, slack >= 0 | +22.3 ps on the extracted routed database (+129.4 ps TT, +181.5 ps FF) | `make signoff`, runs/16 | `b51e192` |
| Hold at SS, TT and FF | slack >= 0 | +2.2 ps at FF, +10.5 ps at TT, +10.1 ps at SS, in both modes | `make signoff`, runs/16 | `b51e192` |
| APB clock | 10 ns | met at every corner | `make signoff`, runs/16 | `b51e192` |
| Block period | <= 576 cycles | 574 cycles in steady state | bench `test=workload seed=1` | `926cf76` |
| Leaf turnaround | <= 104 cycles at four lanes | 102 cycles, on the schedule, the RTL and the final netlist | `tests/latency/run.sh`, runs/13 | `52917c2` |
| Pass-through latency | exactly 2 cycles | 2 cycles on the RTL and the final netlist | `tests/latency/run.sh`, runs/13 | `52917c2` |
| Cells | about 50,000 (estimate) | 122,955 synthesized; 146,034 placed cells in the final layout (units in `doc/unit_size.rst`) | `make signoff`, runs/16 | `b51e192` |
| Outline | 1.2:1 at 53%, die at most 47,045 um2 | 231.984 x 194.400 um core (die 46,958.3 um2), 52.72% at the floorplan, 59.9% in the final layout; the frozen 232.416 um core is restored for the next rebuild (`ec33ae0`) | `check_floorplan`, `make signoff`, runs/16 | `b51e192` |
| Scan | 16 chains, clk chains within one flop | 15 chains of 1,564 to 1,565 flops on clk, 410 on apb_pclk; all 16 flushed on the final netlist | `check_floorplan`, `check-scan`, runs/16 | `b51e192` |
| Port budgets | 300, 420 and 460 ps, 4 ns on APB | in the SDC; sdc, constrained and exceptions pass | `make signoff`, runs/16 | `b51e192` |
| Port-register skew | <= 30 ps from the mean | none beyond 30 ps at SS or FF (pt_* from -19.1 to +19.0 ps at SS); 23.1 ps by sign-off, clocks passes | `report-clock`, `make signoff`, runs/16 | `b51e192` |
| Fanout | <= 32 loads a flop | worst 28 after placement | `check_fanout`, runs/16 | `b51e192` |
| SLVT share | <= 32% of cells | 0.56% (813 of 146,034 cells) | `check-vt`, runs/16 | `b51e192` |
| Static IR drop | <= 2% per rail | 0.96% (6.7 mV) worst rail, at 101.4 mW (TT, workload) | `make signoff`, runs/16 | `b51e192` |
| DRC and LVS | no error beyond a stock block's | drc and lvs pass | `make signoff`, runs/16 | `b51e192` |
| Routing | no router marker | no marker after 8 passes; routing passes | `make signoff`, runs/16 | `b51e192` |
| Slew | Liberty's 0.32 ns, 60 ps on clock pins at TT | electrical passes; worst clock-pin slew 42.9 ps | `make signoff`, runs/16 | `b51e192` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 with the counter bench | `make signoff`, runs/16 | `b51e192` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.9% of branches with the counter bench (99.8% and 99.7% by the main bench alone) | `make signoff`, runs/16 | `b51e192` |

## Status

The block is not signed off. Run 16 rebuilt main from a clean checkout to
GDS and ran the whole sign-off in both modes at every corner, then the
project's own checks (runs/16_closure_baseline.rst; the clone started at
`aa35a8b` and ran from the global route on at `b51e192`). Its verdict was
`SIGNOFF FAIL sighet_txs (not signed off): 26 passed; failed: routing,
clocks; open: rtl`. Routing and clocks failed only because they passed
under their pending rows, which are now removed. Every project check passed.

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
  an ECO of threshold swaps on the routed database (runs/15 and 16), with
  +2.2 ps of hold at FF in both modes
- the clocks (slew at clock pins, port-register skew) and routing with no
  router marker (runs/16)
- the outline, macro and pin placement, the 16 balanced scan chains and the
  fanout target after placement
- IR drop, power, DRC, LVS, the grid, macros, placement, parasitics,
  gatesim, equiv, structure and crossings on the final database and netlist
- the bench, coverage and the mutation bars
- the project's own checks, each seen to fail on a planted fault: four-state
  reset, scan flush, latency, fanout, SLVT share and clock arrivals

Open, listed in `signoff/pending`:

- rtl: in run 16, 1,179 registers of the final netlist differ from the
  RTL, all behind 104 placement copies of `u_decide` write enables whose
  data logic reads a copy of a register with equal twins, which the check
  pairs with no RTL register. `flow/replicate.py` now keeps such loads on
  the original (`481b954`), and rtl alone on a placed database built with
  it finds no register different. No final netlist with it has been built.

Main is ahead of run 16 by that replication change, the frozen outline in
the floorplan stage (`ec33ae0`), the hand-off views and their check, M3
pads of 24 nm on the rail via stacks, which remove the cause of the two
markers of runs 14 and 15, and a global route with no M6 adjustment and
resistance-aware layer assignment (runs/17), and own clock branches for
the pass-through port registers (runs/18). The next rebuild runs every
stage again. The detailed route's memory peak
(47.2 GB at 12 threads) is above the 40 GB goal.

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
in runs/15, 2 h 0 min in runs/16), so a machine with 48 GB needs swap space
for it. The GDS is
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
