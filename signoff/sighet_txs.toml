# ============================================================================
# sighet_txs.toml : sign-off configuration of the sighet_txs block
# ============================================================================
include = "signoff/sighet_txs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sighet_txs/synth.v"
odb   = "build/sighet_txs/final.odb"
gds   = "build/sighet_txs/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"

# Inputs that the design does not read
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte address bits are not decoded; a transfer is decoded in its setup phase and completed by the slave's own state, so apb_penable is not needed"

# Counter bench
# Each protocol counter is taken across the carry into bits 31:16, which needs
# over 700,000 cycles. The bench stands apart from the runs of design.json,
# which the gate simulations repeat on both netlists, and counts for coverage
# and mutants.
[[extra_bench]]
top      = "txs_counters_tb"
files    = ["tb/txs_counters_tb.sv"]
plusargs = ["+seed=11"]

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Power
[power]
workload = "test=workload,seed=1"

# Clock and reset crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1_reg", "u_core_reset_sync.stage2_reg"]
modes  = ["func"]
reason = "core reset, asserted at any time and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_reset_sync.stage1_reg", "u_apb_reset_sync.stage2_reg"]
modes  = ["func"]
reason = "APB reset, asserted at any time and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_reg", "u_apb.acknowledge_reg", "reset_apb_core_reg*"]
reason = "four-phase request and acknowledge of the APB handshake, and the core's reset state seen by the APB side; placement copies a high-fanout register as NAME_copyN, hence the wildcards"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cfg_sets[*]_reg*", "u_apb.request_word[*]_reg*", "u_apb.request_commit_reg*"]
to     = ["u_seq.committed[*]_reg*", "u_apb.core_rdata[*]_reg*", "u_apb.core_state[*]_reg*", "u_apb.ct_addr[*]_reg*", "u_apb.commit_copy_reg*"]
reason = "configuration sets, request word and kind, held stable from the request until the acknowledge returns; the core samples them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.core_rdata[*]_reg*"]
to     = ["u_apb.apb_prdata[*]_reg*"]
reason = "read data, held from the acknowledge until the next request; the APB side samples it on the synchronized acknowledge"

# The project's own checks, each seen to fail on a planted fault
[[fault]]
name    = "fourstate_open_valid"
build   = "python3 tests/fourstate/open_pin.py build/sighet_txs/final.v u_result_out.head_valid_reg D"
command = "tests/fourstate/run.sh --netlist build/sighet_txs/final.v"
says    = "ro_valid unknown"
needs   = ["build/sighet_txs/final.v"]

[[fault]]
patch   = "tests/latency/late_pass_through.patch"
command = "tests/latency/run.sh"
says    = "pass_through_latency 3 cycles"

[[fault]]
name    = "scan_enable_held_low"
build   = "python3 tests/scan/break_chain.py build/sighet_txs/final.v build/sighet_txs/final.v --chain 7 --fault enable"
command = "tests/scan/run.sh build/sighet_txs/final.v"
says    = "chain 7 on clk: no output follows the input"
needs   = ["build/sighet_txs/final.v"]
release = true
