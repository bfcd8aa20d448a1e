<!-- ======================================================================= -->
<!-- README.md : sighet-txs block overview and status                        -->
<!-- ======================================================================= -->

# sighet-txs

sighet-txs is the intra transform-type and depth search unit of an AV1
encoder. For each 8x8 luma block it tries the seven intra transform types as
one 8x8 transform and as four 4x4 leaves, and sends the cheaper choice with
its levels and reconstruction. It is hardened in ASAP7 at 1.188 GHz as one
flat block with five SRAM macros, and four instances cover 4K60 luma.

![Final layout of sighet_txs, flops coloured by unit (run 19)](runs/final.png)

## Targets and results

The targets of the specification are listed below against the figures
measured so far. The RTL is frozen at commit `926cf76`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 841.7 ps, slack >= 0 | +12.4 ps on the extracted routed database (+138.6 ps TT, +192.8 ps FF) | `make signoff`, runs/19 | `09a6798` |
| Hold at SS, TT and FF | slack >= 0 | +2.8 ps at FF, +12.6 ps at TT, +19.5 ps at SS, in both modes | `make signoff`, runs/19 | `09a6798` |
| APB clock | 10 ns | met at every corner | `make signoff`, runs/19 | `09a6798` |
| Block period | <= 576 cycles | 574 cycles in steady state | bench `test=workload seed=1` | `926cf76` |
| Leaf turnaround | <= 104 cycles at four lanes | 102 cycles, on the schedule, the RTL and the final netlist | `tests/latency/run.sh` in `make signoff`, runs/19 | `09a6798` |
| Pass-through latency | exactly 2 cycles | 2 cycles on the RTL and the final netlist | `tests/latency/run.sh` in `make signoff`, runs/19 | `09a6798` |
| Cells | about 50,000 (estimate) | 122,955 synthesized; 146,100 placed cells in the final layout (units in `doc/unit_size.rst`) | `make signoff`, runs/19 | `09a6798` |
| Outline | 1.2:1 at 53%, die at most 47,045 um2 | 232.416 x 194.400 um core (die 47,044.2 um2), 52.62% at the floorplan, 59.8% in the final layout | `check_floorplan`, `make signoff`, runs/19 | `09a6798` |
| Scan | 16 chains, clk chains within one flop | 15 chains of 1,564 to 1,565 flops on clk, 410 on apb_pclk; all 16 flushed on the final netlist (23,873 flops) | `check_floorplan`, `check-scan`, runs/19 | `09a6798` |
| Port budgets | 300, 420 and 460 ps, 4 ns on APB | in the SDC; sdc, constrained and exceptions pass | `make signoff`, runs/19 | `09a6798` |
| Port-register skew | <= 30 ps from the mean | none beyond 30 ps at any corner (pt_* from -9.0 to +6.1 ps at SS); 26.1 ps by sign-off | `report-clock`, `make signoff`, runs/19 | `09a6798` |
| Fanout | <= 32 loads a flop | worst 30 after placement (`u_decide.s1_tag[8]_reg`, kept for the rtl check) | `check_fanout`, runs/19 | `09a6798` |
| SLVT share | <= 32% of cells | 0.57% (840 of 146,100 cells) | `check-vt`, runs/19 | `09a6798` |
| Static IR drop | <= 2% per rail | 1.13% (7.9 mV) worst rail, at 101.2 mW (TT, workload) | `make signoff`, runs/19 | `09a6798` |
| DRC and LVS | no error beyond a stock block's | drc and lvs pass | `make signoff`, runs/19 | `09a6798` |
| Routing | no router marker | no marker after 7 passes; routing passes | `make signoff`, runs/19 | `09a6798` |
| Slew | Liberty's 0.32 ns, 60 ps on clock pins at TT | electrical passes; **missed** on one clock pin, 74.8 ps at TT (`u_apb.request_word[0]_reg_copy1/CLK`); fixed in the tree stage, not yet rebuilt | `make signoff`, runs/19 | `09a6798` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 with the counter bench | `make signoff`, runs/19 | `09a6798` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.9% of branches with the counter bench (99.8% and 99.7% by the main bench alone) | `make signoff`, runs/19 | `09a6798` |

## Status

The block is not signed off. Run 19 rebuilt main from a clean checkout
(`adcea1f`, with `09a6798` from the sign-off on, which only empties
signoff/pending) to GDS and its views, and ran the whole sign-off in both
modes at every corner, then the project's own checks
(runs/19_clean_rebuild.rst). Its verdict was `SIGNOFF FAIL sighet_txs
(not signed off): 28 passed; failed: clocks`. Every other check passed,
rtl among them, and every project check passed. The one miss is the clock
slew of one register copy that the tree builder hung on an upper apb_pclk
net 128 um from its driver (74.8 ps at TT against 60 ps).

RTL freeze: the RTL, the schedule package and the depths are frozen at
commit `926cf76`, with the outline below. Later changes to them are made
as ECOs on the frozen database.

| Outline | Width | Height | Area |
|---|---|---|---|
| die | 236.736 um | 198.720 um | 47,044.2 um2 |
| core | 232.416 um | 194.400 um | 45,181.7 um2 |

Closed, all in run 19:

- the block period (574 cycles) and the leaf turnaround (102 cycles) with
  the deeper pipelines that timing needed (review row R16), on the final
  netlist too
- setup and hold at every corner in both modes, with +12.4 ps of setup at
  SS and +2.8 ps of hold at FF, by repair on the global route's parasitics
  before the detailed route and an ECO of threshold swaps on the routed
  database
- rtl: the final netlist matches the RTL, with the register copies kept
  comparable (`481b954`)
- port-register skew (the pass-through branches of runs/18, routed) and
  routing with no router marker, with the rail stacks' 24 nm pads
- the outline, macro and pin placement, the 16 balanced scan chains and the
  fanout target after placement
- IR drop, power, DRC, LVS, the grid, macros, placement, parasitics,
  gatesim, equiv, structure and crossings on the final database and netlist
- the bench, coverage and the mutation bars
- the project's own checks, each seen to fail on a planted fault: four-state
  reset, scan flush, latency, fanout, SLVT share and clock arrivals, and
  the hand-off views with their check

Open, listed in `signoff/pending`:

- clocks: one register clock pin at 74.8 ps of slew at TT in run 19. The
  tree stage now gives every register farther than 60 um from its clock
  driver a buffer of its own (`flow/cts.tcl`), since an ECO route of the
  routed database stopped with DRT-1231 (runs/19, section 4). No rebuild
  has been made with it.

Open beyond sign-off:

- The release run (`signoff run --release`) and the 1.0 tag wait for a
  signed-off rebuild.
- The detailed route's memory peak, 47.2 GB at 12 threads, is above the
  40 GB goal after three attempts (runs/16 and 19). The growth is live
  heap, and its largest share is the design-rule checker data of the
  router's workers.

Main is ahead of run 19 by the far-register buffers of the tree stage and
by register replication from placed timing (runs/20), which places each
copy towards its data source up to a 25 ps slack target. The next rebuild
runs from global placement on.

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
in runs/15, 2 h 0 min in runs/16, 1 h 32 min in runs/19), so a machine with
48 GB needs swap space for it. The GDS is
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
