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
| Core clock, setup at SS, 0.63 V, 100 C | 841.7 ps, slack >= 0 | -22.6 ps after the tree and repair; -27.5 ps at global route | `make cts`, `make global_route`, runs/11 | `687060c` |
| Hold at SS and FF | slack >= 0 | +9.6 ps after the tree; -8.7 ps at global route | runs/11 | `687060c` |
| APB clock | 10 ns | met with over 5 ns of slack after the tree | runs/11 | `687060c` |
| Block period | <= 576 cycles | 574 cycles in steady state | bench `test=workload seed=1` | `926cf76` |
| Leaf turnaround | <= 104 cycles at four lanes | 102 cycles, on the schedule, the RTL and the synthesized netlist | `model/schedule.py`, `tests/latency/run.sh` | `926cf76` |
| Pass-through latency | exactly 2 cycles | 2 cycles on the RTL and the synthesized netlist | `tests/latency/run.sh`; bench, every cycle | `926cf76` |
| Cells | about 50,000 (estimate) | 124,074 synthesized; 150,205 instances after the tree | runs/11 | `926cf76` |
| Outline | 1.2:1 at 53% | 232.416 x 194.400 um core, 52.84% | `make ci`, `check_floorplan` | `960a92c` |
| Scan | 16 chains, clk chains within one flop | 15 chains of 1,570 to 1,571 flops on clk, 410 on apb_pclk | `make ci`, `check_floorplan` | `960a92c` |
| Port budgets | 300, 420 and 460 ps, 4 ns on APB | in the SDC; `signoff --early` passes | `make ci` | `960a92c` |
| Port-register skew | <= 30 ps from the mean | not measured on the frozen RTL's tree; the old RTL's tree had the pass-through stage 1 up to 43 ps early before gate balancing (runs/10) | | |
| Fanout | <= 32 loads a flop | worst 28 after placement | `make ci`, `check_fanout` | `960a92c` |
| SLVT share | <= 32% of cells | 2.74% on the old RTL's tree; not measured on the frozen RTL | `check_vt`, runs/10 | `e12bf24` |
| Static IR drop | <= 2% per rail | not measured (no routed database) | | |
| DRC and LVS | no error beyond a stock block's | not measured (no GDS) | | |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | `make ci` | `960a92c` |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | `make ci` | `960a92c` |

## Status

The block is not signed off. The frozen RTL runs through synthesis,
placement with register replication, the clock tree and global routing, and
`make ci` passes on it. The first detailed route did not converge within
its session (5,868 violations after three passes, runs/12), so no routed
database, GDS or whole sign-off run exists yet.

RTL freeze: the RTL, the schedule package and the depths are frozen at
commit `926cf76`, with the outline below. Later changes to them are made
as ECOs on the frozen database.

| Outline | Width | Height | Area |
|---|---|---|---|
| die | 236.736 um | 198.720 um | 47,044.2 um2 |
| core | 232.416 um | 194.400 um | 45,181.7 um2 |

Closed:

- the block period (574 cycles) and the leaf turnaround (102 cycles) with
  the deeper pipelines that timing needed (review row R16)
- the outline, macro and pin placement, the 16 balanced scan chains and the
  fanout target after placement
- the bench, coverage and the mutation bars; equivalence, gate simulation,
  structure and crossings on the placed netlist of the frozen RTL (runs/11)
- the project's own checks, each seen to fail on a planted fault: four-state
  reset, scan flush, latency, fanout, SLVT share and clock arrivals

Open, each listed in `signoff/pending`:

- detailed routing: after three passes 5,868 violations were left, mostly
  at pin access on M2 and M3; the layer adjustments now set move a third of
  the lower layers' wire to M5 and M6 but cut the first pass's violations by
  18% only, and cell padding in placement is the next measure (runs/12)
- setup: `u_result_out.head_word` misses by up to 24 ps (runs/11); the
  `rst_n` bound, which left out the mean clock arrival, is mended in the SDC
  and not yet run through the tree
- the SRAM clock pins, `u_ct`'s 65 ps after the mean register
- everything that needs the routed database: the whole sign-off run,
  GDS and hand-off views, power, IR, DRC and LVS, the final-netlist runs of
  the own checks
- mutant 101 (RESYNC_DROPS carry), which needs a run longer than the
  bench's time budget (doc/verification.rst, section 7)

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

Detailed routing of the block takes about 42 GB at 8 threads, so a machine
with 48 GB needs swap space for it.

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
