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

## Targets and results

The targets of the specification are listed below against the figures
measured so far. The RTL is frozen at commit `926cf76`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 841.7 ps, slack >= 0 | +4.6 ps on the extracted routed database (+135.5 ps TT, +184.6 ps FF) | `make signoff`, runs/13 | `52917c2` |
| Hold at SS, TT and FF | slack >= 0 | -14.2 ps at FF (13 endpoints, SRAM data inputs), -3.6 ps at SS and -0.4 ps at TT (scan_in[4]); open | `make signoff`, runs/13 | `52917c2` |
| APB clock | 10 ns | met at every corner | `make signoff`, runs/13 | `52917c2` |
| Block period | <= 576 cycles | 574 cycles in steady state | bench `test=workload seed=1` | `926cf76` |
| Leaf turnaround | <= 104 cycles at four lanes | 102 cycles, on the schedule, the RTL and the final netlist | `tests/latency/run.sh`, runs/13 | `52917c2` |
| Pass-through latency | exactly 2 cycles | 2 cycles on the RTL and the final netlist | `tests/latency/run.sh`, runs/13 | `52917c2` |
| Cells | about 50,000 (estimate) | 124,069 synthesized; 145,857 placed cells in the final layout | runs/13 | `52917c2` |
| Outline | 1.2:1 at 53% | 232.416 x 194.400 um core, 52.84%; 59.6% in the final layout | `check_floorplan`, runs/13 | `52917c2` |
| Scan | 16 chains, clk chains within one flop | 15 chains of 1,570 to 1,571 flops on clk, 410 on apb_pclk; all 16 flushed on the final netlist | `check_floorplan`, `check-scan`, runs/13 | `52917c2` |
| Port budgets | 300, 420 and 460 ps, 4 ns on APB | in the SDC; sdc, constrained and exceptions pass | `make signoff`, runs/13 | `52917c2` |
| Port-register skew | <= 30 ps from the mean | 28.8 ps worst (bi_* at SS); no port register beyond 30 ps at SS or FF | `report-clock`, runs/13 | `52917c2` |
| Fanout | <= 32 loads a flop | worst 28 after placement | `check_fanout` | `52917c2` |
| SLVT share | <= 32% of cells | 0.41% of the final layout's cells | `check-vt`, runs/13 | `52917c2` |
| Static IR drop | <= 2% per rail | 1.19% (8.3 mV) on VSS, 0.67% on VDD, at 101.5 mW (TT, workload) | `make signoff`, runs/13 | `52917c2` |
| DRC and LVS | no error beyond a stock block's | drc 0 judged markers (96 of 480 windows), lvs passes | `make signoff`, runs/13 | `52917c2` |
| Routing | no router marker | 1 M3 spacing marker (net16259 against VSS); open | `make signoff`, runs/13 | `52917c2` |
| Slew | Liberty's 0.32 ns | 61 pins at 0.3263 ns at SS (one unbuffered copy); open | `make signoff`, runs/13 | `52917c2` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 with the counter bench (16 of 20 by the main bench alone) | `signoff run --only lock,design,bench,mutants,coverage` | `a3c2ca5` |
| Coverage | 90% of lines and branches | 99.9% of lines (2,393 of 2,395), 99.9% of branches (786 of 787) with the counter bench | `signoff run --only lock,design,bench,mutants,coverage` | `a3c2ca5` |

## Status

The block is not signed off. The frozen RTL runs through every stage to a
routed database, GDS and hand-off views, and the whole sign-off run in both
modes at every corner leaves four checks open (runs/13, commit `52917c2`):
slack (hold), electrical (slew of one net), routing (one marker) and rtl
(register matching against the RTL): `SIGNOFF OPEN sighet_txs (not signed
off): 25 passed; open: rtl, routing, slack, electrical`. All other checks
pass, as do the project's own checks on the final database and netlist.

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
- the outline, macro and pin placement, the 16 balanced scan chains and the
  fanout target after placement
- detailed routing to one marker in 28 passes, with cell padding in
  placement (runs/13)
- setup at every corner, IR drop, power, DRC, LVS, the grid, macros,
  placement, parasitics, clocks and the port-register skew on the routed
  database; gatesim, equiv, structure and crossings on the final netlist
- the bench, coverage and the mutation bars
- the project's own checks, each seen to fail on a planted fault: four-state
  reset, scan flush, latency, fanout, SLVT share and clock arrivals

Open, each listed in `signoff/pending` with the figures of runs/13:

- hold: -14.2 ps at FF on SRAM data inputs and -3.6 ps at SS from
  `scan_in[4]`
- slew: the placement copy `reset_block_in_reg_copy2` drives 18 loads
  unbuffered at 0.3263 ns (limit 0.32 ns)
- routing: the router's last M3 spacing marker
- rtl: run with the register arrays' words kept apart in synthesis (runs/14),
  names match for all but 240 RTL registers, but 13,877 next states are
  still reported as different, behind the placement copies of high-fanout
  control registers and 13 unnamed flops; the cause is not yet shown

Run 14 rebuilt the block from a clean checkout with `make signoff` and the
fixes for the first three: extra hold uncertainty at the SRAM and first
scan flop clock pins in repair, slew repair 15% under the limit, and an ECO
route that retries after DRT-1231 and may buffer for setup. The rebuild
stopped in the ECO stage: both route attempts stopped with DRT-1231 on the
SE pin of an untouched register, and the stage's run without routing then
crashed in OpenROAD's setup repair (a segmentation fault in
`repairSetup`). `make` therefore does not yet get past the ECO stage, and
the whole sign-off run of the rebuild is still to come
(runs/14_clean_rebuild.rst).

## Tools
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
in runs/13, 2 h 05 min in runs/14), so a machine with 48 GB needs swap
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
`check-latency`.

## Documents

The specification is `doc/spec.rst`, with the ports and registers in
`doc/interface.rst`, the notes for the chip in `doc/integration.rst`, the
review findings in `doc/design_review.rst` and the testbench plan and
mutation results in `doc/verification.rst`. `runs/` holds a record of each
run that decided something and the table of runs.
