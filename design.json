{
  "top": "sighet_txs",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/txs_schedule_pkg.sv",
    "rtl/txs_sync.sv",
    "rtl/txs_reset_sync.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_sram_256x128.sv",
    "rtl/txs_sram_256x64.sv",
    "rtl/txs_pass_through.sv",
    "rtl/txs_block_in.sv",
    "rtl/txs_result_out.sv",
    "rtl/txs_apb.sv",
    "rtl/txs_predict.sv",
    "rtl/txs_fwd_transpose.sv",
    "rtl/txs_fwd_txfm.sv",
    "rtl/txs_quant.sv",
    "rtl/txs_inv_transpose.sv",
    "rtl/txs_inv_txfm.sv",
    "rtl/txs_decide.sv",
    "rtl/txs_seq.sv",
    "rtl/sighet_txs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_tb",
    "files": [
      "tb/txs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=protocol +seed=3",
      "+test=apb +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=both_resets +seed=7 +verilator+rand+reset+2",
      "+test=frame +seed=8",
      "+test=extremes +seed=9",
      "+test=pass_through +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles_at_four_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
